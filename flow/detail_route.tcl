source flow/corners.tcl
source flow/stage_report.tcl
read_corners {slow SS fast FF}
read_db $::env(FLOW_BUILD)/12_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

if {![grt::have_routes]} {
  error "12_groute.odb holds no global routes"
}

set_routing_layers -signal M2-M7 -clock M4-M7
# Bounded at 40 iterations (the router's default is 64), so that a run that does not converge still ends with a
# database, whose markers sign-off's routing check then lists.
detailed_route -output_drc $reports/13_route_drc.rpt -output_maze $reports/13_route_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1

check_antennas -report_file $reports/13_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(FLOW_BUILD)/13_route.odb

# router markers
set markers 0
set drc [open $reports/13_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $drc
puts "13_route: $markers router markers"

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/13_route.spef
read_spef -corner slow $::env(FLOW_BUILD)/13_route.spef
read_spef -corner fast $::env(FLOW_BUILD)/13_route.spef
read_port_budgets
report_stage 13_route
