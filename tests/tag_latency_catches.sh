#!/usr/bin/env bash
# The tag-check latency check must pass on a bound that the design reaches, fail on a bound one
# cycle tighter on each side, and fail on run logs without the probe's lines
set -uo pipefail
cd "$(dirname "$0")/.."
# It shares the check's build folder, whose run logs each run rewrites
obj=build/checks/tag_latency
failed=0

# run one test with lookups without contention on both sides, on a bound far above the design's
echo "catches: running the check on tag_order"
if BOUND=100000 bash scripts/tag_latency.sh "$obj" tag_order > build/checks/tag_latency_loose.log 2>&1; then
  echo "catches: a bound of 100000 cycles passes"
else
  echo "catches: FAIL, a bound of 100000 cycles failed"; cat build/checks/tag_latency_loose.log; failed=1
fi

# hold each side to one cycle below its own largest latency
for side in read write; do
  largest=$(sed -n "s/^ok   $side: without contention .* largest \([0-9]*\) cycles.*/\1/p" build/checks/tag_latency_loose.log)
  if [ -z "$largest" ]; then
    echo "catches: FAIL, no $side figure in the loose run"; failed=1; continue
  fi
  bound=$((largest - 1))
  python3 scripts/tag_latency.py "$obj" "$bound" > build/checks/tag_latency_tight.log 2>&1
  if grep -q "^FAIL $side: without contention .*(bound $bound)" build/checks/tag_latency_tight.log; then
    echo "catches: a bound of $bound cycles fails the $side side, whose largest is $largest"
  else
    echo "catches: FAIL, a bound of $bound cycles did not fail the $side side"; failed=1
  fi
done

# take the probe's lines out of copies of the logs, then the lookups without contention alone
mkdir -p build/checks/tag_latency_stripped build/checks/tag_latency_contended
for log in "$obj"/run_*.log; do
  grep -v '^PROBE TAG_LATENCY' "$log" > "build/checks/tag_latency_stripped/$(basename "$log")"
  grep -v '^PROBE TAG_LATENCY .* uncontended ' "$log" > "build/checks/tag_latency_contended/$(basename "$log")"
done
if python3 scripts/tag_latency.py build/checks/tag_latency_stripped 100000 > build/checks/tag_latency_stripped.log 2>&1; then
  echo "catches: FAIL, logs without probe lines passed"; failed=1
elif grep -q "FAIL, no read line" build/checks/tag_latency_stripped.log; then
  echo "catches: logs without probe lines fail"
else
  echo "catches: FAIL, missing lines not reported"; cat build/checks/tag_latency_stripped.log; failed=1
fi
if python3 scripts/tag_latency.py build/checks/tag_latency_contended 100000 > build/checks/tag_latency_contended.log 2>&1; then
  echo "catches: FAIL, logs without a lookup free of contention passed"; failed=1
elif grep -q "^FAIL read: no lookup without contention" build/checks/tag_latency_contended.log; then
  echo "catches: logs without a lookup free of contention fail"
else
  echo "catches: FAIL, the missing lookups were not reported"; cat build/checks/tag_latency_contended.log; failed=1
fi

[ "$failed" -eq 0 ] && echo "catches: all passed"
exit $failed
