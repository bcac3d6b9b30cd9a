# UPF against the top's netlist
source flow/libraries.tcl
set upf $::env(UPF)
set netlist $::env(NETLIST)
set partition_lef $::env(PARTITION_LEF)
set supply_list $::env(SUPPLY_LIST)

# Read the cells, the macros and the partition's abstract
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef [macro_lefs $top_macros] {
  read_lef $lef
}
read_lef $partition_lef

# Link the netlist
read_verilog $netlist
link_design iocb
set block [ord::get_db_block]
puts "upf check: $netlist linked, [llength [$block getInsts]] instances"

# Supply ports and nets that the layout declares beside the netlist
set layout_supplies {port {} net {}}
set stream [open $supply_list]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2} {
    dict lappend layout_supplies [lindex $line 0] [lindex $line 1]
  }
}
close $stream

# UPF objects, as the file states them
set upf_objects [dict create supply_port {} supply_net {} supply_set {} domain {} \
  isolation {} interface_cell {} power_state {}]
set findings {}
set current_line ""

proc finding {text} {
  global findings
  lappend findings $text
  puts "upf check: FAIL $text"
}

# Split a UPF command's arguments into options and positional values
# spec maps each option to flag, value or repeat. An option that the spec does not know,
# or a value option at the end of the line, stops the check.
proc parse_upf {command spec arguments positional} {
  set options [dict create]
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[string match -* $word] && ![string is double $word]} {
      if {![dict exists $spec $word]} {
        error "$command: option $word is not understood"
      }
      set kind [dict get $spec $word]
      if {$kind eq "flag"} {
        dict set options $word 1
        continue
      }
      incr index
      if {$index >= [llength $arguments]} {
        error "$command: option $word has no value"
      }
      if {$kind eq "repeat"} {
        dict lappend options $word [lindex $arguments $index]
      } else {
        dict set options $word [lindex $arguments $index]
      }
    } else {
      lappend values $word
    }
  }
  if {[llength $values] != $positional} {
    error "$command: expected $positional name(s), found [llength $values] ([join $values])"
  }
  return [list $values $options]
}

proc record {kind name properties} {
  global upf_objects
  if {[dict exists $upf_objects $kind $name]} {
    error "$kind $name is declared twice"
  }
  dict set upf_objects $kind $name $properties
}

proc require {kind name context} {
  global upf_objects
  if {![dict exists $upf_objects $kind $name]} {
    error "$context names $kind $name, which is not declared before it"
  }
}

# Commands that OpenROAD does not have, parsed here
proc upf_version {version} {
  if {$version ni {2.0 2.1 3.0 3.1}} {
    error "upf_version $version is not an IEEE 1801 version"
  }
  puts "upf check: UPF version $version"
}

proc create_supply_port {args} {
  lassign [parse_upf create_supply_port {-direction value -domain value} $args 1] values options
  set direction [expr {[dict exists $options -direction] ? [dict get $options -direction] : "in"}]
  if {$direction ni {in out inout}} {
    error "create_supply_port: direction $direction"
  }
  record supply_port [lindex $values 0] $options
}

proc create_supply_net {args} {
  lassign [parse_upf create_supply_net {-domain value -reuse flag -resolve value} $args 1] values options
  record supply_net [lindex $values 0] $options
}

proc connect_supply_net {args} {
  global upf_objects
  lassign [parse_upf connect_supply_net {-ports value -pins value} $args 1] values options
  set net [lindex $values 0]
  require supply_net $net connect_supply_net
  if {![dict exists $options -ports] && ![dict exists $options -pins]} {
    error "connect_supply_net $net connects nothing"
  }
  foreach port [expr {[dict exists $options -ports] ? [dict get $options -ports] : {}}] {
    require supply_port $port "connect_supply_net $net"
    dict set upf_objects supply_port $port net $net
  }
}

proc create_supply_set {args} {
  lassign [parse_upf create_supply_set {-function repeat -update flag} $args 1] values options
  set functions {}
  foreach function [dict get $options -function] {
    lassign $function role net
    if {$role ni {power ground nwell pwell deepnwell deeppwell} || [llength $function] != 2} {
      error "create_supply_set [lindex $values 0]: function {$function}"
    }
    require supply_net $net "supply set [lindex $values 0]"
    dict set functions $role $net
  }
  record supply_set [lindex $values 0] $functions
}

proc add_power_state {args} {
  global upf_objects
  lassign [parse_upf add_power_state {-state repeat -supply flag -domain flag -update flag -complete flag} $args 1] values options
  set object [lindex $values 0]
  if {![dict exists $upf_objects supply_set $object] && ![dict exists $upf_objects domain $object]} {
    error "add_power_state names $object, which is neither a supply set nor a domain"
  }
  foreach state [dict get $options -state] {
    set name [lindex $state 0]
    lassign [parse_upf "power state $object $name" \
      {-supply_expr value -logic_expr value -simstate value -legal flag -illegal flag} [lrange $state 1 end] 0] \
      unused state_options
    if {![dict exists $state_options -supply_expr] && ![dict exists $state_options -logic_expr]} {
      error "power state $object $name has no expression"
    }
    dict set upf_objects power_state $object $name $state_options
  }
}

