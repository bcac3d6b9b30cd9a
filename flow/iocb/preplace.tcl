# iocb cells placed beside their pins

set tag [[ord::get_db_block] findInst u_tag]
set tag_x [ord::dbu_to_microns [[$tag getBBox] xMin]]
set core_margin [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]

# Pre-place a cell beside a pin, fixed for global placement
# Detailed placement releases and legalizes the cells marked here.
# The cell takes the orientation of the row it lands on.
proc place_beside {inst x y} {
  set x [ord::microns_to_dbu [expr {round($x / 0.054) * 0.054}]]
  set y [ord::microns_to_dbu $y]
  set row_found ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row_found $row
      break
    }
  }
  if {$row_found eq ""} {
    error "no row under [$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  $inst setOrient [$row_found getOrient]
  $inst setLocation $x [[$row_found getBBox] yMin]
  $inst setPlacementStatus FIRM
  odb::dbBoolProperty_create $inst preplaced 1
}

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each clamp gate beside the partition output that it clamps, in the channel
# Four columns take the 0.096 um pin pitch on 0.27 um rows.
set clamps 0
foreach iterm [$tag getITerms] {
  if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    set clamp [$load getInst]
    if {![regexp {^u_iso\..*u_clamp_(and|or)$} [$clamp getName]]} continue
    place_beside $clamp [expr {$tag_x - 3.0 - ($clamps % 4) * 0.7}] [pin_y $iterm]
    incr clamps
  }
}
puts "preplace: $clamps clamp gates beside the partition's outputs"

# Place the tag clock gate beside the partition's clock pin, west of the clamp columns
# Left to the placer, it went beside its enable and scan-enable drivers in the west, and its
# gated clock crossed the core unbuffered to the partition.
set tag_gate [[ord::get_db_block] findInst u_tag_clock_gate.u_icg]
place_beside $tag_gate [expr {$tag_x - 7.0}] [pin_y [$tag findITerm clk]]
puts "preplace: tag clock gate beside the partition's clock pin"

# Find the pass-through registers by their RTL names, whose brackets odb escapes
set block [ord::get_db_block]
set first_stage {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {[regexp {^u_passthru\.stage1\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict set first_stage $bit $inst
  } elseif {[regexp {^u_passthru\.disp_out\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict set second_stage $bit $inst
  }
}
if {[dict size $first_stage] != 288 || [dict size $second_stage] != 288} {
  error "pass-through: [dict size $first_stage] first and [dict size $second_stage] second stage registers, 288 each expected"
}

# Place the second stage in the channel and the first at the west edge, level with their pins
set stages 0
dict for {bit flop} $second_stage {
  place_beside $flop [expr {$tag_x - 9.0 - ($bit % 2) * 2.0}] [port_y "disp_out\[$bit\]"]
  incr stages
}
dict for {bit flop} $first_stage {
  place_beside $flop [expr {$core_margin + 1.0 + ($bit % 2) * 2.0}] [port_y "disp_in\[$bit\]"]
  incr stages
}
puts "preplace: $stages pass-through registers beside their pins"
