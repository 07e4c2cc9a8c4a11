source flow/corners.tcl
source flow/stage_report.tcl
read_corners {slow SS fast FF}
read_db $::env(FLOW_BUILD)/10_placed.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL* DFFL* DHL* DLL*}

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7, mostly at M5's 19.
set_wire_rc -clock -layer M5

# sram clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. Each SRAM clock
# pin is therefore taken off its net for the tree, and later gets a copy of the leaf buffer nearest to it, among
# those of the registers that shared its net. Hung straight on a leaf 50 um away, an SRAM clock came 40 ps later.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set register_pins $iterm 1
  }
}
set sram_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "is_register_clock == 1"] {
  set sram_pin [sta::sta_to_db_pin $pin]
  set siblings {}
  foreach other [[$sram_pin getNet] getITerms] {
    if {[dict exists $register_pins $other]} {
      lappend siblings $other
    }
  }
  if {![llength $siblings]} {
    error "[get_full_name $pin] shares its clock net with no register"
  }
  dict set sram_clocks $sram_pin $siblings
  $sram_pin disconnect
}

# clock trees for clk and ring_clk
# The gated banks sit one ICG deeper than the free registers, so levels are balanced across the gates. A tree of
# BUFx12 alone spread the register arrivals over 72 ps, against 99 ps with BUFx4 and BUFx8 at the leaves.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -balance_levels -repair_clock_nets
stage_checkpoint tree

# sram clock buffers
set block [ord::get_db_block]
dict for {sram_pin siblings} $sram_clocks {
  lassign [$sram_pin getAvgXY] found x y
  set nearest ""
  foreach sibling $siblings {
    set output [[$sibling getNet] getFirstOutput]
    if {$output eq "NULL"} continue
    set leaf [$output getInst]
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set name [string map {/ _} [[$sram_pin getInst] getName]]_clock
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from a copy of %s, %.1f um away" [[$sram_pin getInst] getName] [$nearest getName] \
    [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
}
detailed_placement
stage_checkpoint sram_clocks

# balance on global-route parasitics
# The tree is built on estimated wires. Routed, its arrivals spread over 98 ps against 73 ps estimated, so the tree
# is balanced on a global route before any repair (flow/clock_balance.tcl). The global route stage routes the
# design again from this database.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100
stage_checkpoint tree_route 1
source flow/clock_balance.tcl
repair_clock_sink_slew 55
stage_checkpoint sink_slew
balance_clock clk 22 35 4
stage_checkpoint balance
# then late and early subtrees trimmed by the threshold voltage of their buffers (flow/clock_trim.tcl)
source flow/clock_trim.tcl
trim_clock clk 6 35 10 {estimate_parasitics -global_routing}

# port budgets from the built tree, on the parasitics that it is timed on
estimate_parasitics -global_routing
read_port_budgets
report_stage 11_cts_tree
stage_checkpoint trim

# The scan chains are stitched again on this tree (flow/scan_restitch.tcl) before any repair.
write_db $::env(FLOW_BUILD)/11_tree.odb
report_cts
