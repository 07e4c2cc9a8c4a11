source flow/corners.tcl
set corner $::env(SLEW_CORNER)
read_corners [list $corner [dict get {slow SS typical TT} $corner]]
read_db $::env(FLOW_BUILD)/13_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(FLOW_BUILD)/13_route.spef
foreach limit {55 60} {
  set n 0
  set worst 0
  set where ""
  foreach pin [all_registers -clock_pins] {
    set s [get_property $pin slew_max]
    if {$s > $limit} { incr n }
    if {$s > $worst} { set worst $s; set where [get_full_name $pin] }
  }
  puts [format "clock pin slew at %s: %d clock pins over %d ps, worst %.1f ps at %s" $corner $n $limit $worst $where]
}
