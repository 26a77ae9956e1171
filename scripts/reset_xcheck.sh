#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh [--block NAME] [--out FOLDER] [--mutate RTL_FILE SED_SCRIPT]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "reset_xcheck: $*"
  echo "RESET_XCHECK FAIL"
  exit 1
}

block=tse
out=build/reset_x
target=
script=
while [ $# -gt 0 ]; do
  case $1 in
    --block) block=${2:-}; shift 2 || fail "--block needs a name" ;;
    --out) out=${2:-}; shift 2 || fail "--out needs a folder" ;;
    --mutate) [ $# -ge 3 ] || fail "--mutate needs an rtl file and a sed script"; target=$2; script=$3; shift 3 ;;
    *) fail "unknown argument $1" ;;
  esac
done
mkdir -p "$out" || fail "cannot make $out"

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# sources, and the defines that set the bench's tone count, from the block's design file
rtl=$(python3 scripts/block_config.py "$block" files) || fail "cannot read the design file of $block"
defines=$(python3 scripts/block_config.py "$block" defines) || fail "cannot read the design file of $block"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
bench=tests/reset_x/tse_reset_x_tb.sv

for file in $rtl $models $bench; do
  [ -f "$file" ] || fail "missing $file"
done

# a mutated copy of one rtl file replaces the real one
if [ -n "$target" ]; then
  [ -f "$target" ] || fail "missing $target"
  [ -f "$script" ] || fail "missing $script"
  mutant=$out/mutant/$(basename "$target")
  mkdir -p "$out/mutant"
  sed -f "$script" "$target" > "$mutant" || fail "sed failed on $target"
  cmp -s "$target" "$mutant" && fail "$script changes nothing in $target"
  echo "reset_xcheck: $target replaced by $mutant"
  diff "$target" "$mutant" | sed 's/^/  /'
  rtl=$(echo " $rtl " | sed "s| $target | $mutant |")
fi

# compile
# the sram models need FUNCTIONAL, else they carry timing checks only
image=$out/tse_reset_x_tb.vvp
rm -f "$image"
iverilog -g2012 -DFUNCTIONAL -DTSE_TOP="$block" $defines -s tse_reset_x_tb -o "$image" $bench $rtl $models > "$out/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\* processes' "$out/compile.log"
[ $status -eq 0 ] && [ -f "$image" ] || fail "compile failed (status $status), see $out/compile.log"

# one run per case, each from an all-X start
result=0
for test in together rst_n_alone presetn_alone; do
  log=$out/$test.log
  timeout 120 vvp -n "$image" +case=$test > "$log" 2>&1
  status=$?
  grep '^reset_x' "$log"
  if [ $status -ne 0 ]; then
    echo "reset_xcheck: $test ended with status $status"
    result=1
  elif [ "$(grep -c '^RESET_X ' "$log")" -ne 1 ] || ! grep -q "^RESET_X PASS $test\$" "$log"; then
    echo "reset_xcheck: $test did not pass, see $log"
    result=1
  elif [ "$(grep -c " known from " "$log")" -ne 7 ]; then
    echo "reset_xcheck: $test did not report all 7 outputs"
    result=1
  fi
done

if [ $result -ne 0 ]; then
  echo "RESET_XCHECK FAIL"
  exit 1
fi
echo "RESET_XCHECK PASS"
