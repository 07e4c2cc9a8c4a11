read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# synthesised area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $microns}]
  set height [expr {double([$master getHeight]) / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# The outline is fixed at the RTL freeze, where the starting utilization of 52% gave this core (doc/spec.rst,
# Outline). A later RTL change keeps it and moves the utilization a little instead.
set utilization 0.52
set core_width 145.908
set core_height 189.270

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $microns}]

# die margin for the pins, on the site and row grid
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# kept for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block starting_utilization $utilization

set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" $core_width $core_height $aspect \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(FLOW_BUILD)/2_floorplan.odb
