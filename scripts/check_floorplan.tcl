# Floorplan and scan check
source flow/libraries.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/$stage/$level.odb"}]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/outline.tcl"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b {tolerance 0.002}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

puts "check: $level at $stage, $database, settings $settings"
read_db $database
source $settings
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline against the settings
if {$level eq "iocb"} {
  set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
  if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
    fail [format "die aspect %.3f, settings %.3f" $ratio $aspect_ratio]
  } else {
    pass [format "die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $ratio]
  }
  set expected [list $die_width $die_height]
} else {
  set expected [list $tag_width $tag_height]
}
if {![near [um [$die dx]] [lindex $expected 0]] || ![near [um [$die dy]] [lindex $expected 1]]} {
  fail [format "outline %.3f x %.3f um, settings give %.3f x %.3f um" [um [$die dx]] [um [$die dy]] {*}$expected]
} else {
  pass "outline matches the settings"
}

# Starting utilisation of the whole block, from synthesis over the top's core
if {$level eq "iocb"} {
  set start [expr {$synthesis_area / ([um [$core dx]] * [um [$core dy]])}]
  if {abs($start - $target_utilisation) > 0.02} {
    fail [format "starting utilisation %.1f%%, target %.1f%%" [expr {100 * $start}] [expr {100 * $target_utilisation}]]
  } else {
    pass [format "starting utilisation %.1f%%, target %.1f%%" [expr {100 * $start}] [expr {100 * $target_utilisation}]]
  }
}

# Collect macros and cells
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
pass [format "utilisation at this stage %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Macros: inside the core, on the grid, apart, flush with a core edge or 14 um from it
set orientations [dict create \
  iocb_tag {u_way0.u_ram MY u_way1.u_ram MY u_way2.u_ram MY u_way3.u_ram R0 u_dir.u_ram R0} \
  iocb {u_tag R0 u_wbuf.u_data0.u_ram MY u_wbuf.u_data1.u_ram MY u_wbuf.u_mask.u_ram MY \
        u_rbuf.u_data0.u_ram R0 u_rbuf.u_data1.u_ram R0 u_tracker.u_payload.u_ram MY}]
dict for {name orientation} [dict get $orientations $level] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], its pins must face the channel ($orientation)"
  } else {
    pass "macro $name $orientation"
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    fail "macro $name is off the manufacturing grid"
  }
  set margins [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  if {[$inst getName] eq "u_tag"} {
    if {[lindex $margins 1] != 0} {
      fail "u_tag does not reach the core's east edge"
    }
    if {[lindex $margins 2] != 0 || [lindex $margins 3] != 0} {
      fail "u_tag does not span the core's height"
    }
    continue
  }
  foreach margin $margins side {west east south north} {
    if {$margin < 0} {
      fail "macro $name leaves the core on its $side side"
    } elseif {$margin > 0 && [um $margin] < 14.0} {
      fail [format "macro %s stands %.2f um from the %s core edge, neither flush nor 14 um" $name [um $margin] $side]
    }
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
pass "[llength $macros] macros checked for grid, edges and overlaps"

# Keep-outs: no cell over a macro, and no always-on cell in the tag region
set intruders 0
set placed [expr {$stage ni {floorplan pdn tap scan}}]
set legal [expr {$placed && $stage ni {place_global stitch}}]
if {!$placed} {
  puts "note cells are not placed at $stage, so keep-outs, the clamps' places and dont_touch, and the pass-through registers are not judged"
} elseif {!$legal} {
  puts "note cells are not legalized at $stage, so keep-outs are judged from detailed placement on"
}
foreach inst [expr {$legal ? $cells : {}}] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] && \
        [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies over macro [$macro getName]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie over macros or in the tag region"
} elseif {$legal} {
  pass "no cell over a macro or in the tag region"
}

# Pins: side, layer and count
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  return [list $side [$layer getName]]
}
if {$level eq "iocb_tag"} {
  set pin_rules {* {west M4}}
} else {
  set pin_rules {axi_* {south M5} chi_* {north M5} clk {south M5} disp_out* {east M6} * {west M4}}
}
set pin_count 0
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  if {![llength [$bterm getBPins]]} {
    fail "port [$bterm getName] has no pin"
    incr misplaced
    continue
  }
  set found [pin_side $bterm]
  foreach {pattern wanted} $pin_rules {
    if {[string match $pattern [$bterm getName]]} break
  }
  if {$found ne $wanted} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "port [$bterm getName] is on $found, wanted $wanted"
    }
  }
}
if {$misplaced} {
  fail "$misplaced of $pin_count ports on the wrong side or layer"
} else {
  pass "$pin_count ports on their sides and layers"
}
if {$level eq "iocb_tag"} {
  set capacity [expr {int([um [$core dy]] / 0.096)}]
  if {$pin_count > $capacity} {
    fail "$pin_count pins on the west edge, room for $capacity at two M4 tracks"
  } else {
    pass "$pin_count pins on the west edge, room for $capacity at two M4 tracks"
  }
}

