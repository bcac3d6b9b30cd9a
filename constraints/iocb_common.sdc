# iocb clocks and interfaces

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port groups
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set chi_inputs [get_ports -filter "direction == input" chi_*]
set chi_outputs [get_ports -filter "direction == output" chi_*]
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]

# Board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $axi_outputs
set_load 8 $chi_outputs
set_load 8 [get_ports disp_out*]
set_load 4 $ring_outputs
set_load 4 [get_ports scan_out*]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_ring_clk [at_mean_arrival ring_clk]

# AXI4 slave
set_input_delay {*}$on_clk -max $axi_delay $axi_inputs
set_input_delay {*}$on_clk -min 0 $axi_inputs
set_output_delay {*}$on_clk -max $axi_delay $axi_outputs
set_output_delay {*}$on_clk -min 0 $axi_outputs

# Downstream link
set_input_delay {*}$on_clk -max $chi_delay $chi_inputs
set_input_delay {*}$on_clk -min 0 $chi_inputs
set_output_delay {*}$on_clk -max $chi_delay $chi_outputs
set_output_delay {*}$on_clk -min 0 $chi_outputs

# Display pass-through
set_input_delay {*}$on_clk -max $disp_delay [get_ports disp_in*]
set_input_delay {*}$on_clk -min 0 [get_ports disp_in*]
set_output_delay {*}$on_clk -max $disp_delay [get_ports disp_out*]
set_output_delay {*}$on_clk -min 0 [get_ports disp_out*]

# Register ring
set_input_delay {*}$on_ring_clk -max $ring_delay $ring_inputs
set_input_delay {*}$on_ring_clk -min 0 $ring_inputs
set_output_delay {*}$on_ring_clk -max $ring_delay $ring_outputs
set_output_delay {*}$on_ring_clk -min 0 $ring_outputs

# Scan chains, the ring chain on ring_clk
set_input_delay {*}$on_clk -max $scan_delay $clk_scan_inputs
set_input_delay {*}$on_clk -min 0 $clk_scan_inputs
set_output_delay {*}$on_clk -max $scan_delay $clk_scan_outputs
set_output_delay {*}$on_clk -min 0 $clk_scan_outputs
set_input_delay {*}$on_ring_clk -max $scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$on_ring_clk -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$on_ring_clk -max $scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$on_ring_clk -min 0 [get_ports {scan_out[8]}]

# Resets, timed as asynchronous inputs by each mode
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the always-on memories twice as much, since their views are typical-only
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Derate their setup and hold checks to 55 ps
# Checks take -cell_check, not -cell_delay, and hold takes the early factor.
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only
