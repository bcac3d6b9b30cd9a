# Detailed placement
source flow/common.tcl
load_checkpoint stitch

# Release the cells that the floorplan placed beside their pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst preplaced] ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
report_design_area

save_checkpoint place_detail
