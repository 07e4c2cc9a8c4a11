foreach name {SCAN_ODB SCAN_BUILD} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(SCAN_ODB)]} {
  puts "FAIL no database $::env(SCAN_ODB)"
  exit 1
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set build $::env(SCAN_BUILD)
file mkdir $build

write_verilog $build/attn_tile.v

# scan inputs and outputs behind a net, through buffers and inverters, each with the inverters on its way
proc chain_loads {net} {
  set reached {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inversions
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend reached [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $cell -> kind]} {
          set step [expr {$kind in {INV CKINV} ? 1 : 0}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inversions + $step}]]
            }
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend reached [list port $bterm $inversions]
        }
      }
    }
    set frontier $next
  }
  return $reached
}

# chains, from the stitched connections
set failures 0
set arguments {}
set record [open $build/chains.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL chain $chain: scan_in\[$chain\] is not connected"
    incr failures
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set seen {}
  set problem ""
  while {1} {
    set reached [chain_loads $net]
    if {[llength $reached] != 1} {
      set problem "[$net getName] reaches [llength $reached] scan inputs or outputs"
      break
    }
    lassign [lindex $reached 0] kind element steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {[$element getName] ne "scan_out\[$chain\]"} {
        set problem "ends at [$element getName]"
      }
      break
    }
    if {[dict exists $seen [$element getName]]} {
      set problem "[$element getName] is reached twice"
      break
    }
    dict set seen [$element getName] 1
    dict lappend traced_flops $chain [$element getName]
    set output [$element findITerm QN]
    if {$output eq "NULL"} {
      set output [$element findITerm Q]
    } else {
      incr inversions
    }
    incr length
    if {[$output getNet] eq "NULL"} {
      set problem "[$element getName] drives nothing"
      break
    }
    set net [$output getNet]
  }
  if {$problem ne "" || $length == 0} {
    puts "FAIL chain $chain: $problem after $length flops"
    incr failures
    continue
  }
  puts $record "chain $chain length $length inversions $inversions"
  lappend arguments +length$chain=$length +inversions$chain=$inversions
}
close $record

# The stitcher's record, which the tile hands over, must list the chains as traced here: each chain's flip-flops in
# shift order. Without a record the check fails.
if {![info exists ::env(SCAN_RECORD)] || ![file exists $::env(SCAN_RECORD)]} {
  puts "FAIL no record of the scan chains (SCAN_RECORD)"
  incr failures
} else {
  set stitched [open $::env(SCAN_RECORD)]
  set recorded {}
  set chain ""
  while {[gets $stitched line] >= 0} {
    if {[regexp {^chain ([0-9]+) clock \S+ length ([0-9]+)} $line -> chain length]} {
      dict set recorded $chain {}
      dict set recorded_length $chain $length
    } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> name]} {
      dict lappend recorded $chain $name
    } elseif {[string trim $line] ne ""} {
      puts "FAIL unparsed line in the scan chain record: $line"
      incr failures
    }
  }
  close $stitched
  for {set chain 0} {$chain < 9} {incr chain} {
    if {![dict exists $recorded $chain]} {
      puts "FAIL chain $chain is not in the record"
      incr failures
      continue
    }
    set listed [dict get $recorded $chain]
    set found [expr {[dict exists $traced_flops $chain] ? [dict get $traced_flops $chain] : {}}]
    if {[llength $listed] != [dict get $recorded_length $chain]} {
      puts "FAIL chain $chain: the record's header gives [dict get $recorded_length $chain] flops and lists [llength $listed]"
      incr failures
    }
    if {$listed ne $found} {
      for {set index 0} {$index < [llength $listed] && [lindex $listed $index] eq [lindex $found $index]} {incr index} {}
      puts "FAIL chain $chain: the record and the netlist part at flop $index:\
        [lindex $listed $index] in the record, [lindex $found $index] traced"
      incr failures
    } else {
      puts "chain $chain: the record lists the [llength $found] flops in the traced order"
    }
  }
}

set file [open $build/chains.args w]
puts $file [join $arguments " "]
close $file
exit [expr {$failures > 0}]
