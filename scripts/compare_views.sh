#!/usr/bin/env bash
# Partition model pair against flat timing
set -euo pipefail
cd "$(dirname "$0")/.."

handoff=build/handoff
models=""
flat_tables=""
corners="slow typ fast"
optimistic=0.010
pessimistic=0.100
threads=3
out=build/compare-views/run
instances="u_car0 u_car1 u_car2 u_car3"

usage() {
  cat <<EOF
usage: scripts/compare_views.sh [options]
  --handoff DIR       hand-off folder with the netlists, parasitics and constraints ($handoff)
  --models DIR        folder with the pairs carrier_demod_<corner>_early.lib and _late.lib (the hand-off folder)
  --flat-tables DIR   take the flat side from the tables of an earlier run instead of timing it
  --corners LIST      corners, of slow, typ and fast ($corners)
  --optimistic NS     largest model less flat slack that passes ($optimistic)
  --pessimistic NS    largest flat less model slack that passes ($pessimistic)
  --threads N         sessions at once, at most 3 ($threads)
  --out DIR           results ($out)
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --handoff) handoff=$2; shift 2 ;;
    --models) models=$2; shift 2 ;;
    --flat-tables) flat_tables=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --optimistic) optimistic=$2; shift 2 ;;
    --pessimistic) pessimistic=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
models=${models:-$handoff}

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

# Wait until fewer than the allowed number of sessions are running
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
}

# Full name of a corner, and the SRAM corner that goes with it
full_corner() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C ;;
    *) fail "unknown corner $1" ;;
  esac
}

sram_corner() {
  case $1 in
    fast) echo fast_1p32V_m55C ;;
    *) full_corner $1 ;;
  esac
}

# Check the tools, options and inputs
for tool in sta timeout sha256sum /usr/bin/python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[[ $threads =~ ^[1-3]$ ]] || fail "--threads must be 1, 2 or 3"
for bound in "$optimistic" "$pessimistic"; do
  [[ $bound =~ ^[0-9]*\.?[0-9]+$ ]] || fail "a bound must be a number of ns not below 0, not $bound"
