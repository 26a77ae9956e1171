#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--block NAME] [--odb FILE] [--out FOLDER] [--flow-log FILE] [--mutate SED_SCRIPT]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "scan_shift: $*"
  echo "SCAN_SHIFT FAIL"
  exit 1
}

block=tse
odb=
out=build/scan_shift
flow_log=
mutation=
while [ $# -gt 0 ]; do
  case $1 in
    --block) block=${2:-}; shift 2 || fail "--block needs a name" ;;
    --odb) odb=${2:-}; shift 2 || fail "--odb needs a file" ;;
    --out) out=${2:-}; shift 2 || fail "--out needs a folder" ;;
    --flow-log) flow_log=${2:-}; shift 2 || fail "--flow-log needs a file" ;;
    --mutate) mutation=${2:-}; shift 2 || fail "--mutate needs a sed script" ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -n "$odb" ] || odb=build/$block/results/ihp-sg13g2/$block/base/3_place.odb
mkdir -p "$out" || fail "cannot make $out"

for tool in openroad yosys verilator python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] && [ -n "${FLOW_HOME:-}" ] || fail "PDK_ROOT or FLOW_HOME is not set"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$odb" $liberty $srams tests/scan_shift/tse_scan_tb.sv tests/scan_shift/sg13g2_slgcp_1.v \
    tests/scan_shift/write_netlist.tcl tests/scan_shift/trace_chains.py $flow_log $mutation; do
  [ -f "$file" ] || fail "missing $file"
done

# netlist from a copy of the database, which the flow may rewrite meanwhile
cp "$odb" "$out/design.odb" || fail "cannot copy $odb"
netlist=$out/${block}_scan.v
rm -f "$netlist"
SCAN_SHIFT_ODB=$out/design.odb SCAN_SHIFT_NETLIST=$netlist \
  openroad -no_splash -no_init -exit -threads 3 tests/scan_shift/write_netlist.tcl > "$out/netlist.log" 2>&1
status=$?
grep 'write_netlist' "$out/netlist.log"
[ $status -eq 0 ] && [ -s "$netlist" ] || fail "netlist not written from $odb, see $out/netlist.log"
echo "scan_shift: netlist of $odb"

if [ -n "$mutation" ]; then
  sed -f "$mutation" "$netlist" > "$out/${block}_scan_mutant.v" || fail "sed failed"
  cmp -s "$netlist" "$out/${block}_scan_mutant.v" && fail "$mutation changes nothing"
  netlist=$out/${block}_scan_mutant.v
  echo "scan_shift: netlist changed by $mutation"
  diff "$out/${block}_scan.v" "$netlist" | sed 's/^/  /'
fi

# cell models from the slow liberty; the clock gate's is written by hand
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "read_liberty failed, see $out/cells.log"
used=$(awk '/^ *(sg13g2_|RM_)[A-Za-z0-9_]+ /{print $1}' "$netlist" | sort -u)
[ -n "$used" ] || fail "no cell found in $netlist"
for cell in $used; do
  grep -q "^module $cell(" "$out/cells.v" && continue
  [ "$cell" = sg13g2_slgcp_1 ] && continue
  [[ $cell == RM_IHPSG13_1P_256x* ]] && continue
  fail "no model for $cell"
done

# chains
flow_check=
[ -n "$flow_log" ] && flow_check="--flow-log $flow_log"
python3 tests/scan_shift/trace_chains.py "$netlist" --top "$block" --out "$out/chains.txt" $flow_check \
  || fail "chains cannot be traced in $netlist"
[ "$(wc -l < "$out/chains.txt")" -eq 8 ] || fail "trace gave no 8 chains"
arguments=$(awk '{printf "+length%s=%s +pclk%s=%d +inverted%s=%s ", $1, $3, $1, ($2 == "pclk"), $1, $4}' "$out/chains.txt")

# simulation
rm -rf "$out/obj"
# the sram models need FUNCTIONAL, else they carry timing checks only
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
  -DFUNCTIONAL -DTSE_TOP="$block" --top-module tse_scan_tb -j 3 --build-jobs 3 -Mdir "$out/obj" -CFLAGS -O1 \
  tests/scan_shift/tse_scan_tb.sv "$netlist" "$out/cells.v" tests/scan_shift/sg13g2_slgcp_1.v $srams \
  > "$out/build.log" 2>&1
[ $? -eq 0 ] && [ -x "$out/obj/Vtse_scan_tb" ] || fail "verilator build failed, see $out/build.log"

timeout 300 "$out/obj/Vtse_scan_tb" $arguments > "$out/sim.log" 2>&1
status=$?
grep '^scan_shift' "$out/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/sim.log"
grep -q '^SCAN_SHIFT PASS$' "$out/sim.log" || fail "a chain did not shift, see $out/sim.log"
[ "$(grep -c ': pass, ' "$out/sim.log")" -eq 8 ] || fail "not every chain reported a pass"
echo "SCAN_SHIFT PASS"
