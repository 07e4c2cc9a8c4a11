# What lies next to each spare cluster in a routed database: the nearest clock tree region and load port bank
# buffers, the load port registers, and the cells of setup paths within 50 ps of failing at SS, within 3 um of its
# box.
#   NEIGHBOURS_ODB    database
#   NEIGHBOURS_SPEF   its extracted parasitics
#   NEIGHBOURS_RECORD the spare clusters' record (spare_clusters.txt)
#   FLOW_SDC          constraints
source flow/corners.tcl
read_corners {slow SS}
read_db $::env(NEIGHBOURS_ODB)
read_spef $::env(NEIGHBOURS_SPEF)
read_port_budgets
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# clusters
set clusters {}
set record [open $::env(NEIGHBOURS_RECORD)]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "cluster"} {
    lassign $line - name size - left bottom right top
    lappend clusters [list $name $left $bottom $right $top]
  }
}
close $record
if {![llength $clusters]} {
  error "no cluster in $::env(NEIGHBOURS_RECORD)"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]]
}

# Manhattan distance from a point to a box, 0 inside
proc box_distance {x y left bottom right top} {
  set dx [expr {max(0.0, max($left - $x, $x - $right))}]
  set dy [expr {max(0.0, max($bottom - $y, $y - $top))}]
  return [expr {$dx + $dy}]
}

# clock buffers by level, load port registers
set region_buffers {}
set port_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_(region|quadrant|centre|root)_} $name]} {
    lappend region_buffers $inst
  } elseif {[regexp {^clkbuf_port_} $name]} {
    lappend port_cells $inst
  }
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_port_* [[$driver getInst] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_cells [$iterm getInst]
    }
  }
}

# cells of the setup paths within 50 ps of failing
set critical {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 50] {
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      set inst [$iterm getInst]
      if {![dict exists $critical $inst] || $slack < [dict get $critical $inst]} {
        dict set critical $inst $slack
      }
    }
  }
}

puts [format "%-12s %10s %10s %12s %14s" cluster region_um port_um near_port near_critical]
foreach cluster $clusters {
  lassign $cluster name left bottom right top
  set nearest_region INF
  foreach inst $region_buffers {
    set distance [box_distance {*}[centre_of $inst] $left $bottom $right $top]
    if {$nearest_region eq "INF" || $distance < $nearest_region} {
      set nearest_region $distance
    }
  }
  set nearest_port INF
  set near_port 0
  foreach inst $port_cells {
    set distance [box_distance {*}[centre_of $inst] $left $bottom $right $top]
    if {$nearest_port eq "INF" || $distance < $nearest_port} {
      set nearest_port $distance
    }
    if {$distance <= 3.0} {
      incr near_port
    }
  }
  set near_critical 0
  set worst INF
  dict for {inst slack} $critical {
    if {[box_distance {*}[centre_of $inst] $left $bottom $right $top] <= 3.0} {
      incr near_critical
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  puts [format "%-12s %10.1f %10.1f %12d %8d %s" $name $nearest_region $nearest_port $near_port $near_critical \
    [expr {$worst eq "INF" ? "-" : [format "%.1f ps" $worst]}]]
}