# Commands that OpenROAD has for part of their options: the rest is parsed here
rename create_power_domain tool_create_power_domain
proc create_power_domain {args} {
  lassign [parse_upf create_power_domain {-elements value -include_scope flag -supply repeat} $args 1] values options
  set domain [lindex $values 0]
  set elements [expr {[dict exists $options -elements] ? [dict get $options -elements] : {}}]
  if {[dict exists $options -include_scope]} {
    lappend elements .
  }
  foreach supply [expr {[dict exists $options -supply] ? [dict get $options -supply] : {}}] {
    lassign $supply handle set
    require supply_set $set "domain $domain"
  }
  record domain $domain [dict create elements $elements supplies [expr {[dict exists $options -supply] ? [dict get $options -supply] : {}}]]
  tool_create_power_domain $domain -elements [lsearch -all -inline -not -exact $elements .]
}

rename set_isolation tool_set_isolation
proc set_isolation {args} {
  lassign [parse_upf set_isolation {-domain value -elements value -applies_to value -clamp_value value \
    -location value -isolation_supply value -isolation_signal value -isolation_sense value} $args 1] values options
  set name [lindex $values 0]
  foreach option {-domain -clamp_value -isolation_signal -isolation_sense -location} {
    if {![dict exists $options $option]} {
      error "set_isolation $name has no $option"
    }
  }
  require domain [dict get $options -domain] "set_isolation $name"
  if {[dict exists $options -isolation_supply]} {
    require supply_set [dict get $options -isolation_supply] "set_isolation $name"
  }
  record isolation $name $options
  set tool_options {}
  foreach option {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location} {
    if {[dict exists $options $option]} {
      lappend tool_options $option [dict get $options $option]
    }
  }
  tool_set_isolation $name {*}$tool_options
}

rename use_interface_cell tool_use_interface_cell
proc use_interface_cell {args} {
  global upf_objects
  lassign [parse_upf use_interface_cell {-domain value -strategy value -lib_cells value} $args 1] values options
  foreach strategy [dict get $options -strategy] {
    require isolation $strategy "use_interface_cell [lindex $values 0]"
  }
  record interface_cell [lindex $values 0] $options
  tool_use_interface_cell [lindex $values 0] -domain [dict get $options -domain] \
    -strategy [dict get $options -strategy] -lib_cells [dict get $options -lib_cells]
}

# Any other command stops the check
rename unknown tool_unknown
proc unknown {args} {
  error "command [lindex $args 0] is not understood"
}

if {![file readable $upf]} {
  error "no UPF at $upf"
}
if {[catch {read_upf -file $upf} message]} {
  finding "UPF not read: $message"
  puts "upf check: FAILED, 1 finding"
  exit 1
}
rename unknown ""
rename tool_unknown unknown
puts "upf check: $upf read"

# Netlist names
# The netlist is flat, and a flattened name keeps its RTL hierarchy with dots.
proc netlist_name {name} {
  return [string map {/ .} $name]
}

