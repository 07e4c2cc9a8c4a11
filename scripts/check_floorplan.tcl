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

if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
  puts "FAIL no placed database given in PLACED_ODB"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $::env(PLACED_ODB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# targets
set utilization_target 0.52
set max_aspect 1.3
set halo [expr {round(2.0 * $microns)}]
set reserved_share [expr {1.0 / 3}]

# outline
set core_width [expr {double([$core dx]) / $microns}]
set core_height [expr {double([$core dy]) / $microns}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
result [expr {$aspect <= $max_aspect}] [format "aspect %.3f, at most %.2f" $aspect $max_aspect]

set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
  }
}
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set setting [odb::dbDoubleProperty_find $block starting_utilization]
if {$synth_area eq "NULL" || $setting eq "NULL"} {
  result 0 "floorplan properties synth_cell_area_um2 and starting_utilization are missing"
} else {
  set utilization [expr {([$synth_area getValue] + $macro_area) / ($core_width * $core_height)}]
  result [expr {abs([$setting getValue] - $utilization_target) < 1e-6 && abs($utilization - $utilization_target) < 0.005}] \
    [format "starting utilization %.2f%% of %.1f x %.1f um, target %.0f%%" [expr {100 * $utilization}] \
      $core_width $core_height [expr {100 * $utilization_target}]]
}

# macros
set expected {u_sram_q0 u_sram_q1 u_sram_k0 u_sram_k1 u_sram_v0 u_sram_v1}
set found {}
foreach macro $macros {
  set name [$macro getName]
  if {![regexp {^(u_sram_([qkv])([01]))/u_macro$} $name -> wrapper kind row]} {
    result 0 "unexpected macro $name"
    continue
  }
  lappend found $wrapper
  dict set place $kind $row [$macro getBBox]

  # pins on the east edge
  set box [$macro getBBox]
  set west_pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[[$iterm getBBox] xMax] != [$box xMax]} {
      incr west_pins
    }
  }
  result [expr {$west_pins == 0 && [$macro getOrient] eq "MY"}] \
    "$name orientation [$macro getOrient], $west_pins signal pins off the east edge"
  result [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$macro getPlacementStatus])"
  result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] \
    && [$box yMax] <= [$core yMax]}] "$name inside the core"

  # keep-out and channel
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo \
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "$name keep-out of [expr {double($halo) / $microns}] um holds $intruders cells"
  set channel 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] == [$box xMax] + $halo && [$area yMin] <= [$box yMin] \
        && [$area yMax] >= [$box yMax]} {
      set channel 1
    }
  }
  result $channel "$name pin channel has a soft blockage"
}
result [expr {[lsort $found] eq [lsort $expected]}] "SRAMs [lsort $found]"

# two rows of three, Q beside the lanes, west of centre
if {[lsort $found] eq [lsort $expected]} {
  set rows_ok 1
  set centre_x 0.0
  foreach row {0 1} {
    set v [dict get $place v $row]
    set k [dict get $place k $row]
    set q [dict get $place q $row]
    if {!([$v xMax] < [$k xMin] && [$k xMax] < [$q xMin] && [$v yMin] == [$k yMin] && [$k yMin] == [$q yMin])} {
      set rows_ok 0
    }
    foreach box [list $v $k $q] {
      set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 12.0}]
    }
  }
  if {[[dict get $place q 0] yMax] >= [[dict get $place q 1] yMin]} {
    set rows_ok 0
  }
  result $rows_ok "SRAM rows run V, K, Q from the west, lane 0 south of lane 1"
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
  result [expr {$centre_x < $core_centre}] [format "SRAM group centre at %.1f um, west of the core centre at %.1f um" \
    [expr {$centre_x / $microns}] [expr {$core_centre / $microns}]]
}

# pin sides
set sides {west {^ld_} east {^out_} north {^(ring_|scan_|clk$|rst_n$)}}
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge pattern} $sides {
    if {[regexp $pattern $name]} {
      set side $edge
    }
  }
  if {$side eq ""} {
    lappend unmatched $name
    continue
  }
  set pin [$bterm getBBox]
  set on_side [dict create west [expr {[$pin xMin] == [$die xMin]}] east [expr {[$pin xMax] == [$die xMax]}] \
    north [expr {[$pin yMax] == [$die yMax]}]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![dict get $on_side $side]} {
    lappend misplaced $name
  }
}
result [expr {[llength $unmatched] == 0}] "every signal port has a side ([llength $unmatched] without: [lrange $unmatched 0 4])"
result [expr {[llength $misplaced] == 0}] "port sides ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# routing layers
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$top_signal eq "M7"}] "top signal routing layer $top_signal"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9} && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
      if {$layer ne "M9" && [$bterm getSigType] in {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "signal pins below M8 and supply pins on M9 ([lsort -unique $high_pins])"
set supply_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        incr supply_shapes
      }
    }
  }
}
result [expr {$supply_shapes > 0}] "M8 and M9 carry $supply_shapes supply straps"

# m7 reservation
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set origin [lindex [$grid getGridPatternX 0] 0]
set count [lindex [$grid getGridPatternX 0] 1]
set pitch [lindex [$grid getGridPatternX 0] 2]
set reserved {}
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
    result 0 "M7 obstruction at x [$box xMin] does not span the core"
  }
  set first [expr {int(ceil(double([$box xMin] - $origin) / $pitch))}]
  set last [expr {int(floor(double([$box xMax] - $origin) / $pitch))}]
  lappend bands [list $first $last]
  for {set track $first} {$track <= $last} {incr track} {
    dict set reserved $track 1
  }
}
set share [expr {double([dict size $reserved]) / $count}]
result [expr {abs($share - $reserved_share) < 0.02}] \
  [format "M7 reservation %d of %d tracks (%.1f%%) in %d bands" [dict size $reserved] $count [expr {100 * $share}] [llength $bands]]
