# iocb scan shift mode

set clk_period 10000
set ring_clk_period 10000
set axi_delay 3000
set chi_delay 3000
set disp_delay 3000
set ring_delay 3000
set scan_delay 3000

# Shift through every chain
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Hold the partition's tied opcode bit at its value
# The partition's two DAT opcodes (3 and 4) leave tdat_opcode[3] tied low, and its timing
# view has no arc for a tied output. With the clamps held open in test mode, the read
# buffer's register behind that bit would otherwise have no constrained path.
set_case_analysis 0 [get_pins {u_tag/tdat_opcode[3]}]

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
