# Flat timing of both levels
source flow/libraries.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set top_netlist $::env(TOP_NETLIST)
set tag_netlist $::env(TAG_NETLIST)
set top_spef $::env(TOP_SPEF)
set tag_spef $::env(TAG_SPEF)
set clocks $::env(CLOCKS)
set label "$mode $corner"
file mkdir $out

# The top's modes and their constraints, as the flow reads them
set mode_files [dict create \
  tag_on {constraints/iocb_tag_on.sdc} \
  tag_off {constraints/iocb_tag_off.sdc} \
  shift {constraints/iocb_shift.sdc}]

# Drivers that may stay without parasitics in each level that has a SPEF
# Drivers with no load, such as the clock tree's dummy loads, have no wire and are passed
# over. Any other driver without parasitics points to a SPEF of another netlist or a broken
# extraction, so only a few are allowed.
set unannotated_allowance 8

proc fail {message} {
  global label
  puts "flat: FAIL $label: $message"
  exit 1
}

proc note {message} {
  global label
  puts "flat: $label: $message"
}

# Run a command and return what it printed, failing on any error
proc captured {description script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    fail "$description: $message"
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
}

note "stage $stage, clocks $clocks"
if {![dict exists $mode_files $mode]} {
  fail "no mode $mode, the top has [dict keys $mode_files]"
}
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  dict set mode_files $mode $::env(SDC)
}
if {$corner ni [dict keys $corner_suffix]} {
  fail "no corner $corner, the kit gives [dict keys $corner_suffix]"
}

