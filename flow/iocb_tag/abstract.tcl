# iocb_tag abstract for the top
# Run once a corner, since a session with several corners gives every view the slow
# clock-to-output.
source flow/common.tcl
source flow/clock_pins.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_SOURCE)
read_timing $corner
read_db $out/$stage/$level.odb
set timing_view 1
set built [expr {$stage in {cts route_global route_detail final}}]
if {$built} {
  set clock_tree_built 1
}
read_constraints $main_mode
set_parasitics
if {$stage in {route_detail final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # Read the extracted wires back, since the timer sees none until the SPEF is read
  # Without it the final views gave clock-tree paths of 97 to 182 ps at SS, against a latency
  # of 312 ps that the sign-off reads from the same layout.
  file mkdir $out/abstract
  write_spef $out/abstract/iocb_tag_$corner.spef
  read_spef $out/abstract/iocb_tag_$corner.spef
} elseif {$stage ne "floorplan"} {
  estimate_parasitics -placement
}
set abstract $out/abstract
file mkdir $abstract

# Liberty of this corner
set liberty $abstract/iocb_tag_$corner.lib
write_timing_model -library_name iocb_tag_$corner -cell_name iocb_tag $liberty
puts "abstract: $liberty from $stage"

# Report the clock-tree timing that the model carries on clk
# write_timing_model gives the earliest and latest register of the tree as min and max
# clock-tree paths, and the top hangs the partition's clock early by their midpoint.
if {$built} {
  puts [format "abstract: clock insertion delay %.1f ps at %s" [partition_insertion_delay $liberty] $corner]
}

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

  # Drop the threshold implant layers, which the top does not route on
  # They would change with every Vt swap inside the partition, and the top follows this
  # file by content.
  set stream [open $abstract/iocb_tag.lef]
  set text [read $stream]
  close $stream
  regsub -all {\n\s*LAYER (S?L|R)VT[NP] ;\n\s*RECT[^;]*;} $text "" text
  set stream [open $abstract/iocb_tag.lef w]
  puts -nonewline $stream $text
  close $stream
  puts "abstract: $abstract/iocb_tag.lef"
}
