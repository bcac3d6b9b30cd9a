# iocb_tag functional mode

set clk_period 909
set port_in_delay 364
set port_out_delay 364

# Hold scan off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Clock and interfaces
source constraints/iocb_tag_common.sdc
