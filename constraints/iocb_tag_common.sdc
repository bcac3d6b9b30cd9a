# iocb_tag clocks and interfaces

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Loads on the partition's outputs
set_load 4 [all_outputs]

# Drive every input, except for the partition's timing views
# write_timing_model would count the drivers into the arcs of the abstract, and the top
# times the real drivers against it.
set data_inputs [all_inputs -no_clocks]
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# Interface to the always-on logic
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_in_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_out_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the tag memories twice as much, since their views are typical-only
# Their setup and hold checks take -cell_check, not -cell_delay, and hold takes the early
# factor, so both factors of the check are 1.10 to give 55 ps setup and hold.
set tag_memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $tag_memories
set_timing_derate -late -cell_delay 1.10 $tag_memories
set_timing_derate -early -cell_check 1.10 $tag_memories
set_timing_derate -late -cell_check 1.10 $tag_memories