done
[ -n "$corners" ] || fail "no corners given"
for corner in $corners; do
  full_corner $corner >/dev/null
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
top_netlist=$handoff/demod_top.v
carrier_netlist=$handoff/carrier_demod.v
sdc=$handoff/demod_top.func.sdc
need scripts/compare_views.tcl scripts/compare_views/compare.py "$top_netlist" "$carrier_netlist" "$sdc"
macros=$(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' "$top_netlist" "$carrier_netlist" | sort -u)
[ -n "$macros" ] || fail "no SRAM macro in $top_netlist or $carrier_netlist"

# Name the corner's Liberty files, the kit's SRAMs among them
liberty() {
  local macro
  echo "build/views/sg13g2_stdcell_$(full_corner $1).lib"
  for macro in $macros; do
    echo "$sram/${macro}_$(sram_corner $1).lib"
  done
}

for corner in $corners; do
  need $(liberty $corner) "$handoff/demod_top_$corner.spef" "$handoff/carrier_demod_$corner.spef"
  need "$models/carrier_demod_${corner}_early.lib" "$models/carrier_demod_${corner}_late.lib"
  if [ -n "$flat_tables" ]; then
    need "$flat_tables/$corner/flat_arcs.txt" "$flat_tables/$corner/flat_endpoints.txt" "$flat_tables/$corner/flat_inputs.txt"
  fi
done

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
echo "compare views: results in $out"

# Copy the pairs, so that the tables stay with the models they came from
mkdir -p "$out/models"
for corner in $corners; do
  cp "$models/carrier_demod_${corner}_early.lib" "$models/carrier_demod_${corner}_late.lib" "$out/models/"
done
(cd "$out/models" && sha256sum ./*.lib > checksums.txt)

# Ground the coupling at the partition's port nodes, which OpenSTA drops when it reads the partition's parasitics
# into an instance, so that flat timing sees the port nets as the partition's own timing does
mkdir -p "$out/parasitics"
for corner in $corners; do
  python3 scripts/ground_port_coupling.py "$handoff/carrier_demod_$corner.spef" "$out/parasitics/carrier_demod_$corner.spef" \
    > "$out/parasitics/carrier_demod_$corner.log" || fail "the partition's parasitics at $corner could not be prepared"
done

# Record what the flat side is timed from, and take earlier flat tables only if they were timed from the same files
for corner in $corners; do
  mkdir -p "$out/$corner"
  for file in "$top_netlist" "$carrier_netlist" "$sdc" "$handoff/demod_top_$corner.spef" \
              "$out/parasitics/carrier_demod_$corner.spef" $(liberty $corner); do
    echo "$(sha256sum < "$file" | cut -d' ' -f1)  $(basename "$file")"
  done > "$out/$corner/flat_inputs.txt"
  if [ -n "$flat_tables" ]; then
    cmp -s "$flat_tables/$corner/flat_inputs.txt" "$out/$corner/flat_inputs.txt" ||
      fail "the flat tables of $flat_tables/$corner were timed from other files (see flat_inputs.txt there and in $out/$corner)"
    cp "$flat_tables/$corner/flat_arcs.txt" "$flat_tables/$corner/flat_endpoints.txt" "$out/$corner/"
    echo "compare views: flat side at $corner from $flat_tables/$corner"
  fi
done

# Time one side at one corner in a session of its own
session() {
  local side=$1 corner=$2
  local work=$out/$corner
  local log=$work/$side.log
  local begin=$SECONDS status warnings
  echo "compare views: $side side at $corner"
  set +e
  COMPARE_SIDE=$side COMPARE_CORNER=$corner COMPARE_OUT=$work COMPARE_INSTANCES="$instances" \
    COMPARE_LIBERTY="$(liberty $corner | tr '\n' ' ')" \
    COMPARE_EARLY=$out/models/carrier_demod_${corner}_early.lib COMPARE_LATE=$out/models/carrier_demod_${corner}_late.lib \
    COMPARE_TOP_NETLIST=$top_netlist COMPARE_CARRIER_NETLIST=$carrier_netlist \
    COMPARE_TOP_SPEF=$handoff/demod_top_$corner.spef COMPARE_CARRIER_SPEF=$out/parasitics/carrier_demod_$corner.spef \
    COMPARE_SDC=$sdc timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/compare_views.tcl 2>&1 |
    tee "$log" | grep --line-buffered "^compare views $side $corner:"
  status=${PIPESTATUS[0]}
  set -e
  echo "$((SECONDS - begin))" > "$work/$side.seconds"
  if [ "$status" -eq 124 ]; then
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
  [ "$status" -eq 0 ] && grep -q "^compare views $side $corner: PASS" "$log"
}

# Run the flat sessions first, since they take longest
started=()
names=()
if [ -z "$flat_tables" ]; then
  for corner in $corners; do
    throttle
    session flat $corner &
    started+=($!)
    names+=("flat $corner")
  done
fi
for corner in $corners; do
  throttle
  session model $corner &
  started+=($!)
  names+=("model $corner")
done
failed=()
for i in "${!started[@]}"; do
  wait "${started[$i]}" || failed+=("${names[$i]}")
done
if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of ${#started[@]} sessions failed: ${failed[*]}"
fi

# Compare the sides at each corner
result=PASS
summary=$out/summary.txt
echo "# Written by scripts/compare_views.sh: model pairs of $models against flat timing of $handoff" > "$summary"
for corner in $corners; do
  work=$out/$corner
  status=0
  /usr/bin/python3 scripts/compare_views/compare.py --corner $corner --optimistic "$optimistic" --pessimistic "$pessimistic" \
    --flat-arcs "$work/flat_arcs.txt" --model-arcs "$work/model_arcs.txt" \
    --flat-endpoints "$work/flat_endpoints.txt" --model-endpoints "$work/model_endpoints.txt" --out "$work" \
    > "$work/compare.log" 2>&1 || status=$?
  grep -q "^compare views compare $corner: PASS" "$work/compare.log" && [ $status -eq 0 ] || result=FAIL
  {
    echo
    if [ -s "$work/summary.txt" ]; then
      cat "$work/summary.txt"
    else
      echo "corner $corner"
      tail -n 5 "$work/compare.log"
    fi
    for side in flat model; do
      if [ -s "$work/$side.seconds" ]; then
        echo "${side}_session_s $(cat "$work/$side.seconds")"
      else
        echo "${side}_session_s - (tables of $flat_tables)"
      fi
    done
  } >> "$summary"
done
cat "$summary"

if [ $result = FAIL ]; then
  fail "the model pairs and flat timing disagree beyond the bounds, or a comparison could not be made (see $summary)"
fi
echo "compare views: PASS"
