# Clock arrival balancing on global-route parasitics.
#
# The tree builder balances levels by count, so a gated branch, whose clock gate and its own tree sit one or two
# levels deeper, arrives late or early by a whole buffer stage, and it builds the tree on estimated wires. This
# pass reads the tree as it stands and delays narrow subtrees whose sinks all arrive early, by a copy of their
# driving buffer in series ahead of their sinks (about 30 ps at SS). Only the highest such subtree moves in a round,
# and the rounds stop once the spread no longer shrinks. The sinks are the register and SRAM clock pins; the
# arrivals are the late-derated rising arrivals at the slow corner on the parasitics already set.
#
# Late subtrees are left alone. A trial that moved them up one level, onto the net ahead of the buffer that fed
# them, loaded the long upper nets of the tree and made every other sink later: the spread grew from 78 to 90 ps.

# Inputs of the cells that pass the clock on: buffers, inverters and clock gates.
proc clock_stage_ports {master_name} {
  if {[string match ICG* $master_name]} {
    return {CLK GCLK}
  }
  if {[regexp {^(BUF|HB|INV)} $master_name]} {
    return {A Y}
  }
  return {}
}

# Arrival at each sink of a clock, keyed by the database pin.
proc clock_sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne "-INF"} {
      dict set arrivals [sta::sta_to_db_pin $pin] $arrival
    }
  }
  return $arrivals
}

# Walks the tree from a net and fills ::clock_nodes: for each net, its driver stage, its parent net and the arrivals
# of all the sinks beneath it.
proc clock_walk {net parent arrivals} {
  # the entry is made before the children's, so that the dictionary lists every net ahead of its subtree
  dict set ::clock_nodes [$net getName] {}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set ports [clock_stage_ports [[$inst getMaster] getName]]
    if {[llength $ports] && [[$iterm getMTerm] getName] eq [lindex $ports 0]} {
      set child [[$inst findITerm [lindex $ports 1]] getNet]
      if {$child ne "NULL"} {
        lappend below {*}[clock_walk $child $net $arrivals]
      }
    } elseif {[dict exists $arrivals $iterm]} {
      lappend below [dict get $arrivals $iterm]
    }
  }
  dict set ::clock_nodes [$net getName] [dict create net $net parent $parent arrivals $below]
  return $below
}

proc clock_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# One round: returns the number of subtrees moved.
proc clock_balance_round {clock root_net target margin} {
  set ::clock_nodes {}
  set arrivals [clock_sink_arrivals $clock]
  set all [clock_walk $root_net NULL $arrivals]
  set sorted [lsort -real $all]
  puts [format "clock balance: %s target %.1f ps, median %.1f ps, spread %.1f ps over %d sinks" $clock $target \
    [clock_median $all] [expr {[lindex $sorted end] - [lindex $sorted 0]}] [llength $sorted]]

  set block [ord::get_db_block]
  set moved 0
  set done {}
  # highest subtrees first: a net is skipped when an ancestor moved in this round
  dict for {name node} $::clock_nodes {
    set values [dict get $node arrivals]
    if {![llength $values]} continue
    set parent [dict get $node parent]
    if {$parent eq "NULL"} continue
    set ancestor_moved 0
    set up $parent
    while {$up ne "NULL"} {
      if {[dict exists $done [$up getName]]} {
        set ancestor_moved 1
        break
      }
      set up [dict get $::clock_nodes [$up getName] parent]
    }
    if {$ancestor_moved} continue
    set values [lsort -real $values]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set net [dict get $node net]
    set driver [[$net getFirstOutput] getInst]
    set ports [clock_stage_ports [[$driver getMaster] getName]]
    if {![llength $ports]} continue

    # A subtree moves whole only if it is narrow and all of it is early, so that a wide one is left to its
    # branches; one stage is about 30 ps, so the mean must be most of a stage early.
    if {$latest - $earliest > 30} continue
    if {$latest < $target - 12 && $mean < $target - $margin} {
      # early: a copy of the driving buffer in series
      if {[lindex $ports 0] ne "A"} continue
      # a name that no earlier stage used: the global route stage balances a tree that the tree stage balanced
      while {1} {
        set new_name clock_balance_[incr ::clock_balance_count]
        if {[$block findNet $new_name] eq "NULL" && [$block findInst ${new_name}_buffer] eq "NULL"} break
      }
      set new_net [odb::dbNet_create $block $new_name]
      $new_net setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $new_net
        }
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] ${new_name}_buffer]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      lassign [$driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "clock balance: %s (%d sinks, %.1f to %.1f ps) delayed by a copy of %s" $name \
        [llength $values] $earliest $latest [[$driver getMaster] getName]]
      dict set done $name 1
      incr moved
    }
  }
  return $moved
}

# Rounds on global-route parasitics, each followed by legalisation and an incremental global route.
# The target is the median arrival before the first round, kept through the rounds so that they do not drift.
proc clock_spread {clock} {
  set sorted [lsort -real [dict values [clock_sink_arrivals $clock]]]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set ::clock_balance_count 0
proc balance_clock {clock margin rounds} {
  set root_net [[[ord::get_db_block] findBTerm $clock] getNet]
  estimate_parasitics -global_routing
  set target [clock_median [dict values [clock_sink_arrivals $clock]]]
  set spread [clock_spread $clock]
  for {set round 1} {$round <= $rounds} {incr round} {
    # The router follows the edits from the start of incremental mode: a net that is created before it crashes
    # the router's callbacks in the next detailed placement.
    global_route -start_incremental
    set moved [clock_balance_round $clock $root_net $target $margin]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set last $spread
    set spread [clock_spread $clock]
    puts [format "clock balance: round %d moved %d subtrees, spread %.1f ps from %.1f" $round $moved $spread $last]
    if {!$moved || $spread >= $last} break
  }
  # The edits were made on the database, outside the resizer, and leave nets that the estimator counts as changed;
  # a placement estimate clears them, or the next repair stops with EST-0104.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
