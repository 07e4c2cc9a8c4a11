read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# one spare input left open
# The gate and its tie net are freed while the pin is disconnected, because odb refuses to change the connections of
# a dont_touch cell or net (ODB-0370, ODB-0372).
set gate [$block findInst spare_channel_1_NAND2x1_0]
set tie [$block findNet spare_channel_1_low]
$gate setDoNotTouch 0
$tie setDoNotTouch 0
[$gate findITerm A] disconnect
$gate setDoNotTouch 1
$tie setDoNotTouch 1
puts "[$gate getName]/A disconnected"

# one cluster removed with its tie nets
set ties {}
foreach level {low high} {
  set net [$block findNet spare_ring_1_$level]
  $net setDoNotTouch 0
  lappend ties $net
}
set removed {}
foreach inst [$block getInsts] {
  if {[string match spare_ring_1_* [$inst getName]]} {
    lappend removed $inst
  }
}
foreach inst $removed {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $ties {
  odb::dbNet_destroy $net
}
puts "[llength $removed] cells and the tie nets of ring_1 removed"

write_db $::env(BAD_ODB)
