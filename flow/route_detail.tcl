# Detailed routing, then the ECO and its incremental route in the same session
source flow/common.tcl
load_checkpoint route_global {slow fast}
set_level_layers

# Route, check antennas and count the router's markers
# The kit's LEF states no antenna rules and no diode cell, so an antenna finding stops the flow
# rather than going to repair_antennas. Markers left over are kept in the report and judged
# by the sign-off's routing check.
proc route_and_count {stage iterations} {
  global reports
  detailed_route -output_drc $reports/route_drc_$stage.rpt -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1
  if {[check_antennas -report_file $reports/antennas_$stage.rpt]} {
    error "antenna violations, see $reports/antennas_$stage.rpt"
  }
  set violations 0
  if {[file exists $reports/route_drc_$stage.rpt]} {
    set stream [open $reports/route_drc_$stage.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  puts "route: $violations violations after detailed routing ($stage)"
  if {$violations} {
    puts "route: FAIL $violations router markers left after $iterations iterations, see $reports/route_drc_$stage.rpt"
  }
}

# Bound the first route's iterations
# The partition's first iteration left about 23,000 markers, and each later one took tens of
# minutes, so the route stops after four.
route_and_count route_detail 4
save_checkpoint route_detail

# Repair on extracted wires, then route the changed nets in this session
# The router keeps its own copy of the routed design within a session and reroutes only the
# nets that the ECO changed. Loaded into a new session, a routed database with the changed
# nets stripped left 606,916 markers at 30% of the router's first pass in the fourth layout
# pass, and stripping every net cost a second full route.
if {![info exists ::env(ECO)] || $::env(ECO)} {
  source flow/eco.tcl
  set_level_layers
  route_and_count eco 16
  save_checkpoint eco
}
