source flow/corners.tcl
source flow/stage_report.tcl
read_corners {slow SS fast FF}
read_db $::env(FLOW_BUILD)/11_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL* DFFL* DHL* DLL*}
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# signals below M8, around the M7 bands that the floorplan reserved
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 100 -congestion_report_file $reports/12_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 12_groute_initial
stage_checkpoint initial_route 1

# the clock tree stage trimmed the early tail and held the early banks on its own global route; this route differs a
# little from that one
source flow/clock_balance.tcl
repair_clock_sink_slew 55
stage_checkpoint sink_slew
source flow/clock_trim.tcl
trim_clock_early clk 30 6 {estimate_parasitics -global_routing}
# The load port bank is held 33 ps before the mean at SS, so that its earliest register stays inside the port limit
# of 41.65 ps and the bank inside the ECO's window of 35 ps once routed.
trim_port_clock clk 33 2.5 8 {estimate_parasitics -global_routing}
# The SRAM bank is held at the same offset, so that the load port registers reach the SRAMs' inputs with no skew
# (flow/clock_tree.tcl).
trim_port_clock clk 33 2.5 8 {estimate_parasitics -global_routing} sram
estimate_parasitics -global_routing
read_port_budgets
report_stage 12_groute_balanced
stage_checkpoint trim

# electrical and timing repair, in rounds on the routes of the round before
# Routed wires come out longer than their guides, so slew and capacitance are repaired with margin. The scan enable
# is freed for that, since the resizer leaves constant nets alone. Each round's incremental routes detour some nets:
# in closure-pass-1 and closure-pass-3, SRAM read data nets in the strip west of the SRAMs, driven by INVx1 and
# OAI21x1 cells, went from within the limit to 524 ps of slew at SS after the first round, and routed on at 493 ps.
# So every round repairs slew and capacitance first, and a third round repairs what the second round's routes did.
# Nets that a round changes are only estimated until the incremental route, which cost the first trial about 80 ps
# of setup, so each repair is routed before the next one reads it. A repair of slew alone after the last timing
# round (a trial of commit 6f1118a) left 2 of 13 violations and new ones, and its hold repair, with no setup repair
# after it, cost 54 ps of setup on the load ports. Setup is repaired to 20 ps: the worst endpoints of the first two
# full passes lost 18.2 and 20.9 ps between this stage and extraction.
proc route_incremental {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  estimate_parasitics -global_routing
  read_port_budgets
  stage_checkpoint route_[file rootname [file tail $report]] 1
}

foreach round {1 2 3} {
  unset_case_analysis [get_ports scan_en]
  puts "12_groute round $round: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations before repair"
  repair_design -slew_margin 20 -cap_margin 10
  stage_checkpoint repair_design_$round
  set_case_analysis 0 [get_ports scan_en]
  route_incremental $::env(FLOW_BUILD)/reports/12_congestion_design_$round.rpt
  repair_timing -setup -setup_margin 20 -repair_tns 100
  stage_checkpoint repair_setup_$round
  # delay cells first, where setup allows them, then buffers (flow/cts_repair.tcl)
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin 6 -setup_margin 10
  set_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin 6 -setup_margin 10
  stage_checkpoint repair_hold_$round
  route_incremental $::env(FLOW_BUILD)/reports/12_congestion_timing_$round.rpt
  report_stage 12_groute_round_$round
}
# The last round's hold repair has no setup repair after it, and it chooses its buffers on estimated nets: in the
# global route trial of ede3b99 a hold buffer on a load port input (ld_data[184]) drove 28.5 fF once routed, at
# 237 ps of slew, and the stage ended at -18.3 ps. Setup is repaired once more on the final routes.
repair_timing -setup -setup_margin 20 -repair_tns 100
stage_checkpoint repair_setup_final
route_incremental $::env(FLOW_BUILD)/reports/12_congestion_setup.rpt
report_stage 12_groute_setup
# That last route can detour a net again: in release-1.1 it took u_kv/_0589_, an INVx2 driving one pin 36 um away in
# the strip west of the SRAMs, to 33 fF and 520 ps of slew, which routed at 349 ps against the limit of 320 and
# failed sign-off. Slew and capacitance are therefore repaired on the final routes as well, until none is left or
# for three passes.
foreach pass {1 2 3} {
  unset_case_analysis [get_ports scan_en]
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  puts "12_groute final pass $pass: $slew_count slew and $cap_count capacitance violations"
  if {!$slew_count && !$cap_count} {
    set_case_analysis 0 [get_ports scan_en]
    break
  }
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  route_incremental $::env(FLOW_BUILD)/reports/12_congestion_final_$pass.rpt
}
unset_case_analysis [get_ports scan_en]
puts "12_groute: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance\
  violations after the rounds"
set_case_analysis 0 [get_ports scan_en]
# The rounds' detailed placement can spread a leaf's registers after the clock pin slews were repaired above: in the
# layout of 761b5ba, 32 accumulator registers of clkbuf_leaf_348 spread over 12 x 14 um and 13 of them routed at
# 62 to 67 ps at SS (64.3 ps at TT, where the limit is 60 ps), with 66 ps on this stage's estimate. Clock pin slews
# are therefore repaired once more on the final routes.
repair_clock_sink_slew 55
read_port_budgets
report_stage 12_groute_final

# antennas
repair_antennas -iterations 5 -ratio_margin 20
stage_checkpoint antennas 1
check_placement -verbose
check_antennas -report_file $reports/12_antennas.rpt
global_connect

write_db $::env(FLOW_BUILD)/12_groute.odb

estimate_parasitics -global_routing
report_stage 12_groute
