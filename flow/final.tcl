# Fill and hand-off files
source flow/common.tcl
load_checkpoint route_detail

# Fill every row gap, decaps first
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
report_design_area

# Write the database, then the DEF and netlist beside it
save_checkpoint final
write_def $out/final/$level.def
write_verilog $out/final/$level.v
puts "final: $out/final/$level.def and $out/final/$level.v"
