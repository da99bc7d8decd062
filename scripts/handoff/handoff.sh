#!/usr/bin/env bash
# Hand-off views of the partition and the top
set -euo pipefail
cd "$(dirname "$0")/../.."

top_results=build/demod_top/results/ihp-sg13g2/demod_top/eco
carrier_results=build/carrier_demod/results/ihp-sg13g2/carrier_demod/eco
out=build/handoff
threads=4

usage() {
  cat <<EOF
usage: scripts/handoff/handoff.sh [options]
  --top-results DIR      the top's final layout ($top_results)
  --carrier-results DIR  the partition's final layout ($carrier_results)
  --out DIR              hand-off folder ($out)
  --threads N            sessions at once, each on one thread ($threads)
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-results) top_results=$2; shift 2 ;;
    --carrier-results) carrier_results=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

start=$(date +%s)
progress() {
  echo "handoff: $* ($(( $(date +%s) - start )) s)"
}

fail() {
  echo "handoff: $*"
  echo "handoff: FAIL"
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

# Check the tools and inputs
for tool in openroad sta timeout sha256sum python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE (a Python with the klayout module) is not set"
rules=$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
layer_map=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map
views=build/views
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"
levels="carrier_demod demod_top"
corners="slow typ fast"
modes="func shift"
need "$rules" "$layer_map" scripts/restricted_views.py scripts/banned_cells.txt flow/common.mk

# Fuse-bank keep-out of the top, as fractions of the die where it begins
keepout_x=$(sed -n 's/^export KEEPOUT_X *= *//p' flow/common.mk)
keepout_y=$(sed -n 's/^export KEEPOUT_Y *= *//p' flow/common.mk)
[ -n "$keepout_x" ] && [ -n "$keepout_y" ] || fail "no KEEPOUT_X or KEEPOUT_Y in flow/common.mk"

for level in $levels; do
  for mode in $modes; do
    need constraints/$level.$mode.sdc
  done
done
need "$top_results/6_final.odb" "$top_results/6_final.gds" "$carrier_results/6_final.odb" "$carrier_results/6_final.gds"

rm -rf "$out"
mkdir -p "$out/logs" "$out/restricted_views"
out=$(cd "$out" && pwd)
logs=$out/logs
progress "views of $carrier_results and $top_results into $out, $threads sessions at once"

results() {
  if [ "$1" = demod_top ]; then echo "$top_results"; else echo "$carrier_results"; fi
}

# Corner names: the kit's standard cells, the kit's SRAMs (whose fast view is at -55 C) and the capacitance scale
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
scale() {
  case $1 in
    slow) echo 1.12 ;;
    typ) echo 1.0 ;;
    fast) echo 0.88 ;;
  esac
}

# The corner's Liberty files for a level: the approved cells, the SRAMs, and for the top the partition's new model
liberty() {
  local level=$1 corner=$2 macro
  echo -n "$views/sg13g2_stdcell_$(full_corner "$corner").lib"
  for macro in $macros; do
    echo -n " $sram/lib/${macro}_$(sram_corner "$corner").lib"
  done
  if [ "$level" = demod_top ]; then
    echo -n " $out/carrier_demod_${corner}_late.lib"
  fi
  echo
}

for corner in $corners; do
  need $(liberty carrier_demod $corner)
done

# Run one OpenROAD or OpenSTA session, and fail it on an error or warning in its log
session() {
  local name=$1 tool=$2 script=$3 status=0
  local log=$logs/$name.log
  shift 3
  timeout 1800 $tool -no_init -no_splash -threads 1 -exit "$script" "$@" > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || grep -qE '^(\[ERROR|Error|\[WARNING|Warning)' "$log"; then
    tail -n 15 "$log"
    echo "handoff: $name failed (status $status), see $log"
    return 1
  fi
  grep '^handoff ' "$log" || true
}

# Wait for the sessions started since the last call, and fail on any of them
started=()
collect() {
  local job status=0
  for job in "${started[@]}"; do
    wait "$job" || status=1
  done
  started=()
  [ $status -eq 0 ] || fail "$1"
}

# GDS: copy each level's final stream and check what the top's contains
for level in $levels; do
  cp "$(results $level)/6_final.gds" "$out/$level.gds"
done
$PYTHON_EXE scripts/handoff/check_gds.py --top "$out/demod_top.gds" --partition "$out/carrier_demod.gds" \
  --sram "$sram/gds" $macros > "$logs/gds.log" 2>&1 || { cat "$logs/gds.log"; fail "GDS check failed"; }
