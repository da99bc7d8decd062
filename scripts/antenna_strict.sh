#!/usr/bin/env bash
# Stricter antenna deck on a GDS
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR"
  exit 2
fi
gds=$1 top=$2 out=$3
here=$(cd "$(dirname "$0")" && pwd)
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Check the inputs
command -v klayout >/dev/null || { echo "antenna strict: klayout not found"; echo "antenna strict: FAIL"; exit 1; }
for file in "$gds" "$decks/antenna.drc"; do
  [ -s "$file" ] || { echo "antenna strict: missing input $file"; echo "antenna strict: FAIL"; exit 1; }
done
rm -rf "$out" && mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# Count a driver's diffusion as protection only where the net itself reaches it, not through a higher metal. The
# kit's deck counts any diode that the net meets, so it passes nets whose driver joins them only above the gate's layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
if cmp -s "$out/strict.drc" "$decks/antenna.drc"; then
  echo "antenna strict: the kit's deck did not take the edit"; echo "antenna strict: FAIL"; exit 1
fi

# Run the deck
echo "antenna strict: $gds ($top)"
if ! timeout 5400 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
     > "$out/klayout.log" 2>&1; then
  tail -n 20 "$out/klayout.log"
  echo "antenna strict: klayout failed, see $out/klayout.log"; echo "antenna strict: FAIL"; exit 1
fi
python3 "$here/antenna_strict.py" "$out/antenna.lyrdb" | tee "$out/summary.txt"
test "${PIPESTATUS[0]}" -eq 0
