# Scan flop swap
source flow/common.tcl
load_checkpoint tap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN and DFFLQN for the SDFH or SDFL of its drive and flavour
# The kit's scan flops have only QN, like the plain ones, so the function is kept. Until
# the chains are stitched, each flop's scan input takes its own output.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

# Move every clock gate's test enable from its tie to scan_en
# Synthesis ties SE low; in shift every gate must pass the clock whatever its enable holds.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "scan: $gates clock gates with their test enable on scan_en"
global_connect

# Count flops left without scan
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr plain
    puts "scan: no scan twin for [$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flops swapped, $plain left without scan"
save_checkpoint scan