cat "$logs/gds.log"
progress "GDS copied and checked"

# Netlists, abstracts and parasitics of both levels, and the top's keep-out as its layout holds it
abstract() {
  if [ "$1" = demod_top ]; then echo "$logs/demod_top.abstract.lef"; else echo "$out/$1.lef"; fi
}
throttle
session demod_top_keepout "openroad -python" scripts/handoff/keepout.py "$top_results/6_final.odb" \
  --fraction-x "$keepout_x" --fraction-y "$keepout_y" --out "$logs/demod_top.keepout" &
started+=($!)
for level in $levels; do
  throttle
  HANDOFF_ODB=$(results $level)/6_final.odb HANDOFF_OUT=$out HANDOFF_LEF=$(abstract $level) \
    session ${level}_views openroad scripts/handoff/views.tcl &
  started+=($!)
  for corner in $corners; do
    throttle
    HANDOFF_ODB=$(results $level)/6_final.odb HANDOFF_RULES=$rules HANDOFF_SCALE=$(scale $corner) \
      HANDOFF_SPEF=$out/${level}_$corner.spef session ${level}_extract_$corner openroad scripts/handoff/extract.tcl &
    started+=($!)
  done
done
collect "netlists, abstracts, parasitics or the keep-out could not be written"
for level in $levels; do
  need "$out/$level.v" "$out/$level.pg.v" "$(abstract $level)"
  for corner in $corners; do
    need "$out/${level}_$corner.spef"
  done
done
progress "netlists, abstracts and parasitics written"

# Open the keep-out in the top's abstract, and check the result against the abstract as written and the keep-out
need "$logs/demod_top.keepout"
python3 scripts/handoff/open_keepout.py "$logs/demod_top.abstract.lef" "$logs/demod_top.keepout" "$out/demod_top.lef" \
  > "$logs/demod_top_lef.log" 2>&1 || { cat "$logs/demod_top_lef.log"; fail "the top's abstract could not be written"; }
$PYTHON_EXE scripts/handoff/check_lef.py --lef "$out/demod_top.lef" --abstract "$logs/demod_top.abstract.lef" \
  --keepout "$logs/demod_top.keepout" --gds "$out/demod_top.gds" --layer-map "$layer_map" \
  >> "$logs/demod_top_lef.log" 2>&1 || { cat "$logs/demod_top_lef.log"; fail "the top's abstract failed its check"; }
cat "$logs/demod_top_lef.log"
progress "the top's abstract written with the keep-out open"

# Constraints, then the model pairs, one level after the other, since the top's constraints link the partition's
# late model. The tables cover the clock-pin slews, data slews and output loads below (ns and pF).
model_clock_slews="0.02 0.06 0.12 0.2 0.3 0.45 0.7"
model_data_slews="0.01 0.05 0.12 0.25 0.45 0.7 1.0 1.4 2.0"
model_loads="0.001 0.005 0.012 0.025 0.05 0.1 0.2 0.35 0.6"
partitions="u_car0 u_car1 u_car2 u_car3"

