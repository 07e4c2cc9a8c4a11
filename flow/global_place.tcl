read_db $::env(FLOW_BUILD)/7_scan.odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# macros legal
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    error "[$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] \
        && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Scan flops, taps and the placer's padding of one site a side fill more of the free core than the synthesised
# cells did, so the target density stands a margin above that share, or the placer spreads against an impossible
# target.
set microns [$block getDbUnitsPerMicron]
set padding [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
set cell_area 0.0
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX] + $padding) * [$box getDY]}]
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - ([$box getDX] + 4.0 * $microns) * ([$box getDY] + 4.0 * $microns)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
}
set density [expr {min(0.90, $cell_area / $free_area + 0.10)}]
puts [format "cells fill %.1f%% of the free core, target density %.2f" [expr {100 * $cell_area / $free_area}] $density]

# Timing-driven mode rebuffers the whole netlist at each of its iterations, over ten minutes apiece here, so
# setup is left to the repair after placement.
global_placement -density $density -routability_driven -pad_left 1 -pad_right 1

write_db $::env(FLOW_BUILD)/8_global.odb
