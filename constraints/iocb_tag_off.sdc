# iocb mode with tagging off

set clk_period 909
set ring_clk_period 5000
set axi_delay 365
set chi_delay 455
set disp_delay 455
set ring_delay 2000

# Scan ports carry nothing in this mode; half a period keeps their paths timed
set scan_delay 455

# Hold scan off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Cut every path from the unpowered partition at its clamps
# The clamp gates' data arcs are disabled rather than their enables held closed. Held
# constants would stop the clock gates whose enables follow a clamped output, and the scan
# inputs behind those registers would be left unconstrained, although the registers only
# hold their value. The always-on paths through the clamps' enables stay timed.
set_disable_timing -from A -to Y [get_cells u_iso.*.u_clamp_and]
set_disable_timing -from A -to Y [get_cells u_iso.*.u_clamp_or]

# Clocks and interfaces
source constraints/iocb_common.sdc

# Bound each reset to one clk period
# Both resets are asynchronous at the pin and enter a reset synchronizer of their own, so only
# the wire to its first stage is bounded.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Skip hold on the resets, which the synchronizers sample asynchronously
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound clk and ring_clk crossings to one clk period
# The clocks are asynchronous, and every crossing passes a synchronizer or a handshake whose
# data stays stable while it is sampled, so only the wire delay is bounded.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound ring_clk to clk crossings alike
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Skip hold on clk to ring_clk crossings, whose clocks keep no phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Skip hold on ring_clk to clk crossings alike
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
