read_db $::env(FLOW_BUILD)/8_global.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

source flow/scan_common.tcl

puts "[llength $first_stages] synchroniser stages kept off chain ends"

# Chains follow a snake over bands of the core, so that each one stays in one area and SI wires stay short.
set band [expr {round(5.0 * $microns)}]
proc snake_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[snake_key $inst $band] $inst]
  }
  # lsort is stable, so the second sort keeps the x order inside each band
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# eight chains on clk, one on ring_clk
set chains {}
set core_flops [snake_order [dict get $domains clk] $band]
set length [expr {int(ceil([llength $core_flops] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [list $chain clk [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
lappend chains [list 8 ring_clk [snake_order [dict get $domains ring_clk] $band]]
if {[dict size $domains] != 2} {
  error "scan flops on clocks [dict keys $domains]"
}

# the chains as stitched here; flow/scan_restitch.tcl stitches them again once the clock tree is built
set record [open $::env(FLOW_BUILD)/scan_chains_placed.txt w]
foreach entry $chains {
  lassign $entry chain clock flops

  # move a first stage off the chain's end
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

  # scan_in to the first SI, QN to the next SI
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set previous [$output getNet]
  }

  # scan_out drops its tie cell
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  set loads 0
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  $port connect $previous

  # Every SDFH stage inverts, so the bit at scan_out is the one shifted in, inverted when the length is odd.
  puts $record "chain $chain clock $clock length [llength $flops] inverting [expr {[llength $flops] % 2}]"
  foreach flop $flops {
    puts $record "  [$flop getName]"
  }
  puts "chain $chain on $clock: [llength $flops] flops, ends at [[lindex $flops end] getName]"
}
close $record

# With the chains stitched, every endpoint must be constrained and every input delayed.
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
if {[llength $problems]} {
  error "constraints incomplete: [string range $problems 0 2000]"
}

write_db $::env(FLOW_BUILD)/9_stitched.odb
