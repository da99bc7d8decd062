#!/usr/bin/env bash
# Integrator's read of the hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."

handoff=build/handoff
views=build/views
out=build/integrator_check
parts="floorplan liberty compare"
threads=4

usage() {
  cat <<EOF
usage: scripts/integrator_check.sh [options]
  --handoff DIR   hand-off views ($handoff)
  --views DIR     approved-cell views ($views)
  --out DIR       results ($out)
  --parts LIST    floorplan, liberty, compare ($parts)
  --threads N     sessions at once, each on one thread ($threads)
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --handoff) handoff=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --parts) parts=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

start=$(date +%s)
progress() {
  echo "integrator check: $* ($(( $(date +%s) - start )) s)"
}

fail() {
  echo "integrator check: $*"
  echo "integrator check: FAIL"
  exit 1
}

need() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input $file"
  done
}

throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
}

# Corner names of the kit's standard cells and SRAMs, whose fast view is at -55 C
full_corner() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C ;;
  esac
}
sram_corner() {
  case $1 in
    fast) echo fast_1p32V_m55C ;;
    *) full_corner "$1" ;;
  esac
}

# Check the tools and inputs
for tool in openroad sta timeout python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
tech_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"
need flow/common.mk "$tech_lef" "$views/sg13g2_stdcell.lef" "$handoff/demod_top.v" "$handoff/demod_top.lef" \
  "$handoff/demod_top.func.sdc" "$handoff/reference_pins.txt"
for corner in slow typ fast; do
  need "$handoff/demod_top_$corner.lib" "$views/sg13g2_stdcell_$(full_corner $corner).lib"
done
# Fuse-bank keep-out in the block's north-east corner, as fractions of its outline where it begins
keepout_x=$(sed -n 's/^export KEEPOUT_X *= *//p' flow/common.mk)
keepout_y=$(sed -n 's/^export KEEPOUT_Y *= *//p' flow/common.mk)
[ -n "$keepout_x" ] && [ -n "$keepout_y" ] || fail "no KEEPOUT_X or KEEPOUT_Y in flow/common.mk"
for part in $parts; do
  case $part in
    floorplan|liberty|compare) ;;
    *) fail "unknown part $part" ;;
  esac
done

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
progress "reading the views in $handoff, results in $out"

# Write a wrapper that connects each port of demod_top's netlist to a port of its own name
python3 - "$handoff/demod_top.v" "$out/demod_wrapper.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
module = re.search(r"^module\s+demod_top\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
if not module:
    sys.exit(f"error: no module demod_top in {sys.argv[1]}")
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
names = [name for _, _, name in ports]
if sorted(names) != sorted(name.strip() for name in module.group(1).split(",")):
    sys.exit("error: the port list and the port declarations of demod_top differ")
lines = ["// Test wrapper around demod_top", "module demod_wrapper (" + ", ".join(names) + ");"]
lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
lines.append("  demod_top u_demod (" + ", ".join(f".{name}({name})" for name in names) + ");")
lines.append("endmodule")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"integrator check: wrapper with {len(names)} ports")
EOF

# Run one session, and fail it on an error or a warning in its log. The two clocks are asynchronous, so the warning
# that they share no period is expected.
session() {
  local name=$1 tool=$2 script=$3 status=0
  local log=$out/$name.log
  timeout 900 $tool -no_init -no_splash -threads 1 -exit "$script" > "$log" 2>&1 || status=$?
  grep '^integrator check ' "$log" || true
  if [ $status -ne 0 ] || grep -E '^(\[ERROR|Error|\[WARNING|Warning)' "$log" \
       | grep -qv 'No common period was found between clocks clk_demod and clk_fab'; then
    grep -E '^(\[ERROR|Error|\[WARNING|Warning)' "$log" | head -n 10 || true
    [ $status -eq 124 ] && echo "integrator check: $name timed out"
    echo "integrator check: $name failed, see $log"
    return 1
  fi
}

started=()
names=()
launch() {
  started+=($!)
  names+=("$1")
}

# Abstract in a test floorplan, with a cell and its routes in the keep-out
if [[ " $parts " == *" floorplan "* ]]; then
  throttle
  INTEGRATOR_TECH_LEF=$tech_lef INTEGRATOR_CELL_LEF=$views/sg13g2_stdcell.lef INTEGRATOR_BLOCK_LEF=$handoff/demod_top.lef \
    INTEGRATOR_BLOCK_LIBERTY=$handoff/demod_top_typ.lib INTEGRATOR_WRAPPER=$out/demod_wrapper.v \
    INTEGRATOR_KEEPOUT_X=$keepout_x INTEGRATOR_KEEPOUT_Y=$keepout_y \
    session floorplan openroad scripts/integrator_floorplan.tcl &
  launch floorplan
fi

# Timing models in the wrapper at every corner, with port slacks at slow and fast for the comparison
if [[ " $parts " == *" liberty "* ]]; then
  for corner in slow typ fast; do
    throttle
    (
      export INTEGRATOR_CORNER=$corner INTEGRATOR_OUT=$out INTEGRATOR_WRAPPER=$out/demod_wrapper.v
      export INTEGRATOR_CELL_LIBERTY=$views/sg13g2_stdcell_$(full_corner $corner).lib
      export INTEGRATOR_BLOCK_LIBERTY=$handoff/demod_top_$corner.lib INTEGRATOR_SDC=$handoff/demod_top.func.sdc
      export INTEGRATOR_REFERENCES=$handoff/reference_pins.txt
      if [[ " $parts " == *" compare "* ]] && [ $corner != typ ]; then
        export INTEGRATOR_SLACKS=$out/model_$corner.slacks
      fi
      session liberty_$corner sta scripts/integrator_liberty.tcl
    ) &
    launch "liberty $corner"
  done
