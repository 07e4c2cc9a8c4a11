# Cell counts of a placed or routed database: per top-level unit, and the cells that the flow added by kind, with
# the hold buffers on SRAM inputs counted apart. Taps and fill are left out, as in the placed-cell target.
#   CELLS_ODB   database to read
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
puts "cells of $::env(CELLS_ODB)"

# kind of a cell that the flow added, from the names that the tools give
proc added_kind {leaf} {
  if {[regexp {^hold[0-9]+$} $leaf]} {
    return hold
  }
  foreach {pattern kind} {
    spare_* spare
    clkbuf* clock delaybuf* clock clkload* clock clock_balance* clock *_clock_buffer clock
    input* port output* port scan_en_* scan-enable
    rebuffer* repair split* repair wire* repair max_cap* repair max_length* repair
  } {
    if {[string match $pattern $leaf]} {
      return $kind
    }
  }
  return ""
}

# hierarchy of a name; the tree builder's names carry escaped slashes, which are not levels
proc name_path {name} {
  return [split [string map {\\/ |} $name] /]
}

# the resizer names its hold buffers hold<N>; registers such as hold_word are the RTL's
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [lindex [name_path [$inst getName]] end]]
}

set cells {}
set kinds {}
set clock_masters {}
set spare_masters {}
set total 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]] \
      || [string match TAPCELL* [$master getName]]} {
    incr physical
    continue
  }
  if {[$master isBlock]} continue
  set path [name_path [$inst getName]]
  set unit [expr {[llength $path] == 1 ? "(top)" : [lindex $path 0]}]
  dict incr cells $unit
  incr total
  set kind [added_kind [lindex $path end]]
  if {$kind ne ""} {
    dict incr kinds $kind
  }
  if {$kind eq "clock"} {
    dict incr clock_masters [$master getName]
  }
  if {$kind eq "spare"} {
    dict incr spare_masters [$master getName]
  }
}

puts [format "%-28s %8s" unit cells]
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-28s %8d" $unit [dict get $cells $unit]]
}
puts [format "%-28s %8d" "placed cells" $total]
puts [format "%-28s %8d" "taps and fill" $physical]
foreach kind {hold clock port scan-enable repair spare} {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  puts [format "added %-22s %8d" $kind $count]
}
foreach master [lsort [dict keys $clock_masters]] {
  puts [format "clock cell %-23s %8d" $master [dict get $clock_masters $master]]
}
foreach master [lsort [dict keys $spare_masters]] {
  puts [format "spare cell %-23s %8d" $master [dict get $spare_masters $master]]
}

# hold buffers on SRAM inputs: every hold buffer in a chain that ends on an SRAM input pin
set sram_hold 0
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set chain 0
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_hold [$driver getInst]]} break
      incr chain
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    if {$chain} {
      incr sram_pins
      incr sram_hold $chain
    }
  }
}
puts [format "hold buffers on SRAM inputs %d, on %d pins" $sram_hold $sram_pins]

# hold buffers by the pin that their chain ends on
set hold_ends {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set end other
  set net [[$inst findITerm Y] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_hold [$load getInst]]} {
        set next [[[$load getInst] findITerm Y] getNet]
      } elseif {[[[$load getInst] getMaster] isBlock]} {
        set end "SRAM input"
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set end "scan input"
      } elseif {[[$load getMTerm] getName] eq "D"} {
        set end "data input"
      }
    }
    if {$end ne "other" || $next eq "NULL"} break
    set net $next
  }
  dict incr hold_ends $end
}
foreach end {"scan input" "data input" "SRAM input" other} {
  puts [format "hold buffers ending on %-14s %6d" $end [expr {[dict exists $hold_ends $end] ? [dict get $hold_ends $end] : 0}]]
}

# the strip west of the SRAMs: cells whose origin lies west of the westmost SRAM, and the hold cells among them
set sram_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set x [lindex [$inst getLocation] 0]
    if {$sram_west eq "" || $x < $sram_west} {
      set sram_west $x
    }
  }
}
set strip_cells 0
set strip_hold 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]] \
      || [string match TAPCELL* [$master getName]]} continue
  set hold [is_hold $inst]
  if {$hold} {
    dict incr hold_masters [$master getName]
  }
  if {$sram_west ne "" && [lindex [$inst getLocation] 0] < $sram_west} {
    incr strip_cells
    incr strip_hold $hold
  }
}
foreach master [lsort [dict keys $hold_masters]] {
  puts [format "hold cell %-24s %8d" $master [dict get $hold_masters $master]]
}
if {$sram_west eq ""} {
  puts "west strip: no SRAM found"
} else {
  puts [format "west strip (x < %.2f um): %d cells, %d hold cells" [expr {double($sram_west) / [$block getDbUnitsPerMicron]}] \
    $strip_cells $strip_hold]
}
