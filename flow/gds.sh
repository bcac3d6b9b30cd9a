#!/usr/bin/env bash
# Stream a level's final DEF to GDS
set -euo pipefail
level=$1
final=build/$level/final
platform=$FLOW_HOME/platforms/asap7

# Write the KLayout technology with LEF paths from the DEF's folder
# KLayout resolves them from there, and a DEF streamed from elsewhere loses its vias.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavour in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done
gds=()
for flavour in L R SL; do
  gds+=("$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done
if [ "$level" = iocb_tag ]; then
  macros=(fakeram_256x64 fakeram_256x128)
else
  macros=(fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46)
  lefs+=("build/iocb_tag/abstract/iocb_tag.lef")
  gds+=("build/iocb_tag/final/iocb_tag.gds")
fi
for macro in "${macros[@]}"; do
  lefs+=("$platform/lef/$macro.lef")
done
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$final/$level.lyt" --lef-files "${lefs[@]}" --reference-dir "$final"
echo "gds: $final/$level.lyt with ${#lefs[@]} LEF files"

# Merge the cells' GDS into the routed DEF
# The kit's SRAM and register-file views have no layout, so their cells are allowed empty.
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name="$level" -rd in_def="$final/$level.def" -rd in_files="${gds[*]}" \
  -rd seal_file="" -rd out_file="$final/$level.gds" -rd tech_file="$final/$level.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
echo "gds: $final/$level.gds"
