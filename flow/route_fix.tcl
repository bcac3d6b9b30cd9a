# Route again the nets at the router's last markers, in a new session
# The detailed route, and the ECO where it runs, can stop with a few markers left, most of
# them at the macros' pin edges, where a net's first access route stays in conflict with its
# neighbours'. Here the signal nets named by those markers lose their wires, are routed
# globally again and then by the detailed router with its whole search, and no cell moves.
# On a scratch copy of the seventh layout pass's partition, with 11 markers after the ECO on
# M4 at the way memories' pin edges, stripping the nets of an earlier pass's markers took the
# router from 98 to 22 to no marker.
# Loaded into a new session, the ECO itself flooded (a placement change with its nets
# stripped gave 606,916 markers at 30% of the first pass), which is why no cell moves here.
source flow/common.tcl
set from [expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "eco"}]
load_checkpoint $from
set_level_layers
set block [ord::get_db_block]

# The markers' nets; the report is written by the stage loaded, and its absence is an error
set report $reports/route_drc_$from.rpt
if {![file exists $report]} {
  error "no router report $report of stage $from"
}
set stream [open $report]
set text [read $stream]
close $stream
set markers [regexp -all -line {^\s*violation type:} $text]
set nets {}
set missing {}
foreach {all name} [regexp -all -inline -line {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    if {$name ni $missing} {
      lappend missing $name
    }
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {$net ni $nets} {
    lappend nets $net
  }
}
if {[llength $missing]} {
  error "router report names nets that are not in the database: $missing"
}

# Nets of pins that an earlier attempt's detailed route found without an access point
# (DRT-1231, a pin on a net that was not stripped); flow/route_fix.sh lists them, one a line
set access 0
if {[info exists ::env(FIX_ACCESS_PINS)] && $::env(FIX_ACCESS_PINS) ne ""} {
  set stream [open $::env(FIX_ACCESS_PINS)]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    set name [string trim $line]
    if {$name eq ""} continue
    set slash [string last / $name]
    if {$slash < 1} {
      error "no instance in the pin name $name"
    }
    # The router prints names as the database holds them, escapes and all, as in its report
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no connected pin $name"
    }
    set net [$iterm getNet]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "the pin $name without an access point is on a supply net"
    }
    if {$net ni $nets} {
      lappend nets $net
      incr access
    }
  }
}
puts "fix: $markers markers of stage $from and $access more nets of pins without an access point, [llength $nets] signal nets in all"

if {[llength $nets]} {
  # Strip the nets and route them globally again, then in detail
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_route_fix.rpt -allow_congestion
  route_and_count route_fix 16
} else {
  puts "route: 0 violations after detailed routing (route_fix)"
}
save_checkpoint route_fix
