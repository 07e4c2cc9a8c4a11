source flow/spare_plan.tcl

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
proc finish {} {
  global failures passes
  puts "$passes passed, $failures failed"
  if {$failures > 0} {
    puts "SPARES FAIL"
    exit 1
  }
  puts "SPARES PASS"
  exit 0
}

# the first few offenders, for a result line
proc named {offenders} {
  if {[llength $offenders] == 0} {
    return ""
  }
  set text ": [join [lrange $offenders 0 3] {, }]"
  if {[llength $offenders] > 4} {
    append text ", ..."
  }
  return $text
}

foreach name {SPARES_ODB SPARES_RECORD} {
  if {![info exists ::env($name)]} {
    result 0 "$name is not set"
    finish
  }
}
foreach path [list $::env(SPARES_RECORD) $::env(SPARES_ODB)] {
  if {![file isfile $path]} {
    result 0 "no file $path"
    finish
  }
}

# record
set record [open $::env(SPARES_RECORD)]
set clusters {}
set cluster_cells {}
set cluster_of {}
set master_of {}
set unparsed {}
set line_number 0
set current ""
while {[gets $record line] >= 0} {
  incr line_number
  if {[regexp {^cluster (\S+) (\S+) box (\S+) (\S+) (\S+) (\S+)$} $line -> name size left bottom right top]} {
    set numbers 1
    foreach value [list $left $bottom $right $top] {
      if {![string is double -strict $value]} {
        set numbers 0
      }
    }
    if {!$numbers || [dict exists $clusters $name]} {
      lappend unparsed "line $line_number"
      set current ""
      continue
    }
    dict set clusters $name [dict create size $size box [list $left $bottom $right $top]]
    dict set cluster_cells $name {}
    set current $name
  } elseif {$current ne "" && [regexp {^  (\S+) (\S+)$} $line -> cell master]} {
    if {[dict exists $cluster_of $cell]} {
      lappend unparsed "line $line_number"
      continue
    }
    dict set cluster_of $cell $current
    dict set master_of $cell $master
    dict lappend cluster_cells $current $cell
  } else {
    lappend unparsed "line $line_number"
    if {![string match "  *" $line]} {
      set current ""
    }
  }
}
close $record
result [expr {[dict size $clusters] > 0 && [llength $unparsed] == 0}] \
  "record $::env(SPARES_RECORD): [dict size $clusters] clusters, [dict size $cluster_of] cells, [llength $unparsed] of $line_number lines not read[named $unparsed]"

if {[catch {read_db $::env(SPARES_ODB)} message]} {
  result 0 "database $::env(SPARES_ODB) could not be read ($message)"
  finish
}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
puts "database $::env(SPARES_ODB)"

# clusters by region and size
set found {}
set others {}
dict for {name cluster} $clusters {
  set region ""
  foreach {pattern candidate} {{^east_\d+_\d+$} east {^ring_\d+$} ring {^channel_\d+$} channel {^strip_\d+$} strip} {
    if {[regexp $pattern $name]} {
      set region $candidate
    }
  }
  if {$region eq "" || [dict get $cluster size] ne [lindex [dict get $spare_clusters $region] 0]} {
    lappend others "$name [dict get $cluster size]"
  } else {
    dict incr found $region
  }
}
set ok [expr {[llength $others] == 0}]
set counts {}
dict for {region expected} $spare_clusters {
  lassign $expected size count
  set seen [expr {[dict exists $found $region] ? [dict get $found $region] : 0}]
  if {$seen != $count} {
    set ok 0
  }
  lappend counts "$region $seen of $count $size"
}
result $ok "clusters by region: [join $counts {, }], [llength $others] others[named $others]"

