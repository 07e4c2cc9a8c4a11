read_db $::env(GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set m7 [[$db getTech] findLayer M7]
set core [$block getCoreArea]

# a supply strap and a signal wire on the first reserved band
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} break
}
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap $m7 [expr {$x - 144}] [$core yMin] [expr {$x + 144}] [$core yMax] STRIPE

# on a net of its own, since every net of a routed database already has its wire
set net [odb::dbNet_create $block broken_targets_m7_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {[$core yMin] + 1000}]
$encoder addPoint $x [expr {[$core yMin] + 5000}]
$encoder end
puts "strap and wire of [$net getName] added at x $x"

# every standard cell as its SLVT twin
# The spare gates are dont_touch, and odb refuses to change their master, so the flag is cleared first.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  $inst setDoNotTouch 0
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"

# a core a tenth narrower than the floorplan's
set narrow [expr {[$core xMax] - [$core dx] / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $narrow [$core yMax]]
puts "core narrowed to [expr {double([[$block getCoreArea] dx]) / [$block getDbUnitsPerMicron]}] um"

write_db $::env(BAD_ODB)
