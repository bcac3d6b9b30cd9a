#!/bin/bash
# Flat timing on clean and broken inputs
# The cases run on the synthesized netlists (make synth), one mode and corner each.
set -u
cd "$(dirname "$0")/.."
top=build/iocb/synth/iocb.v
tag=build/iocb_tag/synth/iocb_tag.v
for file in $top $tag; do
  [[ -f $file ]] || { echo "missing $file, run make synth first"; exit 1; }
done
scratch=$(mktemp -d build/flat_timing_test.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
failed=0
passed=0

# Run the flat timing and expect an exit status and a line of its output
expect() {
  local name=$1 status_wanted=$2 line=$3
  shift 3
  echo "case $name: expecting exit $status_wanted"
  env FLAT_OUT=$scratch/$name "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  if [[ $status -ne $status_wanted ]]; then
    echo "  wrong verdict, exit $status"
    tail -5 "$scratch/$name.log"
    failed=$((failed + 1))
  elif ! grep -q -- "$line" "$scratch/$name.log"; then
    echo "  missing line: $line"
    failed=$((failed + 1))
  else
    echo "  $(grep -m1 -- "$line" "$scratch/$name.log")"
    passed=$((passed + 1))
  fi
}
one="--no-parasitics --corners slow"

# Clean netlists: timed to the end, and missing hold, since synthesis repairs none
expect clean 2 "^tag_on .* setup .* hold .*-[0-9.]\+ " bash scripts/flat_timing.sh synth $one --modes tag_on

# Shift: the partition's pin in the top's SDC moves to its leaf load
expect shift_pin 2 "case 0 on u_tag/tdat_opcode\[3\] set on 1 leaf pins" bash scripts/flat_timing.sh synth $one --modes shift

# Top netlist with the partition's instance renamed
sed 's/^  iocb_tag u_tag (/  iocb_tag u_tag_moved (/' $top > "$scratch/renamed.v"
expect renamed_instance 1 "FAIL tag_on slow: the top's netlist has no instance u_tag" \
  TOP_NETLIST=$scratch/renamed.v bash scripts/flat_timing.sh synth $one --modes tag_on

# Partition netlist under another module name, so u_tag is left unlinked
sed 's/^module iocb_tag(/module iocb_tag_old(/' $tag > "$scratch/module.v"
expect unlinked_partition 1 "FAIL tag_on slow: .*warnings while linking" \
  TAG_NETLIST=$scratch/module.v bash scripts/flat_timing.sh synth $one --modes tag_on

# Partition netlist with one cell of a type that no library holds
awk '!done && /^  [A-Za-z0-9]+_ASAP7_75t_[LR] / {sub(/[A-Za-z0-9]+_ASAP7_75t_[LR]/, "NOSUCHx1_ASAP7_75t_R"); done = 1} {print}' $tag > "$scratch/cell.v"
expect unknown_cell 1 "FAIL tag_on slow: .*warnings while linking" \
  TAG_NETLIST=$scratch/cell.v bash scripts/flat_timing.sh synth $one --modes tag_on

# Missing SPEF of the partition
cat > "$scratch/clock_only.spef" <<'SPEF'
*SPEF "IEEE 1481-1998"
*DESIGN "iocb"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "none"
*DESIGN_FLOW "none"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET clk 1
*CONN
*P clk I
*CAP
1 clk 1
*END
SPEF
expect missing_spef 1 "FAIL tag_on slow: missing input $scratch/none.spef" \
  TOP_NETLIST=$top TAG_NETLIST=$tag TOP_SPEF=$scratch/clock_only.spef TAG_SPEF=$scratch/none.spef \
  bash scripts/flat_timing.sh final --corners slow --modes tag_on

# SPEFs that annotate only the clock port's net
expect unannotated 1 "FAIL tag_on slow: [0-9]* drivers without parasitics in iocb, at most 8" \
  TOP_NETLIST=$top TAG_NETLIST=$tag TOP_SPEF=$scratch/clock_only.spef TAG_SPEF=$scratch/clock_only.spef \
  bash scripts/flat_timing.sh final --corners slow --modes tag_on

# Constraints that name a pin that does not exist
{ cat constraints/iocb_tag_on.sdc; echo 'set_false_path -to [get_pins u_nosuch/D]'; } > "$scratch/missing_pin.sdc"
expect sdc_error 1 "FAIL tag_on slow: .*warnings while reading the constraints" \
  SDC=$scratch/missing_pin.sdc bash scripts/flat_timing.sh synth $one --modes tag_on

# Constraints that name a partition pin in a path exception
{ cat constraints/iocb_tag_on.sdc; echo 'set_false_path -hold -through [get_pins {u_tag/idle}]'; } > "$scratch/partition_pin.sdc"
expect partition_pin 1 "names a pin of u_tag outside set_case_analysis" \
  SDC=$scratch/partition_pin.sdc bash scripts/flat_timing.sh synth $one --modes tag_on

# Constraints that hold scan_en at 1 in a functional mode, which leaves every register
# behind a clock gate without a clock
{ cat constraints/iocb_tag_on.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > "$scratch/gated.sdc"
expect unclocked 1 "FAIL tag_on slow: check_setup finds [0-9]* unclocked or unconstrained" \
  SDC=$scratch/gated.sdc bash scripts/flat_timing.sh synth $one --modes tag_on

# Synthesized netlists asked for with parasitics
expect synth_spef 1 "FAIL synthesized netlists have no SPEF" bash scripts/flat_timing.sh synth --modes tag_on

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
