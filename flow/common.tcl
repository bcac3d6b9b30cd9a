# OpenROAD session set-up

source flow/libraries.tcl
set level $::env(LEVEL)
set out build/$level
set reports $out/reports
file mkdir $reports
set_thread_count $thread_count

suppress_message STA 1212

# Modes and their constraints
set level_modes [dict create \
  iocb_tag {func constraints/iocb_tag_func.sdc shift constraints/iocb_tag_shift.sdc} \
  iocb {tag_on constraints/iocb_tag_on.sdc tag_off constraints/iocb_tag_off.sdc shift constraints/iocb_shift.sdc}]
set modes [dict get $level_modes $level]
set main_mode [lindex [dict keys $modes] 0]

# Scan chains of each level by clock: scan port bits, lowest first
set level_chains [dict create \
  iocb_tag {clk {0 1 2 3}} \
  iocb {clk {0 1 2 3 4 5 6 7} ring_clk {8}}]

# Move the last flop that is no synchronizer stage to a chain's end
# A chain ending on a synchronizer stage would take that stage's output to a port as well as to
# the next stage. A chain is a list of flops, or of lists that begin with one.
proc chain_end_off_synchronizer {order label} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp {(_sync|\.u_ring_reset_clk|\.u_reset_ring)\.} [[lindex $order $index 0] getName]]} break
  }
  if {$index < 0} {
    error "$label: every flop of a chain is a synchronizer stage"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }
  return $order
}

# Partition views for the top
set tag_abstract build/iocb_tag/abstract

proc level_macros {} {
  global level tag_macros top_macros
  if {$level eq "iocb_tag"} {
    return $tag_macros
  }
  return $top_macros
}

proc read_physical {} {
  global tech_lef cell_lefs level tag_abstract
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef [macro_lefs [level_macros]] {
    read_lef $lef
  }
  if {$level eq "iocb"} {
    read_lef $tag_abstract/iocb_tag.lef
  }
}

# Read one corner's Liberty; cells first, so that units are ps and fF
proc read_timing {{corner slow}} {
  global vt_flavours level tag_abstract
  foreach library [cell_libraries $corner $vt_flavours] {
    read_liberty $library
  }
  foreach library [macro_libraries [level_macros]] {
    read_liberty $library
  }
  if {$level eq "iocb"} {
    read_liberty $tag_abstract/iocb_tag_$corner.lib
  }
}

# Stop on any port, pin, cell or clock that a constraint names and that does not exist
proc read_constraints {mode} {
  global modes
  utl::teeStringBegin
  set failed [catch {
    foreach file [dict get $modes $mode] {
      read_sdc $file
    }
  } message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints of mode $mode: $message"
  }
  set misses [regexp -all -inline -line {^.*STA-.* not found.*$} $text]
  if {[llength $misses]} {
    error "constraints of mode $mode name [llength $misses] objects that do not exist"
  }
  if {$mode eq "shift"} {
    free_scan_enable
  }
}

# The clk period of the level's shift mode, as its constraints set it
proc shift_period {} {
  global modes
  set sdc [dict get $modes shift]
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set clk_period ([0-9.]+)$} $text -> period]} {
    error "no clk period in $sdc"
  }
  return $period
}

# Leave scan_en free in the flow's own sessions
# OpenSTA passes no edge through an ICG whose SE is held at 1 and leaves the registers behind
# it unclocked, which sign-off does not; and repair skips a net under case analysis, so the
# scan enable would get no buffer tree. With scan_en free, shift paths are timed together
# with the functional ones, and the enable's tree is built.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  # test_mode as well, so that repair buffers its net: it has no input delay and so times no
  # path, and in the seventh layout pass its unbuffered net of 185 um from the port to the
  # clamps gave the partition's worst slew, 0.67 ns
  unset_case_analysis [get_ports test_mode]
  set_input_delay 0 -clock clk [get_ports scan_en]

  # Bound the enable by the shift mode's clk period into every domain, ring_clk too
  # The enable changes only between shift and capture, under the tester's slow clock, and is
  # held through a shift, so the crossing rule between the clocks does not apply. Bounded by
  # the functional period, repair had spent its passes on a chain of strong buffers.
  set_max_delay [shift_period] -from [get_ports scan_en]

  # Leave the enable's own paths without a hold check
  # Sign-off holds scan_en constant in every mode, so none of its paths has a hold check
  # there. Timed from the ideal edge, each of them missed hold by about the tree's insertion
  # delay, and repair would have buffered 2,598 endpoints in the partition.
  set_false_path -hold -from [get_ports scan_en]
  puts "timing: scan_en left free"
}

