source flow/corners.tcl
source flow/stage_report.tcl
read_corners {slow SS fast FF}
read_db $::env(FLOW_BUILD)/14_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set final $::env(FLOW_BUILD)/final
file mkdir $final

# Rows are filled with plain filler cells of every flavour, since each threshold implant needs its own filler.
# Decaps placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $::env(FLOW_BUILD)/15_final.odb
write_db $final/attn_tile.odb
write_def $final/attn_tile.def

# netlist without taps and fill
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $final/attn_tile.v

# extracted timing, after the database and DEF, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final/attn_tile.spef
read_spef -corner slow $final/attn_tile.spef
read_spef -corner fast $final/attn_tile.spef
read_port_budgets
report_stage 15_final
