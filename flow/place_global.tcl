# Global placement
source flow/common.tcl
load_checkpoint scan
read_constraints $main_mode
set_parasitics
set_level_layers

# Place the clamps and the pass-through registers beside their pins, on whole rails
if {$level eq "iocb"} {
  source flow/iocb/preplace.tcl
}

# Hold SLVT back for timing repair
set_dont_use [concat $dont_use_cells $slvt_cells]

# Aim ten points above the cells' share of the free area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.95, $cell_area / ($core_area - $macro_area) + 0.10)}]
puts [format "place: cells %.1f um2, macros %.1f um2, core %.1f um2, density %.2f" $cell_area $macro_area $core_area $density]

# Spread the top's cells where the routes crowd
# In the fifth and sixth layout passes 534 of 583 and 760 of 996 router markers lay at x 80 to
# 120 um and y 20 to 80 um, below the read buffer's macros, where M4 and M6 ran at 64 to 85% of
# their tracks in the routed layout. The partition routes without that mode.
set placement_modes {-timing_driven}
if {$level eq "iocb"} {
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density $density

# Keep the display outputs unbuffered
# Each bit runs from its second stage over the partition on M6, where no always-on cell may sit.
if {$level eq "iocb"} {
  set_dont_touch [get_nets disp_out*]
}

# Buffer the ports, the scan enable and long and heavy nets
free_scan_enable
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

# Keep the clamp gates as they are from here on
hold_clamps

report_design_area

save_checkpoint place_global
