source flow/corners.tcl
source flow/stage_report.tcl
source flow/clock_balance.tcl
source flow/clock_trim.tcl
read_corners {slow SS fast FF}
read_db $::env(FLOW_BUILD)/13_route.odb
# The SDC is read before the parasitics, since a load that it sets after them is timed wrongly, and again after
# them for the port budgets (flow/corners.tcl).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Threshold voltage swaps keep a cell's footprint and pins, so they need no routing. Each pass walks the paths that
# miss, and moves one cell of each path one flavour: towards SLVT for setup, picking the cell with the most hold
# slack, and towards RVT for hold, picking the cell with the most setup slack. Clock tree cells are left alone.
set ::eco_flavours {R L SL}

proc eco_flavour_master {inst step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::eco_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::eco_flavours]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[lindex $::eco_flavours $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# output pins on the data part of a path
proc eco_path_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

# cells driving those pins, with the slack of their output on the other check
proc eco_path_cells {pins other} {
  set cells {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend cells [list $inst [get_property $pin $other]]
  }
  return $cells
}

proc eco_swap_paths {delay margin guard passes {scene ""}} {
  if {$scene eq ""} {
    set scene [expr {$delay eq "max" ? "slow" : "fast"}]
  }
  set other [expr {$delay eq "max" ? "slack_min" : "slack_max"}]
  set step [expr {$delay eq "max" ? 1 : -1}]
  set swaps 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Paths go stale at the next timing query or swap, so their pins are read first, then the other check's
    # slacks, and only then is anything swapped.
    set path_pins {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $margin] {
      lappend path_pins [eco_path_pins $path]
    }
    set candidates {}
    foreach pins $path_pins {
      lappend candidates [eco_path_cells $pins $other]
    }
    set moved 0
    set done {}
    foreach cells $candidates {
      set best ""
      foreach cell $cells {
        lassign $cell inst slack
        if {[dict exists $done [$inst getName]] || $slack eq "INF" || $slack < $guard} continue
        if {[eco_flavour_master $inst $step] eq ""} continue
        if {$best eq "" || $slack > [lindex $best 1]} {
          set best $cell
        }
      }
      if {$best eq ""} continue
      set inst [lindex $best 0]
      $inst swapMaster [eco_flavour_master $inst $step]
      dict set done [$inst getName] 1
      incr moved
    }
    incr swaps $moved
    if {!$moved} break
  }
  return $swaps
}

# drivers of pins over the slew limit, made one flavour faster
proc eco_swap_slew {report} {
  report_check_types -max_slew -violators > $report
  set pins {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*(VIOLATED)*" $line] && [regexp {^\s*(\S+)} $line -> name]} {
      lappend pins $name
    }
  }
  close $file
  set swaps 0
  foreach name $pins {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
      if {[get_ports -quiet $pattern] ne ""} continue
      error "slew report names an unknown pin $name"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL"} continue
      set master [eco_flavour_master [$iterm getInst] 1]
      if {$master ne ""} {
        [$iterm getInst] swapMaster $master
        incr swaps
      }
    }
  }
  return $swaps
}

# The worst slack of a check at a corner, from a search of the paths. The timer's running worst slack was seen
# stale after these swaps: on a routed tile it read -1987.2 ps of setup at SS where the paths gave -2.0 ps.
proc eco_worst {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay paths at $scene"
  }
  return $worst
}

