# Global routing of the top, finished by a repair that adds no cell
# Each repair round of the top's routing stage inserts buffers along nets that cross a block,
# where no cell may stand, and its pull-off then moves them to a block edge. On the layout run
# of commit 9056d46 every round had repaired setup to its margin before its pull-off, and the
# pull-off and incremental route then left -154.2 ps, -131.1 ps and -86.1 ps after the three
# rounds (536, 83 and 36 cells moved). This stage repairs the rounds' result by sizing,
# threshold swaps and pin swaps alone, so that no new cell lands over a block, and then routes
# the changed nets.
source flow/common.tcl
source flow/clock_pins.tcl
source flow/iocb/route_procs.tcl
load_tree_checkpoint route_rounds

# The rounds' layer adjustments, for the incremental route
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M6-M7 0.0

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Setup repair without buffers or clones, to a margin of 10 ps: half the rounds' margin, since
# a resized cell moves only by legalization (3.3 um at most on the run of commit 9056d46)
release_clamps
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_buffering \
  -skip_gate_cloning
hold_clamps

# Pull off and legalize as in the rounds, then route the changed nets; the stage stops on any
# overflow that the incremental route leaves, since it is run without -allow_congestion
global_route -start_incremental
pull_off_blocks_short
legalize_with_reach route
if {[catch {global_route -end_incremental -congestion_iterations 10} message]} {
  save_checkpoint route_global_congested
  error "incremental global routing stopped: $message"
}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_detours "finish"
save_checkpoint route_global
