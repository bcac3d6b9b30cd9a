# Fill and hand-off files
source flow/common.tcl
# The ECO's database, or the detailed route's where the Makefile skips the ECO round
load_checkpoint [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}]

# Fill every row gap, decaps first, in each threshold flavour
# The filler must match its neighbours' threshold implant (DPL-0050 with RVT alone).
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
report_design_area

# Write the database, then the DEF and netlist beside it
save_checkpoint final
write_def $out/final/$level.def
write_verilog $out/final/$level.v
puts "final: $out/final/$level.def and $out/final/$level.v"