proc eco_figures {} {
  set setup [eco_worst max slow]
  set hold [eco_worst min fast]
  puts [format "14_eco: hold %.1f ps at SS" [eco_worst min slow]]
  unset_case_analysis [get_ports scan_en]
  set slew [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return [list $setup $hold $slew]
}

# Port registers: the first registers behind the data inputs and the last ones ahead of the outputs, as timing
# paths find them, kept where they are sinks of the clock.
proc eco_port_registers {clock} {
  set sinks [clock_sink_arrivals $clock]
  set insts {}
  foreach path [find_timing_paths -path_delay max -scenes slow -from [all_inputs -no_clocks] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "NULL"} {
      dict set insts [$iterm getInst] 1
    }
  }
  foreach path [find_timing_paths -path_delay max -scenes slow -to [all_outputs] -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set insts [$iterm getInst] 1
    }
  }
  set pins {}
  foreach inst [dict keys $insts] {
    foreach iterm [$inst getITerms] {
      if {[dict exists $sinks $iterm]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# the arrival that a port register is trimmed towards, as an offset from the mean, and the window around it
# The load port bank of flow/clock_tree.tcl is clocked early on purpose (doc/spec.rst, Load port registers), so its
# registers are held near that offset, in a window that keeps the earliest inside the command's port skew limit.
proc eco_port_target {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_port* [[$driver getInst] getName]]} {
    return [list [expr {-$::eco_load_port_offset}] $::eco_load_port_window]
  }
  return [list 0 $::eco_port_window]
}

# Port budgets count from the mean clock arrival at the registers, so a port register whose slow-corner clock
# arrival lies more than the window from its target gets its clock path moved towards it: the lowest buffer on the
# path that has a flavour left in that direction is swapped (faster for a late register, slower for an early one).
# A leaf at the end of a long wire from its feeder sees a slow edge that the leaf's own flavour cannot mend, so the
# walk goes on up to the feeder. A clock gate on the path counts as a buffer: the tree's buffers are SLVT and have no
# faster flavour, and rtl/clock_gate.sv instantiates the gate in RVT, so for a late register under a gate the gate is
# often the only cell left to swap. Its flavours share one footprint and pin layout, as the buffers' do. Rounds stop when no port register lies outside the window; a round that widens the
# spread of the port registers is taken back.
proc eco_port_trim {clock rounds} {
  set ports [eco_port_registers $clock]
  set figures [eco_port_spread $clock $ports]
  puts [format "14_eco port trim: %d port registers of %s, worst %.1f ps from their target, %d outside their window" \
    [llength $ports] $clock [lindex $figures 0] [lindex $figures 1]]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set sinks [clock_sink_arrivals $clock]
    set values [dict values $sinks]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set undo {}
    set done {}
    foreach iterm $ports {
      lassign [eco_port_target $iterm] target window
      set offset [expr {[dict get $sinks $iterm] - $mean - $target}]
      if {abs($offset) <= $window} continue
      set step [expr {$offset > 0 ? 1 : -1}]
      set net [$iterm getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName] -> kind]} break
        if {[dict exists $done [$inst getName]]} break
        if {$kind eq "ICG"} {
          set master [eco_flavour_master $inst $step]
          set input CLK
        } else {
          set master [clock_trim_master [[$inst getMaster] getName] $step]
          set input A
        }
        if {$master ne ""} {
          lappend undo $inst [$inst getMaster]
          puts [format "14_eco port trim: %s %+.1f ps, %s %s to %s" [[$iterm getInst] getName] $offset \
            [$inst getName] [[$inst getMaster] getName] [$master getName]]
          $inst swapMaster $master
          dict set done [$inst getName] 1
          break
        }
        set net [[$inst findITerm $input] getNet]
      }
    }
    if {![llength $undo]} break
    set last $figures
    set figures [eco_port_spread $clock $ports]
    puts [format "14_eco port trim: round %d swapped %d buffers, worst %.1f ps, %d outside" $round \
      [expr {[llength $undo] / 2}] [lindex $figures 0] [lindex $figures 1]]
    if {[lindex $figures 0] > [lindex $last 0]} {
      foreach {inst master} $undo {
        $inst swapMaster $master
      }
      set figures $last
      puts "14_eco port trim: round $round taken back"
      break
    }
    incr swaps [expr {[llength $undo] / 2}]
    if {![lindex $figures 1]} break
  }
  return $swaps
}

# the largest distance of a port register's clock arrival from the mean over the clock's sinks, and the count
# outside the window
proc eco_port_spread {clock ports} {
  set sinks [clock_sink_arrivals $clock]
  set values [dict values $sinks]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0
  set outside 0
  foreach iterm $ports {
    lassign [eco_port_target $iterm] target window
    set offset [expr {abs([dict get $sinks $iterm] - $mean - $target)}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $window} {
      incr outside
    }
  }
  return [list $worst $outside]
}

# core clock spread over the sinks that the skew target counts: registers and SRAM clock pins, not clock gates
proc eco_sink_spread {clock} {
  set arrivals {}
  foreach {iterm arrival} [clock_sink_arrivals $clock] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend arrivals [list $arrival $iterm]
  }
  return [lsort -real -index 0 $arrivals]
}

