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
} elseif {$stage ne "floorplan"} {
  estimate_parasitics -placement
}
set abstract $out/abstract
file mkdir $abstract

# Liberty of this corner
set liberty $abstract/iocb_tag_$corner.lib
write_timing_model -library_name iocb_tag_$corner -cell_name iocb_tag $liberty
puts "abstract: $liberty from $stage"

# Add the clock's insertion delay as clock-tree timing on the clk pin
# The top hangs the partition's clock early by this much, so that the registers of both
# levels see the clock together.
if {$built} {
  set insertion [format %.2f [mean_register_arrival clk]]
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set tree_timing ""
  foreach kind {min max} {
    append tree_timing "      timing() \{\n        timing_type : ${kind}_clock_tree_path;\n"
    append tree_timing "        timing_sense : positive_unate;\n"
    append tree_timing "        cell_rise(scalar) \{ values(\"$insertion\"); \}\n"
    append tree_timing "        cell_fall(scalar) \{ values(\"$insertion\"); \}\n      \}\n"
  }
  if {![regsub {(pin\s*\(\s*"?clk"?\s*\)\s*\{\n)} $text "\\1$tree_timing" text]} {
    error "no clk pin in $liberty"
  }
  set stream [open $liberty w]
  puts -nonewline $stream $text
  close $stream
  puts "abstract: clock insertion delay $insertion ps at $corner"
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
  puts "abstract: $abstract/iocb_tag.lef"
}
