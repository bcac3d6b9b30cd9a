# IOCB power intent
upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_TAG -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_TAG
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_TAG -ports VDD_TAG
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_TAG -function {power VDD_TAG} -function {ground VSS}

# Power domains
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_TAG -elements {u_tag} -supply {primary SS_TAG}

# Isolation of the tag outputs
# The clamps are AND2 and OR2 gates instantiated in u_iso, in always-on rows, so no cell is
# inserted for these strategies. Their enables are the clamp-close register of u_regs gated
# with test_mode, which keeps the clamps open in test. Repair may size a clamp up and change its
# threshold flavour, so each strategy names its gate's whole family.
set_isolation ISO_TAG_LOW -domain PD_TAG -applies_to outputs \
  -clamp_value 0 -location parent -isolation_supply SS_AON \
  -isolation_signal u_iso/clamp_open -isolation_sense low
set_isolation ISO_TAG_HIGH -domain PD_TAG -elements {u_tag/idle u_tag/flush_done u_tag/bist_fail} \
  -clamp_value 1 -location parent -isolation_supply SS_AON \
  -isolation_signal u_iso/clamp_active -isolation_sense high
use_interface_cell CLAMP_LOW -domain PD_TAG -strategy ISO_TAG_LOW -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL}
use_interface_cell CLAMP_HIGH -domain PD_TAG -strategy ISO_TAG_HIGH -lib_cells {OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_R OR2x4_ASAP7_75t_L OR2x4_ASAP7_75t_SL OR2x6_ASAP7_75t_R OR2x6_ASAP7_75t_L OR2x6_ASAP7_75t_SL}

# Supply states
add_power_state SS_AON \
  -state {ON -supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}} -simstate NORMAL}
add_power_state SS_TAG \
  -state {ON -supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == {OFF} && ground == {FULL_ON 0.0}} -simstate CORRUPT}

# Domain states
# The tag domain may be off only while its clamps are closed.
add_power_state PD_TAG \
  -state {TAG_ON -logic_expr {SS_TAG == ON}} \
  -state {TAG_OFF -logic_expr {SS_TAG == OFF && u_iso/clamp_active == 1}}

# Block states
# Tagging on covers scan shift and BIST of the tag memories. Tagging off holds the tag
# domain isolated with VDD_TAG removed. The closed state with VDD_TAG still up lies between
# the two in either direction of the tag power sequence.
add_power_state PD_AON \
  -state {TAGGING_ON -logic_expr {SS_AON == ON && PD_TAG == TAG_ON && u_iso/clamp_active == 0}} \
  -state {TAG_CLOSED -logic_expr {SS_AON == ON && PD_TAG == TAG_ON && u_iso/clamp_active == 1}} \
  -state {TAGGING_OFF -logic_expr {SS_AON == ON && PD_TAG == TAG_OFF}}
