# Scan chains stitched again on the built clock tree, before any hold repair.
#
# The chains of flow/scan_stitch.tcl follow the placement, before the tree exists, so that many links run from a
# flip-flop on one leaf of the tree to one on another leaf that is clocked later, and each such link needs a hold
# buffer at FF. Here the tree is queried, and each chain is ordered so that on every link the launching flip-flop is
# clocked no earlier than the capturing one (doc/spec.rst, "Scan chain order"):
#
#   late(C) - early(L) - crpr(L, C) <= allowance
#
# early and late are the derated clock arrivals at the flip-flops' CLK pins at FF, and crpr is the late less the early
# arrival at the last pin that the two clock paths share, which the timer credits back. With equal arrivals a link has
# SDFHx1's clock to QN at FF (26.8 ps at least, 25.5 ps derated) less its SI hold time (7.5 ps at most for clock and
# data slews up to 40 ps) and the 8 ps hold uncertainty as its slack, 10 ps before the wire; less the flow's 6 ps hold
# margin, that leaves the allowance of 4 ps.
#
# Chains: the flip-flops of each clock domain are grouped by the clock net that drives them, the groups are listed in
# the order of a walk of the tree, and that list is cut into chains of equal length (eight on clk, one on ring_clk),
# so that a chain holds whole subtrees. Inside a chain the order is built one link at a time: the next flip-flop is
# taken from those clocked within the window below the latest one left, the nearest one that keeps the rule, with a
# step to another clock net counted as longer. A synchroniser's first stage does not end a chain.
#
#   FLOW_BUILD    build folder: reads 11_tree.odb, writes 11_restitched.odb and scan_chains.txt
#   SCAN_WINDOW      width of the arrival window in ps (default 4)
#   SCAN_ALLOWANCE   the rule's allowance in ps (default 4)
#   SCAN_RESTITCH_HOOK  a Tcl file sourced just before the check for nets of one pin, for the check's negative test
source flow/corners.tcl
read_corners {fast FF}
read_db $::env(FLOW_BUILD)/11_tree.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# the tree on global-route parasitics, as it was balanced in flow/cts.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100
estimate_parasitics -global_routing
read_port_budgets

source flow/scan_common.tcl
puts "[llength $first_stages] synchroniser stages kept off chain ends"
set window [expr {[info exists ::env(SCAN_WINDOW)] ? $::env(SCAN_WINDOW) : 4.0}]
set allowance [expr {[info exists ::env(SCAN_ALLOWANCE)] ? $::env(SCAN_ALLOWANCE) : 4.0}]
set step_cost [expr {10.0 * $microns}]

# ---- the clock tree: parent of each net, arrivals at each driver, leaves in the order of a walk
proc driver_pin_name {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

proc tree_walk {net parent} {
  dict set ::tree_parent $net $parent
  set pin [driver_pin_name $net]
  if {$pin eq ""} {
    # the port: no credit above it
    dict set ::tree_crpr $net 0.0
  } else {
    set sta_pin [get_pins $pin]
    dict set ::tree_crpr $net [expr {[get_property $sta_pin arrival_max_rise] - [get_property $sta_pin arrival_min_rise]}]
  }
  set children {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [$inst getLocation] x y
          lappend children [list $x $y [$output getNet]]
        }
      }
    }
  }
  if {$sinks} {
    lappend ::tree_leaves $net
  }
  foreach child [lsort -integer -index 1 [lsort -integer -index 0 $children]] {
    tree_walk [lindex $child 2] $net
  }
}

proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    set net [dict get $::tree_parent $net]
  }
  return $path
}

# credit of the last shared pin of two leaves' clock paths
proc tree_credit {leaf_a leaf_b} {
  if {$leaf_a eq $leaf_b} {
    return [dict get $::tree_crpr $leaf_a]
  }
  set above {}
  foreach net [dict get $::leaf_path $leaf_a] {
    dict set above $net 1
  }
  foreach net [dict get $::leaf_path $leaf_b] {
    if {[dict exists $above $net]} {
      return [dict get $::tree_crpr $net]
    }
  }
  return 0.0
}

# ---- flip-flops with their leaf, place and arrivals
proc flop_facts {inst} {
  set clock_pin [get_pins [$inst getName]/CLK]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [dict create inst $inst leaf [[$inst findITerm CLK] getNet] \
    x [expr {$x + [$master getWidth] / 2}] y [expr {$y + [$master getHeight] / 2}] \
    early [get_property $clock_pin arrival_min_rise] late [get_property $clock_pin arrival_max_rise]]
}

# ---- SI hold slack of every link, from the timer
proc link_slacks {} {
  set slacks {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    lappend slacks $slack
  }
  return $slacks
}

