set failures 0
set passes 0
proc result {ok message} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $message"
  } else {
    incr failures
    puts "FAIL $message"
  }
}
proc finish {} {
  global failures passes
  puts "$passes passed, $failures failed"
  exit [expr {$failures > 0}]
}

foreach name {TARGETS_ODB TARGETS_SYNTH TARGETS_BUILD} {
  if {![info exists ::env($name)]} {
    result 0 "$name is not set"
    finish
  }
}
set corner [expr {[info exists ::env(TARGETS_CORNER)] ? $::env(TARGETS_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  result 0 "corner $corner is neither slow nor fast"
  finish
}
foreach path [list $::env(TARGETS_ODB) $::env(TARGETS_SYNTH)] {
  if {![file exists $path]} {
    result 0 "$path does not exist"
    finish
  }
}
file mkdir $::env(TARGETS_BUILD)

read_db $::env(TARGETS_ODB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "database $::env(TARGETS_ODB), $corner corner"

# libraries of the corner
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set library_corner [dict get {slow SS fast FF} $corner]
foreach flavour {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}VT_${library_corner}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      result 0 "no single $group ${flavour}VT library at $library_corner"
      finish
    }
    read_liberty [lindex $files 0]
  }
}
# the SRAM has a single view, which serves both corners
read_liberty $library_dir/fakeram_256x128.lib

# clock tree: skew and insertion delay of the core domain
set clock_port [$block findBTerm clk]
set root_loads {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads [[$iterm getInst] getMaster]
  }
}
set tree_built [expr {[llength $root_loads] > 0}]
foreach master $root_loads {
  if {![regexp {^(BUF|CKBUF|INV|CKINV)} [$master getName]]} {
    set tree_built 0
  }
}
set measured 0
if {!$tree_built} {
  result 0 "core clock skew not measured: clk drives [llength $root_loads] pins, not a clock tree's root buffer"
} else {
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(TARGETS_SDC)] ? $::env(TARGETS_SDC) : "constraints/func.sdc"}]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # extracted parasitics once the design is routed, else placement estimates
  set connected 0
  set wired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr connected
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  set measured 1
  if {$wired > 0.5 * $connected} {
    set spef $::env(TARGETS_BUILD)/[$block getName]_$corner.spef
    # A failed extraction fails the skew target, and the other targets are still checked.
    if {[catch {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
    } message]} {
      result 0 "core clock skew not measured: the extracted parasitics could not be read ($message)"
      set measured 0
    } else {
      puts "parasitics extracted into $spef"
    }
  } else {
    # clock nets route on M4 to M7, mostly on M5, whose resistance is well below the platform's estimate
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics estimated from placement, since the design is not routed"
  }
}
if {$tree_built && $measured} {
  set propagated [get_property [get_clocks clk] is_propagated]
  result $propagated "clk is a propagated clock"

  # sinks are the flip-flops and SRAM clock pins, and not the clock gates that feed them
  set arrivals {}
  set untimed {}
  set macro_sinks 0
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr macro_sinks
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
  result [expr {[llength $untimed] == 0}] "every clk sink has a clock arrival ([llength $untimed] without: [lrange $untimed 0 3])"
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  result [expr {$macro_sinks == $macros}] "$macro_sinks of $macros SRAM clock pins on the clk tree"
  if {[llength $arrivals] == 0} {
    result 0 "no register of clk found"
  } else {
    set sorted [lsort -real -index 0 $arrivals]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set total 0.0
    foreach entry $arrivals {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "clk insertion delay at %s: %.1f ps earliest, %.1f ps mean, %.1f ps latest, over %d sinks" \
      $corner [lindex $earliest 0] $mean [lindex $latest 0] [llength $arrivals]]
    puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"

    # The skew is the spread of the late arrivals, each with the same 5% derate, so it reads 5% above the tree's
    # nominal spread.
    result [expr {$skew <= 80.0}] [format "core clock skew at %s %.1f ps, at most 80 ps" $corner $skew]
  }
}

# The remaining targets do not depend on the corner, so only the slow session checks them.
if {$corner ne "slow"} {
  finish
}

# threshold voltages
set logic_cells 0
set physical_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical_cells
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$logic_cells == 0} {
  result 0 "no standard cells in the database"
} else {
  set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
  result [expr {$slvt_share <= 35.0}] [format "SLVT %d of %d cells (%.1f%%), at most 35%% (%d tap, fill and decap cells not counted)" \
    $slvt_cells $logic_cells $slvt_share $physical_cells]
}

