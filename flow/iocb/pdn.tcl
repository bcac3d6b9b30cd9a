# iocb power grid
source flow/common.tcl
load_checkpoint floorplan

# Supplies: VDD always on, VDD_TAG for the partition, VSS shared
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_TAG -inst_pattern {^u_tag$} -pin_pattern {^VDD_TAG$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TAG

# Always-on rails, M5 to M7 straps and the M8 and M9 mesh
# M8 and M9 take 0.4 ohm a square in sign-off. Straps longer than 1 um must stand 1 um apart
# on both layers (M8.S.8 and M9.S.8 of the deck), and be at most 2 um wide. M9 gets the
# widest straps, 2 um on a 6 um pitch, so that each 16 um bump pad covers three straps of
# its net. M8 gets 1 um straps on a 4 um pitch, which drops a via stack onto each M5 pin of
# the partition every 4 um for each net. Cut pitches on the upper vias keep the deck's via
# spacing, which pdngen's default arrays break.
define_pdn_grid -name aon -voltage_domains CORE -pins M9
add_pdn_stripe -grid aon -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid aon -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid aon -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid aon -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid aon -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
# Sign-off draws the partition's current at the middle of its M5 pins (y = 87.48 um), so the
# M8 offset puts that height 1 um from a VDD_TAG strap and 1 um from a VSS strap. Both
# grids keep one offset, so that their VSS straps meet across the partition's west edge.
add_pdn_stripe -grid aon -layer M8 -width 1.0 -spacing 1.0 -pitch 4.0 -offset 2.32 -nets {VDD VSS}
add_pdn_stripe -grid aon -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid aon -layers {M1 M2}
add_pdn_connect -grid aon -layers {M2 M5}
add_pdn_connect -grid aon -layers {M5 M6}
add_pdn_connect -grid aon -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid aon -layers {M7 M8}
add_pdn_connect -grid aon -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tag mesh on M8 and M9 over the partition, stepping down to its M5 straps
# Only stacked vias cross M6 and M7 there, which stay free for the pass-through.
define_pdn_grid -name tag -macro -cells iocb_tag -voltage_domains CORE -grid_over_boundary -halo {1.0 0 0 0}
add_pdn_stripe -grid tag -layer M8 -width 1.0 -spacing 1.0 -pitch 4.0 -offset 2.32 -nets {VDD_TAG VSS}
add_pdn_stripe -grid tag -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -nets {VDD_TAG VSS}
# Keep the stacks' vias 45 nm apart, and their M6 pads, which run across M6's direction, under
# the deck's 640 nm: eight rows make a pad 0.6 um tall
add_pdn_connect -grid tag -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid tag -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories: M4 supply pins to the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Register files: M5 straps of their own, stacked straight to the M8 mesh
# Each register file draws about 7.6 mW through M4 pin shapes across a macro only 6.1 or
# 8.4 um wide, which the core's M5 on its 5.4 um pitch met with one strap of each net. Straps
# of 0.216 um on a 1.44 um pitch give each net four to six straps over a register file, two
# bar cuts onto every pin shape and a stack of eight by three cuts at every M8 strap.
define_pdn_grid -name registers -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid registers -layer M5 -width 0.216 -spacing 0.504 -pitch 1.44 -offset 0.5 -nets {VDD VSS} -snap_to_grid
add_pdn_connect -grid registers -layers {M4 M5}
add_pdn_connect -grid registers -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen

# Join the two meshes' VSS straps on M8 across the partition's west edge
# pdngen keeps an instance grid apart from the core grid, which would leave the tag mesh's
# VSS an island; both grids put VSS on the same M8 tracks, so each gap is bridged in line.
set ground [[ord::get_db_block] findNet VSS]
set tag_west [[[[ord::get_db_block] findInst u_tag] getBBox] xMin]
set rows {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
    dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
  }
}
set bridge [odb::dbSWire_create $ground ROUTED]
set bridges 0
dict for {span pieces} $rows {
  lassign $span bottom top
  set pieces [lsort -integer -index 0 $pieces]
  for {set index 1} {$index < [llength $pieces]} {incr index} {
    set left [lindex $pieces [expr {$index - 1}] 1]
    set right [lindex $pieces $index 0]
    if {$right > $left && $left < $tag_west && $right > $tag_west - [ord::microns_to_dbu 2.0] && \
        $right - $left < [ord::microns_to_dbu 15.0]} {
      odb::dbSBox_create $bridge [[ord::get_db_tech] findLayer M8] $left $bottom $right $top STRIPE
      incr bridges
    }
  }
}
puts "pdn: $bridges VSS bridges on M8"

# Expose the tag mesh's M9 straps as VDD_TAG pins, as pdngen does for the always-on mesh
set tag_supply [[ord::get_db_block] findNet VDD_TAG]
set tag_pin [odb::dbBTerm_create $tag_supply VDD_TAG]
$tag_pin setIoType INOUT
$tag_pin setSigType POWER
foreach swire [$tag_supply getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    set shape [odb::dbBPin_create $tag_pin]
    odb::dbBox_create $shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $shape setPlacementStatus FIRM
  }
}

foreach net {VDD VDD_TAG VSS} {
  check_power_grid -net $net
}
save_checkpoint pdn
