read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# boxes for the placement picture
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set kind cells
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    puts $out "m7_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