# recorded cells in the database
set present 0
set missing {}
set changed {}
dict for {cell name} $cluster_of {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    lappend missing $cell
    continue
  }
  set recorded [dict get $master_of $cell]
  if {[[$inst getMaster] getName] ne $recorded} {
    lappend changed "$cell [[$inst getMaster] getName] for $recorded"
    continue
  }
  incr present
}
result [expr {$present == [dict size $cluster_of]}] \
  "recorded spare cells present with their recorded master: $present of [dict size $cluster_of], [llength $missing] missing[named $missing], [llength $changed] changed[named $changed]"

set unrecorded {}
set spares 0
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  incr spares
  if {![dict exists $cluster_of [$inst getName]]} {
    lappend unrecorded [$inst getName]
  }
}
result [expr {[llength $unrecorded] == 0}] \
  "spare cells in the database: $spares, [llength $unrecorded] not in the record[named $unrecorded]"

# cluster contents against the plan
set wrong {}
dict for {name cluster} $clusters {
  set size [dict get $cluster size]
  if {![dict exists $spare_kinds $size]} {
    lappend wrong "$name has no plan for size $size"
    continue
  }
  set planned [dict get $spare_kinds $size]
  set kinds {}
  foreach cell [dict get $cluster_cells $name] {
    set master [dict get $master_of $cell]
    if {![regexp "^(.+)_$spare_flavour\$" $master -> kind]} {
      lappend wrong "$cell is $master"
      continue
    }
    if {![regexp "^spare_${name}_${kind}_(\\d+)\$" $cell -> index] || ![dict exists $planned $kind] \
        || $index >= [dict get $planned $kind]} {
      lappend wrong "$cell as $master"
      continue
    }
    dict incr kinds $kind
  }
  dict for {kind count} $planned {
    set seen [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$seen != $count} {
      lappend wrong "$name $seen $kind for $count"
    }
  }
}
set sizes {}
dict for {size planned} $spare_kinds {
  set cells 0
  dict for {kind count} $planned {
    incr cells $count
  }
  lappend sizes "$size $cells cells"
}
result [expr {[llength $wrong] == 0}] \
  "cluster contents as planned ([join $sizes {, }], $spare_flavour): [llength $wrong] differences[named $wrong]"

# existing cells by cluster, kind and level
set gates {}
set ties {}
dict for {cell name} $cluster_of {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} continue
  set kind [lindex [split [[$inst getMaster] getName] _] 0]
  if {$kind in {TIEHIx1 TIELOx1}} {
    lappend ties [list $inst $name [expr {$kind eq "TIEHIx1" ? "high" : "low"}]]
  } else {
    lappend gates [list $inst $name [expr {$kind in $spare_tied_high ? "high" : "low"}]]
  }
}

# placement
set inside 0
set outside {}
foreach entry [concat $gates $ties] {
  lassign $entry inst name
  lassign [dict get $clusters $name box] left bottom right top
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend outside "[$inst getName] [$inst getPlacementStatus]"
  } elseif {[$box xMin] < round($left * $microns) || [$box yMin] < round($bottom * $microns)
      || [$box xMax] > round($right * $microns) || [$box yMax] > round($top * $microns)} {
    lappend outside [format "%s at %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $microns}] \
      [expr {double([$box yMin]) / $microns}]]
  } else {
    incr inside
  }
}
result [expr {[llength $outside] == 0}] \
  "spare cells placed inside their cluster's box: $inside of [expr {[llength $gates] + [llength $ties]}][named $outside]"

# inputs
set tied 0
set untied {}
set clock_pins {}
foreach entry $gates {
  lassign $entry inst name level
  set flip_flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$flip_flop && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend clock_pins [list $iterm [expr {[string match ring_* $name] ? "ring_clk" : "clk"}]]
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend untied "$pin open"
    } elseif {[$net getName] ne "spare_${name}_$level"} {
      lappend untied "$pin on [$net getName]"
    } else {
      incr tied
    }
  }
}
result [expr {[llength $untied] == 0}] \
  "spare inputs but flip-flop clocks on their cluster's tie net of the right level: $tied of [expr {$tied + [llength $untied]}] pins[named $untied]"