proc link_summary {label} {
  set slacks [link_slacks]
  set under_margin 0
  set negative 0
  set worst 1e9
  foreach slack $slacks {
    if {$slack < 6.0} { incr under_margin }
    if {$slack < 0.0} { incr negative }
    if {$slack < $worst} { set worst $slack }
  }
  puts [format "%s: %d SI links, %d with hold slack under the 6 ps margin at FF, %d negative, worst %.1f ps" \
    $label [llength $slacks] $under_margin $negative $worst]
}

# wire length of the chains as the sum of the links' Manhattan lengths, from the record of the chains
proc link_length {chains} {
  set total 0
  foreach chain $chains {
    set previous ""
    foreach inst $chain {
      lassign [$inst getLocation] x y
      if {$previous ne ""} {
        set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
  }
  return [expr {double($total) / $::microns}]
}

# ---- the chains as they are: followed from each scan_in port
proc is_stage_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The chain from a scan_in port: its flops, the buffers and inverters before the first and after the last, and the
# load on the last QN toward scan_out. The way from one net to the next SI goes through buffers and inverters,
# which may also drive other logic.
proc next_scan_loads {net} {
  set found {}
  set frontier [list [list $net {}]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry current stages
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $stages]
        } elseif {[is_stage_cell $inst]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [concat $stages [list $inst]]]
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $stages]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc chain_from_port {chain} {
  set net [[$::block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set head_stages {}
  set link_stages {}
  while {1} {
    set found [next_scan_loads $net]
    if {[llength $found] != 1} {
      error "chain $chain: net [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    lassign [lindex $found 0] kind element stages
    if {$kind eq "port"} {
      if {[$element getName] ne "scan_out\[$chain\]"} {
        error "chain $chain ends at [$element getName]"
      }
      return [list $flops $head_stages $stages $link_stages]
    }
    if {![llength $flops]} {
      set head_stages $stages
    } else {
      lappend link_stages {*}$stages
    }
    lappend flops $element
    set net [[$element findITerm QN] getNet]
  }
}

# a buffer or inverter whose loads, followed through further buffers, are only scan inputs or scan outputs
proc scan_only {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} continue
    if {[is_stage_cell $load] && [scan_only $load]} continue
    return 0
  }
  return 1
}

set old_chains {}
set old_stages {}
for {set chain 0} {$chain < 9} {incr chain} {
  lassign [chain_from_port $chain] flops head_stages tail_stages link_stages
  lappend old_chains $flops
  foreach inst $link_stages {
    if {[scan_only $inst]} {
      dict set old_stages $inst 1
    }
  }
  set first [lindex $flops 0]
  dict set heads $chain [[$first findITerm SI] getNet]
  if {[llength $tail_stages]} {
    dict set tails $chain [[lindex $tail_stages 0] findITerm A]
  } else {
    dict set tails $chain [$block findBTerm scan_out\[$chain\]]
  }
}
set old_length [link_length $old_chains]

# ---- the tree of each domain
set ::tree_parent {}
set ::tree_crpr {}
set ::leaf_path {}
set order {}
foreach clock {clk ring_clk} {
  set ::tree_leaves {}
  tree_walk [[$block findBTerm $clock] getNet] NULL
  foreach leaf $::tree_leaves {
    dict set ::leaf_path $leaf [tree_path $leaf]
  }
  dict set order $clock $::tree_leaves
}

# ---- flip-flops by leaf, leaves in the order of the walk, cut into chains of equal length
set facts {}
foreach {clock flops} $domains {
  foreach inst $flops {
    set fact [flop_facts $inst]
    dict set facts $inst $fact
    dict lappend by_leaf [dict get $fact leaf] $inst
  }
}
proc domain_list {clock} {
  set listed {}
  foreach leaf [dict get $::order $clock] {
    if {![dict exists $::by_leaf $leaf]} continue
    # inside a leaf, by place, so that a cut between chains parts neighbours
    set keyed {}
    foreach inst [dict get $::by_leaf $leaf] {
      lappend keyed [list [dict get $::facts $inst x] [dict get $::facts $inst y] $inst]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
      lappend listed [lindex $entry 2]
    }
  }
  return $listed
}
# the links as they were, on placement estimates like those after the stitching
estimate_parasitics -placement
read_port_budgets
link_summary "chains stitched at placement"

set core_flops [domain_list clk]
set ring_flops [domain_list ring_clk]
if {[llength $core_flops] != [llength [dict get $domains clk]] \
    || [llength $ring_flops] != [llength [dict get $domains ring_clk]]} {
  error "the tree walk reached [llength $core_flops] and [llength $ring_flops] of the scan flops"
}
set members {}
set length [expr {int(ceil([llength $core_flops] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend members [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend members $ring_flops

# ---- order inside a chain
# deficit of a link from launch to capture: the rule holds where it is at most the allowance
proc deficit {launch capture} {
  set l [dict get $::facts $launch]
  set c [dict get $::facts $capture]
  return [expr {[dict get $c late] - [dict get $l early] - [tree_credit [dict get $l leaf] [dict get $c leaf]]}]
}

proc order_chain {flops} {
  # by mid arrival, latest first
  set keyed {}
  foreach inst $flops {
    set fact [dict get $::facts $inst]
    lappend keyed [list [expr {([dict get $fact early] + [dict get $fact late]) / 2.0}] $inst]
  }
  set left {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend left [lindex $entry 1]
    dict set ::mid [lindex $entry 1] [lindex $entry 0]
  }
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  set ordered [list $current]
  set broken 0
  while {[llength $left]} {
    set top [dict get $::mid [lindex $left 0]]
    set best ""
    set best_index -1
    set fact [dict get $::facts $current]
    set index 0
    foreach candidate $left {
      if {[dict get $::mid $candidate] < $top - $::window} break
      set other [dict get $::facts $candidate]
      set cost [expr {abs([dict get $fact x] - [dict get $other x]) + abs([dict get $fact y] - [dict get $other y])}]
      if {[dict get $fact leaf] ne [dict get $other leaf]} {
        set cost [expr {$cost + $::step_cost}]
      }
      if {[deficit $current $candidate] > $::allowance} {
        set cost [expr {$cost + 1e12}]
      }
      if {$best eq "" || $cost < $best} {
        set best $cost
        set best_index $index
      }
      incr index
    }
    set current [lindex $left $best_index]
    if {$best >= 1e12} {
      incr broken
    }
    set left [lreplace $left $best_index $best_index]
    lappend ordered $current
  }
  return [list $ordered $broken]
}

set new_chains {}
set broken_total 0
for {set chain 0} {$chain < 9} {incr chain} {
  lassign [order_chain [lindex $members $chain]] flops broken
  incr broken_total $broken
  # a synchroniser's first stage does not end a chain
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0 && [lsearch -exact $first_stages [lindex $flops $index]] >= 0} {incr index -1} {}
  if {$index < 0} {
    error "chain $chain holds only synchroniser first stages"
  }
  if {$index != $last} {
    set keep [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $keep
  }
  lappend new_chains $flops
  puts "chain $chain: [llength $flops] flops, $broken links against the rule"
}

# ---- stitch
# every SI comes off its net; the buffers and inverters between two flip-flops of a chain that served only scan
# links are removed. The port buffers, before the first and after the last flip-flop, stay; so does any other cell,
# such as a buffer that drives nothing (a tie cell's only load, whose removal would leave a net of one pin that the
# router refuses).
# nets of one pin, which the router refuses, must not be made here
proc lone_pin_nets {} {
  set lone {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      lappend lone [$net getName]
    }
  }
  return $lone
}
set lone_before [lone_pin_nets]

set removed 0
foreach inst [dict keys $old_stages] {
  set output_net [[$inst getFirstOutput] getNet]
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "$removed buffers and inverters that served only scan links removed"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    [$inst findITerm SI] disconnect
  }
}

set record [open $::env(FLOW_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [lindex $new_chains $chain]
  set previous [dict get $heads $chain]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set previous [$output getNet]
  }
  set tail [dict get $tails $chain]
  $tail disconnect
  $tail connect $previous
  set clock [expr {$chain < 8 ? "clk" : "ring_clk"}]
  puts $record "chain $chain clock $clock length [llength $flops] inverting [expr {[llength $flops] % 2}]"
  foreach flop $flops {
    puts $record "  [$flop getName]"
  }
}
close $record

# nets left without loads by the unstitching, which only the QN of a flop drives, are dropped
set dropped 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      set driver $iterm
    }
  }
  if {$loads == 0 && [string match *_scan [$net getName]] && $driver ne "" \
      && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    odb::dbNet_destroy $net
    incr dropped
  }
}

# test hook, unset in the flow
if {[info exists ::env(SCAN_RESTITCH_HOOK)]} {
  source $::env(SCAN_RESTITCH_HOOK)
}
set lone_after [lone_pin_nets]
if {[llength $lone_after] > [llength $lone_before]} {
  error "the stitching left nets of one pin: [lrange $lone_after 0 20]"
}

puts [format "links against the rule: %d; link length %.0f um before, %.0f um after; %d scan-only nets dropped" \
  $broken_total $old_length [link_length $new_chains] $dropped]

# the timer's view of the new links
estimate_parasitics -placement
read_port_budgets
link_summary "chains stitched on the tree"

set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
if {[llength $problems]} {
  error "constraints incomplete: [string range $problems 0 2000]"
}
write_db $::env(FLOW_BUILD)/11_restitched.odb
