read_db $::env(FLOW_BUILD)/3_macros.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $microns}]

# north pins east of the SRAM columns, with the clock at the centre
set sram_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, double([[$inst getBBox] xMax]) / $microns)}]
  }
}
set centre [expr {$die_right / 2}]

set_io_pin_constraint -pin_names [get_ports ld_*] -region left:*
set_io_pin_constraint -pin_names [get_ports out_*] -region right:*
set_io_pin_constraint -pin_names [get_ports clk] -region top:[expr {$centre - 1}]-[expr {$centre + 1}]
set_io_pin_constraint -pin_names [get_ports {rst_n ring_* scan_*}] -region top:[expr {$sram_east + 10}]-[expr {$die_right - 10}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_BUILD)/4_pins.odb
