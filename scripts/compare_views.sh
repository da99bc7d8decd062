#!/usr/bin/env bash
# Partition views against flat timing
set -euo pipefail
cd "$(dirname "$0")/.."

flat=build/flat_timing
views=build/carrier_demod/results/ihp-sg13g2/carrier_demod/eco
top_odb=build/demod_top/results/ihp-sg13g2/demod_top/eco/6_final.odb
carrier_odb=$views/6_final.odb
flat_tables=""
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
instances="u_car0 u_car1 u_car2 u_car3"
tolerance=0.02
threads=2
out=build/compare-views

usage() {
  cat <<EOF
usage: scripts/compare_views.sh [options]
  --flat DIR          flat timing run whose netlists and parasitics are timed ($flat)
  --views DIR         partition views, carrier_demod_<slow|typ|fast>.lib and .clock ($views)
  --top-odb FILE      top database, for a corner whose parasitics the flat run lacks ($top_odb)
  --carrier-odb FILE  partition database, likewise ($carrier_odb)
  --flat-tables DIR   take the flat side from the tables of an earlier run instead of timing it
  --corners LIST      corners ($corners)
  --instances LIST    partition instances, the first one tabulated ($instances)
  --tolerance NS      largest difference of view from flat that passes ($tolerance)
  --threads N         sessions at once, at most 2 ($threads)
  --out DIR           results ($out)
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --flat) flat=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --top-odb) top_odb=$2; shift 2 ;;
    --carrier-odb) carrier_odb=$2; shift 2 ;;
    --flat-tables) flat_tables=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --instances) instances=$2; shift 2 ;;
    --tolerance) tolerance=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

fail() {
  echo "compare views: $*"
  echo "compare views: FAIL"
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

# Short corner name of the views
short() {
  case $1 in
    slow_*) echo slow ;;
    typ_*) echo typ ;;
    fast_*) echo fast ;;
    *) fail "unknown corner $1" ;;
  esac
}

# Check the tools and inputs
for tool in sta openroad timeout cmp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ "$threads" -ge 1 ] && [ "$threads" -le 2 ] || fail "--threads must be 1 or 2"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
rules=$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
sdc=constraints/demod_top.func.sdc
need scripts/compare_views.tcl $sdc
for corner in $corners; do
  need "$views/carrier_demod_$(short $corner).lib"
done
if [ -n "$flat_tables" ]; then
  for corner in $corners; do
    need "$flat_tables/$corner/flat.txt"
  done
  flat_tables=$(cd "$flat_tables" && pwd)
fi
need "$flat/netlist/top.v" "$flat/netlist/carrier.v"

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
views=$(cd "$views" && pwd)
flat=$(cd "$flat" && pwd)
echo "compare views: results in $out"

# Copy the views, so that the tables stay with the views they came from
mkdir -p "$out/views"
for corner in $corners; do
  cp "$views/carrier_demod_$(short $corner).lib" "$out/views/"
  cp "$views/carrier_demod_$(short $corner).clock" "$out/views/" 2>/dev/null || true
