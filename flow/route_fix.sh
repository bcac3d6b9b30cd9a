#!/usr/bin/env bash
# Route fix of a level, again with more nets stripped while the router finds pins without access
# The detailed route of flow/route_fix.tcl can stop with DRT-1231, a pin without an access point
# on a net that it was not given. Each attempt starts in a new session from the same database,
# with the nets of every such pin seen so far stripped as well. An attempt that stops for any
# other cause, or that names no new pin, ends the stage with an error.
set -uo pipefail
level=$1
from=$2
attempts=${FIX_ATTEMPTS:-4}
logs=build/$level/logs
pins=build/$level/reports/route_fix_access_pins.txt
mkdir -p "$logs" "$(dirname "$pins")"
: > "$pins"
for attempt in $(seq 1 "$attempts"); do
  log=$logs/route_fix_$attempt.log
  echo "route fix $level: attempt $attempt, $(wc -l < "$pins") pins without an access point listed"
  env LEVEL="$level" FIX_FROM="$from" FIX_ACCESS_PINS="$pins" \
    openroad -no_init -threads "$THREADS" -exit flow/route_fix.tcl 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  new=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | sort -u | grep -vxF -f "$pins")
  if [ -z "$new" ]; then
    echo "route fix $level: attempt $attempt stopped (status $status) with no new pin without an access point"
    exit 1
  fi
  echo "$new" >> "$pins"
  echo "route fix $level: attempt $attempt stopped on DRT-1231 at: $new"
done
echo "route fix $level: $attempts attempts did not route"
exit 1
