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

The tree added about 7,400 cells, nearly all of them hold buffers: SDFH has a hold check on its scan input, and the
chains are stitched flop to flop, so almost every link of the nine chains needed delay. That is the largest part of
the growth from 47,840 to 55,712 cells, above the plan's allowance of 4,000 SRAM hold buffers and 5,000 for the tree,
gates and scan hold.

Skew and insertion delay of ``clk``, from ``scripts/check_targets.tcl`` on the tree's database with placement
parasitics (every flip-flop and SRAM clock pin, clock gates left out)::

    slow: insertion delay 338.6 / 364.9 / 411.2 ps (earliest, mean, latest), skew 72.6 ps, 6074 sinks
    fast: insertion delay 201.9 / 216.4 / 247.9 ps, skew 46.1 ps

Both are within the 80 ps limit, with 7 ps to spare at SS. The clock gates are clocked about 240 ps ahead of the
flip-flops that launch their enables (the stall copies), which the setup report shows as 264 ps of skew on the gating
checks; those paths met after repair.

Not run yet: detailed route, antenna repair, fill, GDS and the sign-off command's timing on extracted parasitics.
