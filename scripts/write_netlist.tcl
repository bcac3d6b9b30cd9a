# Netlist of one checkpoint
set level $::env(LEVEL)
set stage $::env(STAGE)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/$level/netlist/${level}_$stage.v"}]

read_db build/$level/$stage/$level.odb
file mkdir [file dirname $netlist]

# Leave out taps and end caps, which have no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]] || [string match *FILLER* [$cell getName]] || [string match DECAP* [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "netlist: $netlist"