fi

# The block from its own netlist, parasitics and constraints
if [[ " $parts " == *" compare "* ]]; then
  [[ " $parts " == *" liberty "* ]] || fail "the comparison needs the liberty part"
  for corner in slow fast; do
    libraries="$views/sg13g2_stdcell_$(full_corner $corner).lib"
    for macro in $macros; do
      libraries+=" $sram/${macro}_$(sram_corner $corner).lib"
    done
    libraries+=" $handoff/carrier_demod_$corner.lib"
    need $libraries "$handoff/demod_top_$corner.spef"
    throttle
    INTEGRATOR_CORNER=$corner INTEGRATOR_LIBERTY=$libraries INTEGRATOR_NETLIST=$handoff/demod_top.v \
      INTEGRATOR_SPEF=$handoff/demod_top_$corner.spef INTEGRATOR_SDC=$handoff/demod_top.func.sdc \
      INTEGRATOR_SLACKS=$out/netlist_$corner.slacks session netlist_$corner sta scripts/integrator_netlist.tcl &
    launch "netlist $corner"
  done
fi

failed=()
for i in "${!started[@]}"; do
  wait "${started[$i]}" || failed+=("${names[$i]}")
done
[ ${#failed[@]} -eq 0 ] || fail "${#failed[@]} sessions failed: ${failed[*]}"
progress "every session read its views cleanly"

# Compare the model's port arcs with the netlist. Without derates, the difference in a port's slack is the error of
# its arc: setup and hold at an input, the late and early clock-to-output at an output.
if [[ " $parts " == *" compare "* ]]; then
  for corner in slow fast; do
    need "$out/model_$corner.slacks" "$out/netlist_$corner.slacks"
    awk -v corner=$corner '
      function finite(value) { return value ~ /^-?[0-9.]+(e[-+]?[0-9]+)?$/ && value + 0 < 1e20 && value + 0 > -1e20 }
      FNR == 1 { file++ }
      file == 1 { skip[$1] = 1; next }
      file == 2 { model_setup[$1] = $3; model_hold[$1] = $4; next }
      $1 == "clk_demod" || $1 == "clk_fab" || $1 in skip { next }
      {
        split($2 == "input" ? "setup hold" : "clock_to_output_late clock_to_output_early", kinds, " ")
        netlist[1] = $3; netlist[2] = $4; model[1] = model_setup[$1]; model[2] = model_hold[$1]
        for (i = 1; i <= 2; i++) {
          if (!finite(netlist[i]) && !finite(model[i])) continue
          if (finite(netlist[i]) != finite(model[i])) {
            printf "%-6s %-22s %-18s %10s %10s %10s\n", corner, kinds[i], $1, netlist[i], model[i], "unmatched"
            continue
          }
          printf "%-6s %-22s %-18s %10.3f %10.3f %10.3f\n", corner, kinds[i], $1, netlist[i], model[i], model[i] - netlist[i]
        }
      }' "$out/asynchronous.$corner" "$out/model_$corner.slacks" "$out/netlist_$corner.slacks" > "$out/compare_$corner.txt"
  done
  {
    printf '%-6s %-22s %6s %-18s %10s %10s %10s\n' corner arc ports worst_port netlist_ns model_ns difference_ns
    for corner in slow fast; do
      for kind in setup hold clock_to_output_late clock_to_output_early; do
        awk -v corner=$corner -v kind=$kind '
          $2 == kind && $6 != "unmatched" {
            count++
            if (!seen || ($6 < 0 ? -$6 : $6) > largest) { seen = 1; largest = ($6 < 0 ? -$6 : $6); line = $0 }
          }
          END {
            if (!count) { printf "%-6s %-22s %6d %-18s\n", corner, kind, 0, "-"; exit }
            split(line, fields, " ")
            printf "%-6s %-22s %6d %-18s %10.3f %10.3f %10.3f\n", corner, kind, count, fields[3], fields[4], fields[5], fields[6]
          }' "$out/compare_$corner.txt"
      done
    done
    echo "difference = model slack - netlist slack, positive where the model is optimistic"
  } > "$out/arc_difference.txt"
  cat "$out/arc_difference.txt"
  unmatched=$(cat "$out"/compare_*.txt | awk '$6 == "unmatched"' | wc -l)
  if [ "$unmatched" -gt 0 ]; then
    awk '$6 == "unmatched"' "$out"/compare_*.txt | head -n 10
    fail "$unmatched port arcs are timed on one side only"
  fi
  largest=$(awk 'NR > 1 && NF == 7 && $7 ~ /^-?[0-9.]+$/ {value = ($7 < 0 ? -$7 : $7); if (value > largest) {largest = value; line = $0}}
                 END {split(line, fields, " "); printf "%.3f ns (%s %s at %s)", largest, fields[2], fields[4], fields[1]}' \
            "$out/arc_difference.txt")
  echo "largest difference of a model arc from the netlist: $largest" | tee "$out/largest_difference.txt"
fi
echo "integrator check: PASS"