set widths {}
set steps {}
set previous ""
foreach band [lsort -integer -index 0 $bands] {
  lappend widths [expr {[lindex $band 1] - [lindex $band 0] + 1}]
  if {$previous ne ""} {
    lappend steps [expr {[lindex $band 0] - [lindex $previous 0]}]
  }
  set previous $band
}
result [expr {[llength [lsort -unique $widths]] == 1 && [llength [lsort -unique $steps]] <= 1}] \
  "M7 bands regular (widths [lsort -unique $widths], steps [lsort -unique $steps] tracks)"

# The supply's M7 shapes, and signal wires once routed, keep clear of every reserved track by the layer's spacing.
set keep_clear [expr {[$m7 getSpacing] + [$m7 getWidth] / 2}]
proc on_reserved {low high} {
  global reserved origin pitch keep_clear
  set first [expr {int(ceil(double($low - $keep_clear - $origin) / $pitch))}]
  set last [expr {int(floor(double($high + $keep_clear - $origin) / $pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    if {[dict exists $reserved $track]} {
      return 1
    }
  }
  return 0
}
set opcode_names {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcode_names [set ::odb::dbWireDecoder_$name] $name
}
set grid_shapes 0
set blocked {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$m7 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
      } elseif {[$box getTechLayer] ne $m7} {
        continue
      }
      incr grid_shapes
      if {[on_reserved [$box xMin] [$box xMax]]} {
        lappend blocked "[$net getName] at [$box xMin]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set x ""
  while {[set step [dict get $opcode_names [$decoder next]]] ne "END_DECODE"} {
    switch $step {
      PATH - JUNCTION - SHORT {
        set layer [$decoder getLayer]
      }
      POINT - POINT_EXT {
        set x [lindex [$decoder getPoint] 0]
        if {$layer eq $m7 && [on_reserved $x $x]} {
          lappend blocked "[$net getName] at $x"
        }
      }
      VIA - TECH_VIA {
        set via [expr {$step eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        if {$m7 in [list [$via getBottomLayer] [$via getTopLayer]] && $x ne "" && [on_reserved $x $x]} {
          lappend blocked "[$net getName] via at $x"
        }
        set layer [$via getTopLayer]
      }
      RECT {
        lassign [$decoder getRect] left bottom right top
        if {$layer eq $m7 && [on_reserved [expr {$x + $left}] [expr {$x + $right}]]} {
          lappend blocked "[$net getName] patch at $x"
        }
      }
    }
  }
}
result [expr {$grid_shapes > 0 && [llength $blocked] == 0}] \
  "no M7 shape on a reserved track ($grid_shapes supply shapes checked, [llength $blocked] on bands: [lrange $blocked 0 3])"

# scan chains
proc through_buffers {net} {
  set reached {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend reached [list flop $iterm]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend reached [list port $bterm]
        }
      }
    }
    set frontier $next
  }
  return $reached
}
# the clock port behind a register, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# synchroniser stages that feed another stage of the same synchroniser
set first_stages {}
foreach module_inst [$block getModInsts] {
  if {![regexp {^sync_bit($|[_$])} [[$module_inst getMaster] getName]]} continue
  set stages {}
  foreach inst [[$module_inst getMaster] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend stages $inst
    }
  }
  foreach stage $stages {
    set reached {}
    foreach load [[[$stage findITerm QN] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} continue
      lappend reached [$load getInst]
      foreach through [[$load getInst] getITerms] {
        if {[$through isOutputSignal] && [$through getNet] ne "NULL"} {
          foreach next [[$through getNet] getITerms] {
            if {[[$next getMTerm] getName] ne "SI"} {
              lappend reached [$next getInst]
            }
          }
        }
      }
    }
    foreach other $stages {
      if {$other ne $stage && $other in $reached} {
        lappend first_stages $stage
      }
    }
  }
}
result [expr {[llength $first_stages] > 0}] "[llength $first_stages] synchroniser first stages found"

set chained {}
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result 0 "chain $chain has no scan_in"
    continue
  }
  set net [$port getNet]
  set length 0
  set ending ""
  set broken ""
  while {1} {
    set reached [through_buffers $net]
    if {[llength $reached] != 1} {
      set broken "[$net getName] reaches [llength $reached] scan inputs"
      break
    }
    lassign [lindex $reached 0] kind next
    if {$kind eq "port"} {
      set ending [$next getName]
      break
    }
    set flop [$next getInst]
    if {[dict exists $chained [$flop getName]]} {
      set broken "[$flop getName] is on two chains"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    set last $flop
  }
  result [expr {$broken eq "" && $ending eq "scan_out\[$chain\]" && $length > 0}] \
    "chain $chain: scan_in\[$chain\] to $ending through $length scan flops $broken"
  if {$broken ne "" || $length == 0} continue

  set clock [expr {$chain < 8 ? "clk" : "ring_clk"}]
  set strays 0
  dict for {name on_chain} $chained {
    if {$on_chain == $chain && [clock_port [[[$block findInst $name] findITerm CLK] getNet]] ne $clock} {
      incr strays
    }
  }
  result [expr {$strays == 0}] "chain $chain on $clock ($strays flops on another clock)"
  result [expr {$last ni $first_stages}] "chain $chain ends at [$last getName], no synchroniser first stage"
}
# spare flip-flops stand on no chain until a metal-only change links them
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {[dict size $chained] == $scan_flops && $scan_flops > 0}] "$scan_flops scan flops, [dict size $chained] on chains ($spare_flops spare flip-flops not counted)"
result [expr {[llength $plain_flops] == 0}] "no register without scan ([lrange $plain_flops 0 4])"

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
