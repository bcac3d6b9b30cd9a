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

# The signal nets named by a router report; the report's absence is an error
proc marker_nets {report} {
  global block
  if {![file exists $report]} {
    error "no router report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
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
    error "router report $report names nets that are not in the database: $missing"
  }
  return [list [regexp -all -line {^\s*violation type:} $text] $nets]
}

# The nets of pins that an earlier attempt's detailed route found without an access point
# (DRT-1231, a pin on a net that was not stripped); flow/route_fix.sh lists them, one a line
proc access_nets {file} {
  global block
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set nets {}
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
    lappend nets $net
  }
  return $nets
}

# Strip the nets and route them globally again, then in detail; returns the markers left
proc strip_and_route {nets stage} {
  global reports
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_$stage.rpt -allow_congestion
  route_and_count $stage 16
  return [lindex [marker_nets $reports/route_drc_$stage.rpt] 0]
}

# Rounds: the first strips the loaded stage's marker nets and the access-point nets, each
# later one the nets of the markers that the round before it left (FIX_ROUNDS, 2)
# On the fifth clean build's partition, one round left 3 of 23 markers on 2 nets, both of
# them on M4 at a way memory's pin edge, where one of the two had also stood before it; a
# scratch run that stripped those 2 nets again and routed them, as the second round does,
# left none after eight passes.
set rounds [expr {[info exists ::env(FIX_ROUNDS)] ? $::env(FIX_ROUNDS) : 2}]
lassign [marker_nets $reports/route_drc_$from.rpt] markers nets
set access 0
if {[info exists ::env(FIX_ACCESS_PINS)] && $::env(FIX_ACCESS_PINS) ne ""} {
  foreach net [access_nets $::env(FIX_ACCESS_PINS)] {
    if {$net ni $nets} {
      lappend nets $net
      incr access
    }
  }
}
puts "fix: $markers markers of stage $from and $access more nets of pins without an access point, [llength $nets] signal nets in all"

# Keep the round with the fewest markers
# Each round is saved only when it leaves fewer markers than the best before it, and the
# rounds stop at the first that does not. On a scratch build of commit 8219fc3 the partition's
# first round left 9 of 18 markers and its second, on the nets of those 9, left 18.
set best $markers
set best_round 0
for {set round 1} {$round <= $rounds && [llength $nets]} {incr round} {
  set stage [expr {$round == 1 ? "route_fix" : "route_fix_$round"}]
  set left [strip_and_route $nets $stage]
  puts "fix: round $round stripped [llength $nets] nets and left $left markers"
  if {$round > 1 && $left >= $best} {
    puts "fix: round $round left no fewer markers than round $best_round, so round $best_round stands"
    break
  }
  set best $left
  set best_round $round
  save_checkpoint route_fix
  if {[file exists $reports/route_drc_$stage.rpt]} {
    file copy -force $reports/route_drc_$stage.rpt $reports/route_drc_route_fix_best.rpt
  }
  if {$left == 0} break
  lassign [marker_nets $reports/route_drc_$stage.rpt] markers nets
}
if {$best_round == 0} {
  save_checkpoint route_fix
}
if {$best == 0} {
  puts "route: 0 violations after detailed routing (route_fix)"
}
puts "fix: $best router markers left in the saved database, from round $best_round"
