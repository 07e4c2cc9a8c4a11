First synthesis and the choice of LANES
=======================================

The whole RTL was synthesised at full size with the flow's settings (``make -f flow/flow.mk synth``: Yosys with the
slang front end, hierarchy kept, no adder map, ``-noabc``, LVT, RVT and SLVT at the WC corner), once with ``LANES`` = 2
(commit 1df24ed) and once with ``LANES`` = 1 (the same RTL with the parameter changed). The counts are Yosys cells per
instance, from ``flow/unit_cells.tcl``.

=========================== ================= =================
unit                        LANES = 2         LANES = 1
=========================== ================= =================
lane (each)                 19,912 / 19,808   21,427
softmax unit (each)         1,867             1,939
normalizer                  14,585            13,770
K/V broadcast               1,511             1,254
load unit                   1,437             1,437
SRAM wrappers (six)         2,604             2,604
sequencer, ring, resets     1,067             1,309
total                       64,658            43,740
flip-flops                  9,758             6,185
=========================== ================= =================

The lane at ``LANES`` = 1 carries the later RTL, whose accumulators add in three carry-saved segments; that explains
the higher lane count in that column.

Placement, the clock tree and hold repair add cells that synthesis does not have. The plan allows 5,000 cells for
clock gates, tree, scan hold and port buffers and 4,000 for hold buffers on the SRAM inputs, and the placed netlist
adds about 5 to 10% in repair buffers. With those added, the placed size is about 78,000 cells for ``LANES`` = 2 and
about 55,000 for ``LANES`` = 1, against the planned 51,000. ``LANES`` = 1 is the nearer, by about 4,000 against about
27,000, so the tile is built with ``LANES`` = 1.

The architecture scales the cycle goal to 26,000 x 2 / ``LANES`` = 52,000 cycles for a 64 x 64 head. The specification's
limits still carry 26,000, so the goal ``bench_cycles`` stands as pending until they carry the new figure. A throwaway
driver measured 50,278 cycles for the workload head at ``LANES`` = 1 (49,672 array cycles, as the formula
12PN + 8P + 8 gives with P = 64 single rows), against 52,000.

The normalizer is 2.3 times its planned 6,000 cells, since its four exact 28 x 15 bit scaling multipliers take about
2,400 cells each. The lane is about a third over its planned 16,000 with its softmax unit. Neither was cut to reach
the plan. Both figures are recorded here for the next sizing review.
