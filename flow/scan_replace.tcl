read_db $::env(FLOW_BUILD)/6_taps.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The flow maps plain flops to DFFHQN, which has no scan twin of the same pins, so each one is rebuilt as the SDFH
# of its drive and threshold under the same name. SI stays open until the chains are stitched after placement.
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
global_connect

# every remaining register is reported, since it stays off the chains
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] \
      && ![string match SDFH* [$master getName]]} {
    puts "not replaced: [$inst getName] [$master getName]"
    incr left
  }
}
puts "scan flops $replaced, other registers $left"

write_db $::env(FLOW_BUILD)/7_scan.odb