# Reference drivers of the timed inputs: the top's partition clock buffers on a partition's clock pin, and the
# constraints' driving cell everywhere else
driver_slew=0.05
data_driver=sg13g2_buf_2
clock_driver() {
  if [ "$1" = carrier_demod ]; then echo sg13g2_buf_8; else echo sg13g2_buf_2; fi
}
for level in $levels; do
  for mode in $modes; do
    throttle
    (
      export HANDOFF_CORNERS="$corners" HANDOFF_MODE=$mode HANDOFF_SDC=constraints/$level.$mode.sdc
      export HANDOFF_ODB=$(results $level)/6_final.odb HANDOFF_OUT_SDC=$out/$level.$mode.sdc
      export HANDOFF_REFERENCES=$logs/$level.$mode.references
      for corner in $corners; do
        export HANDOFF_LIBERTY_$corner="$(liberty $level $corner)" HANDOFF_SPEF_$corner=$out/${level}_$corner.spef
      done
      session ${level}_sdc_$mode openroad scripts/handoff/resolve_sdc.tcl
    ) &
    started+=($!)
  done
  collect "the $level constraints could not be written"

  # Check that each SDC reads cleanly in a fresh session with the hand-off netlist, at the typical corner
  for mode in $modes; do
    need "$out/$level.$mode.sdc"
    throttle
    HANDOFF_LIBERTY="$(liberty $level typ)" HANDOFF_NETLIST=$out/$level.v HANDOFF_DESIGN=$level \
      HANDOFF_SDC=$out/$level.$mode.sdc session ${level}_sdc_${mode}_read sta scripts/handoff/sdc_check.tcl &
    started+=($!)
  done

  collect "the $level constraints did not read cleanly"

  # Characterize the ports at each corner in a session of its own, from the final netlist and the corner's
  # parasitics, the partitions' included. An input that is bounded only from its own pin, with clock latency
  # ignored, is asynchronous and gets no arc, since the bound asks nothing outside the block.
  cp "$out/$level.func.sdc" "$logs/$level.model.sdc"
  sed -n 's/^set_max_delay [^ ]* -ignore_clock_latency -from \[get_ports \([^]]*\)\] -to .*/\1/p' "$out/$level.func.sdc" \
    | sort -u | while read -r port; do
        printf '\n# Asynchronous input\nset_false_path -from [get_ports %s]\n' "$port"
      done >> "$logs/$level.model.sdc"
  netlists=$out/$level.v
  instance_spefs=""
  if [ "$level" = demod_top ]; then
    netlists+=" $out/carrier_demod.v"
  fi
  mkdir -p "$logs/spef"
  for corner in $corners; do
    if [ "$level" = demod_top ]; then
      python3 scripts/ground_port_coupling.py "$out/carrier_demod_$corner.spef" "$logs/spef/carrier_demod_$corner.spef" \
        >> "$logs/${level}_load_spef.log" || fail "the partition's parasitics could not be prepared"
      instance_spefs=""
      for instance in $partitions; do
        instance_spefs+=" $instance $logs/spef/carrier_demod_$corner.spef"
      done
    fi
    load_spefs=""
    for load in $model_loads; do
      python3 scripts/handoff/load_spef.py "$out/${level}_$corner.spef" $load "$logs/spef/${level}_${corner}_$load.spef" \
        >> "$logs/${level}_load_spef.log" || fail "the $level parasitics with output loads could not be written"
      load_spefs+=" $load $logs/spef/${level}_${corner}_$load.spef"
    done
    # Split the top's sweep over two sessions a corner, since each of its passes times the whole block
    parts="all"
    if [ "$level" = demod_top ]; then
      parts="0,1,2,3,4 5,6,7,8"
    fi
    part=0
    for points in $parts; do
      part=$((part + 1))
      throttle
      CHAR_DESIGN=$level CHAR_CORNER=$corner CHAR_OUT=$logs/${level}_$corner.ports.$part CHAR_POINTS="${points//,/ }" \
        CHAR_LIBERTY="$(liberty carrier_demod $corner)" CHAR_NETLISTS="$netlists" CHAR_LOAD_SPEFS="$load_spefs" \
        CHAR_INSTANCE_SPEFS="$instance_spefs" CHAR_SDC=$logs/$level.model.sdc CHAR_CLOCK_SLEWS="$model_clock_slews" \
        CHAR_DATA_SLEWS="$model_data_slews" CHAR_CLOCK_DRIVER=$(clock_driver $level) CHAR_DATA_DRIVER=$data_driver \
        CHAR_DRIVER_SLEW=$driver_slew session ${level}_characterize_${corner}_$part sta \
        scripts/handoff/characterize.tcl &
      started+=($!)
    done
  done
  collect "the $level ports could not be characterized"

  for corner in $corners; do
    cat "$logs/${level}_$corner.ports".* > "$logs/${level}_$corner.ports"
    throttle
    (
      python3 scripts/handoff/write_model.py --measurements "$logs/${level}_$corner.ports" --design $level \
        --clock-driver $(clock_driver $level) --data-driver $data_driver \
        --corner $corner --corner-name "$(full_corner $corner)" --scale "$(scale $corner)" --lef "$(abstract $level)" \
        --cell-liberty "$views/sg13g2_stdcell_$(full_corner $corner).lib" --clock-slews "$model_clock_slews" \
        --data-slews "$model_data_slews" --loads "$model_loads" --early "$out/${level}_${corner}_early.lib" \
        --late "$out/${level}_${corner}_late.lib" > "$logs/${level}_model_$corner.log" 2>&1 \
        || { cat "$logs/${level}_model_$corner.log"; exit 1; }
    ) &
    started+=($!)
  done
  collect "the $level models could not be written"
  rm -rf "$logs/spef"
  for corner in $corners; do
    need "$out/${level}_${corner}_early.lib" "$out/${level}_${corner}_late.lib"
  done
  progress "$level constraints and models written"