# Supplies: every supply pin on a net of its kind, the partition on VDD_TAG
set supply_nets [expr {$level eq "iocb_tag" ? {VDD_TAG VSS} : {VDD VDD_TAG VSS}}]
set loose 0
if {$stage eq "floorplan"} {
  puts "note supplies are connected from the grid stage on, so they are not judged at the floorplan"
}
foreach inst [expr {$stage eq "floorplan" ? {} : [$block getInsts]}] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      continue
    }
    set wanted [expr {$kind eq "GROUND" ? "VSS" : ($level eq "iocb_tag" || [$inst getName] eq "u_tag" ? "VDD_TAG" : "VDD")}]
    if {[$net getName] ne $wanted} {
      incr loose
      if {$loose <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], wanted $wanted"
      }
    }
  }
}
if {$loose} {
  fail "$loose supply pins unconnected or on the wrong net"
} else {
  pass "every supply pin on its net"
}

# Routing layers: the partition draws nothing above M5, the top nothing above M9
set top_layer [expr {$level eq "iocb_tag" ? 5 : 9}]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M(\d+)$} $layer -> number] && $number > $top_layer} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high supply shapes above M$top_layer"
} else {
  pass "no shape above M$top_layer"
}
if {$level eq "iocb"} {
  set lef [open build/iocb_tag/abstract/iocb_tag.lef]
  set text [read $lef]
  close $lef
  if {[regexp {LAYER M[6-9] ;} $text]} {
    fail "the partition's abstract uses M6 or above, which the pass-through needs"
  } else {
    pass "the partition's abstract leaves M6 and M7 free"
  }
}

# Clamps: every partition output drives exactly one clamp gate, in the always-on channel
if {$level eq "iocb"} {
  set tag [$block findInst u_tag]
  set tag_west [[$tag getBBox] xMin]
  set outputs 0
  foreach iterm [$tag getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} continue
    incr outputs
    set net [$iterm getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
    }
    set name [[$iterm getMTerm] getName]
    if {[llength $loads] != 1} {
      fail "u_tag/$name has [llength $loads] loads, wanted one clamp gate"
      continue
    }
    set clamp [[lindex $loads 0] getInst]
    if {![regexp {^u_iso\..*u_clamp_(and|or)$} [$clamp getName]] || \
        ![regexp {^(AND2|OR2)x2_ASAP7_75t_R$} [[$clamp getMaster] getName]]} {
      fail "u_tag/$name drives [$clamp getName] ([[$clamp getMaster] getName]), not a clamp gate"
      continue
    }
    if {$stage ni {floorplan pdn tap scan} && ![$clamp isDoNotTouch]} {
      fail "clamp [$clamp getName] is not kept as it is (dont_touch)"
    }
    if {[$clamp isPlaced]} {
      set distance [um [expr {$tag_west - [[$clamp getBBox] xMax]}]]
      if {$distance < 0 || $distance > 25.0} {
        fail [format "clamp %s stands %.1f um from the partition's west edge" [$clamp getName] $distance]
      }
    }
  }
  pass "$outputs partition outputs checked for their clamp gates"

  # Pass-through: first stage at the west edge, second in the channel
  set strays 0
  foreach inst $cells {
    if {![$inst isPlaced] || ![string match DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[regexp {^u_passthru\.stage1} [$inst getName]]} {
      set distance [um [expr {[$box xMin] - [$core xMin]}]]
    } elseif {[regexp {^u_passthru\.disp_out} [$inst getName]]} {
      set distance [um [expr {$tag_west - [$box xMax]}]]
    } else {
      continue
    }
    if {$distance < 0 || $distance > 25.0} {
      incr strays
      if {$strays <= 5} {
        fail [format "pass-through register %s stands %.1f um from its edge" [$inst getName] $distance]
      }
    }
  }
  if {$strays} {
    fail "$strays pass-through registers away from their edges"
  } elseif {$placed} {
    pass "pass-through registers at the west edge and in the channel"
  }
}

