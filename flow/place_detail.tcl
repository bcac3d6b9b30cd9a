# Detailed placement
source flow/common.tcl
load_checkpoint place_global

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

save_checkpoint place_detail