done
{
  echo "# level mode clock pin registers slow_pin_ns slow_mean_ns typ_pin_ns typ_mean_ns fast_pin_ns fast_mean_ns"
  cat "$logs"/*.references
} > "$out/reference_pins.txt"

# Restricted-library script and banned-cell list, to write the approved-cell views from the integrator's kit
cp scripts/restricted_views.py scripts/banned_cells.txt "$out/restricted_views/"
cat > "$out/restricted_views/README" <<'EOF'
PDK_ROOT=<kit root> python3 restricted_views.py --out <folder> writes the approved-cell Liberty (three corners), LEF
and Verilog from the installed IHP SG13G2 kit, leaving out the cells that banned_cells.txt lists.
EOF

# Guide to the views
cat > "$out/README" <<'EOF'
Hand-off views of demod_top and of its partition carrier_demod (placed four times in demod_top as u_car0 to
u_car3), written from the final layouts. LEVEL is demod_top or carrier_demod, CORNER is slow, typ or fast.

File                   Contents
LEVEL.gds              final layout; demod_top's holds the four partitions and every SRAM
LEVEL.lef              abstract, to read after the kit's technology LEF and the approved-cell LEF; demod_top's
                       leaves the fuse bank's keep-out open (see below)
LEVEL_CORNER_early.lib early timing model of the functional mode at that corner (read with -min)
LEVEL_CORNER_late.lib  late timing model of the functional mode at that corner (read with -max)
LEVEL.v                netlist without supply pins, matching the SPEF (the fill is left out)
LEVEL.pg.v             netlist with supply pins (the fill is left out)
LEVEL_CORNER.spef      extracted parasitics
LEVEL.func.sdc         functional-mode constraints, which source nothing
LEVEL.shift.sdc        scan-shift constraints, which source nothing
reference_pins.txt     the register clock pins that the constraints' budgets count from, with their arrivals
restricted_views/      the script and banned-cell list that write the approved-cell views from the kit
MANIFEST               sources and SHA-256 digests

Corner  Standard cells     SRAM               Parasitics
slow    slow_1p08V_125C    slow_1p08V_125C    capacitance x1.12 (maximum RC)
typ     typ_1p20V_25C      typ_1p20V_25C      nominal
fast    fast_1p32V_m40C    fast_1p32V_m55C    capacitance x0.88 (minimum RC)

Read each corner's two models as a pair: the early file as the minimum library and the late file as the
maximum library (OpenSTA: read_liberty -min and -max). Clock-to-output arcs come from the shortest path in the
early file and the longest in the late one, and are nominal, so derate cell delays by 0.95 early and 1.05 late as
the block's constraints do. Setup and hold arcs already hold the block's own 5% derating, so derate no timing
check. The arcs count from the block's clock pin. The SDCs' port budgets count from the clock arrival at a named
register clock pin instead: to apply a budget to the model, add the reference pin's arrival at that corner
(reference_pins.txt) to an input delay and take it from an output delay.

To time demod_top from its netlist, read the approved-cell and SRAM Liberty of the corner, demod_top.v and
carrier_demod.v, demod_top_CORNER.spef, and carrier_demod_CORNER.spef once for each of u_car0 to u_car3
(read_spef -path), then an SDC of this folder.

demod_top.lef obstructs the whole block on every layer it occupies (Metal1 to TopMetal2) except the fuse bank's
keep-out, the north-east corner of 15% of the width by 20% of the height. There the abstract leaves the placement
outline (an OVERLAP obstruction) and Metal2 to TopMetal1 open, and obstructs only the block's own shapes that reach
into the corner: its TopMetal2 supply straps, and on Metal1 the supply rails of the cell row below the corner, which
reach 0.22 um across its south edge. The block holds no cell, wire or via in the corner below TopMetal2.
EOF

# Contents and digests
{
  echo "Hand-off views of carrier_demod and demod_top, written by scripts/handoff/handoff.sh"
  echo "from $carrier_results and $top_results"
  echo
  echo "corners: slow = slow_1p08V_125C, typ = typ_1p20V_25C, fast = fast_1p32V_m40C (SRAM fast_1p32V_m55C)"
  echo "reference pins, with the pin's arrival and the registers' mean at each corner:"
  sed 's/^/  /' "$out/reference_pins.txt"
  echo
  (cd "$out" && find . -path ./logs -prune -o -type f ! -name MANIFEST -print | sed 's|^\./||' | sort | xargs sha256sum)
} > "$out/MANIFEST"
progress "$(grep -c '^[0-9a-f]\{64\} ' "$out/MANIFEST") files listed in $out/MANIFEST"
echo "handoff: PASS"
