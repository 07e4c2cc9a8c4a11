source flow/corners.tcl
set corner $::env(VIEWS_CORNER)
set process [dict get {slow SS fast FF} $corner]
read_corners [list $corner $process]
read_db $::env(FLOW_BUILD)/final/attn_tile.odb
set views $::env(VIEWS_DIR)
file mkdir $views

# constraints without the clock driver
# write_timing_model counts the clock port's driving cell into every arc, which the chip's own tree replaces, so the
# views are written from a copy of the SDC in which the other inputs keep their driver and the clocks have none.
set source [open $::env(FLOW_SDC)]
set constraints [read $source]
close $source
set drivers [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$drivers != 1} {
  error "$::env(FLOW_SDC) sets $drivers drivers on all inputs, expected one"
}
set view_sdc $views/attn_tile_views.sdc
set copy [open $view_sdc w]
puts -nonewline $copy $constraints
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(FLOW_BUILD)/final/attn_tile.spef

# timing view at this corner, with the tile's insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name attn_tile_$process -cell_name attn_tile $views/attn_tile_$process.lib

# abstract and netlist, once
# Obstructions follow the tile's own shapes rather than covering whole layers, which keeps the M7 tracks that the
# chip's buses take open in the abstract.
if {$corner eq "slow"} {
  write_abstract_lef $views/attn_tile.lef

  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $views/attn_tile.v
}
