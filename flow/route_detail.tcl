# Detailed routing
source flow/common.tcl
load_checkpoint route_global
set_level_layers

# Bound the router's iterations, and pass on what is left
# The partition's first iteration left about 23,000 markers, and each later one took tens of
# minutes, so the route stops after ROUTE_ITERATIONS (default 4). Markers left over are
# counted below, kept in the report and judged by the sign-off's routing check.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 4}]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1

# Check antennas by the technology LEF's rules
# The kit's LEF states no antenna rules and no diode cell, so a finding here stops the flow
# rather than going to repair_antennas.
if {[check_antennas -report_file $reports/antennas.rpt]} {
  error "antenna violations, see $reports/antennas.rpt"
}

# Count the router's markers
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "route: $violations violations after detailed routing"
if {$violations} {
  puts "route: FAIL $violations router markers left after $iterations iterations, see $reports/route_drc.rpt"
}

save_checkpoint route_detail
