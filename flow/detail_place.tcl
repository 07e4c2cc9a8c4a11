read_db $::env(FLOW_BUILD)/9_spares.odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL* DFFL* DHL* DLL*}

# electrical repair and setup repair on placement parasitics
# The scan enable is a constant in functional mode, and the resizer leaves constant nets alone, so it is freed
# while the design is repaired to get its buffer tree for shift.
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
# Every port but the clocks gets a buffer of its own, so that the outside sees one known pin load and drive, and
# the long wires from the load port's pins are driven by a BUFx4 rather than by the pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
source flow/scan_enable_tree.tcl
build_scan_enable_tree 12 16 24
repair_design
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/placed_setup_before_repair.rpt
# legalisation costs a few picoseconds, so setup is repaired with that much margin
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer"
repair_design

# legalise
detailed_placement
check_placement -verbose
global_connect

# mirrored in a process of its own (flow/mirror.tcl)
write_db $::env(FLOW_BUILD)/10_legal.odb

# placed timing at the slow corner, before mirroring
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
