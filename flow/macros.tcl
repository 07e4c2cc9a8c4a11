read_db $::env(FLOW_BUILD)/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $microns}]
set core_bottom [expr {double([$core yMin]) / $microns}]
set core_top [expr {double([$core yMax]) / $microns}]
set core_height [expr {$core_top - $core_bottom}]

# the lane that a Q SRAM feeds, found by following its read data forward to the first lane register
proc lane_fed_by {macro} {
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[regexp {^g_lane\\\[([0-9]+)\\\]\.u_lane/} [$inst getName] -> lane]} {
          return $lane
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  error "[$macro getName] reaches no lane"
}

# SRAMs by kind
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_sram_([qkv])([0-9])/u_macro$} [$inst getName] -> kind index]} {
    error "unexpected macro [$inst getName]"
  }
  set master [$inst getMaster]
  dict set macros $kind $index $inst
}
set macro_width [expr {double([$master getWidth]) / $microns}]
set macro_height [expr {double([$master getHeight]) / $microns}]

# A channel takes one M5 track for every second pin, about five hold buffers for each input at half density, and
# the halo on both sides.
set signal_pins 0
set input_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  incr signal_pins
  if {[$mterm getIoType] eq "INPUT"} {
    incr input_pins
  }
}
set m4_pitch [expr {double([[[$db getTech] findLayer M4] getPitch]) / $microns}]
set m5_pitch [expr {double([[[$db getTech] findLayer M5] getPitch]) / $microns}]
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / ($microns * $microns)}]
set halo 2.0
set escape_width [expr {$signal_pins * $m5_pitch / 2}]
set hold_width [expr {$input_pins * 5 * $hold_buffer_area / ($macro_height * 0.5)}]
set channel [expr {ceil($escape_width + $hold_width + 2 * $halo)}]

# load unit strip along the west edge
set load_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_load/* [$inst getName]]} {
    set master_of_load [$inst getMaster]
    set load_area [expr {$load_area + double([$master_of_load getWidth]) * [$master_of_load getHeight] / ($microns * $microns)}]
  }
}
set load_strip [expr {max($channel, ceil($load_area / ($core_height * 0.52)))}]

puts [format "%d signal pins per SRAM, channel %.1f um, load strip %.1f um" $signal_pins $channel $load_strip]

# V at the west, then K, then Q beside the lanes
# Each Q SRAM takes the row of the lane that it feeds. A single lane reads both, and they then keep their own rows.
set columns {v 0 k 1 q 2}
set row_of_q {}
foreach index [dict keys [dict get $macros q]] {
  dict set row_of_q $index [lane_fed_by [dict get $macros q $index]]
}
if {[llength [lsort -unique [dict values $row_of_q]]] < [dict size $row_of_q]} {
  foreach index [dict keys $row_of_q] {
    dict set row_of_q $index $index
  }
}
foreach kind {v k q} {
  set x [expr {$core_left + $load_strip + [dict get $columns $kind] * ($macro_width + $channel)}]
  foreach index [lsort [dict keys [dict get $macros $kind]]] {
    set inst [dict get $macros $kind $index]
    # lane 0 fills the south half, lane 1 the north
    set row [expr {$kind eq "q" ? [dict get $row_of_q $index] : $index}]
    # place_macro moves the macro onto the M4 track grid, so the north row starts a pitch lower to stay inside
    set y [expr {$row == 0 ? $core_bottom : $core_top - $macro_height - $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
    puts [format "%-18s lane row %d at (%.3f, %.3f) MY" [$inst getName] $row $x $y]
  }
}

# rows cut around every SRAM
cut_rows -halo_width_x $halo -halo_width_y $halo

# pin channels kept for routing and hold buffers
foreach kind {v k q} {
  foreach index [dict keys [dict get $macros $kind]] {
    set box [[dict get $macros $kind $index] getBBox]
    set left [expr {[$box xMax] + round($halo * $microns)}]
    set right [expr {[$box xMax] + round(($channel - $halo) * $microns)}]
    set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
    $blockage setSoft
  }
}

write_db $::env(FLOW_BUILD)/3_macros.odb
