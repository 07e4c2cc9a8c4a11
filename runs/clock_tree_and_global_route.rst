Clock tree and global route
===========================

The placed database of the one-lane tile (the RTL of commit 225a0c0, placed like placement-1; the later normalizer
edit of commit c9918b8 was proved equal by Yosys) was taken through the
clock tree and global route with ``flow/backend.mk`` at 6 threads. The SRAM clock pins were taken off the tree before
clock tree synthesis and hung on the register tree afterwards, and clock wires were estimated on M5. After the tree the
SDC was sourced again, so the port budgets follow the tree, and setup and hold were repaired at SS and FF together with
15 ps of hold margin. The stage reports, from ``flow/stage_report.tcl``::

    11_cts_tree: setup WNS -67.1 TNS -6667.1 ps at SS, hold -56.3 ps at FF, SRAM input hold -10.307033 ps, 47840 cells
    11_cts: setup WNS 4.0 TNS 0.0 ps at SS, hold 9.0 ps at FF, SRAM input hold 13.341412 ps, 55225 cells
    12_groute_initial: setup WNS -195.1 TNS -13159.6 ps at SS, hold -19.6 ps at FF, SRAM input hold 5.598438 ps, 55225 cells
    12_groute_round_1: setup WNS -73.7 TNS -952.2 ps at SS, hold 13.1 ps at FF, SRAM input hold 15.149826 ps, 55707 cells
    12_groute: setup WNS 9.8 TNS 0.0 ps at SS, hold 13.1 ps at FF, SRAM input hold 15.149826 ps, 55712 cells

Global route ended with no overflow on any layer (M3 the busiest at 41%, M7 at 6% with its reserved bands blocked)
and 528,089 um of wire.

The tree stage and the repairs after it added about 7,900 cells, nearly all of them BUFx2 hold buffers: 3,419 in the
lane, 2,322 in the load unit and 952 in the normalizer. Two causes show in the reports. SDFH has a hold check on its
scan input, and the chains are stitched flop to flop, so many chain links need delay. And the load port's registers
are clocked up to about 46 ps after the mean arrival that the port budgets count from, so their inputs need delay at
FF. The delay cells (HB) were freed for hold repair and never chosen. This is above the plan's allowance of 4,000 SRAM
hold buffers and 5,000 for the tree, gates and scan hold.

Arrival spread of ``clk`` over its 6,074 flip-flop and SRAM clock pins (clock gates left out), from
``flow/stage_report.tcl`` and ``scripts/check_targets.tcl``:

=================================== ================ ===============================
database, parasitics                spread at SS     arrival at SS, min / mean / max
=================================== ================ ===============================
11_cts, placement estimate          72.6 ps          338.6 / 364.9 / 411.2 ps
12_groute, global-route estimate    110.7 ps         342.5 / 376.8 / 453.3 ps
=================================== ================ ===============================

The spread at FF was 46.1 ps after the tree. The tree was built with BUFx12 alone and balanced levels, the narrowest of
four variants tried on this database (99 ps with BUFx4 and BUFx8 at the leaves). On global-route parasitics it is over
the 80 ps limit, so the tree needs work before routing again: the routed clock nets are longer than the M5 estimate
that the tree was built on.

Eight max-slew misses remain after global route, the worst 500 ps against 320 ps on ``u_load/beat_data[119]/D``, on
long wires from the load port's pins through hold buffers. A ``repair_design`` inside the repair rounds made them worse
(WNS -261 ps, slew up to 744 ps) and was taken out.

Detailed routing started from this database with 6 threads. Its first iteration took 33 minutes and left 14,898
violations, mostly on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    723      0    257      0    103      0     15      0      3      0      0
    Metal Spacing       44    368      0   1016      0    169      0     72      0     11      0      9
    Recheck             10   1993      0   1197      0    301      0    108      0     38      0      1
    Short                0   1158     42    566     20    241     13    143      7     55      2      3
    eolKeepOut           0   4299      0    870      0    547      0    105      0      9      0      0

The second iteration stood at 11,382 after half of it. The run was not followed to its end, so there is no routed
database, GDS, extraction or sign-off run yet.