# Find a net or an instance by its UPF name, flattened or as written
proc find_object {kind name} {
  global block
  foreach candidate [list [netlist_name $name] $name] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

# Pins of an instance that a UPF port name covers, a bus by its name alone
proc element_pins {name} {
  set split [string last / $name]
  set inst [find_object Inst [string range $name 0 [expr {$split - 1}]]]
  set port [string range $name [expr {$split + 1}] end]
  if {$split < 0 || $inst eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set term [[$iterm getMTerm] getName]
    if {$term eq $port || ([string first "$port\[" $term] == 0 && [string index $term end] eq "\]")} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc layout_has {kind name} {
  global block layout_supplies
  return [expr {[$block findBTerm $name] ne "NULL" || $name in [dict get $layout_supplies $kind]}]
}

# Check the supplies
set checked 0
dict for {port properties} [dict get $upf_objects supply_port] {
  incr checked
  if {![layout_has port $port]} {
    finding "supply port $port is neither a port of the netlist nor a supply pin of the layout"
  }
}
dict for {net properties} [dict get $upf_objects supply_net] {
  incr checked
  if {![layout_has net $net]} {
    finding "supply net $net is not in the netlist or the layout"
  }
}
dict for {set functions} [dict get $upf_objects supply_set] {
  if {![dict exists $functions power] || ![dict exists $functions ground]} {
    finding "supply set $set lacks its power or ground function"
  }
}

# Names of what OpenROAD made of the UPF
proc tool_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [$object getName]
  }
  return $names
}

# Check the domains and their elements
dict for {domain properties} [dict get $upf_objects domain] {
  if {$domain ni [tool_names [$block getPowerDomains]]} {
    finding "OpenROAD holds no domain $domain after reading the UPF"
  }
  if {[lsearch -index 0 [dict get $properties supplies] primary] < 0} {
    finding "domain $domain has no primary supply set"
  }
  foreach element [dict get $properties elements] {
    incr checked
    if {$element eq "."} continue
    if {[find_object Inst $element] eq "NULL"} {
      finding "domain $domain names element $element, which is not an instance of the netlist"
    } else {
      puts "upf check: domain $domain element $element found"
    }
  }
}

# Check each isolation strategy's signal, elements and cells
set strategy_of_pin [dict create]
dict for {name options} [dict get $upf_objects isolation] {
  if {$name ni [tool_names [$block getIsolations]]} {
    finding "OpenROAD holds no isolation $name after reading the UPF"
  }
  incr checked
  set signal [dict get $options -isolation_signal]
  if {[find_object Net $signal] eq "NULL"} {
    finding "isolation $name: enable $signal is not a net of the netlist"
  } else {
    puts "upf check: isolation $name enable $signal found as net [[find_object Net $signal] getName]"
  }
  if {[dict exists $options -elements]} {
    foreach element [dict get $options -elements] {
      incr checked
      set pins [element_pins $element]
      if {![llength $pins]} {
        finding "isolation $name: element $element is not a pin of the netlist"
      }
      foreach pin $pins {
        dict set strategy_of_pin $pin $name
      }
    }
  }
}
dict for {name options} [dict get $upf_objects interface_cell] {
  foreach lib_cell [dict get $options -lib_cells] {
    incr checked
    if {[[ord::get_db] findMaster $lib_cell] eq "NULL"} {
      finding "interface cell $name: $lib_cell is not a cell of the libraries read"
    }
  }
}

# Check each power state's nets
set state_names {}
dict for {object states} [dict get $upf_objects power_state] {
  dict for {state options} $states {
    lappend state_names $state
  }
}
dict for {object states} [dict get $upf_objects power_state] {
  dict for {state options} $states {
    foreach key {-supply_expr -logic_expr} {
      if {![dict exists $options $key]} continue
      set expression [dict get $options $key]
      foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_/\[\]\.]*} $expression] {
        if {$word in {power ground nwell pwell FULL_ON OFF PARTIAL_ON UNDETERMINED}} continue
        if {[dict exists $upf_objects supply_set $word] || [dict exists $upf_objects domain $word] || $word in $state_names} continue
        incr checked
        if {[find_object Net $word] eq "NULL"} {
          finding "power state $object $state names $word, which is no UPF object and no net of the netlist"
        }
      }
    }
  }
}

# Trace every output of each domain's elements to its clamp
# Each output must reach, through buffers alone, the data pin of a cell of the strategy's
# interface cell, whose enable traces back through buffers to that strategy's signal. An
# output with no strategy of its own takes the domain's applies_to outputs strategy.
proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[net_loads $next]
      }
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend loads port:[$net getName]
  }
  return $loads
}

proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set lib_cell_of [dict create]
dict for {name options} [dict get $upf_objects interface_cell] {
  foreach strategy [dict get $options -strategy] {
    dict set lib_cell_of $strategy [dict get $options -lib_cells]
  }
}
set counts [dict create]
dict for {domain properties} [dict get $upf_objects domain] {
  set default ""
  dict for {name options} [dict get $upf_objects isolation] {
    if {[dict get $options -domain] eq $domain && ![dict exists $options -elements]
        && [dict exists $options -applies_to] && [dict get $options -applies_to] in {outputs both}} {
      set default $name
    }
  }
  if {$default eq ""} continue
  foreach element [dict get $properties elements] {
    if {$element eq "."} continue
    set inst [find_object Inst $element]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin "$element/[[$iterm getMTerm] getName]"
      set strategy [expr {[dict exists $strategy_of_pin $iterm] ? [dict get $strategy_of_pin $iterm] : $default}]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        finding "output $pin is not connected, so no clamp of $strategy follows it"
        continue
      }
      set loads [net_loads $net]
      if {![llength $loads]} {
        finding "output $pin drives nothing, so no clamp of $strategy follows it"
      }
      set signal_net [find_object Net [dict get $upf_objects isolation $strategy -isolation_signal]]
      foreach load $loads {
        if {[string match port:* $load]} {
          finding "output $pin reaches [string range $load 5 end] without a clamp"
          continue
        }
        set clamp [$load getInst]
        set master [[$clamp getMaster] getName]
        # Take either input as the data pin, since repair swaps the pins of a two-input gate
        set data_pin [[$load getMTerm] getName]
        if {$master ni [dict get $lib_cell_of $strategy] || $data_pin ni {A B}} {
          finding "output $pin reaches [$clamp getName]/$data_pin ($master), not a clamp of $strategy"
          continue
        }
        set enable_pin [expr {$data_pin eq "A" ? "B" : "A"}]
        set enable [net_source [[$clamp findITerm $enable_pin] getNet]]
        if {$enable ne $signal_net} {
          finding "clamp [$clamp getName] of $pin is enabled by [$enable getName], not by the signal of $strategy"
          continue
        }
        dict incr counts $strategy
      }
    }
  }
}
dict for {strategy count} $counts {
  puts "upf check: $count outputs pass a clamp of $strategy with its enable"
  incr checked $count
}

# Verdict
if {[llength $findings]} {
  puts "upf check: FAILED, [llength $findings] findings in $checked items"
  exit 1
}
puts "upf check: passed, $checked items"