# The skew target is the spread of the slow-corner arrivals (doc/spec.rst, Clock tree). When the routed tree
# exceeds the limit, every sink earlier than the latest by more than the limit gets its clock path slowed by one
# flavour at the lowest buffer that has one left, as in the port trim. Only the early side is moved, because every
# tree buffer is SLVT already. A round that does not narrow the spread is taken back.
proc eco_skew_trim {clock limit rounds} {
  set arrivals [eco_sink_spread $clock]
  set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
  puts [format "14_eco skew trim: %d sinks of %s, spread %.1f ps, limit %.1f ps" [llength $arrivals] $clock \
    $spread $limit]
  set swaps 0
  for {set round 1} {$round <= $rounds && $spread > $limit} {incr round} {
    set bound [expr {[lindex $arrivals end 0] - $limit}]
    set undo {}
    set done {}
    foreach entry $arrivals {
      lassign $entry arrival iterm
      if {$arrival >= $bound} break
      set net [$iterm getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        if {[dict exists $done [$inst getName]]} break
        set master [clock_trim_master [[$inst getMaster] getName] -1]
        if {$master ne ""} {
          lappend undo $inst [$inst getMaster]
          puts [format "14_eco skew trim: %s at %.1f ps, %s %s to %s" [[$iterm getInst] getName] $arrival \
            [$inst getName] [[$inst getMaster] getName] [$master getName]]
          $inst swapMaster $master
          dict set done [$inst getName] 1
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
    if {![llength $undo]} break
    set arrivals [eco_sink_spread $clock]
    set last $spread
    set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    puts [format "14_eco skew trim: round %d swapped %d buffers, spread %.1f ps" $round [expr {[llength $undo] / 2}] \
      $spread]
    if {$spread >= $last} {
      foreach {inst master} $undo {
        $inst swapMaster $master
      }
      set arrivals [eco_sink_spread $clock]
      set spread $last
      puts "14_eco skew trim: round $round taken back"
      break
    }
    incr swaps [expr {[llength $undo] / 2}]
  }
  return $swaps
}

# Repair on the extracted parasitics of the routed tile, at SS and FF together, by threshold voltage alone. Repairs
# that add buffers were tried with incremental routing in the closure pass, and the router stopped twice, 35
# minutes in, on two scan pins next to new buffers that it found without access (DRT-1231).
read_spef -corner slow $::env(FLOW_BUILD)/13_route.spef
read_spef -corner fast $::env(FLOW_BUILD)/13_route.spef
read_port_budgets
report_stage 14_eco_before
lassign [eco_figures] setup hold slew_violations
puts [format "14_eco before: setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slew_violations]

# The limit is 5% of the 833 ps period (41.65 ps); the window leaves 6 ps for the hold and setup swaps that
# follow and for the difference between this session's two corners and sign-off's one. The load port bank is held
# at the tree stage's 33 ps before the mean, within 6 ps, so that its earliest register stays inside the limit by
# about as much.
set ::eco_port_window 35
set ::eco_load_port_offset 33
set ::eco_load_port_window 6
set port_swaps [eco_port_trim clk 4]
# The own check reads the spread in a session and an extraction of its own, so the trim aims 2 ps inside the 80 ps
# target.
set skew_swaps [eco_skew_trim clk 78.0 3]
# the trim moves the port registers' clocks, and with them the mean arrival
read_port_budgets

unset_case_analysis [get_ports scan_en]
# a driver can move twice, RVT to SLVT, when one step leaves the pin over the limit
set slew_swaps 0
foreach pass {1 2} {
  set swapped [eco_swap_slew $reports/14_eco_slew_$pass.rpt]
  incr slew_swaps $swapped
  if {!$swapped} break
}
set_case_analysis 0 [get_ports scan_en]
set setup_swaps [eco_swap_paths max 3 10 8]
set hold_swaps [eco_swap_paths min 3 30 10]
# Hold at SS: in closure-pass-5 sign-off found scan_in[3] to its chain's first SI 1.1 ps short at SS, where this
# session read +2.4 ps. This session then read the SDC before the parasitics, and so timed the ports from a reference
# register 8 ps after the mean at SS (flow/corners.tcl, read_port_budgets). Hold at SS is kept to 8 ps as well.
incr hold_swaps [eco_swap_paths min 8 30 10 slow]
lassign [eco_figures] setup hold slew_violations
puts [format "14_eco: %d port clock, %d skew, %d slew, %d setup and %d hold swaps; setup %.1f ps, hold %.1f ps, %d slew violations" \
  $port_swaps $skew_swaps $slew_swaps $setup_swaps $hold_swaps $setup $hold $slew_violations]

write_db $::env(FLOW_BUILD)/14_eco.odb
file copy -force $::env(FLOW_BUILD)/13_route.spef $::env(FLOW_BUILD)/14_eco.spef
report_stage 14_eco
