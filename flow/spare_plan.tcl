# Spare cells for metal-only changes, read by flow/spares.tcl and scripts/check_spares.tcl

# cells of a cluster, by master without its flavour
# The load strip holds the load port's registers and its hold buffers, so its clusters carry about half the cells.
set spare_kinds {
  full {
    INVx2 4 BUFx2 2 NAND2x1 4 NOR2x1 4 AOI22x1 2 OAI22x1 2 AO22x1 2 XOR2x2 1 XNOR2x2 1 SDFHx1 2
    TIEHIx1 1 TIELOx1 1
  }
  half {
    INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x2 1 SDFHx1 1
    TIEHIx1 1 TIELOx1 1
  }
}
set spare_flavour ASAP7_75t_L

# clusters by region, with their size and count
# The counts follow from the pitch below over the floorplan's regions, so a change to either must be made here too.
set spare_clusters {
  east {full 10}
  ring {full 2}
  channel {full 3}
  strip {half 6}
}

# NOR and OAI inputs are tied high, which leaves their series p-channel devices off, and every other input low
set spare_tied_high {NOR2x1 OAI22x1}

# Clusters stand on a grid of at most 32 um each way over every standard-cell region, so that no cell is more
# than 32 um from a cluster, which is the reach that a control path can afford. A box is 5.4 um wide, and its
# cells stand four sites apart, which leaves about half of it free for pin access and for the wires of a change.
set spare_pitch 32.0
set spare_box_width 5.4
set spare_gap_sites 4

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}
