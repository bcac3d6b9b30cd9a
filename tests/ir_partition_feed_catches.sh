#!/bin/bash
# Partition feed check on clean and broken inputs
# The cases run on the top's final database and the sign-off's last whole runs of both
# levels; ODB, BUMPS, SIGNOFF_IR and PARTITION_REPORT point the test at other copies.
set -u
cd "$(dirname "$0")/.."
database=${ODB:-build/iocb/final/iocb.odb}
bumps=${BUMPS:-flow/iocb/bumps.toml}
signoff_ir=${SIGNOFF_IR:-build/signoff/iocb/ir/VDD_TAG.tcl}
partition_report=${PARTITION_REPORT:-build/signoff/iocb_tag/report.json}
for file in "$database" "$bumps" "$signoff_ir" "$partition_report"; do
  [[ -f $file ]] || { echo "missing $file"; exit 1; }
done
mkdir -p build
scratch=$(mktemp -d build/ir_partition_feed_test.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
source tests/case_runner.sh

# Run the check with a case's options, each output in a folder of its own
run_case() {
  local name=$1
  shift
  openroad -python -no_splash -exit scripts/ir_partition_feed.py --odb "$database" --bumps "$bumps" \
    --signoff-ir "$signoff_ir" --partition-report "$partition_report" --out "$scratch/$name" "$@"
}

# Clean inputs
expect clean pass "^figure worst drop at the pins" "^figure mean drop at the pins" "^ok  *VDD_TAG drop" --

# Load lumped as the sign-off draws it
expect lumped fail "^load lumped" "^FAIL  *VDD_TAG drop" -- --lumped

# Limits with the top's share lowered to 0.01%
sed 's/^ir_drop_pct = .*/ir_drop_pct = 0.01/' signoff/iocb.limits.toml > "$scratch/lowered.toml"
expect lowered_limit fail "^FAIL  *VDD_TAG drop .*at most 0.01%" -- --limits "$scratch/lowered.toml"

# Missing database
expect missing_database fail "^FAIL  *missing $scratch/none.odb" -- --odb "$scratch/none.odb"

# Database file that is not a database
echo "not a database" > "$scratch/corrupt.odb"
expect corrupt_database fail "^reading $scratch/corrupt.odb" -- --odb "$scratch/corrupt.odb"

# Bump file with a line that is not TOML
{ cat "$bumps"; echo "sources.VDD_TAG += a point"; } > "$scratch/unparsed.toml"
expect unparsed_bumps fail "^FAIL  *.*not parsed" -- --bumps "$scratch/unparsed.toml"

# Feed point beside the grid
sed '/^sources.VDD_TAG/,/^]/ s/\["M9", [0-9.]*,/["M9", 1.000,/' "$bumps" > "$scratch/beside.toml"
expect feed_beside_grid fail "^FAIL  *feed point M9 (1.0, .*lies on no wire" -- --bumps "$scratch/beside.toml"

# Sign-off script without its resistances
grep -v '^set ::so::ohms' "$signoff_ir" > "$scratch/no_ohms.tcl"
expect no_resistances fail "^FAIL  *.*has no ohms list" -- --signoff-ir "$scratch/no_ohms.tcl"

# Partition report without its VDD_TAG item
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
report['checks']['ir']['items'] = [item for item in report['checks']['ir']['items'] if item['name'] != 'drop/VDD_TAG']
json.dump(report, open(sys.argv[2], 'w'))
" "$partition_report" "$scratch/report.json"
expect no_partition_drop fail "^FAIL  *.*has no ir item drop/VDD_TAG" -- --partition-report "$scratch/report.json"

# Solver stopped early
expect solver_cut_short fail "^FAIL  *the solver did not converge in 10 iterations" -- --iterations 10

# Database with every via onto the westmost pin shape removed
cat > "$scratch/cut.py" <<PYTHON
import odb
db = odb.read_db(odb.dbDatabase.create(), "$database")
net = db.getChip().getBlock().findNet("VDD_TAG")
landings = []
for swire in net.getSWires():
    for box in swire.getWires():
        if box.isVia() and (box.getTechVia() or box.getBlockVia()).getBottomLayer().getName() == "M5":
            landings.append(box)
west = min(box.getViaXY()[0] for box in landings)
removed = [box for box in landings if box.getViaXY()[0] == west]
for box in removed:
    odb.dbSBox.destroy(box)
print(f"removed {len(removed)} vias at x {west}")
odb.write_db(db, "$scratch/cut.odb")
PYTHON
openroad -python -no_splash -exit "$scratch/cut.py" > "$scratch/cut_write.log" 2>&1 || { echo "could not write the cut database"; tail -5 "$scratch/cut_write.log"; exit 1; }
expect pin_cut_off fail "^FAIL  *1 of [0-9]* pin shapes have no path to a feed point" -- --odb "$scratch/cut.odb"

finish_cases
