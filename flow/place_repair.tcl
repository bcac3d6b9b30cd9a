# Timing repair on the placed design
source flow/common.tcl
load_checkpoint place_detail
read_constraints $main_mode
set_parasitics
set_level_layers
estimate_parasitics -placement

# Keep the display outputs unbuffered
if {$level eq "iocb"} {
  set_dont_touch [get_nets disp_out*]
}

# Let repair use SLVT, which it spends only on failing paths
set_dont_use $dont_use_cells

# Repair slew, capacitance and fanout, then setup at ideal clocks
# The clamp gates are released for repair, which buffers their enable nets.
release_clamps
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
report_worst_slack -max
report_tns
hold_clamps

# Legalize the new and resized cells
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
report_design_area

save_checkpoint place_repair
