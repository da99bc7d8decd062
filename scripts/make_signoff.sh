#!/usr/bin/env bash
# Whole sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/make-signoff
jobs=${SIGNOFF_JOBS:-6}
make_flags="--no-print-directory FLOW_THREADS=${FLOW_THREADS:-8}"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0
start=$(date +%s)

report() {
  local line
  line=$(printf 'make signoff: %-26s %-4s %4d min  %s' "$1" "$2" "$3" "$4")
  echo "$line"
  echo "$line" >> "$summary"
}

# Run one step, log it and report its result line
step() {
  local name=$1 verdict=$2
  shift 2
  local log=$out/$name.log began status detail
  began=$(date +%s)
  echo "make signoff: $name started at $(date -u +%H:%M)"
  "$@" > "$log" 2>&1
  status=$?
  if [ "$verdict" = signoff ]; then
    detail=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
    [ "$detail" = "SIGNOFF PASS" ] || status=1
    [ -n "$detail" ] || detail="no verdict line"
  else
    detail=$(grep -E 'PASS|FAIL' "$log" | tail -n 1 | cut -c1-120)
  fi
  if [ $status -eq 0 ]; then
    report "$name" PASS $(( ($(date +%s) - began) / 60 )) "$detail"
  else
    failed=$((failed + 1))
    report "$name" FAIL $(( ($(date +%s) - began) / 60 )) "${detail:-exit $status} (see $log)"
  fi
  return $status
}

# Layout of both levels to GDS, ECOs included
step layout make make $make_flags layout

# Sign-off of the partition, then of the top, which reads the partition's own run
step signoff-carrier_demod signoff signoff run signoff/carrier_demod.toml --record --out build/signoff/carrier_demod -j "$jobs"
step signoff-demod_top signoff signoff run signoff/demod_top.toml --record --out build/signoff/demod_top -j "$jobs"

# Project checks on the final layouts
step scan-shift-carrier make make $make_flags scan-shift-carrier
step scan-shift-top make make $make_flags scan-shift-top
step four-state make make $make_flags four-state
step flat-timing make make $make_flags flat-timing
step hold-share-carrier make make $make_flags hold-share-carrier
step hold-share-top make make $make_flags hold-share-top
step layout-checks-carrier make make $make_flags carrier_demod-layout-checks
step layout-checks-top make make $make_flags demod_top-layout-checks
step ir-share make make $make_flags ir-share
step antenna-strict-carrier make make $make_flags antenna-strict-carrier
step antenna-strict-top make make $make_flags antenna-strict-top

# Hand-off views and the integrator's read of them
step handoff make make $make_flags handoff
step integrator-check make make $make_flags integrator-check

# Each project check on bad inputs, which must fail
for check in banned-check scan-shift flat-timing hold-share ir-share antenna-strict handoff-check integrator-check; do
  step $check-test make make $make_flags $check-test
done

total=$(( ($(date +%s) - start) / 60 ))
if [ $failed -gt 0 ]; then
  echo "make signoff: $failed steps failed in $total min (summary in $summary)" | tee -a "$summary"
  exit 1
fi
echo "make signoff: every step passed in $total min (summary in $summary)" | tee -a "$summary"