done
(cd "$out/views" && md5sum ./* > checksums.txt)

# Extract a corner that the flat run lacks from the same databases, as the flat run does, and check that the
# netlists written from them are the flat run's
extract() {
  local odb=$1 name=$2 scale=$3 netlist=$4
  local log=$out/parasitics/$name.log
  echo "compare views: parasitics $name from $odb"
  if ! EXTRACT_ODB=$odb EXTRACT_SPEF=$out/parasitics/$name.spef EXTRACT_SCALE=$scale EXTRACT_NETLIST=$netlist \
       EXTRACT_RULES=$rules timeout 1800 openroad -no_init -no_splash -threads 1 -exit "$out/extract.tcl" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "compare views: parasitics $name failed, see $log"
    return 1
  fi
  if [ ! -s "$out/parasitics/$name.spef" ] || grep -q '^\[ERROR' "$log"; then
    echo "compare views: parasitics $name failed, see $log"
    return 1
  fi
}

spef_dir() {
  if [ -s "$flat/parasitics/top_$1.spef" ] && [ -s "$flat/parasitics/carrier_$1.spef" ]; then
    echo "$flat/parasitics"
  else
    echo "$out/parasitics"
  fi
}

missing=""
for corner in $corners; do
  if [ "$(spef_dir $corner)" = "$out/parasitics" ]; then
    missing="$missing $corner"
  fi
done
if [ -n "$missing" ]; then
  need "$rules" "$top_odb" "$carrier_odb"
  mkdir -p "$out/parasitics" "$out/netlist"
  cat > "$out/extract.tcl" <<'EOF'
read_db $::env(EXTRACT_ODB)

# Write the netlist that matches the parasitics, without fill
if {$::env(EXTRACT_NETLIST) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(EXTRACT_NETLIST)
}

# Extract with the kit's rules, then scale capacitance to the corner as the flat run does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
adjust_rc -gndc_factor $::env(EXTRACT_SCALE) -cc_factor $::env(EXTRACT_SCALE)
write_spef $::env(EXTRACT_SPEF)
EOF
  started=()
  for level in top carrier; do
    if [ $level = top ]; then odb=$top_odb; else odb=$carrier_odb; fi
    netlist=$out/netlist/$level.v
    for corner in $missing; do
      case $corner in
        slow*) scale=1.12 ;;
        fast*) scale=0.88 ;;
        *) scale=1.0 ;;
      esac
      throttle
      extract "$odb" ${level}_$corner $scale "$netlist" &
      started+=($!)
      netlist=""
    done
  done
  status=0
  for job in "${started[@]}"; do
    wait "$job" || status=1
  done
  [ $status -eq 0 ] || fail "parasitics could not be written"
  for level in top carrier; do
    cmp -s "$out/netlist/$level.v" "$flat/netlist/$level.v" ||
      fail "the $level database no longer matches the flat run's netlist $flat/netlist/$level.v"
  done
  echo "compare views: the databases still match the flat run's netlists"
fi

# Name the corner's Liberty files, the kit's SRAMs among them, as the flat run does
liberty() {
  local corner=$1 sram_corner=$1 macro
  case $corner in
    fast_1p32V_m40C) sram_corner=fast_1p32V_m55C ;;
  esac
  echo "build/views/sg13g2_stdcell_$corner.lib"
  for macro in $(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' "$flat/netlist/top.v" "$flat/netlist/carrier.v" | sort -u); do
    echo "$sram/${macro}_$sram_corner.lib"
  done
}

# Time one side at one corner in a session of its own
session() {
  local side=$1 corner=$2
  local work=$out/$corner
  local log=$work/$side.log
  local libraries parasitics status=0 warnings
  libraries=$(liberty $corner | tr '\n' ' ')
  parasitics=$(spef_dir $corner)
  need $libraries "$parasitics/top_$corner.spef" "$parasitics/carrier_$corner.spef"
  echo "compare views: $side side at $corner"
  COMPARE_SIDE=$side COMPARE_CORNER=$corner COMPARE_OUT=$work COMPARE_LIBERTY=$libraries \
    COMPARE_VIEW=$out/views/carrier_demod_$(short $corner).lib COMPARE_INSTANCES="$instances" \
    COMPARE_TOP_NETLIST=$flat/netlist/top.v COMPARE_CARRIER_NETLIST=$flat/netlist/carrier.v \
    COMPARE_TOP_SPEF=$parasitics/top_$corner.spef COMPARE_CARRIER_SPEF=$parasitics/carrier_$corner.spef \
    COMPARE_SDC=$sdc timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/compare_views.tcl > "$log" 2>&1 || status=$?
  grep "^compare views $side $corner:" "$log" || true
  if [ $status -eq 124 ]; then
    echo "compare views $side $corner: sta timed out after 60 minutes"
  fi

  # Fail on a reader's warning too. The two clocks are asynchronous, so the warning that they share no period is
  # expected.
  warnings=$(grep -E '^(Error|Warning)' "$log" | grep -c -v 'No common period was found between clocks clk_demod and clk_fab' || true)
  if [ "$warnings" -gt 0 ]; then
    grep -E '^(Error|Warning)' "$log" | grep -v 'No common period was found' | head -n 200 > "$work/$side.warnings" || true
    echo "compare views $side $corner: $warnings errors or warnings, such as:"
    head -n 5 "$work/$side.warnings"
    return 1
  fi
  [ $status -eq 0 ] && grep -q "^compare views $side $corner: PASS" "$log"
}

started=()
names=()
for corner in $corners; do
  mkdir -p "$out/$corner"
  if [ -n "$flat_tables" ]; then
    cp "$flat_tables/$corner/flat.txt" "$out/$corner/flat.txt"
  else
    throttle
    session flat $corner &
    started+=($!)
    names+=("flat $corner")
  fi
  throttle
  session view $corner &
  started+=($!)
  names+=("view $corner")
done
failed=()
for i in "${!started[@]}"; do
  wait "${started[$i]}" || failed+=("${names[$i]}")
done
if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of ${#started[@]} sessions failed: ${failed[*]}"
fi

# Compare the sides at each corner
report=$out/report.txt
: > "$report"
result=PASS
for corner in $corners; do
  work=$out/$corner
  log=$work/compare.log
  view_short=$(short $corner)
  status=0
  COMPARE_SIDE=compare COMPARE_CORNER=$corner COMPARE_OUT=$work COMPARE_TOLERANCE=$tolerance COMPARE_INSTANCES="$instances" \
    COMPARE_FLAT_TABLE=$work/flat.txt COMPARE_VIEW_TABLE=$work/view.txt COMPARE_VIEW=$out/views/carrier_demod_$view_short.lib \
    COMPARE_CLOCK_FILE=$out/views/carrier_demod_$view_short.clock \
    timeout 600 sta -no_init -no_splash -exit scripts/compare_views.tcl > "$log" 2>&1 || status=$?
  {
    echo "Corner $corner, tolerance $tolerance ns (view less flat)"
    echo
    cat "$work/table.txt" 2>/dev/null || echo "no table, see $log"
    echo
  } >> "$report"
  grep "^compare views compare $corner:" "$log" || tail -n 5 "$log"
  grep -q "^compare views compare $corner: PASS" "$log" || result=FAIL
  [ $status -eq 0 ] || result=FAIL
done
cat "$report"

if [ $result = FAIL ]; then
  fail "the views and flat timing disagree beyond $tolerance ns, or a comparison could not be made (see $report)"
fi
echo "compare views: PASS"
