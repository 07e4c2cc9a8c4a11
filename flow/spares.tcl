read_db $::env(FLOW_BUILD)/9_stitched.odb
source flow/spare_plan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::microns}]
}

# standard-cell regions
# The east field lies between the last SRAM column's channel and the east edge, and its top row of clusters is the
# ring node's area under the north pins. The channel between the SRAM rows runs from the load strip to the east
# field, and the load strip lies between the west edge and the first SRAM column's halo.
set macro_halo 2.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channel_east 0.0
foreach blockage [$block getBlockages] {
  set channel_east [expr {max($channel_east, [um [[$blockage getBBox] xMax]])}]
}
set core_centre_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set macro_west [um [$core xMax]]
set south_top [um [$core yMin]]
set north_bottom [um [$core yMax]]
foreach box $macros {
  set macro_west [expr {min($macro_west, [um [$box xMin]])}]
  if {[um [$box yMax]] < $core_centre_y} {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  }
}
set strip_east [expr {$macro_west - $macro_halo}]
set regions [list \
  east [list $channel_east [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
  channel [list $strip_east [expr {$south_top + $macro_halo}] $channel_east [expr {$north_bottom - $macro_halo}]] \
  strip [list [um [$core xMin]] [um [$core yMin]] $strip_east [um [$core yMax]]]]

# cluster centres, evenly spread at no more than the pitch
set clusters {}
foreach {region box} $regions {
  lassign $box left bottom right top
  set columns [expr {int(ceil(($right - $left) / $spare_pitch))}]
  set rows [expr {int(ceil(($top - $bottom) / $spare_pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
      set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]
      set name ${region}_${column}_${row}
      set size full
      if {$region eq "east" && $row == $rows - 1} {
        set name ring_${column}
      } elseif {$region eq "strip"} {
        set name strip_${row}
        set size half
      } elseif {$region eq "channel"} {
        set name channel_${column}
      }
      lappend clusters [list $name $size $x $y]
    }
  }
}

# rows and fixed cells by row origin
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# the row that holds x to x + width at y, or none
proc row_at {x y width} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach row [dict get $::rows_at $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc overlaps_fixed {x y width} {
  if {![dict exists $::fixed_at $y]} {
    return 0
  }
  foreach span [dict get $::fixed_at $y] {
    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
      return 1
    }
  }
  return 0
}

# Cells are packed row by row from the bottom of the box, and each box is as many rows tall as its cells need. They are FIRM, so that later legalisation leaves them in their boxes.
proc place_cluster {name size centre_x centre_y} {
  set masters {}
  set area 0
  dict for {kind count} [dict get $::spare_kinds $size] {
    set master [[ord::get_db] findMaster ${kind}_$::spare_flavour]
    if {$master eq "NULL"} {
      error "no master ${kind}_$::spare_flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list $kind $index $master]
      set area [expr {$area + [$master getWidth] + $::spare_gap_sites * $::site_width}]
    }
  }
  set width [expr {round($::spare_box_width * $::microns / $::site_width) * $::site_width}]
  set core_x [$::core xMin]
  set left [expr {$core_x + round(($centre_x * $::microns - $width / 2 - $core_x) / $::site_width) * $::site_width}]
  set right [expr {$left + $width}]
  set row_count [expr {int(ceil($area / $width))}]
  set core_y [$::core yMin]
  set y [expr {$core_y + round(($centre_y * $::microns - $core_y) / $::row_height - $row_count / 2.0) * $::row_height}]
  set bottom $y
  set x $left
  set cells {}
  foreach entry $masters {
    lassign $entry kind index master
    set cell_width [$master getWidth]
    while 1 {
      if {$y >= [$::core yMax]} {
        error "cluster $name does not fit"
      }
      if {$x + $cell_width > $right} {
        set x $left
        incr y $::row_height
        continue
      }
      set row [row_at $x $y $cell_width]
      if {$row eq "" || [overlaps_fixed $x $y $cell_width]} {
        incr x $::site_width
        continue
      }
      break
    }
    set inst [odb::dbInst_create $::block $master spare_${name}_${kind}_$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend cells $inst
    incr x [expr {$cell_width + $::spare_gap_sites * $::site_width}]
  }
  return [list $cells [list $left $bottom $right [expr {$y + $::row_height}]]]
}

# ties and clocks
# Every input goes to the cluster's own tie cells but the flip-flops' clock pins. Those join the ring clock in the
# ring node's area and the core clock elsewhere, before the trees are built, since the timer counts a register
# without a clock as unconstrained. Their data, scan input and scan enable are tied low, so they sit on no chain.
proc tie_cluster {name cells} {
  set ties {}
  foreach inst $cells {
    set kind [lindex [split [[$inst getMaster] getName] _] 0]
    if {$kind in {TIEHIx1 TIELOx1}} {
      set level [expr {$kind eq "TIEHIx1" ? "high" : "low"}]
      set net [odb::dbNet_create $::block spare_${name}_$level]
      [$inst getFirstOutput] connect $net
      dict set ties $level $net
    }
  }
  foreach inst $cells {
    set kind [lindex [split [[$inst getMaster] getName] _] 0]
    if {$kind in {TIEHIx1 TIELOx1}} continue
    set level [expr {$kind in $::spare_tied_high ? "high" : "low"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match SDFH* $kind] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clock [expr {[string match ring_* $name] ? "ring_clk" : "clk"}]
        $iterm connect [[$::block findBTerm $clock] getNet]
      } else {
        $iterm connect [dict get $ties $level]
      }
    }
  }
}

set record [open $::env(FLOW_BUILD)/spare_clusters.txt w]
set total 0
set total_area 0.0
foreach cluster $clusters {
  lassign $cluster name size x y
  lassign [place_cluster $name $size $x $y] cells box
  tie_cluster $name $cells
  lassign $box left bottom right top
  puts $record [format "cluster %s %s box %.3f %.3f %.3f %.3f" $name $size [um $left] [um $bottom] [um $right] [um $top]]
  foreach inst $cells {
    puts $record "  [$inst getName] [[$inst getMaster] getName]"
    set master [$inst getMaster]
    set total_area [expr {$total_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  incr total [llength $cells]
  puts [format "cluster %-12s %-4s at %6.1f %6.1f: %d cells in %.1f x %.2f um" $name $size $x $y [llength $cells] \
    [um [expr {$right - $left}]] [um [expr {$top - $bottom}]]]
}
close $record

# Gates, ties and tie nets are dont_touch, to keep them out of repair, once their supplies are connected, since
# global_connect skips a dont_touch cell. The flip-flops are left free, since the tree builder stops on a dont_touch
# flip-flop.
global_connect
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_.*_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spare cells: %d in %d clusters, %.1f um2; %.2f%% of %d cells and %.2f%% of %.0f um2 of cell area" \
  $total [llength $clusters] $total_area [expr {100.0 * $total / $cells}] $cells \
  [expr {100.0 * $total_area / $cell_area}] $cell_area]

write_db $::env(FLOW_BUILD)/9_spares.odb
