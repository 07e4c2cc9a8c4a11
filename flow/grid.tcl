read_db $::env(FLOW_BUILD)/4_pins.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# m7 reservation
# The chip's buses take every third M7 track, in bands of 32 tracks every 96. Each band is an obstruction that
# covers its wires exactly, so the tracks on either side stay usable.
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_width [$m7 getWidth]
set m7_offset [expr {round(0.016 * $microns)}]
set period_tracks 96
set band_tracks 32
set period [expr {$period_tracks * $m7_pitch}]
set tracks [expr {([$die xMax] - $m7_offset) / $m7_pitch + 1}]
for {set first 0} {$first + $band_tracks <= $tracks} {incr first $period_tracks} {
  set left [expr {$m7_offset + $first * $m7_pitch - $m7_width / 2}]
  set right [expr {$m7_offset + ($first + $band_tracks - 1) * $m7_pitch + $m7_width / 2}]
  odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$die yMax]
}

# signals below M8, which carries power only with M9
set_routing_layers -signal M2-M7 -clock M4-M7

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# m7 links between the bands
# A power via stack from M6 to M8 leaves M7 metal behind, which would block a reserved track. The stacks therefore
# stand on narrow M7 straps in the middle of every second free gap. The offset counts from the core's edge.
set m7_strap_width 0.288
set m7_strap_spacing 0.512
set gap_centre [expr {double($m7_offset + ($band_tracks + ($period_tracks - $band_tracks) / 2.0) * $m7_pitch) / $microns}]
set m7_strap_offset [expr {$gap_centre - $m7_strap_width - $m7_strap_spacing / 2 - double([$core xMin]) / $microns}]
set m7_strap_pitch [expr {2.0 * $period / $microns}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch \
  -offset $m7_strap_offset

# top straps, M9 carries the block pins
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {4.0 * $period / $microns}] -offset 3.0

# V6 and V8 arrays at the default cut pitch break the deck's spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply stripes on M4
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# no M7 grid shape on a reserved track
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape getTechLayer] ne $m7} continue
        if {[$box xMax] > [$shape xMin] - [$m7 getSpacing] && [$box xMin] < [$shape xMax] + [$m7 getSpacing]} {
          error "M7 shape of [$net getName] at x [$box xMin] to [$box xMax] meets a reserved band"
        }
      }
    }
  }
}

write_db $::env(FLOW_BUILD)/5_grid.odb
