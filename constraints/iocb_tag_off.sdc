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

# Close the AND clamps at 0
# The clamp-enable net is held at its closed value on every clamp gate, so no path from the
# unpowered tag partition is timed, while the always-on paths around it are.
set_case_analysis 0 [get_pins u_iso.*.u_clamp_and/B]
# Close the OR clamps alike, at 1
set_case_analysis 1 [get_pins u_iso.*.u_clamp_or/B]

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
