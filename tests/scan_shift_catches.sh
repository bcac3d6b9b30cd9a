#!/usr/bin/env bash
# The scan shift check must fail on a broken chain
#   tests/scan_shift_catches.sh [PARTITION_NETLIST]
# Needs the partition's stitch stage: make build/iocb_tag/stitch/iocb_tag.odb
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/iocb_tag/netlist/iocb_tag_stitch.v}
chains=build/iocb_tag/reports/scan_chains.txt
work=build/checks/scan_shift_catches
mkdir -p "$work"
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "catches: FAIL $file is missing"; exit 1; }
done
missed=0

# Tie the scan input of the hundredth scan flop low
echo "catches: scan input of one flop tied low"
awk '/^ *SDF[HL]x[0-9]+_ASAP7/ { count++ } count == 100 && /\.SI\(/ && !done { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' \
  "$netlist" > "$work/tied.v"
cmp -s "$netlist" "$work/tied.v" && { echo "catches: FAIL the netlist was not changed"; exit 1; }
if WORK=$work/tied bash scripts/scan_shift.sh iocb_tag "$work/tied.v" > "$work/tied.log" 2>&1; then
  echo "catches: MISSED, the check passed a chain with a tied scan input"; missed=$((missed + 1))
else
  grep 'FAIL' "$work/tied.log" | head -3
  echo "catches: caught"
fi

# Claim one flop more in the first chain than the netlist holds
echo "catches: chain report one flop longer"
awk '!/^#/ && !done { $3 = $3 + 1; done = 1 } { print }' "$chains" > "$work/longer.txt"
if TAG_CHAINS=$work/longer.txt WORK=$work/longer bash scripts/scan_shift.sh iocb_tag "$netlist" > "$work/longer.log" 2>&1; then
  echo "catches: MISSED, the check passed a chain report that the netlist does not match"; missed=$((missed + 1))
else
  grep 'FAIL' "$work/longer.log" | head -3
  echo "catches: caught"
fi

[ "$missed" -eq 0 ] && echo "catches: scan shift check failed on every broken input"
[ "$missed" -eq 0 ]
