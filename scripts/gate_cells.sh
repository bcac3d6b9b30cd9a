# Kit cell models and netlists for Icarus, sourced by the gate-level checks

cells_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Copy the kit's models into the run folder, flop and latch outputs delayed by 10 ps
# With every cell at zero delay, a flop behind a clock gate samples its neighbour's new
# value in the same time step and the shift loses a bit. The delay keeps every clock edge,
# gated or not, ahead of every data change, as the clock tree and hold repair do in silicon.
prepare_cells() {
  local out=$1
  mkdir -p "$out"
  [ -d "$cells_dir" ] || { echo "cells: no kit models at $cells_dir"; return 1; }
  sed -E 's/^(\s*)buf \((QN?),/\1buf #(0.01) (\2,/' "$cells_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq.v"
  grep -q 'buf #(0.01) (QN,' "$out/seq.v" || { echo "cells: no flop output found to delay"; return 1; }
  cell_models=("$cells_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$cells_dir/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells_dir/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$out/seq.v" "$cells_dir/empty.v")
}

# Map the low and super-low threshold cells onto the models, which the kit ships for RVT only
map_netlist() {
  local netlist=$1 out=$2
  [ -s "$netlist" ] || { echo "cells: netlist $netlist is missing or empty"; return 1; }
  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$out"
}

# Count the scan flops of a netlist
scan_flops() {
  grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$1" || true
}