# synthesised cell area, from the netlist
set netlist [open $::env(TARGETS_SYNTH)]
set module ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
    set module $name
    dict set contents $module {}
  } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type instance]} {
    dict lappend contents $module $type
  }
}
close $netlist
set top [$block getName]
if {![dict exists $contents $top]} {
  result 0 "the netlist has no module $top"
  finish
}
set count {}
set pending [list $top 1]
while {[llength $pending]} {
  set pending [lassign $pending module copies]
  foreach type [dict get $contents $module] {
    if {[dict exists $contents $type]} {
      lappend pending $type $copies
    } else {
      dict incr count $type $copies
    }
  }
}
set cell_area 0.0
set macro_area 0.0
set unknown {}
dict for {type copies} $count {
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    lappend unknown $type
    continue
  }
  set area [expr {$copies * double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
result [expr {[llength $unknown] == 0}] "every synthesised cell has a master ([llength $unknown] without: [lrange $unknown 0 4])"
set recorded [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$recorded eq "NULL"} {
  puts "the database records no synthesised cell area to compare with"
} else {
  result [expr {abs([$recorded getValue] - $cell_area) <= 0.001 * $cell_area}] \
    [format "synthesised cell area %.1f um2 from the netlist, %.1f um2 recorded at the floorplan" $cell_area \
      [$recorded getValue]]
}

# outline
set core_width [expr {double([$core dx]) / $microns}]
set core_height [expr {double([$core dy]) / $microns}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - 52.0) <= 0.5}] [format "starting utilization %.2f%% (%.1f um2 of cells and %.1f um2 of SRAMs in a core of %.3f x %.3f um), target 52%%" \
  $utilization $cell_area $macro_area $core_width $core_height]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
result [expr {$aspect <= 1.3}] [format "core aspect ratio %.4f, at most 1.3" $aspect]

# m7 bands, from the routing blockages
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
  result 0 "M7 has no single vertical track pattern"
  finish
}
lassign [$grid getGridPatternX 0] origin tracks pitch
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
    result 0 "M7 blockage at x [$box xMin] to [$box xMax] does not span the core"
  }
  lappend bands [list [$box xMin] [$box xMax]]
}
set bands [lsort -integer -index 0 $bands]
set reserved 0
for {set track 0} {$track < $tracks} {incr track} {
  set x [expr {$origin + $track * $pitch}]
  foreach band $bands {
    if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
set share [expr {100.0 * $reserved / $tracks}]
set widths {}
set steps {}
for {set index 0} {$index < [llength $bands]} {incr index} {
  lassign [lindex $bands $index] left right
  lappend widths [expr {($right - $left + $pitch / 2) / $pitch}]
  if {$index > 0} {
    lappend steps [expr {($left - [lindex $bands $index-1 0]) / $pitch}]
  }
}
result [expr {[llength $bands] > 0 && $share >= 100.0 / 3 - 2.0}] \
  [format "M7 reservation %d of %d tracks (%.1f%%) in %d bands %s tracks wide, every %s tracks" \
    $reserved $tracks $share [llength $bands] [lsort -unique $widths] [lsort -unique $steps]]

# A shape on M7 must keep the layer's spacing from every band, so that the top level can use every reserved track.
set spacing [$m7 getSpacing]
proc on_band {left right} {
  global bands spacing
  foreach band $bands {
    if {$right > [lindex $band 0] - $spacing && $left < [lindex $band 1] + $spacing} {
      return 1
    }
  }
  return 0
}
set offenders {}
set shapes 0

# supply straps and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$m7 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $m7} continue
          incr shapes
          if {[on_band [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]} {
            lappend offenders "[$net getName] via at $x $y"
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        incr shapes
        if {[on_band [$box xMin] [$box xMax]]} {
          lappend offenders "[$net getName] strap at [$box xMin]"
        }
      }
    }
  }
}

# routed wires, vias and patches
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
set half_width [expr {[$m7 getWidth] / 2}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set point ""
  set half $half_width
  while {[set step [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $step {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set previous ""
        set half $half_width
      }
      RULE {
        set rule [$decoder getRule]
        if {$rule ne "NULL" && [$rule getLayer] eq $m7} {
          set half [expr {max($half_width, [$rule getWidth] / 2)}]
        }
      }
      POINT - POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$layer eq $m7} {
          incr shapes
          set left [lindex $point 0]
          set right $left
          if {$previous ne ""} {
            set left [expr {min($left, [lindex $previous 0])}]
            set right [expr {max($right, [lindex $previous 0])}]
          }
          if {[on_band [expr {$left - $half}] [expr {$right + $half}]]} {
            lappend offenders "[$net getName] wire at $left"
          }
        }
        set previous $point
      }
      VIA - TECH_VIA {
        set via [expr {$step eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        if {$point ne "" && $m7 in [list [$via getBottomLayer] [$via getTopLayer]]} {
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne $m7} continue
            incr shapes
            set x [lindex $point 0]
            if {[on_band [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]} {
              lappend offenders "[$net getName] via at $x"
            }
          }
        }
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set previous $point
      }
      RECT {
        lassign [$decoder getRect] left bottom right top
        if {$layer eq $m7 && $point ne ""} {
          incr shapes
          set x [lindex $point 0]
          if {[on_band [expr {$x + $left}] [expr {$x + $right}]]} {
            lappend offenders "[$net getName] patch at $x"
          }
        }
      }
    }
  }
}

# block pins, and any cell or macro with M7 geometry, which is judged by its outline
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      incr shapes
      if {[on_band [$box xMin] [$box xMax]]} {
        lappend offenders "pin [$bterm getName] at [$box xMin]"
      }
    }
  }
}
set m7_masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $m7} {
        dict set m7_masters [$master getName] 1
        break
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $m7_masters [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  incr shapes
  if {[on_band [$box xMin] [$box xMax]]} {
    lappend offenders "[$inst getName] at [$box xMin]"
  }
}

set offenders [lsort -unique $offenders]
result [expr {$shapes > 0 && [llength $offenders] == 0}] \
  "no M7 shape on a reserved track ($shapes shapes checked, [llength $offenders] on bands: [lrange $offenders 0 3])"

finish
