# Clock tree
source flow/common.tcl
source flow/clock_pins.tcl
load_checkpoint place_repair {slow fast}
read_constraints $main_mode
set_parasitics
set_level_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Lead of the SRAM and register-file clocks over the registers, in ps
set macro_clock_lead 40.0

# Take the early clock pins off the clock net
# The tree builder would put the macros on a tree of their own, balanced apart from the
# registers. Their pins are hung on the register tree afterwards, at a chosen lead.
set early_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "iocb_tag"} continue
  lappend early_pins [list [$inst findITerm clk] $macro_clock_lead]
}

# Give the top's tag clock gate the partition's own insertion delay as lead
# The gate drives only the partition's clock pin, so its clock input is hung on the tree
# early enough that the partition's registers see the clock with the top's.
if {$level eq "iocb"} {
  set tag_gate_delay 25.0
  set tag_gate [$block findInst u_tag_clock_gate.u_icg]
  set tag_insertion [partition_insertion_delay build/iocb_tag/abstract/iocb_tag_slow.lib]
  set gate_lead [expr {$tag_insertion + $tag_gate_delay}]
  puts [format "cts: iocb_tag insertion %.1f ps, tag clock gate hung %.1f ps early" $tag_insertion $gate_lead]
  lappend early_pins [list [$tag_gate findITerm CLK] $gate_lead]
}

set root [[$block findBTerm clk] getNet]
foreach entry $early_pins {
  set iterm [lindex $entry 0]
  if {[$iterm getNet] ne $root} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on the clk net"
  }
  $iterm disconnect
}
puts "cts: [llength $early_pins] clock pins taken off the tree"

# Build the register tree with strong buffers, wires estimated on M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the registers' mean arrival
set mean [mean_register_arrival clk]
puts [format "cts: mean register clock arrival %.1f ps" $mean]

# Give each macro its own buffer, then hang the buffers and the other early pins
# An entry holds the clock pin, its lead, a first guess of the delay from the tree to the
# pin, and the pin that is hung on the tree.
set early_buffer BUFx6f_ASAP7_75t_L
set hung_pins {}
foreach entry $early_pins {
  lassign $entry iterm lead
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend hung_pins [list $iterm $lead 60.0 [buffer_clock_pin $iterm $early_buffer]]
  } else {
    lappend hung_pins [list $iterm $lead 0.0 $iterm]
  }
}
hang_early_pins $hung_pins $root $mean 4
report_early_pins $early_pins $mean

# Legalize the tree buffers
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew

# Time with the tree, reading the constraints again so that the port budgets follow it
set clock_tree_built 1
read_constraints $main_mode
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at the fast corner
# The hold margin in ps covers the gap between placement estimates and extracted wires.
set hold_margin 10
release_clamps
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
report_worst_slack -max
report_worst_slack -min
report_tns
hold_clamps

# Legalize the repair
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_early_pins $early_pins [mean_register_arrival clk]
report_design_area

save_checkpoint cts