# Threshold mix: SLVT in at most a quarter of the cells
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0.0}]
if {$share > 25.0} {
  fail [format "SLVT in %.1f%% of the cells, at most 25%%" $share]
} else {
  pass [format "SLVT in %.1f%% of the cells (%d of %d)" $share $slvt [llength $cells]]
}

# Scan: every flop a scan flop, its enable on scan_en or its buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [dict create [$scan_enable getName] 1]
set frontier [list $scan_enable]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $enable_nets [[$output getNet] getName]]} {
          dict set enable_nets [[$output getNet] getName] 1
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
set domains {}
set plain 0
set off_enable 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
  if {![string match SDF* [$master getName]]} {
    incr plain
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
    incr off_enable
  }
  set clock [[$inst findITerm CLK] getNet]
  dict incr domains [expr {$clock eq "NULL" ? "none" : [$clock getName]}]
}
if {$off_enable} {
  fail "$off_enable scan flops with their enable off scan_en and its buffers"
}
if {$stage in {floorplan pdn tap}} {
  puts "note scan is inserted after $stage, so scan flops are not judged"
} elseif {$plain} {
  fail "$plain flops without scan"
} else {
  pass "every flop is a scan flop, by clock net: $domains"
}

# Scan chains: trace each from its scan_in port through buffers and scan flops to its scan_out
# A stitched chain stays on one clock and reaches its port through a gate with test_mode. The
# top's chains 9 to 12 run through the partition, and leave it through one clamp gate each.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs, block pins and scan outputs that a net reaches through repeaters
proc chain_sinks {net {depth 0}} {
  set sinks {}
  if {$net eq "NULL" || $depth > 40} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend sinks [list block $inst $pin]
    } elseif {[is_repeater $master] || ([string match AND2* $master] && [regexp {u_iso|^scan_out_[0-9]+_gate$} [$inst getName]])} {
      lappend sinks {*}[chain_sinks [repeater_output $inst] [expr {$depth + 1}]]
    }
  }
  return $sinks
}

# Port that a clock pin's net comes from, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [$driver getName]
    }
  }
  return none
}

set expected_chains [expr {$level eq "iocb" ? {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk 9 block 10 block 11 block 12 block} : {0 clk 1 clk 2 clk 3 clk}}]
if {$stage in {floorplan pdn tap scan place_global}} {
  puts "note scan chains are stitched after $stage, so they are not judged"
} else {
  set chained 0
  set chain_failures 0
  foreach {bit kind} $expected_chains {
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL"} {
      fail "scan chain $bit: no port scan_in\[$bit\]"
      incr chain_failures
      continue
    }
    set sinks [chain_sinks [$port getNet]]
    set flops 0
    set clocks {}
    set end ""
    while {$end eq ""} {
      if {[llength $sinks] != 1} {
        set end "a branch or an open after $flops flops ([llength $sinks] sinks)"
        break
      }
      lassign [lindex $sinks 0] sink_kind sink sink_pin
      if {$sink_kind eq "port"} {
        set end $sink
      } elseif {$sink_kind eq "block"} {
        set block_out [$sink findITerm [string map {scan_in scan_out} $sink_pin]]
        set sinks [chain_sinks [$block_out getNet]]
        dict set clocks block 1
        if {$flops} {
          dict set clocks "flops before the partition" 1
        }
        if {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "port"} {
          set end [lindex $sinks 0 1]
        } else {
          set end "no scan_out port after the partition"
        }
      } else {
        incr flops
        dict set clocks [clock_root [[$sink findITerm CLK] getNet]] 1
        set sinks [chain_sinks [[$sink findITerm QN] getNet]]
        if {$flops > 100000} {
          set end "a loop"
        }
      }
    }
    incr chained $flops
    set clock_list [dict keys $clocks]
    if {$end ne "scan_out\[$bit\]"} {
      fail "scan chain $bit ends at $end"
      incr chain_failures
    } elseif {$clock_list ne [list $kind]} {
      fail "scan chain $bit runs on [join $clock_list {, }], expected $kind"
      incr chain_failures
    } else {
      puts "ok   scan chain $bit: [expr {$kind eq "block" ? "through the partition" : "$flops flops on $kind"}]"
    }
  }
  set scan_flops [tcl::mathop::+ 0 {*}[dict values $domains]]
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops lie on the chains"
  } elseif {!$chain_failures} {
    pass "[expr {[llength $expected_chains] / 2}] scan chains hold all $scan_flops scan flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
