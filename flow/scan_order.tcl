# Scan chains ordered by clock leaf

# A link between flops on different leaf nets sees their skew and the derate of the clock
# path that they do not share, and most hold buffers at the tree sat on such links. Once the
# tree is built, each clock's flops are taken in their stitched order, regrouped so that a
# leaf's flops follow each other, and cut again into chains of the stitched lengths.

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_sinks {net} {
  set sinks {}
  set buffers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
          lappend sinks $iterm
        } elseif {[regexp {^scan_out_[0-9]+_gate$} [$inst getName]]} {
          lappend sinks $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend buffers $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return [list $sinks $buffers]
}

# Trace one chain from its input buffer to its output gate
proc trace_chain {bit} {
  set block [ord::get_db_block]
  set input [$block findInst "scan_in_${bit}_buffer"]
  if {$input eq "NULL"} {
    # The stitch reused a port buffer; find it behind the port
    set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set input [$iterm getInst]
      }
    }
  }
  set head [[$input findITerm Y] getNet]
  set net $head
  set flops {}
  set buffers {}
  while {1} {
    lassign [scan_sinks $net] sinks passed
    set buffers [concat $buffers $passed]
    if {[llength $sinks] != 1} {
      error "scan order: chain $bit reaches [llength $sinks] scan inputs from [$net getName]"
    }
    set inst [[lindex $sinks 0] getInst]
    if {[string match scan_out_* [$inst getName]]} {
      return [list $head $flops $inst $buffers]
    }
    lappend flops $inst
    if {[llength $flops] > 100000} {
      error "scan order: chain $bit does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Regroup one clock's flops by leaf, each leaf at the mean of its place in the old order
proc leaf_order {flops} {
  set leaves [dict create]
  set index 0
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $inst $index]
    incr index
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend ranked [list $leaf [expr {double($sum) / [llength $members]}]]
  }

  # Within a leaf, go to the nearest flop that is left
  set order {}
  set last ""
  foreach entry [lsort -real -index 1 $ranked] {
    set left [lmap member [dict get $leaves [lindex $entry 0]] {lindex $member 0}]
    if {$last eq ""} {
      set last [lindex $left 0]
    }
    while {[llength $left]} {
      lassign [flop_center $last] x0 y0
      set best 0
      set best_distance -1
      set position 0
      foreach inst $left {
        lassign [flop_center $inst] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set last [lindex $left $best]
      lappend order $last
      set left [lreplace $left $best $best]
    }
  }
  return [list $order [dict size $leaves]]
}

# Count the links whose flops sit on different leaves
proc leaf_crossings {chain} {
  set crossings 0
  set previous ""
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  return $crossings
}

# Remove buffers that drive nothing any more, until none is left
proc remove_idle_buffers {buffers} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
    set buffers $kept
  }
  return $removed
}

proc order_scan_by_leaf {chains report_file} {
  set report [open $report_file w]
  puts $report "# chain clock length first last"
  foreach {clock bits} $chains {
    set traced {}
    set all {}
    set before 0
    set buffers {}
    foreach bit $bits {
      lassign [trace_chain $bit] head flops output passed
      lappend traced [list $bit $head [llength $flops] $output]
      set all [concat $all $flops]
      incr before [leaf_crossings $flops]
      set buffers [concat $buffers $passed]
    }
    lassign [leaf_order $all] order leaves

    # Cut the new order into chains of the old lengths and wire them
    set start 0
    set after 0
    foreach chain $traced {
      lassign $chain bit head length output
      set members [chain_end_off_synchronizer [lrange $order $start [expr {$start + $length - 1}]] "scan order"]
      incr start $length
      incr after [leaf_crossings $members]
      set net $head
      foreach inst $members {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [[$inst findITerm QN] getNet]
      }
      set output_pin [$output findITerm A]
      $output_pin disconnect
      $output_pin connect $net
      puts $report "$bit $clock $length [[lindex $members 0] getName] [[lindex $members end] getName]"
    }
    set removed [remove_idle_buffers [lsort -unique $buffers]]
    puts "scan order: $clock [llength $all] flops on $leaves leaves, links across leaves $before -> $after, $removed idle buffers removed"
  }
  close $report
}
