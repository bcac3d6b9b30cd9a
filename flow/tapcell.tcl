# Tap cells
source flow/common.tcl
load_checkpoint pdn

# Place taps and end caps
# A distance of 25 um keeps every cell within the kit's 30 um of a tap, and the halo
# matches the rows cut around the macros.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
global_connect

save_checkpoint tap
