# Clock tree
source flow/common.tcl
source flow/clock_pins.tcl
load_checkpoint place_repair {slow fast}
read_constraints $main_mode
set_parasitics
set_level_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Lead of the SRAM and register-file clocks over the registers, in ps
set macro_clock_lead 40.0

# Take the early clock pins off the clock net
# The tree builder would put the macros on a tree of their own, balanced apart from the
# registers. The register tree is built without them, and each is hung on it afterwards at
# a chosen lead. An entry holds a label, the pins whose mean arrival is aimed at, their
# lead on the registers' mean, a first guess of the delay from the tree to them, and the
# pin that is hung on the tree.
set root [[$block findBTerm clk] getNet]
set early_pins {}
# A register file's read and write clocks share one entry.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "iocb_tag"} continue
  set clock_pins {}
  set sta_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root} {
      lappend clock_pins $iterm
      lappend sta_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $clock_pins]} {
    error "[$inst getName] has no pin on the clk net"
  }
  lappend early_pins [list [$inst getName] $sta_pins $macro_clock_lead 60.0 $clock_pins]
}

# Hang the top's tag clock gate by the partition's own insertion delay
# The gate drives only the partition's clock pin, which must see the clock that much ahead
# of the top's registers, so that the registers of both levels see it together.
if {$level eq "iocb"} {
  set tag_insertion [partition_insertion_delay build/iocb_tag/abstract/iocb_tag_slow.lib]
  puts [format "cts: iocb_tag insertion %.1f ps" $tag_insertion]
  # Drive the partition's root buffer, about 20 fF, from a strong gate
  set tag_gate [$block findInst u_tag_clock_gate.u_icg]
  $tag_gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  lappend early_pins [list u_tag/clk [get_pins u_tag/clk] $tag_insertion 25.0 [$tag_gate findITerm CLK]]
}

foreach entry $early_pins {
  foreach pin [lindex $entry 4] {
    if {[$pin getNet] ne $root} {
      error "[lindex $entry 0] is not clocked from the clk net"
    }
    $pin disconnect
  }
}
puts "cts: [llength $early_pins] clock pins taken off the tree"

# Drive the clock net from a strong buffer at the port
# The port's board driver saw the whole first wire of the tree, 80 ps and a 171 ps slew.
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_port]
set tree_net [odb::dbNet_create $block clknet_port]
$tree_net setSigType CLOCK
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
[$port_buffer findITerm A] connect $root
[$port_buffer findITerm Y] connect $tree_net
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set margin [ord::microns_to_dbu 1.0]
set pin_x [expr {min(max([$pin_box xMin], [$core xMin] + $margin), [$core xMax] - [ord::microns_to_dbu 3.0])}]
set pin_y [expr {min(max([$pin_box yMin], [$core yMin] + $margin), [$core yMax] - [ord::microns_to_dbu 3.0])}]
$port_buffer setLocation $pin_x $pin_y
$port_buffer setPlacementStatus PLACED

# Clone each clock gate that drives more registers than one leaf holds
# A gate with about 70 registers stood above a subtree of two buffer levels, which the builder
# balanced by clocking the gate about 145 ps before the registers that launch its enable: the
# fifth layout pass's worst partition endpoint was such an enable (setup -29.7 ps at SS). Each
# clone takes the same clock, enable and test enable and a share of the registers, cut by place
# across the longer side of the group, so that each gate drives one leaf and is clocked later.
# A group is cut at its widest gap where that exceeds 20 um: in the top's sixth pass a clone
# took registers on both sides of the buffer macros, and its subtree's root net crossed them
# on M6 where global routing overflowed.
proc place_groups {places count} {
  if {$count <= 1} {
    return [list $places]
  }
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set places [lsort -real -index $axis $places]
  set widest 0.0
  set widest_at 0
  for {set index 1} {$index < [llength $places]} {incr index} {
    set gap [expr {[lindex $places $index $axis] - [lindex $places [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_at $index
    }
  }
  if {$widest > 20.0} {
    set cut $widest_at
    set near_count [expr {min($count - 1, max(1, round($count * double($cut) / [llength $places])))}]
  } else {
    set near_count [expr {$count / 2}]
    set cut [expr {round([llength $places] * double($near_count) / $count)}]
  }
  return [concat [place_groups [lrange $places 0 [expr {$cut - 1}]] $near_count] \
    [place_groups [lrange $places $cut end] [expr {$count - $near_count}]]]
}

proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $group {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  return [list [ord::microns_to_dbu [expr {$sum_x / [llength $group]}]] \
    [ord::microns_to_dbu [expr {$sum_y / [llength $group]}]]]
}

proc clone_wide_gates {limit} {
  set block [ord::get_db_block]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "u_tag_clock_gate.u_icg"} continue
    set output [[$inst findITerm GCLK] getNet]
    set places {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend places [concat [iterm_location $iterm] [list $iterm]]
      }
    }
    set count [expr {([llength $places] + $limit - 1) / $limit}]
    if {$count <= 1} continue
    set groups [place_groups $places $count]
    $inst setLocation {*}[group_centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block [$output getName]_clone$index]
      $net setSigType [$output getSigType]
      [$clone findITerm GCLK] connect $net
      foreach place $group {
        set sink [lindex $place 2]
        $sink disconnect
        $sink connect $net
      }
      $clone setLocation {*}[group_centre $group]
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr gates
  }
  puts "cts: $gates clock gates over $limit registers cloned, $clones clones"
}
clone_wide_gates 16

