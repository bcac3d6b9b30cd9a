# Synthesis
yosys -import
source flow/libraries.tcl

set level $::env(LEVEL)
set out build/$level
set reports $out/reports
file mkdir $reports

# Read cells and macros as black boxes
set map_libraries [cell_libraries slow {L R}]
set all_libraries [concat [cell_libraries slow $vt_flavours] [macro_libraries [concat $tag_macros $top_macros]]]
foreach library $all_libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

# Read the RTL in the order of its file list
set sources {}
set list_file [open [expr {[info exists ::env(FILE_LIST)] ? $::env(FILE_LIST) : "rtl/files.f"}]]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $level --threads $thread_count]
if {$level eq "iocb"} {
  lappend slang_args --blackboxed-module iocb_tag
}
read_slang {*}$slang_args {*}$sources

# Drop initial values, which no flop of the kit holds
setattr -unset init
hierarchy -check -top $level

# Keep the instantiated clamps and clock gates
setattr -set keep 1 t:AND2x2_ASAP7_75t_R t:OR2x2_ASAP7_75t_R t:ICGx1_ASAP7_75t_R

# Elaborate and optimise with the hierarchy kept
# The stock full-adder map is left out and ABC maps once, for delay, after the flops, since
# ASAP7's full-adder cells are slow at this clock.
synth -top $level -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate the clock of every enabled group of four or more flops
# ASAP7 flops have no enable, so each ungated bit would cost a multiplexer. The test enable
# is tied low here and moved to scan_en when the scan flops are swapped in.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Keep each synchronous reset as the last gate ahead of its flop
# Folded into the next-state logic by ABC, a reset left 10 entries of the AXI slave's B queue
# unknown through reset in four-state simulation (bit 2 of bq_lines, as q & ~q).
techmap -map +/techmap.v -map flow/sync_reset_map.v
select -assert-none t:\$_SDFF*

# Map flops on LVT
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libraries slow L] 0] {*}$dont_use_args
opt
setundef -zero

# Rewrite the design with a script that reads and writes it as JSON
proc rewrite_design {script json args} {
  global level
  write_json $json
  puts [exec python3 $script $json $json]
  design -reset
  read_json $json
  hierarchy -top $level
  opt_clean {*}$args
}

# Move the inverters behind unit outputs into the logic that reads them
# Every flop gives only QN, and ABC cannot take the inverter behind it across a kept unit
# boundary. The flops keep their polarity, since equivalence matches registers by value.
rewrite_design flow/push_inverters.py $out/synth_flops.json

# Map logic on LVT and RVT for the slow corner at the clk period
# SLVT is left to timing repair, which must keep it under a quarter of the cells.
set abc_constraints $out/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraint_file "set_load 3.898"
close $constraint_file
set liberty_args {}
foreach library $map_libraries {
  lappend liberty_args -liberty $library
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $abc_constraints -D 909
splitnets
opt_clean -purge

# Drop the lone buffers that ABC leaves between a gate and one flop
rewrite_design flow/drop_buffers.py $out/synth_mapped.json -purge

# Report cells by unit
set stat_args {}
foreach library $all_libraries {
  lappend stat_args -liberty $library
}
tee -q -o $reports/synth_stat_hierarchy.txt stat -top $level {*}$stat_args

# Flatten, then tie constants and buffer feed-throughs
# Each constant input gets a tie cell of its own, which placement puts beside it. One tie
# cell for the whole level drove 51 pins across the top's core, with a 1.22 ns slew that no
# repair touches.
flatten
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Drop the partition's parameters, which its abstract does not have
if {$level eq "iocb"} {
  set dumped [tee -q -s result.string dump t:iocb_tag]
  foreach {-> name} [regexp -all -inline -line {^\s+parameter (?:signed )?\\(\S+) } $dumped] {
    setparam -unset $name t:iocb_tag
  }
}

# Report the level and write the netlist
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
tee -q -o $reports/synth_check.txt check -mapped
check -assert -mapped
file mkdir $out/synth
write_verilog -noexpr -nohex -nodec -noattr $out/synth/$level.v
