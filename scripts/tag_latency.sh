#!/usr/bin/env bash
# Tag-check latency of the RTL, read and write side
#   scripts/tag_latency.sh [OBJ_DIR] [TEST ...]     default: build/checks/tag_latency, every bench test
# Builds the bench with tests/tag_latency_probe.sv bound into the top, runs the tests, and adds up
# each side's latencies from the edge at which the AXI slave registers the address (AR or AW) to the
# edge at which the always-on side registers the check's result, by round trip. A lookup counts as
# without contention when the bridge and the partition were idle as its address was registered, no
# other address, snoop or tag-line request came before its result, it is the first line of its
# burst, and a read's result is a hit. The largest such latency of each side is held to BOUND (5).
set -euo pipefail
cd "$(dirname "$0")/.."
obj=${1:-build/checks/tag_latency}
shift || true
bound=${BOUND:-5}

status=0
# Logs of earlier runs would be added up too
rm -f "$obj"/run_*.log
BENCH_EXTRA=tests/tag_latency_probe.sv bash scripts/bench.sh "$obj" "$@" || status=$?
if [ "$status" -ne 0 ]; then
  echo "tag latency: FAIL, the bench failed"
  exit 1
fi

python3 scripts/tag_latency.py "$obj" "$bound"
