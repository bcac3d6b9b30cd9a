# iocb_tag power grid
source flow/common.tcl
load_checkpoint floorplan

# Supplies: VDD_TAG for every cell and macro, VSS shared with the top
add_global_connection -net VDD_TAG -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_TAG -ground VSS

# Rails and M5 straps, whose M5 shapes are the partition's supply pins
# M6 and M7 stay free for the top's pass-through; the top drops its mesh onto these straps.
define_pdn_grid -name tag -voltage_domains CORE -pins M5
add_pdn_stripe -grid tag -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tag -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid tag -layers {M1 M2}
add_pdn_connect -grid tag -layers {M2 M5}

# Tag memories: M4 supply pins to the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD_TAG
check_power_grid -net VSS
save_checkpoint pdn
