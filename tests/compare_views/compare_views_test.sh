#!/usr/bin/env bash
# Model pair check on bad pairs
set -euo pipefail
cd "$(dirname "$0")/../.."

run=${1:?usage: compare_views_test.sh RUN TEST [CORNER]}
test=${2:?usage: compare_views_test.sh RUN TEST [CORNER]}
corner=${3:-fast}
pair=carrier_demod_$corner
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

if [ ! -s "$run/$corner/arcs.txt" ] || [ ! -s "$run/models/${pair}_late.lib" ] || [ ! -s "$run/models/${pair}_early.lib" ]; then
  echo "compare-views-test: run compare-views first"
  exit 1
fi
rm -rf "$test"
mkdir -p "$test/same" "$test/early" "$test/moved" "$test/missing"

# Make the pairs: as they are, the early file replaced by the late one, one arc moved, and the early file missing
cp "$run/models/${pair}_early.lib" "$run/models/${pair}_late.lib" "$test/same/"
cp "$test/same/${pair}_late.lib" "$test/early/"
sed -E "s/^library *\( *\"?${pair}_late\"? *\)/library (${pair}_early)/" "$test/same/${pair}_late.lib" > "$test/early/${pair}_early.lib"
grep -q "^library (${pair}_early)" "$test/early/${pair}_early.lib" || fail "the late file's library could not be renamed"
moved=""
if /usr/bin/python3 tests/compare_views/move_arc.py --arcs "$run/$corner/arcs.txt" --pair "$test/same" --corner $corner \
     --out "$test/moved" > "$test/moved.arc"; then
  read -r instance pin edge kind difference < "$test/moved.arc"
  moved="$pin $edge $kind"
  echo "compare-views-test: moving $instance $pin $edge $kind ($difference ns in the run) 0.02 ns to the optimistic side"
else
  fail "no arc could be moved"
fi
cp "$test/same/${pair}_late.lib" "$test/missing/"

# Time the model side of each pair against the run's flat tables, three sessions at a time
echo "compare-views-test: timing the four pairs at $corner"
for case in same early moved missing; do
  bash scripts/compare_views.sh --corners $corner --flat-tables "$run" --threads 1 --models "$test/$case" \
    --out "$test/$case/run" > "$test/$case.log" 2>&1 &
done
wait

passed() {
  grep -q "^compare views: PASS" "$test/$1.log"
}

# Verdicts of one run's arcs, by instance, pin, edge and kind
verdicts() {
  awk '!/^#/ {print $1, $2, $3, $4, $7, $8}' "$test/$1/run/$corner/arcs.txt"
}

echo "compare-views-test: the pair as it is (must pass)"
if passed same; then
  grep "^arcs " "$test/same.log" || true
else
  grep -E "^(reason|compare views: )" "$test/same.log" | tail -n 12 || true
  fail "the pair fails against the flat tables of its own run"
fi

echo "compare-views-test: the early file replaced by the late one (must fail)"
if passed early; then
  fail "a pair without its early arcs passed"
elif [ ! -s "$test/early/run/$corner/arcs.txt" ] || [ ! -s "$test/same/run/$corner/arcs.txt" ]; then
  fail "the pair without its early arcs, or the pair as it is, was not compared (see $test/early.log)"
else
  # Look for early clock-to-output arcs that turned optimistic
  newly=$(join -j1 <(verdicts same | awk '{print $1"/"$2"/"$3"/"$4, $6}' | sort) \
               <(verdicts early | awk '{print $1"/"$2"/"$3"/"$4, $6}' | sort) |
          awk '$3 == "OPTIMISTIC" && $2 != "OPTIMISTIC"')
  outputs=$(echo "$newly" | grep -c '/out_min ' || true)
  if [ "$outputs" -eq 0 ]; then
    fail "no early clock-to-output arc turned optimistic without the early arcs"
  else
    echo "$outputs early clock-to-output arcs and $(echo "$newly" | grep -c -v '/out_min ' || true) others turned optimistic, such as:"
    grep -m 3 '/out_min ' <<< "$newly"
  fi
  grep "arcs are more than .* ns optimistic" "$test/early.log" || fail "the log of the pair without early arcs gives no reason"
fi

echo "compare-views-test: one arc moved 0.02 ns to the optimistic side (must fail)"
if passed moved; then
  fail "a pair with an arc moved beyond the optimistic bound passed"
elif [ -n "$moved" ] && [ -s "$test/moved/run/$corner/arcs.txt" ] && [ -s "$test/same/run/$corner/arcs.txt" ]; then
  # Every changed arc must be the moved one on some instance, moved by 0.02 ns, and the chosen instance beyond the bound
  join -j1 <(verdicts same | awk '{print $1"/"$2"/"$3"/"$4, $5}' | sort) \
           <(verdicts moved | awk '{print $1"/"$2"/"$3"/"$4, $5, $6}' | sort) |
    awk -v arc="$instance/${moved// //}" -v tail="/${moved// //}" '
      $2 != $3 {
        changed++
        if (substr($1, length($1) - length(tail) + 1) != tail) { print "other arc changed: " $0; bad++ }
        else if ($3 - $2 < 0.018 || $3 - $2 > 0.022) { print "moved by " $3 - $2 " ns: " $0; bad++ }
      }
      $1 == arc { print "moved arc: " $0; if ($4 == "OPTIMISTIC") beyond = 1 }
      END { if (!beyond) { print "the moved arc is not beyond the bound"; bad++ } exit bad > 0 }' ||
    fail "the moved pair changed other arcs or did not take the moved one beyond the bound"
  grep "arcs are more than .* ns optimistic" "$test/moved.log" || fail "the log of the moved pair gives no reason"
else
  fail "the moved pair, or the pair as it is, was not compared (see $test/moved.log)"
fi

echo "compare-views-test: without the early file (must fail)"
if passed missing; then
  fail "the comparison passed without the early file"
else
  grep "missing input .*${pair}_early.lib" "$test/missing.log" || fail "the log gives no missing early file"
fi

if [ $failures -gt 0 ]; then
  echo "compare-views-test: FAIL ($failures)"
  exit 1
fi
echo "compare-views-test: PASS"
