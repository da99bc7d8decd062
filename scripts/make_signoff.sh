#!/usr/bin/env bash
# Whole sign-off of both levels: layouts to GDS, both sign-off runs, every project check and the test of each check on a
# bad input. The sign-off runs write their figures into runs/signoff.csv (--record). With SIGNOFF_RELEASE=1 (make
# release) they run the release bars instead (--release), which compare the figures with the committed record.
#
# Steps that do not depend on each other run side by side in lanes, each with a fixed thread count, so that a run
# repeats and uses at most 15 threads at once:
#   phase 1  partition layout and ECO (8 threads)     | top synthesis (1), four-state check
#   phase 2  top layout and ECO (8 threads)           | partition sign-off (-j 4), then its checks
#   phase 3  top sign-off (-j 6), IR-drop share       | flat timing (4), top checks, hand-off (4), integrator check,
#                                                     | comparison of the partition's models with flat timing (3)
#                                                     | stricter antenna deck on the top's GDS (1)
#   phase 4  the test of every project check on bad inputs
# Each step prints one result line as it ends; the run exits non-zero when any step fails.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/make-signoff
release=${SIGNOFF_RELEASE:-0}
make_flags="--no-print-directory FLOW_THREADS=8"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
start=$(date +%s)

report() {
  local line
  line=$(printf 'make signoff: %-28s %-4s %4d min  %s' "$1" "$2" "$3" "$4")
  echo "$line"
  echo "$line" >> "$summary"
}

# Run one step, log it and report its result line. A sign-off step passes only on the verdict line SIGNOFF PASS.
# A check passes on its exit status and quotes its last PASS or FAIL line. A build step, whose log holds the lines
# of checks that it only reads, quotes its exit status.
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
    # The verdict line reads "SIGNOFF PASS NAME: ..."; OPEN, PARTIAL, FAIL and ERROR fail the step
    case "$detail" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac
    [ -n "$detail" ] || detail="no verdict line"
  elif [ "$verdict" = build ]; then
    detail="make exited with status $status"
  else
    detail=$(grep -E 'PASS|FAIL' "$log" | tail -n 1 | cut -c1-120)
    [ -n "$detail" ] || detail="no PASS or FAIL line, exit status $status"
  fi
  if [ $status -eq 0 ]; then
    report "$name" PASS $(( ($(date +%s) - began) / 60 )) "$detail"
  else
    report "$name" FAIL $(( ($(date +%s) - began) / 60 )) "${detail:-exit $status} (see $log)"
  fi
  return $status
}

# A step that cannot run because a step it needs failed is reported as failed, never skipped in silence
blocked() {
  report "$1" FAIL 0 "not run: $2 failed"
}

# Wait for every lane of a phase
join() {
  local pid
  for pid in "$@"; do wait "$pid"; done
}

# A release run takes the sign-off run's place and folder, where the top's levels check and the IR share read it
if [ "$release" = 1 ]; then
  signoff_mode=--release
  signoff_step=release
else
  signoff_mode=--record
  signoff_step=signoff
fi
signoff_run() {
  signoff run signoff/$1.toml --out build/signoff/$1 -j "$2" $signoff_mode
}

# Phase 1: the partition's layout; the top's synthesis needs nothing of it
step four-state make make $make_flags four-state &
lane_four_state=$!
step synth-demod_top build make $make_flags demod_top-synth &
lane_synth=$!
step layout-carrier_demod build make $make_flags carrier_demod-eco
carrier_layout=$?
wait $lane_synth
top_synth=$?
wait $lane_four_state

# Phase 2: the top's layout beside the partition's sign-off and checks
if [ $carrier_layout -eq 0 ] && [ $top_synth -eq 0 ]; then
  step layout-demod_top build make $make_flags layout &
else
  { blocked layout-demod_top "the partition's layout or the top's synthesis"; false; } &
fi
lane_top=$!

carrier_lane() {
  if [ $carrier_layout -ne 0 ]; then
    for name in $signoff_step-carrier_demod scan-shift-carrier hold-share-carrier layout-checks-carrier antenna-strict-carrier; do
      blocked $name "the partition's layout"
    done
    return 1
  fi
  local status=0
  step $signoff_step-carrier_demod signoff signoff_run carrier_demod 4 || status=1
  step scan-shift-carrier make make $make_flags scan-shift-carrier || status=1
  step hold-share-carrier make make $make_flags hold-share-carrier || status=1
  step layout-checks-carrier make make $make_flags carrier_demod-layout-checks || status=1
  step antenna-strict-carrier make make $make_flags antenna-strict-carrier || status=1
  return $status
}
carrier_lane &
lane_carrier=$!

wait $lane_top
top_layout=$?
wait $lane_carrier

# Phase 3: the top's sign-off beside its checks and the hand-off views
top_lane() {
  if [ $top_layout -ne 0 ]; then
    blocked $signoff_step-demod_top "the top's layout"
    blocked ir-share "the top's layout"
    return 1
  fi
  local status=0
  step $signoff_step-demod_top signoff signoff_run demod_top 6 || status=1
  step ir-share make make $make_flags ir-share || status=1
  return $status
}

checks_lane() {
  if [ $top_layout -ne 0 ]; then
    for name in flat-timing hold-share-top layout-checks-top scan-shift-top handoff integrator-check compare-views; do
      blocked $name "the top's layout"
    done
    return 1
  fi
  local status=0
  step flat-timing make make $make_flags flat-timing || status=1
  step hold-share-top make make $make_flags hold-share-top || status=1
  step layout-checks-top make make $make_flags demod_top-layout-checks || status=1
  step scan-shift-top make make $make_flags scan-shift-top || status=1
  if step handoff make make $make_flags handoff; then
    step integrator-check make make $make_flags integrator-check || status=1
    step compare-views make make $make_flags compare-views || status=1
  else
    status=1
    blocked integrator-check "the hand-off"
    blocked compare-views "the hand-off"
  fi
  return $status
}

antenna_lane() {
  if [ $top_layout -ne 0 ]; then
    blocked antenna-strict-top "the top's layout"
    return 1
  fi
  step antenna-strict-top make make $make_flags antenna-strict-top
}

top_lane &
lane_top_signoff=$!
checks_lane &
lane_checks=$!
antenna_lane &
lane_antenna=$!
join $lane_top_signoff $lane_checks $lane_antenna

# Phase 4: each project check on bad inputs, which must fail
for check in banned-check scan-shift flat-timing hold-share ir-share antenna-strict handoff-check integrator-check \
  compare-views model-pair; do
  step $check-test make make $make_flags $check-test
done

total=$(( ($(date +%s) - start) / 60 ))
failed=$(grep -c '^make signoff: .* FAIL ' "$summary")
if [ "$failed" -gt 0 ]; then
  echo "make signoff: $failed steps failed in $total min (summary in $summary)" | tee -a "$summary"
  exit 1
fi
echo "make signoff: every step passed in $total min (summary in $summary)" | tee -a "$summary"
