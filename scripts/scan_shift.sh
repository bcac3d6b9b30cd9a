#!/usr/bin/env bash
# Scan shift simulation of one level
#   scripts/scan_shift.sh iocb_tag NETLIST
#   scripts/scan_shift.sh iocb NETLIST PARTITION_NETLIST
# Chain lengths come from the stitch stage's reports, build/LEVEL/reports/scan_chains.txt,
# or from TOP_CHAINS and TAG_CHAINS.
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/gate_cells.sh

level=${1:?level}
netlist=${2:?netlist}
top_chains=${TOP_CHAINS:-build/iocb/reports/scan_chains.txt}
tag_chains=${TAG_CHAINS:-build/iocb_tag/reports/scan_chains.txt}
work=${WORK:-build/checks/scan_shift_$level}
mkdir -p "$work"
prepare_cells "$work/cells"

# Collect the netlists, the chain lengths and the flop count
lengths=()
flops=0
case $level in
  iocb_tag)
    map_netlist "$netlist" "$work/iocb_tag.v"
    sources=("$work/iocb_tag.v")
    defines=(-DPARTITION)
    [ -s "$tag_chains" ] || { echo "scan shift: FAIL no chain report $tag_chains"; exit 1; }
    while read -r bit clock length rest; do
      lengths+=("+length$bit=$length")
    done < <(grep -v '^#' "$tag_chains")
    ;;
  iocb)
    partition=${3:?partition netlist}
    map_netlist "$netlist" "$work/iocb.v"
    map_netlist "$partition" "$work/iocb_tag.v"
    sources=("$work/iocb.v" "$work/iocb_tag.v")
    defines=()
    for report in "$top_chains" "$tag_chains"; do
      [ -s "$report" ] || { echo "scan shift: FAIL no chain report $report"; exit 1; }
    done
    while read -r bit clock length rest; do
      lengths+=("+length$bit=$length")
    done < <(grep -v '^#' "$top_chains")
    while read -r bit clock length rest; do
      lengths+=("+length$((bit + 9))=$length")
    done < <(grep -v '^#' "$tag_chains")
    ;;
  *)
    echo "scan shift: FAIL unknown level $level"; exit 1 ;;
esac
for source in "${sources[@]}"; do
  flops=$((flops + $(scan_flops "$source")))
done
total=0
for entry in "${lengths[@]}"; do
  total=$((total + ${entry#*=}))
done
echo "scan shift: $level, ${#lengths[@]} chains of $total flops, $flops scan flops in the netlist"
if [ "$total" -ne "$flops" ]; then
  echo "scan shift: FAIL the chains hold $total flops and the netlist $flops"
  exit 1
fi

# Build and run
echo "scan shift: compiling into $work"
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$work/sim" \
  tests/scan_shift_tb.sv "${cell_models[@]}" tb/models/*.sv "${sources[@]}" > "$work/compile.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -20; echo "scan shift: FAIL compile"; exit 1; }
echo "scan shift: running"
: > "$work/sim.log"
timeout 7200 stdbuf -oL vvp -n "$work/sim" "${lengths[@]}" > "$work/sim.log" 2>&1 &
simulation=$!
tail -n +1 --pid=$simulation -f "$work/sim.log" | grep --line-buffered '^scan shift' || true
wait $simulation || { echo "scan shift: FAIL, the simulation stopped with an error, see $work/sim.log"; exit 1; }
if grep -q '^scan shift: PASS' "$work/sim.log" && ! grep -q 'FAIL' "$work/sim.log"; then
  echo "scan shift: $level passed"
else
  echo "scan shift: FAIL, see $work/sim.log"
  exit 1
fi
