# Global routing
source flow/common.tcl
load_tree_checkpoint cts

# Leave a share of the pin layers' tracks to the detailed router
# With 0.45 on M2 and 0.35 on M3, and with 0.25 on every layer, the partition's router
# looped for over ten minutes at its pin edge, where about 1,300 pins stand on every
# second M4 track. M2, which takes most of the pin access, keeps a little more. M6 and M7
# hold no cell or macro pins and keep their whole capacity: over the top's buffer macros,
# which block M1 to M4, M6 is the only way east and west, and the fourth pass's top
# overflowed on 123 M6 edges there with 15% held back. The partition routes no higher
# than M5.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M6-M7 0.0

# Take the tree's non-default rules off
# With them, the router spent a round of ten extra iterations on each clock net whose rule it
# dropped in turn, and had not finished after ten minutes.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route and judge the overflow before any repair
# With ten extra iterations the top's sixth pass left 3 and 4 overflowed M6 edges over the
# buffer macros' west edge and north end, one track over each.
pin_access
utl::teeStringBegin
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
set route_log [utl::teeStringEnd]

# Stop on any overflow (OVERFLOW_LIMIT, 0), and on a route log without its congestion total
# The third layout pass left 214 overflowed edges to the detailed router, which then left
# 1,843 markers after five passes.
if {![regexp -line {^Total\s.*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
  error "global routing printed no congestion total"
}
puts "route: global overflow $overflow"
set overflow_limit [expr {[info exists ::env(OVERFLOW_LIMIT)] ? $::env(OVERFLOW_LIMIT) : 0}]
if {$overflow > $overflow_limit} {
  save_checkpoint route_global_congested
  error "global routing left $overflow overflow, see $reports/congestion.rpt"
}

# Repair with the global routes' parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold
# Slew and capacitance keep a 20% margin, since extracted wires came out heavier than the
# global routes: the top's routed layout left 829 pins over the slew limit at SS, most on
# nets of 70 to 100 um that repair here had passed.
# Setup is repaired to a 40 ps margin, which the detailed route and extraction take back: on
# the partition of the clean build of commit 3e1d94b, routed with no ECO, the margin gave
# setup -15.7 ps (TNS -45.2 ps) on the extracted layout against -54.8 ps without it.
release_clamps
repair_design -slew_margin 20 -cap_margin 20
set setup_margin 40
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_hold 5 30 $setup_margin
# Slew again after the hold buffers, which load the nets that they split
# On the sixth pass's top checkpoint at this stage, 215 pins were still over the slew limit
# at the global routes' estimate after hold repair; a second repair_design there left 38,
# on test_mode and on drivers that stay untouched.
repair_design -slew_margin 20 -cap_margin 20
hold_clamps

# Legalize the repair and route the nets that it changed
# The incremental route also leaves its few overflowed edges to the detailed router
# It prints no congestion total and writes no report, so its overflow is not judged here;
# the detailed route's markers and the sign-off's routing check judge the result.
global_route -start_incremental
source flow/clock_pins.tcl
if {$level eq "iocb"} {
  # Pull repair buffers off the macros and the partition first, each to the nearest edge
  # that lies over no block, since the nearest edge of one macro can lie on the macro that
  # abuts it
  pull_off_macros 1
}
# At the top, repair_design put four buffers on long wires that the legalizer could not
# place within its default reach (DPL-0036), with or without the cells pulled off the
# macros. The partition's legalization here passed at the first try, so its stage stands.
legalize_with_reach route
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt -congestion_iterations 10 \
  -allow_congestion
global_connect
check_placement -verbose

# At the top, repair again on the new routes, and pull off and route again
# The cells pulled off the macros lengthen their nets. On a scratch top of commit 8219fc3,
# setup went from about -0.4 ps after repair to -138.7 ps (TNS -25,229 ps) once 363 cells were
# pulled off, most of it on the BIST select into a read-buffer memory's write data; a second
# repair with the same pull-off and route, which moved 27 cells, gave -43.1 ps (TNS -207.5 ps)
# and hold +4.3 ps.
if {$level eq "iocb"} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
  release_clamps
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -repair_tns 100 -max_passes 10
  repair_hold 5 30
  hold_clamps
  global_route -start_incremental
  pull_off_macros 1
  legalize_with_reach route
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_again.rpt \
    -congestion_iterations 10 -allow_congestion
  global_connect
  check_placement -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_checkpoint route_global
