# Static IR estimate of one supply net

# Take the inputs from the environment
set database $::env(ODB)
set net_name $::env(NET)
set power_table $::env(POWER)
set places $::env(PLACES)
set bumps [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "flow/iocb/bumps.toml"}]
set out $::env(OUT)
set supply 0.7
file mkdir $out

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name in $database"
}

# Set the kit's sheet and cut resistances in ohms, which sign-off's ir check uses whatever
# the database holds
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
  V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $supply
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Add the specification's macro power to each macro's own, and the partition's run to u_tag
# The macro figures are read from the top's limits, where the sign-off takes them.
set macro_watts [dict create iocb_tag [expr {$::env(PARTITION_MW) * 1e-3}]]
set stream [open signoff/iocb.limits.toml]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> master milliwatts]} {
    dict set macro_watts $master [expr {$milliwatts * 1e-3}]
  }
}
close $stream
if {[dict size $macro_watts] < 2} {
  error "signoff/iocb.limits.toml gives no macro_mw figures"
}

# Read each instance's power from the sign-off's power run
set watts [dict create]
set stream [open $power_table]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "$power_table: unreadable line: $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $stream

# Index the database's instances by bare name, and its cells by place in 5 um buckets
# The power table names bus bits bare and the database escapes their brackets.
set bucket_dbu [ord::microns_to_dbu 5.0]
set buckets [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict lappend buckets "[expr {$x / $bucket_dbu}] [expr {$y / $bucket_dbu}]" $inst
}

# Read where each instance of the power run stood
set stream [open $places]
gets $stream
set place_of [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "$places: unreadable line: $line"
  }
  lassign $fields name terminal layer x y
  dict set place_of [string map {\\ {}} $name] [list $x $y]
}
close $stream

# Set the power of every instance found by name
# Cells that the power run has and this database lacks (clock tree, hold and wire buffers)
# give their power to a cell of the same 5 um bucket or the nearest one around it.
set assigned [dict create]
proc add_power {inst value} {
  global assigned
  if {[dict exists $assigned $inst]} {
    set value [expr {[dict get $assigned $inst] + $value}]
  }
  dict set assigned $inst $value
}
set found 0.0
set moved 0.0
set lost 0.0
dict for {name value} $watts {
  set bare [string map {\\ {}} $name]
  if {[dict exists $by_name $bare]} {
    set inst [dict get $by_name $bare]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
      set value [expr {$value + [dict get $macro_watts $master]}]
    }
    add_power $inst $value
    set found [expr {$found + $value}]
    continue
  }
  if {$value == 0.0} continue
  if {![dict exists $place_of $bare]} {
    set lost [expr {$lost + $value}]
    continue
  }
  lassign [dict get $place_of $bare] x y
  set column [expr {int([ord::microns_to_dbu $x] / $bucket_dbu)}]
  set row [expr {int([ord::microns_to_dbu $y] / $bucket_dbu)}]
  set target ""
  for {set ring 0} {$ring < 4 && $target eq ""} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && $target eq ""} {incr dx} {
      for {set dy -$ring} {$dy <= $ring && $target eq ""} {incr dy} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {[dict exists $buckets $key]} {
          set target [lindex [dict get $buckets $key] 0]
        }
      }
    }
  }
  if {$target eq ""} {
    set lost [expr {$lost + $value}]
    continue
  }
  add_power $target $value
  set moved [expr {$moved + $value}]
}
set stream [open $out/$net_name.power.tsv w]
dict for {inst value} $assigned {
  psm::set_inst_power $inst [sta::cmd_scene] $value
  puts $stream "[$inst getName]\t$value"
}
close $stream
puts [format "ir estimate: %.2f mW set by name, %.2f mW moved to a nearby cell, %.2f mW not placed" \
  [expr {$found * 1e3}] [expr {$moved * 1e3}] [expr {$lost * 1e3}]]
if {$found + $moved <= 0.0} {
  error "no instance of $power_table draws power here"
}
if {$lost > 0.01 * ($found + $moved)} {
  error "more than 1% of the power has no place"
}

# Read the net's feed points from the bump file
set stream [open $bumps]
set text [read $stream]
close $stream
set start [string first "sources.$net_name = \[" $text]
if {$start < 0} {
  error "no sources.$net_name in $bumps"
}
set body [string range $text $start [string first "\n\]" $text $start]]
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
set listed [regexp -all {\[} [string range $body [string length "sources.$net_name = \["] end]]
if {![llength $points] || [llength $points] != 3 * $listed} {
  error "sources.$net_name in $bumps: [expr {[llength $points] / 3}] of $listed points read"
}

# Feed each point over a square of the M9 strap that it lies on, as wide as the strap
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set feeds {}
foreach {match x y} $points {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set hit ""
  foreach strap $straps {
    lassign $strap left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      set hit $strap
      break
    }
  }
  if {$hit eq ""} {
    error "feed point ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is on no M9 strap of $net_name"
  }
  lassign $hit left bottom right top
  set half [expr {($right - $left) / 2}]
  lappend feeds [list $left [expr {$y - $half}] $right [expr {$y + $half}]]
}
set stream [open $out/$net_name.feeds.txt w]
puts $stream [join $feeds "\n"]
close $stream
puts "ir estimate: $net_name fed at [llength $feeds] points"

# Turn the net's pins into wires and feed the net at its bumps alone
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net feed]
}
set pin [odb::dbBPin_create $port]
foreach feed $feeds {
  odb::dbBox_create $pin [$tech findLayer M9] {*}$feed
}
$pin setPlacementStatus FIRM

# Write the network for the breakdown, then solve
# write_pg_spice stops after the resistors with a map error in this OpenROAD, and the
# breakdown needs only those.
if {[info exists ::env(SPICE)]} {
  catch {write_pg_spice -net $net_name $out/$net_name.sp} message
  puts "ir estimate: network in $out/$net_name.sp ($message)"
}
if {![info exists ::env(ANALYZE)] || $::env(ANALYZE)} {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
}
