# iocb_tag scan shift mode

set clk_period 10000
set port_in_delay 3000
set port_out_delay 3000

# Shift through every chain
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Clock and interfaces
source constraints/iocb_tag_common.sdc
