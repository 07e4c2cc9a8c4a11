read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# cells per top-level unit
set total 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] == 1} {
    set unit "(top)"
  }
  dict incr cells $unit
  incr total
  if {[$master isSequential] && ![$master isBlock]} {
    incr flops
    dict incr unit_flops $unit
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

puts [format "%-28s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $cells]] {
  set unit_flop_count 0
  if {[dict exists $unit_flops $unit]} {
    set unit_flop_count [dict get $unit_flops $unit]
  }
  puts [format "%-28s %8d %8d" $unit [dict get $cells $unit] $unit_flop_count]
}
puts [format "%-28s %8d %8d" total $total $flops]

# threshold voltage mix
foreach flavour {L R SL} {
  set count 0
  if {[dict exists $flavours $flavour]} {
    set count [dict get $flavours $flavour]
  }
  puts [format "%-4s VT cells %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
