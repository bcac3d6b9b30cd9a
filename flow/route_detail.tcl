# Detailed routing, then the ECO and its incremental route in the same session
source flow/common.tcl
load_checkpoint route_global {slow fast}
set_level_layers

# Bound the first route's iterations
# The partition's first iteration left about 23,000 markers, and each later one took tens of
# minutes, so the route stops after four. The top's five passes left 77,154, 26,191, 23,120,
# 6,718 and 4,146 markers, still falling by a third a pass, and a route fix in a new session
# over the 1,931 nets of those 4,146 stood at 22,653 markers within its first pass, so the
# top goes on in this session to iteration 16, and the router stops earlier once clean.
route_and_count route_detail [expr {$level eq "iocb" ? 16 : 4}]
save_checkpoint route_detail

# Repair on extracted wires, then route the changed nets in this session
# The router keeps its own copy of the routed design within a session and reroutes only the
# nets that the ECO changed. Loaded into a new session, a routed database with the changed
# nets stripped left 606,916 markers at 30% of the router's first pass in the fourth layout
# pass, and stripping every net cost a second full route.
# A second round reads the first round's result on its own extraction after that round's
# route and repairs what the route changed: in the seventh layout pass the partition's one
# round left hold at +5.0 ps by the timing of its repair, and the routed layout's extraction
# then read -17.35 ps at FF on u_way0.u_ram/wd_in[5], since the changed nets had been timed
# on estimates until routed (EST-0027). The last round writes the stage's marker report.
if {![info exists ::env(ECO)] || $::env(ECO)} {
  # One round by default: on a clean build of commit 9079c86 the second round's slew repair
  # after hold stopped on RSZ-0074, the resizer finding the global route of net1505 reaching 1
  # of its 8 pins; that round had read setup +13.0 ps and hold -0.9 ps. ECO_ROUNDS=2 runs it.
  set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    puts "eco: round $round of $eco_rounds"
    source flow/eco.tcl
    set_level_layers
    route_and_count [expr {$round < $eco_rounds ? "eco_round$round" : "eco"}] 16
  }
  read_extracted routed
  report_eco "ECO routed, extracted"
  save_checkpoint eco
}
