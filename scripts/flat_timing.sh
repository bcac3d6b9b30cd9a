#!/usr/bin/env bash
# Flat timing of both levels at one stage
#   scripts/flat_timing.sh STAGE [--no-parasitics] [--modes "tag_on ..."] [--corners "slow ..."]
# STAGE is final, with each level's netlist and SPEF from final/ (route_detail takes the SPEF
# from route_detail/), or synth, whose netlists have no wires and no clock tree. TOP_NETLIST,
# TAG_NETLIST, TOP_SPEF, TAG_SPEF, SDC (one mode's file) and FLAT_OUT override the inputs
# and the report folder. Exit 0 when every run meets setup and hold, 2 when all were timed
# and some miss, and 1 when any could not be timed.
set -uo pipefail
cd "$(dirname "$0")/.."

stage=${1:-}
[[ -n $stage && $stage != -* ]] || { echo "usage: $0 STAGE [--no-parasitics] [--modes LIST] [--corners LIST]"; exit 1; }
shift
parasitics=spef
modes="tag_on tag_off shift"
corners="slow typical fast"
while [[ $# -gt 0 ]]; do
  case $1 in
    --no-parasitics) parasitics=none ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    *) echo "flat: unknown option $1"; exit 1 ;;
  esac
  shift
done

# Inputs of the stage
if [[ $stage == synth ]]; then
  netlist_stage=synth
  clocks=ideal
  if [[ $parasitics == spef ]]; then
    echo "flat: FAIL synthesized netlists have no SPEF, give --no-parasitics"
    exit 1
  fi
else
  netlist_stage=final
  clocks=propagated
fi
export TOP_NETLIST=${TOP_NETLIST:-build/iocb/$netlist_stage/iocb.v}
export TAG_NETLIST=${TAG_NETLIST:-build/iocb_tag/$netlist_stage/iocb_tag.v}
if [[ $parasitics == spef ]]; then
  export TOP_SPEF=${TOP_SPEF:-build/iocb/$stage/iocb.spef}
  export TAG_SPEF=${TAG_SPEF:-build/iocb_tag/$stage/iocb_tag.spef}
else
  export TOP_SPEF= TAG_SPEF=
fi
out=${FLAT_OUT:-build/flat/$stage}
[[ $out == build/* ]] || { echo "flat: FAIL the report folder must lie under build/"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
export STAGE=$stage OUT=$out CLOCKS=$clocks

echo "flat: $stage, netlists $TOP_NETLIST and $TAG_NETLIST"
if [[ $parasitics == spef ]]; then
  echo "flat: parasitics $TOP_SPEF and $TAG_SPEF (u_tag)"
else
  echo "flat: no parasitics, cell delays and pin loads only"
fi
echo "flat: clocks $clocks, modes $modes, corners $corners, reports in $out"

# Time one mode at one corner in a session of its own
run() {
  local mode=$1 corner=$2
  local log=$out/log_${mode}_$corner.txt
  local start=$SECONDS
  env MODE=$mode CORNER=$corner sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$log" 2>&1
  local status=$?
  echo $status > "$out/status_${mode}_$corner"
  grep '^flat: ' "$log"
  if [[ $status -ne 0 && $status -ne 2 ]] && ! grep -q '^flat: FAIL' "$log"; then
    tail -5 "$log"
  fi
  echo "flat: $mode $corner done in $((SECONDS - start)) s, exit $status"
}

# Run two sessions at a time, each on one thread
start=$SECONDS
running=0
for corner in $corners; do
  for mode in $modes; do
    if [[ $running -ge 2 ]]; then
      wait -n
      running=$((running - 1))
    fi
    run "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait

# Collect the summary table and judge every row
summary=$out/summary.txt
failed=0
missed=0
{
  echo "Flat timing of iocb with iocb_tag at u_tag, stage $stage"
  echo "Netlists: $TOP_NETLIST, $TAG_NETLIST"
  if [[ $parasitics == spef ]]; then
    echo "Parasitics: $TOP_SPEF, $TAG_SPEF (read with -path u_tag)"
  else
    echo "Parasitics: none, cell delays and pin loads only"
  fi
  echo "Clocks: $clocks. Slack and TNS in ps; failing counts endpoints with negative slack."
  echo
  printf "%-8s %-8s %-5s %-10s %-5s %9s %11s %6s  %-4s %9s %11s %6s  %7s\n" \
    mode corner wires clocks check WNS TNS failing check WNS TNS failing endpoints
} > "$summary"
row='^[a-z_]+ +[a-z]+ +(spef|none) +(ideal|propagated) +setup +-?[0-9.]+ +-?[0-9.]+ +[0-9]+  hold +-?[0-9.]+ +-?[0-9.]+ +[0-9]+ +[0-9]+$'
for corner in $corners; do
  for mode in $modes; do
    status=$(cat "$out/status_${mode}_$corner" 2>/dev/null || echo none)
    line=$(cat "$out/timing_${mode}_$corner.summary" 2>/dev/null || true)
    if [[ $status == 0 || $status == 2 ]] && [[ $line =~ $row ]]; then
      echo "$line" >> "$summary"
      [[ $status == 2 ]] && missed=$((missed + 1))
    else
      printf "%-8s %-8s could not be timed (exit %s), see %s\n" "$mode" "$corner" "$status" "$out/log_${mode}_$corner.txt" >> "$summary"
      failed=$((failed + 1))
    fi
  done
done
{
  echo
  if [[ $failed -gt 0 ]]; then
    echo "Result: FAIL, $failed of the runs could not be timed, $missed missed setup or hold"
  elif [[ $missed -gt 0 ]]; then
    echo "Result: FAIL, $missed runs miss setup or hold"
  else
    echo "Result: PASS, every run meets setup and hold"
  fi
  [[ $parasitics == none ]] && echo "Without parasitics this is not a sign-off figure."
} >> "$summary"
echo
cat "$summary"
echo "flat: done in $((SECONDS - start)) s"
if [[ $failed -gt 0 ]]; then
  exit 1
elif [[ $missed -gt 0 ]]; then
  exit 2
fi
