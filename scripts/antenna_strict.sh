#!/bin/bash
# The strict antenna check of a layout's GDS, with the metal and gates inside the SRAMs.
#
# The kit's antenna deck counts a net as protected once any diffusion joins it, on whatever
# layer, and the router's check_antennas reads an SRAM's pins from its LEF only. Neither sees a
# gate whose metal on the lower layers reaches its driver or diode only over a higher layer.
# This check writes a run-time copy of the kit's deck, in the output folder, in which a driver or
# diode protects a gate only from the metal that joins it, runs it on the GDS, and judges the
# report (scripts/antenna_strict.py).
#
# usage: antenna_strict.sh --gds GDS --top CELL --out DIR [--odb ODB] [--threads N]
set -euo pipefail

gds="" top="" out="" odb="" threads=4
while [ $# -gt 0 ]; do
  case "$1" in
    --gds) gds=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "antenna_strict: unknown argument $1"; exit 2 ;;
  esac
done
[ -n "$gds" ] && [ -n "$top" ] && [ -n "$out" ] || { echo "antenna_strict: --gds, --top and --out are needed"; exit 2; }
[ -f "$gds" ] || { echo "fail: no GDS $gds"; exit 1; }
command -v klayout > /dev/null || { echo "fail: no klayout"; exit 1; }
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "fail: no kit deck $decks/antenna.drc"; exit 1; }

mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

# the strict copy: no net counts as one with a protection diode, and each layer's metal counts
# unless a diffusion joins the gate through the layers up to it
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
# each edit must have taken, or the copy would be the kit's deck under another name
grep -q "put('has_diode', 0)" "$out/strict.drc" || { echo "fail: the strict copy lacks its diode edit"; exit 1; }
[ "$(grep -c '{ "d" => diode, var =>' "$out/strict.drc")" = 1 ] || { echo "fail: the strict copy lacks its layer edit"; exit 1; }
[ "$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc")" = 1 ] || { echo "fail: the strict copy lacks its ratio edit"; exit 1; }
grep -q "^script_dir = '$decks'" "$out/strict.drc" || { echo "fail: the strict copy lacks its rule folder"; exit 1; }

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd log="$out/antenna.log" -rd threads="$threads" > "$out/klayout.log" 2>&1; then
  tail -5 "$out/klayout.log"
  echo "fail: the strict deck stopped"
  exit 1
fi
echo "strict deck: $(( $(date +%s) - start )) s on $gds"

python=${PYTHON_EXE:-python3}
script=$(cd "$(dirname "$0")" && pwd)/antenna_strict.py
if [ -n "$odb" ]; then
  openroad -python -no_init -exit -threads 1 "$script" --lyrdb "$out/antenna.lyrdb" --log "$out/klayout.log" \
    --rules "$decks/sg13g2_tech_default.json" --odb "$odb" | tee "$out/antenna.txt"
else
  "$python" "$script" --lyrdb "$out/antenna.lyrdb" --log "$out/klayout.log" \
    --rules "$decks/sg13g2_tech_default.json" | tee "$out/antenna.txt"
fi
exit "${PIPESTATUS[0]}"
