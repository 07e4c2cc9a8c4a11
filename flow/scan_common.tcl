# Shared by the scan stitching stages (flow/scan_stitch.tcl, flow/scan_restitch.tcl): the clock port of each scan
# flop and the synchroniser stages that may not end a chain. Sourced at the top level, with block set.

# the clock port behind a register, through clock gates and buffers
proc clock_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set cell [[$driver getInst] getMaster]
    if {[string match ICG* [$cell getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$cell getName] -> kind]} {
      set net [[[$driver getInst] findITerm A] getNet]
      if {$kind eq "INV" || $kind eq "CKINV"} {
        set inverted [expr {!$inverted}]
      }
    } else {
      error "clock net [$net getName] is driven by [$cell getName]"
    }
  }
  error "clock net [$net getName] is too deep"
}

source flow/spare_plan.tcl

# scan flops by clock domain; spare flip-flops stay off the chains
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
  lassign [clock_port [[$inst findITerm CLK] getNet]] port inverted
  if {$inverted} {
    error "[$inst getName] takes the falling edge of $port"
  }
  dict lappend domains $port $inst
}

# Synchroniser stages that feed a later stage must not end a chain, so they are collected here.
set first_stages {}
foreach module_inst [$block getModInsts] {
  if {![regexp {^sync_bit($|[_$])} [[$module_inst getMaster] getName]]} continue
  set stages [[$module_inst getMaster] getInsts]
  foreach stage $stages {
    if {![string match SDFH* [[$stage getMaster] getName]]} continue
    set output [[$stage findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set reached {}
    foreach load [$output getITerms] {
      set target [$load getInst]
      lappend reached $target
      foreach through [$target getITerms] {
        if {[$through isOutputSignal] && [$through getNet] ne "NULL"} {
          foreach next [[$through getNet] getITerms] {
            lappend reached [$next getInst]
          }
        }
      }
    }
    foreach other $stages {
      if {$other ne $stage && [string match SDFH* [[$other getMaster] getName]] && $other in $reached} {
        lappend first_stages $stage
      }
    }
  }
}