# Check every input before reading any
set inputs [list $top_netlist $tag_netlist [dict get $mode_files $mode]]
foreach spef [list $top_spef $tag_spef] {
  if {$spef ne ""} {
    lappend inputs $spef
  }
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# Read one corner's Liberty, cells first so that units are ps and fF
# The macro views are typical-only and serve every corner.
suppress_msg 1212
foreach library [cell_libraries $corner $vt_flavours] {
  read_liberty $library
}
foreach library [macro_libraries [concat $tag_macros $top_macros]] {
  read_liberty $library
}

# Link the top with the partition's netlist in place of its abstract
set text [captured "reading the netlists" {
  read_verilog $top_netlist
  read_verilog $tag_netlist
  link_design iocb
}]
set link_warnings {}
foreach line [warnings $text] {
  if {![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
    lappend link_warnings [string trim $line]
  }
}
if {[llength $link_warnings]} {
  puts $text
  fail "[llength $link_warnings] warnings while linking, first: [lindex $link_warnings 0]"
}
set partition [get_cells -quiet u_tag]
if {$partition eq ""} {
  fail "the top's netlist has no instance u_tag"
}
if {[$partition is_leaf] || [get_name [$partition cell]] ne "iocb_tag"} {
  fail "u_tag is not linked to the partition's netlist (cell [get_name [$partition cell]])"
}

# Count leaf cells without a timing view
# Taps, fillers and decaps have no Liberty and no signal pins, so they are only counted, and
# the link's warnings about them are passed over.
set leaf_cells 0
set tag_cells 0
set physical 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} continue
  incr leaf_cells
  if {[string match u_tag/* [get_full_name $cell]]} {
    incr tag_cells
  }
  if {[$cell liberty_cell] ne "NULL"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_name [$cell cell]]]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $cell] ([get_name [$cell cell]])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] unlinked instances, first [join [lrange $unlinked 0 4] {, }]"
}
note "linked $leaf_cells leaf cells, $tag_cells of them in u_tag, $physical taps, fillers and decaps"

# Read each level's parasitics
proc read_parasitics {} {
  global top_spef tag_spef
  set text ""
  if {$top_spef ne ""} {
    append text [captured "reading $top_spef" {
      read_spef $top_spef
    }]
  }
  if {$tag_spef ne ""} {
    append text [captured "reading $tag_spef" {
      read_spef -path u_tag $tag_spef
    }]
  }
  if {[llength [warnings $text]]} {
    puts [join [lrange [warnings $text] 0 9] "\n"]
    fail "[llength [warnings $text]] warnings while reading the parasitics, first: [string trim [lindex [warnings $text] 0]]"
  }
}
read_parasitics

# Count drivers without parasitics in each level that has a SPEF
set parasitics [expr {$top_spef eq "" && $tag_spef eq "" ? "none" : "spef"}]
if {$parasitics eq "spef"} {
  set text [captured "reporting the annotation" {
    report_parasitic_annotation -report_unannotated
  }]
  set stream [open $out/annotation_${mode}_$corner.txt w]
  puts $stream $text
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole] || \
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no annotation counts in the report, see $out/annotation_${mode}_$corner.txt"
  }

  # Count each listed driver that has a load in its own level
  # A partial driver lists its open loads below it, indented further.
  set unannotated [dict create iocb {} iocb_tag {}]
  set unloaded 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "the annotation report lists $name, which is not a pin"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {!$loads} {
      incr unloaded
      continue
    }
    dict lappend unannotated [expr {[string match u_tag/* $name] ? "iocb_tag" : "iocb"}] $name
  }
  note "$unloaded drivers without a load and without parasitics passed over"
  set unannotated [dict map {level drivers} $unannotated {llength $drivers}]
  foreach {level spef} [list iocb $top_spef iocb_tag $tag_spef] {
    set count [dict get $unannotated $level]
    if {$spef ne "" && $count > $unannotated_allowance} {
      fail "$count drivers without parasitics in $level, at most $unannotated_allowance, see $out/annotation_${mode}_$corner.txt"
    }
    note "$level: [expr {$spef eq "" ? "no parasitics" : "$count drivers without parasitics, $spef"}]"
  }

  # Check the report's own totals, in case its list is cut short
  if {$top_spef ne "" && $tag_spef ne "" && $whole + $partial - $unloaded > 2 * $unannotated_allowance} {
    fail "[expr {$whole + $partial - $unloaded}] loaded drivers without full parasitics, at most [expr {2 * $unannotated_allowance}], see $out/annotation_${mode}_$corner.txt"
  }
} else {
  note "no parasitics read: cell delays and pin loads only"
}

# Names of the partition's pins in the top's constraints
# In the top's own sessions u_tag is a cell, so its SDC may name u_tag's pins. Here u_tag is
# a hierarchy, and a hierarchical pin carries no case value. Only set_case_analysis may name
# one: its value is set on the leaf pins that the pin feeds, the top's loads for an output
# and the partition's for an input.
proc sdc_files {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set files [list $file]
  foreach {-> sourced} [regexp -all -inline -line {^\s*source\s+(constraints/\S+)} $text] {
    lappend files {*}[sdc_files $sourced]
  }
  return $files
}

set translated 0
foreach file [sdc_files [dict get $mode_files $mode]] {
  set stream [open $file]
  set number 0
  foreach line [split [read $stream] "\n"] {
    incr number
    if {[string match "#*" [string trim $line]] || ![string match *u_tag/* $line]} continue
    if {![regexp {^\s*set_case_analysis\s} $line]} {
      fail "$file line $number names a pin of u_tag outside set_case_analysis, which flat timing cannot translate"
    }
  }
  close $stream
}

rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  global translated
  set leaves {}
  foreach object $objects {
    if {[catch {$object is_hierarchical} hierarchical] || !$hierarchical} {
      lappend leaves $object
      continue
    }
    set direction [get_property $object direction]
    set net [expr {$direction eq "output" ? [get_nets -of_objects $object] : [get_nets [get_full_name $object]]}]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      error "hierarchical pin [get_full_name $object] feeds no leaf pin"
    }
    puts "flat: case $value on [get_full_name $object] set on [llength $loads] leaf pins: [join [lmap pin $loads {get_full_name $pin}] {, }]"
    lappend leaves {*}$loads
    incr translated
  }
  sdc_set_case_analysis $value $leaves
}

# Read the top's constraints of this mode
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
set text [captured "constraints of $mode" {
  read_sdc [dict get $mode_files $mode]
}]
puts -nonewline $text
if {[llength [warnings $text]]} {
  fail "[llength [warnings $text]] warnings while reading the constraints of $mode, first: [string trim [lindex [warnings $text] 0]]"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Read the parasitics again after the SDC's port loads
# OpenSTA times a load set after the SPEF wrongly until the SPEF is read again.
if {$parasitics eq "spef"} {
  read_parasitics
}

# Leave scan_en free in shift, and cut its own paths
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so with scan_en at 1 the
# registers behind every clock gate would go untimed. Free, scan_en lets both the shift and
# the functional paths be timed at the shift period. scan_en itself stays at 1 through the
# mode, as its constraints state, so the paths that start at it are cut.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  note "scan_en left free, its own paths cut"
}

# Derate the tag memories as the partition's constraints do
# The top's SDC derates only the always-on memories, because u_tag is one cell there.
set tag_memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $tag_memories
set_timing_derate -late -cell_delay 1.10 $tag_memories
set_timing_derate -early -cell_check 1.10 $tag_memories
set_timing_derate -late -cell_check 1.10 $tag_memories
note "read [dict get $mode_files $mode], $translated hierarchical pins translated, tag memories derated by 10%"

# Fail on any endpoint that no constraint reaches
set text [captured "check_setup" {
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock
}]
set stream [open $out/check_setup_${mode}_$corner.txt w]
puts $stream $text
close $stream

# Pass over the scan enables in shift, whose only paths start at the cut scan_en
set findings {}
set enables 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} continue
  if {$mode eq "shift" && [string match */SE $line]} {
    incr enables
    continue
  }
  lappend findings $line
}
if {$enables} {
  note "$enables scan enable pins left unconstrained, since scan_en is held in shift"
}
if {[llength $findings]} {
  puts [join [lrange $findings 0 5] "\n"]
  fail "check_setup finds [llength $findings] unclocked or unconstrained endpoints and other faults, see $out/check_setup_${mode}_$corner.txt"
}

# Report setup and hold
set report $out/timing_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
set endpoints [sta::endpoint_count]
set figures {}
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} {
    fail "no constrained path for [expr {$side eq "max" ? "setup" : "hold"}]"
  }
  lappend figures [expr {$worst * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}] \
    [sta::endpoint_violation_count $side]
}
lassign $figures setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing

# Write the summary line, then judge it
set summary [format "%-8s %-8s %-5s %-10s setup %9.1f %11.1f %6d  hold %9.1f %11.1f %6d  %7d" \
  $mode $corner $parasitics $clocks $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $endpoints]
set stream [open $out/timing_${mode}_$corner.summary w]
puts $stream $summary
close $stream
note [format "setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, TNS %.1f ps, %d failing; %d endpoints" \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $endpoints]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat: MISS $label, see $report"
  exit 2
}
puts "flat: PASS $label"