# flip-flop clocks
# A clock pin is followed back through the tree's buffers, inverters and clock gates to the port that feeds it.
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set clocked 0
set unclocked {}
foreach entry $clock_pins {
  lassign $entry iterm clock
  set source [clock_source [$iterm getNet]]
  if {$source eq $clock} {
    incr clocked
  } else {
    set pin "[[$iterm getInst] getName]/CLK"
    set net [$iterm getNet]
    if {$source ne ""} {
      lappend unclocked "$pin from $source"
    } elseif {$net eq "NULL"} {
      lappend unclocked "$pin open"
    } else {
      lappend unclocked "$pin on [$net getName]"
    }
  }
}
result [expr {[llength $clock_pins] > 0 && [llength $unclocked] == 0}] \
  "spare flip-flops clocked by ring_clk in the ring clusters and by clk elsewhere: $clocked of [llength $clock_pins][named $unclocked]"

# tie nets
set tie_pins {low {TIELOx1 L} high {TIEHIx1 H}}
set good_nets 0
set bad_nets {}
set held_nets 0
set free_nets {}
dict for {name cluster} $clusters {
  foreach level {low high} {
    set net_name spare_${name}_$level
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend bad_nets "$net_name missing"
      continue
    }
    if {[$net isDoNotTouch]} {
      incr held_nets
    } else {
      lappend free_nets $net_name
    }
    lassign [dict get $tie_pins $level] tie_kind tie_pin
    set drivers {}
    set faults {}
    if {[llength [$net getBTerms]] > 0} {
      lappend faults "a port"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set owner [expr {[dict exists $cluster_of [$inst getName]] ? [dict get $cluster_of [$inst getName]] : ""}]
      set kind [lindex [split [[$inst getMaster] getName] _] 0]
      if {[$iterm isOutputSignal]} {
        lappend drivers $pin
        if {$owner ne $name || $kind ne $tie_kind || [[$iterm getMTerm] getName] ne $tie_pin} {
          lappend faults "driver $pin"
        }
      } elseif {![$iterm isInputSignal] || $owner ne $name || $kind in {TIEHIx1 TIELOx1}
          || ($kind in $spare_tied_high) != ($level eq "high")} {
        lappend faults "load $pin"
      }
    }
    if {[llength $drivers] != 1} {
      lappend faults "[llength $drivers] drivers"
    }
    if {[llength $faults] > 0} {
      lappend bad_nets "$net_name [join $faults { and }]"
    } else {
      incr good_nets
    }
  }
}
result [expr {[llength $bad_nets] == 0}] \
  "tie nets driven by their cluster's tie cell and loading only its spare inputs: $good_nets of [expr {2 * [dict size $clusters]}][named $bad_nets]"

# outputs
set quiet 0
set driving {}
foreach entry $gates {
  lassign $entry inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend driving "$pin on [$net getName]"
    } else {
      incr quiet
    }
  }
}
foreach entry $ties {
  lassign $entry inst name level
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL" || [$net getName] eq "spare_${name}_$level"} {
      incr quiet
    } else {
      lappend driving "$pin on [$net getName]"
    }
  }
}
result [expr {[llength $driving] == 0}] \
  "spare outputs drive no pin or port beyond their cluster's spare inputs: $quiet of [expr {$quiet + [llength $driving]}][named $driving]"

# dont_touch
set held 0
set unexpected {}
foreach entry [concat $gates $ties] {
  set inst [lindex $entry 0]
  set flip_flop [string match SDFH* [[$inst getMaster] getName]]
  if {[$inst isDoNotTouch] == !$flip_flop} {
    incr held
  } else {
    lappend unexpected "[$inst getName] [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]"
  }
}
result [expr {[llength $unexpected] == 0}] \
  "gates and ties dont_touch and flip-flops free: $held of [expr {[llength $gates] + [llength $ties]}][named $unexpected]"
result [expr {[llength $free_nets] == 0}] \
  "tie nets dont_touch: $held_nets of [expr {$held_nets + [llength $free_nets]}][named $free_nets]"

finish
