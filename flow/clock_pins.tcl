# Clock arrival helpers

# Latest arrival of a rising clock at a pin or port, in ps at the slow corner
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set corner [lindex [$path tag] 1]
    if {$corner ni {default slow} || ![string match "*(clock prop)*" [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no propagated clock reaches [get_full_name $pin]"
  }
  return $latest
}

# Mean clock arrival over the registers of a clock, macros and clock gates left out
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [[get_cells -of_objects $pin] cell]
    if {[string match ICG* [get_name $cell]] || [string match fake* [get_name $cell]] || [get_name $cell] eq "iocb_tag"} continue
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  if {!$count} {
    error "no register on clock $clock"
  }
  return [expr {$total / $count}]
}

# Output pin of the instance or port that drives a net, as an STA pin
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    return [sta::find_pin [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  error "net [$net getName] has no driver"
}

# Nets of the buffered tree below a root net, through buffers only
# The macros' own early buffers are left out, since they are hung and unhung in turn.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_early_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getBBox] ne ""} {
    set box [$iterm getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sinks of the tree below a root net, each with its net, place and clock arrival
proc tree_sinks {root} {
  set sinks {}
  foreach net [tree_nets $root] {
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [iterm_location $sink] x y
      set arrival [clock_arrival [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]]
      lappend sinks [list $net $x $y $arrival]
    }
  }
  return $sinks
}

# Connect a clock pin to the tree net that brings the clock nearest a target arrival
# Only nets with a sink within reach are taken, each judged by the arrival at that sink,
# so that the new branch stays short.
proc hang_clock_pin {iterm sinks target reach} {
  lassign [iterm_location $iterm] pin_x pin_y
  set best ""
  foreach sink $sinks {
    lassign $sink net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} continue
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 3]} {
      set best [list $net $arrival $distance $miss]
    }
  }
  if {$best eq ""} {
    error "no clock tree net within $reach um of [[$iterm getInst] getName]"
  }
  lassign $best net arrival distance
  $iterm connect $net
  return $arrival
}

# Mean clock arrival over a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Hang every early pin, then correct each target by the delay seen from the chosen sink to
# the pins that it clocks, over a few rounds, keeping the best round of each
# An entry holds a label, the pins whose mean arrival is aimed at, their lead on the
# registers' mean, a first guess of the delay from the tree to them, and the pin hung on the
# tree. A pin still over 10 ps off looks further afield in each round.
proc hang_early_pins {entries root mean rounds} {
  set offsets {}
  set best {}
  foreach entry $entries {
    lappend offsets [lindex $entry 3]
    lappend best ""
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set tree [tree_sinks $root]
    set sinks {}
    set index 0
    foreach entry $entries {
      lassign $entry label pins lead offset hang
      if {[$hang getNet] ne "NULL"} {
        $hang disconnect
      }
      set target [expr {$mean - $lead - [lindex $offsets $index]}]
      set reach 30.0
      if {[lindex $best $index] ne "" && [lindex $best $index 1] > 10.0} {
        set reach [expr {30.0 * $round}]
      }
      lappend sinks [hang_clock_pin $hang $tree $target $reach]
      incr index
    }
    estimate_parasitics -placement
    set index 0
    set worst 0.0
    foreach entry $entries {
      lassign $entry label pins lead offset hang
      set arrival [mean_arrival $pins]
      set miss [expr {abs($mean - $lead - $arrival)}]
      set worst [expr {max($worst, $miss)}]
      if {[lindex $best $index] eq "" || $miss < [lindex $best $index 1]} {
        lset best $index [list [$hang getNet] $miss]
      }
      lset offsets $index [expr {$arrival - [lindex $sinks $index]}]
      incr index
    }
    puts [format "cts: round %d, %d pins hung, worst %.1f ps off its target" $round [llength $entries] $worst]
  }

  # Return each pin to its best round
  set index 0
  foreach entry $entries {
    set hang [lindex $entry 4]
    $hang disconnect
    $hang connect [lindex $best $index 0]
    incr index
  }
  estimate_parasitics -placement
}

# Report the lead of each entry on the registers' mean
proc report_early_pins {entries mean} {
  foreach entry $entries {
    lassign $entry label pins lead
    set arrival [mean_arrival $pins]
    puts [format "cts: %-40s arrival %6.1f ps, %5.1f ps ahead of the registers' mean (%.1f asked)" \
      $label $arrival [expr {$mean - $arrival}] $lead]
  }
}

# Drive a macro's clock pins from a buffer of its own beside them
# The macro's clock pin loads a net like forty register clock pins, which would delay
# every register on the tree net that it hangs on.
proc buffer_clock_pins {iterms master} {
  set block [ord::get_db_block]
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set name [string map {. _ / _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_early_$name]
  set net [odb::dbNet_create $block clknet_early_$name]
  $net setSigType CLOCK
  foreach pin $iterms {
    $pin connect $net
  }
  [$buffer findITerm Y] connect $net

  # Put it just outside the macro, level with the pin, on the side the pin faces
  set box [$iterm getBBox]
  set macro [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
    set x [expr {[$macro xMin] - [ord::microns_to_dbu 3.0]}]
  } else {
    set x [expr {[$macro xMax] + [ord::microns_to_dbu 2.0]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# The partition's insertion delay, midway between its earliest and latest register
proc partition_insertion_delay {liberty} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set delays {}
  foreach kind {min max} {
    set start [string first "${kind}_clock_tree_path" $text]
    if {$start < 0 || ![regexp {values\("([0-9.]+)"} [string range $text $start [expr {$start + 200}]] -> delay]} {
      error "$liberty gives no ${kind}_clock_tree_path for the partition's clock"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Move cells that lie outside the core, or over a macro or the partition, to the nearest
# free edge
# The tree builder can drop a buffer over a block or past the die's edge, where the
# legalizer finds no row within reach. With strict set, a cell goes to the nearest edge
# whose landing point lies in the core and over no block, since the nearest edge of one
# macro can lie on a macro that abuts it.
proc pull_off_macros {{strict 0}} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 3.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
    lassign [$inst getLocation] x y

    # Bring a cell left outside the core back to its edge
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      set x $inside_x
      set y $inside_y
      $inst setLocation $x $y
      incr moved
    }
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
      set moves [list [list [expr {$x - $left}] [expr {$left - $margin}] $y] \
        [list [expr {$right - $x}] [expr {$right + $margin}] $y] \
        [list [expr {$y - $bottom}] $x [expr {$bottom - $margin}]] \
        [list [expr {$top - $y}] $x [expr {$top + $margin}]]]
      set moves [lsort -integer -index 0 $moves]
      lassign [lindex $moves 0] distance new_x new_y
      if {$strict} {
        foreach move $moves {
          lassign $move distance try_x try_y
          if {[free_point $try_x $try_y $boxes $core]} {
            set new_x $try_x
            set new_y $try_y
            break
          }
        }
      }
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "cts: $moved cells moved into the core and off the macros"
}

# Whether a point lies in the core and over no block
proc free_point {x y boxes core} {
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 0
    }
  }
  return 1
}

# Legalize, and reach up to 100 um for cells that find no site near them
# A design that legalizes at once takes the first pass only. Before the second pass, each
# tree buffer that stands outside the core is named.
proc legalize_with_reach {label} {
  if {[catch {detailed_placement} message]} {
    puts "$label: legalization failed ($message), again with a reach of 100 um"
    set core [[ord::get_db_block] getCoreArea]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        puts "$label: [$inst getName] outside the core at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
      }
    }
    detailed_placement -max_displacement {100 100}
  }
}
