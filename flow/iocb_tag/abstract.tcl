# iocb_tag abstract for the top
# Run once a corner, since a session with several corners gives every view the slow
# clock-to-output.
source flow/common.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_SOURCE)
read_timing $corner
read_db $out/$stage/$level.odb
set timing_view 1
read_constraints $main_mode
set_parasitics
if {$stage ne "floorplan"} {
  estimate_parasitics -placement
}
set abstract $out/abstract
file mkdir $abstract

# Liberty of this corner
write_timing_model -library_name iocb_tag_$corner -cell_name iocb_tag $abstract/iocb_tag_$corner.lib
puts "abstract: $abstract/iocb_tag_$corner.lib from $stage"

# LEF once, from the slow session
# M1 to M5 are blocked over the whole partition, whatever is drawn yet, and M6 and M7 stay
# free for the top's pass-through.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $abstract/iocb_tag.lef
  puts "abstract: $abstract/iocb_tag.lef"
}
