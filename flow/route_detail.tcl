# Detailed routing
source flow/common.tcl
load_checkpoint route_global
set_level_layers

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

# Check antennas by the technology LEF's rules
# The kit's LEF states no antenna rules and no diode cell, so a finding here stops the flow
# rather than going to repair_antennas.
if {[check_antennas -report_file $reports/antennas.rpt]} {
  error "antenna violations, see $reports/antennas.rpt"
}

# Count the router's markers, and keep a failed database for a look
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "route: $violations violations after detailed routing"
if {$violations} {
  save_checkpoint route_detail_failed
  error "detailed routing left $violations violations, see $reports/route_drc.rpt"
}

save_checkpoint route_detail