# Read several corners into one session, for repair at slow and fast
proc read_timing_corners {corners} {
  global vt_flavours level tag_abstract
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [cell_libraries $corner $vt_flavours] {
      read_liberty -corner $corner $library
    }
    foreach library [macro_libraries [level_macros]] {
      read_liberty -corner $corner $library
    }
    if {$level eq "iocb"} {
      read_liberty -corner $corner $tag_abstract/iocb_tag_$corner.lib
    }
  }
}

# Checkpoints: build/LEVEL/STAGE/LEVEL.odb
proc load_checkpoint {stage {corners slow}} {
  global out level
  if {[llength $corners] > 1} {
    read_timing_corners $corners
  } else {
    read_timing $corners
  }
  read_db $out/$stage/$level.odb
}

proc save_checkpoint {stage} {
  global out level
  file mkdir $out/$stage
  write_db $out/$stage/$level.odb
  puts "checkpoint: $out/$stage/$level.odb"
}

# Signal layers: the partition keeps M6 and M7 free for the pass-through
proc set_level_layers {} {
  global level
  if {$level eq "iocb_tag"} {
    set_routing_layers -signal M2-M5 -clock M4-M5
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# Wire parasitics from the platform, clock wires on M5
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Time the loaded design with its clock tree, for repair at both corners
# The shift paths are timed as well, so that hold repair covers the scan links. The worst hold
# misses of the third layout pass were links between tree branches.
proc time_with_tree {} {
  global clock_tree_built main_mode dont_use_cells level
  set clock_tree_built 1
  read_constraints $main_mode
  free_scan_enable
  set_parasitics
  set_level_layers
  set_dont_use $dont_use_cells
  if {$level eq "iocb"} {
    set_dont_touch [get_nets disp_out*]
  }
}

# Load a checkpoint with its clock tree at both corners
proc load_tree_checkpoint {stage} {
  load_checkpoint $stage {slow fast}
  time_with_tree
}

# Repair hold at the fast corner with the delay cells freed for this repair only
# Each delay cell gives about 34 ps at FF where BUFx2 gives 13.
proc repair_hold {margin buffer_percent {setup_margin 0}} {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent
  set_dont_use $delay_cells
}

# Clamp gates: released for repair, then kept as they are
# Repair refuses to touch a dont_touch pin, and it must buffer the clamp-enable nets. A clamp
# keeps the drive that repair gave it: swapped back to the x2 gate of the RTL, a clamp drove its
# 27 to 41 fF output at up to 0.34 ns of slew on the top's worst setup and output paths in the
# fifth layout pass. Any other master goes back to the RTL's gate.
proc clamp_gates {} {
  set clamps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_iso\..*u_clamp_(and|or)$} [$inst getName] -> kind]} {
      lappend clamps [list $inst [string toupper $kind]2]
    }
  }
  return $clamps
}

proc release_clamps {} {
  foreach clamp [clamp_gates] {
    [lindex $clamp 0] setDoNotTouch 0
  }
}

proc hold_clamps {} {
  foreach clamp [clamp_gates] {
    lassign $clamp inst kind
    if {![regexp "^${kind}x(2|4|6)_ASAP7_75t_(R|L|SL)\$" [[$inst getMaster] getName]]} {
      puts "clamps: [$inst getName] back from [[$inst getMaster] getName]"
      $inst swapMaster [[ord::get_db] findMaster ${kind}x2_ASAP7_75t_R]
    }
    $inst setDoNotTouch 1
  }
}

# Route, check antennas and count the router's markers
# The kit's LEF states no antenna rules and no diode cell, so an antenna finding stops the flow
# rather than going to repair_antennas. Markers left over are kept in the report and judged
# by the sign-off's routing check.
proc route_and_count {stage iterations} {
  global reports
  detailed_route -output_drc $reports/route_drc_$stage.rpt -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1
  if {[check_antennas -report_file $reports/antennas_$stage.rpt]} {
    error "antenna violations, see $reports/antennas_$stage.rpt"
  }
  set violations 0
  if {[file exists $reports/route_drc_$stage.rpt]} {
    set stream [open $reports/route_drc_$stage.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  puts "route: $violations violations after detailed routing ($stage)"
  if {$violations} {
    puts "route: FAIL $violations router markers left after $iterations iterations, see $reports/route_drc_$stage.rpt"
  }
}
