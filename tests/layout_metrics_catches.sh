#!/bin/bash
# Layout metrics on clean and broken inputs
# The cases run on the partition's clock-tree checkpoint and its placement before the tree.
set -u
cd "$(dirname "$0")/.."
database=build/iocb_tag/cts/iocb_tag.odb
for file in $database build/iocb_tag/place_repair/iocb_tag.odb; do
  [[ -f $file ]] || { echo "missing $file"; exit 1; }
done
scratch=$(mktemp -d build/layout_metrics_test.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
openroad="openroad -no_init -threads 2 -exit"
source tests/case_runner.sh

# Run the metrics with a case's settings
run_case() {
  shift
  env THREADS=2 "$@" $openroad scripts/layout_metrics.tcl
}

# Clean checkpoint: every figure is measured and the SLVT share passes. Its placed cells
# stand over the plan, an open item, so the run fails on that line alone.
expect clean fail "^ok  *SLVT in" "^FAIL  *[0-9]* placed cells, plan [0-9]*" "planned [0-9.]*%, no limit" "^figure clk skew" \
  "^figure u_way0.u_ram clock leads the registers. mean by" "^note  *tag-check latency not measured" -- LEVEL=iocb_tag STAGE=cts

# Specification with a higher placed plan, which the clean checkpoint then meets
sed -E '/^``iocb_tag`` +[0-9,]+ /s/[0-9,]+$/30,000/' doc/spec.rst > "$scratch/raised_plan.rst"
expect raised_plan pass "^ok  *[0-9]* placed cells, plan 30000" -- LEVEL=iocb_tag STAGE=cts SPEC=$scratch/raised_plan.rst

# Specification without the partition's row of the plan
sed -E '/^``iocb_tag`` +[0-9,]+ /d' doc/spec.rst > "$scratch/no_plan.rst"
expect no_plan fail "^FAIL  *.*gives 0 figures of iocb_tag under .Placed plan." -- LEVEL=iocb_tag STAGE=cts SPEC=$scratch/no_plan.rst

# Specification with a word for the partition's plan
sed -E '/^``iocb_tag`` +[0-9,]+ /s/[0-9,]+$/many/' doc/spec.rst > "$scratch/word_plan.rst"
expect word_plan fail "^FAIL  *.*gives .many. as the .Placed plan. of iocb_tag" -- LEVEL=iocb_tag STAGE=cts SPEC=$scratch/word_plan.rst

# Missing specification
expect missing_spec fail "^FAIL  *missing $scratch/none.rst" -- LEVEL=iocb_tag STAGE=cts SPEC=$scratch/none.rst

# Limits with a lowered cell ceiling
sed 's/^cells = .*/cells = 1000/' signoff/iocb_tag.limits.toml > "$scratch/lowered.toml"
expect lowered_ceiling fail "^FAIL  *[0-9]* placed cells, ceiling 1000" -- LEVEL=iocb_tag STAGE=cts LIMITS=$scratch/lowered.toml

# Limits without a cell count
grep -v '^cells = ' signoff/iocb_tag.limits.toml > "$scratch/no_cells.toml"
expect no_ceiling fail "^FAIL  *.*sets no cells" -- LEVEL=iocb_tag STAGE=cts LIMITS=$scratch/no_cells.toml

# Missing checkpoint
expect missing_database fail "^FAIL  *missing $scratch/none.odb" -- LEVEL=iocb_tag STAGE=cts DATABASE=$scratch/none.odb

# Checkpoint that is not a database
echo "not a database" > "$scratch/corrupt.odb"
expect corrupt_database fail "^FAIL  *$scratch/corrupt.odb cannot be read" -- LEVEL=iocb_tag STAGE=cts DATABASE=$scratch/corrupt.odb

# Placement before the clock tree
expect before_tree fail "^FAIL  *place_repair comes before the clock tree" -- LEVEL=iocb_tag STAGE=place_repair

# Checkpoint with every third logic cell on SLVT
cat > "$scratch/slvt.tcl" <<TCL
read_db $database
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[\$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]\$} \$name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} \$name]} continue
  if {[incr index] % 3} continue
  set master [[ord::get_db] findMaster \${base}_ASAP7_75t_SL]
  if {\$master ne "NULL" && [\$inst swapMaster \$master]} {
    incr swapped
  }
}
puts "swapped \$swapped cells to SLVT"
write_db $scratch/slvt.odb
TCL
$openroad "$scratch/slvt.tcl" > "$scratch/slvt_write.log" 2>&1 || { echo "could not write the SLVT checkpoint"; tail -5 "$scratch/slvt_write.log"; exit 1; }
expect slvt_share fail "^FAIL  *SLVT in [0-9.]*% of cells" -- LEVEL=iocb_tag STAGE=cts DATABASE=$scratch/slvt.odb

# Checkpoint with a tag way's clock pin opened and one cell unplaced
cat > "$scratch/open.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
[[\$block findInst u_way0.u_ram] findITerm clk] disconnect
write_db $scratch/open_clock.odb
foreach inst [\$block getInsts] {
  if {[string match DFF* [[\$inst getMaster] getName]] || [string match SDF* [[\$inst getMaster] getName]]} {
    \$inst setPlacementStatus NONE
    break
  }
}
write_db $scratch/unplaced.odb
TCL
$openroad "$scratch/open.tcl" > "$scratch/open_write.log" 2>&1 || { echo "could not write the broken checkpoints"; tail -5 "$scratch/open_write.log"; exit 1; }
expect open_macro_clock fail "^FAIL  *4 of 5 macros clocked by clk" -- LEVEL=iocb_tag STAGE=cts DATABASE=$scratch/open_clock.odb
expect unplaced_cell fail "^FAIL  *1 cells are not placed" -- LEVEL=iocb_tag STAGE=cts DATABASE=$scratch/unplaced.odb

finish_cases