# Size each clock gate by its fan-out
# ICGx1 behind a subtree of buffers led its own registers by about 100 ps.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "u_tag_clock_gate.u_icg"} continue
  set fanout [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$fanout <= 8} {
    set gate_master ICGx2_ASAP7_75t_L
  } elseif {$fanout <= 16} {
    set gate_master ICGx3_ASAP7_75t_L
  } else {
    set gate_master ICGx4_ASAP7_75t_L
  }
  $inst swapMaster [[ord::get_db] findMaster $gate_master]
}

# Build the tree with strong buffers, wires estimated on M5
# The builder puts the clock gates on a tree of their own and delays the registers' tree to
# match their branches. By default it clustered the top's 490 gates four at a time over up to
# 333 um, which left the gates' clock 270 ps ahead of their registers; eight gates within
# 40 um keep each gate's branch short.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 40 -repair_clock_nets
set_propagated_clock [all_clocks]

# Split each wide leaf of the tree between its driver and a copy of it
# The builder fills a leaf by its buffer's load limit and, below a clock gate, without a
# diameter limit: in the fourth layout pass the leaves that missed the 60 ps clock slew at TT
# (66 to 102 ps, 78 pins) spanned 39 to 99 um, while every leaf within 26 um passed. Each
# leaf whose sinks span more than the limit is cut across its longer side; the copy takes the
# far half and the same input, so both halves keep the leaf's depth.
proc split_wide_leaves {limit} {
  set block [ord::get_db_block]
  set split 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 4} continue
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    if {[$cell getName] in {clkbuf_port u_tag_clock_gate.u_icg}} continue
    # Leaves only: every sink a register, gate or macro clock pin, none a tree buffer
    set places {}
    set leaf 1
    foreach sink $sinks {
      if {[string match BUF* [[[$sink getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lappend places [concat [iterm_location $sink] [list $sink]]
    }
    if {!$leaf} continue
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $limit} {
      # A narrow leaf whose driver stands apart from it: the driver moves to the sinks' centre
      # In the fifth layout pass one leaf of 17 registers spanned 53.4 um with its driver and
      # missed the clock slew at TT (85.9 ps) while its sinks alone spanned under the limit.
      lassign [iterm_location $driver] driver_x driver_y
      set wide_x [expr {max($driver_x, [tcl::mathfunc::max {*}$xs]) - min($driver_x, [tcl::mathfunc::min {*}$xs])}]
      set wide_y [expr {max($driver_y, [tcl::mathfunc::max {*}$ys]) - min($driver_y, [tcl::mathfunc::min {*}$ys])}]
      if {$wide_x + $wide_y > $limit} {
        $cell setLocation {*}[group_centre $places]
        incr moved
      }
      continue
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set places [lsort -real -index $axis $places]
    set half [expr {[llength $places] / 2}]

    # The copy, on the driver's inputs, drives the far half
    set name [$cell getName]_split
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
      set name [$cell getName]_split$index
    }
    set copy [odb::dbInst_create $block [$cell getMaster] $name]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set far [odb::dbNet_create $block ${name}_net]
    $far setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $far
    set sum_x 0.0
    set sum_y 0.0
    foreach place [lrange $places $half end] {
      set sink [lindex $place 2]
      $sink disconnect
      $sink connect $far
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set count [expr {[llength $places] - $half}]
    $copy setLocation [ord::microns_to_dbu [expr {$sum_x / $count}]] [ord::microns_to_dbu [expr {$sum_y / $count}]]
    $copy setPlacementStatus PLACED

    # The driver moves to the centre of the near half
    set sum_x 0.0
    set sum_y 0.0
    foreach place [lrange $places 0 [expr {$half - 1}]] {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    $cell setLocation [ord::microns_to_dbu [expr {$sum_x / $half}]] [ord::microns_to_dbu [expr {$sum_y / $half}]]
    incr split
  }
  puts "cts: $split leaves wider than $limit um split in two, $moved drivers moved to their leaves"
  return $split
}
# A half may still be too wide, so split again, three rounds at most
for {set round 0} {$round < 3 && [split_wide_leaves 30.0]} {incr round} {}
estimate_parasitics -placement

# Trim the balancer's delay buffers ahead of the ungated registers
# The builder delays the ungated registers' subtree to match the clock gates' branches, and
# overshot at the top of the fourth layout pass: its 4,346 ungated registers came 37.5 ps
# after the gated ones on average, behind a chain of six delay buffers of about 19 ps each.
# While the ungated mean trails the gated mean by more than half such a step, the chain's
# buffer nearest the registers is taken out.
proc register_means {root} {
  set free {}
  set gated {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        foreach below [tree_nets [[[$iterm getInst] findITerm GCLK] getNet]] {
          foreach sink [$below getITerms] {
            if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" && [$master getName] ne [[[$sink getInst] getMaster] getName]} {
              lappend gated [clock_arrival [get_pins [[$sink getInst] getName]/CLK]]
            }
          }
        }
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend free [clock_arrival [get_pins [[$iterm getInst] getName]/CLK]]
      }
    }
  }
  if {![llength $free] || ![llength $gated]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

# Delay buffers whose subtree holds ungated registers, from the root down
proc free_delay_chain {root} {
  set chain {}
  foreach net [tree_nets $root] {
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match delaybuf_* [$inst getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    set registers 0
    foreach below [tree_nets $net] {
      foreach sink [$below getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [[[$sink getInst] getMaster] getName]]} {
          incr registers
        }
      }
    }
    if {$registers} {
      lappend chain [list [$inst getName] $loads]
    }
  }
  return $chain
}

proc trim_free_delay {root step} {
  set block [ord::get_db_block]
  while {[llength [set means [register_means $root]]]} {
    lassign $means free gated
    puts [format "cts: ungated registers %.1f ps, gated %.1f ps" $free $gated]
    set chain [free_delay_chain $root]
    if {$free - $gated <= $step / 2 || ![llength $chain]} break
    set inst [$block findInst [lindex $chain end 0]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    puts "cts: [$inst getName] taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }
}
trim_free_delay [[$block findBTerm clk] getNet] 19.0

# Measure the registers' mean arrival
set mean [mean_register_arrival clk]
puts [format "cts: mean register clock arrival %.1f ps" $mean]

# Give each macro its own buffer, then hang every early pin on the tree
set early_buffer BUFx6f_ASAP7_75t_L
set index 0
foreach entry $early_pins {
  set pins [lindex $entry 4]
  if {[[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    lset early_pins $index 4 [buffer_clock_pins $pins $early_buffer]
  }
  incr index
}
hang_early_pins $early_pins $root $mean 8
report_early_pins $early_pins $mean

# Order the scan chains by clock leaf
source flow/scan_order.tcl
order_scan_by_leaf [dict get $level_chains $level] $reports/scan_chains.txt

# Legalize the tree buffers, reaching further if a buffer finds no site near it
pull_off_macros
legalize_with_reach cts
global_connect
estimate_parasitics -placement
report_clock_skew

# Time with the tree, reading the constraints again so that the port budgets follow it
set clock_tree_built 1
read_constraints $main_mode
# Time the shift paths as well, so that hold repair covers the scan links
# The worst hold misses of the third layout pass were links between tree branches.
free_scan_enable
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at the fast corner
# The hold margin in ps covers the gap between placement estimates and extracted wires.
set hold_margin 10
release_clamps
repair_timing -setup -repair_tns 100 -max_passes 10
repair_hold $hold_margin 30
report_worst_slack -max
report_worst_slack -min
report_tns
hold_clamps

# Legalize the repair
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_early_pins $early_pins [mean_register_arrival clk]
report_design_area

save_checkpoint cts
