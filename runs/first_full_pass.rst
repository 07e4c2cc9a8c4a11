First full pass
===============

The one-lane tile taken from RTL to GDS by ``make signoff`` in a fresh clone of commit 83b2273, with an empty
``build/``, followed by the project's own checks and the full ``signoff run signoff/attn_tile.toml --record``. The
flow stages ran at 8 threads.

Changes to the back end before the run
--------------------------------------

Each change below answers a figure from the global-route database of the earlier run (clock-tree-1 and
global-route-1, RTL of commit 225a0c0), read with ``flow/cell_report.tcl`` and one-off timing sessions.

Hold buffers on scan inputs
    The earlier tree and route stages repaired hold with 15 ps of margin on top of the SDC's 8 ps of uncertainty,
    and left 7,716 hold buffers. Traced to their endpoints, 5,129 of them drove an SDFH scan input (``SI``) alone
    and 1,696 a data input; 23 drove SRAM inputs. At FF, SDFHx1 has a clock-to-QN of about 27 ps and an ``SI`` hold
    time of up to 12.7 ps, so a plain chain link (QN to the next ``SI``) fails a 15 ps margin by some 10 ps, and
    needs a buffer. The margin is now 6 ps in both stages: the 8 ps of uncertainty stays, and 6 ps covers the move
    from global-route to extracted parasitics.

Port buffers
    Sign-off's electrical check wants a buffer at each digital port. ``buffer_ports`` now runs after global
    placement (``flow/detail_place.tcl``): 311 input and 173 output buffers, BUFx4. They also drive the load
    port's long wires, where eight slew misses stood after the earlier global route.

Clock arrivals balanced on a global route
    The earlier tree spread its ``clk`` arrivals over 72.6 ps on placement estimates and 110.7 ps on global-route
    parasitics. The tree stage now routes globally after the tree and runs ``flow/clock_balance.tcl``, which puts a
    buffer in series ahead of each narrow subtree whose sinks all arrive early (about 30 ps at SS). The global
    route stage runs it again on its own route. Trials, each on a global route of the tree before any repair:

    ============================================= ============================ ======================================
    trial                                         database                     spread of clk arrivals, SS
    ============================================= ============================ ======================================
    early subtrees delayed, late subtrees moved   earlier placement            77.9 ps, then 89.6 ps; in an earlier
    up one level (onto the net ahead of their                                  version with a drifting target, 126 ps
    feeding buffer)
    early subtrees delayed only (kept)            earlier placement            77.9 ps to 71.0 ps (three subtrees)
    early subtrees delayed only (kept)            placement with port buffers  103.6 ps, unchanged: 23 subtrees
                                                                               moved, but the extremes were a flop on
                                                                               a level-two net (322 ps) and the SRAM
                                                                               clocks (up to 426 ps)
    also single early sinks delayed, single late  placement with port buffers  338.8 to 426.0 ps, and 567 sinks
    sinks moved up                                                             outside the median +- 35 ps (190
                                                                               before)
    also small late subtrees moved up and placed  placement with port buffers  up to 465 ps
    beside their new feeder
    ============================================= ============================ ======================================

    Moving a subtree up loads the long upper nets of the tree and makes every other sink on them later, so only the
    early-subtree rule is kept. On the placement with port buffers, the arrivals before balancing lay at
    330.7 ps (1st percentile), 368.6 ps (median) and 403.8 ps (99th percentile): the 80 ps target is missed by a few
    outlying branches, not by the bulk of the tree.

Repairs in the tree stage on placement estimates
    With the repairs of the tree stage on global-route parasitics, hold repair had not printed its first line after
    19 minutes (2,931 endpoints), since every inserted buffer is routed again. The tree stage repairs on placement
    estimates, and the global route stage repairs on its own routes, as before.

Detailed routing on the earlier database
    The earlier global-route database was routed again at 8 threads to see whether the router converges: its first
    iteration left 14,898 violations (25 minutes), the second 2,446 (25 minutes). The run was stopped there.
    Detailed routing is bounded at 40 iterations, so that a run that does not converge still ends with a database.

The run
-------

``make signoff`` in a fresh clone of commit 8235c10 (RTL of commit c9918b8), started at 06:07 UTC and ended at
09:00 UTC. The flow's stage times (``build/flow/logs/stage_times.txt``; a second run shared the machine during
detailed routing)::

    1_synth 229.02 s        8_global 114.48 s       11_cts 351.44 s        14_final 193.40 s
    2_floorplan 1.40 s      9_stitched 17.91 s      12_groute 618.68 s     14_gds 20.84 s
    7_scan 2.78 s           10_placed 74.25 s       13_route 5992.56 s     15_views_SS 98.52 s, 15_views_FF 77.01 s

The flow's stage reports (``flow/stage_report.tcl``; from 13_route on, extracted parasitics)::

    10_placed: worst slack max 8.8, worst slack min 19.6, tns max 0.0 (ideal clocks)
    11_cts_tree: clk arrival at 6074 register pins 322.1 to 425.7 ps, mean 372.0, spread 103.6
    11_cts: setup WNS 9.0 TNS 0.0 ps at SS, hold 3.3 ps at FF, SRAM input hold 5.814793 ps, 52379 cells
    12_groute_initial: clk arrival at 6074 register pins 322.3 to 424.6 ps, mean 370.7, spread 102.2
    12_groute: setup WNS 10.1 TNS 0.0 ps at SS, hold 6.0 ps at FF, SRAM input hold 6.115691 ps, 52679 cells
    13_route: 0 router markers
    13_route: setup WNS -8.1 TNS -13.7 ps at SS, hold -3.7 ps at FF, SRAM input hold -3.111594 ps, 52679 cells
    13_route: clk arrival at 6074 register pins 292.6 to 399.8 ps, mean 339.7, spread 107.1

Detailed routing converged in seven iterations, with the violations after each: 13,799, 2,558, 1,950, 315, 35,
13 and 0 (``[INFO DRT-0199]``), at 8 threads and 21 GB.

Cells (``make cell-report``; taps and fill left out):

========== ============ ============ ============ ============ ===================
database   placed cells hold buffers clock cells  port buffers SRAM-input hold
========== ============ ============ ============ ============ ===================
10_placed  46,555       0            0            484          0
11_cts     52,379       4,409        1,409        484          111 on 111 pins
12_groute  52,679       4,641        1,421        484          111 on 111 pins
14_final   52,679       4,641        1,421        484          111 on 111 pins
========== ============ ============ ============ ============ ===================

By unit, on the final database (``flow/cell_report.tcl``): the lane 25,290 and its softmax unit 1,987, the
normalizer 14,046, the load unit 2,485, the K and V broadcast 1,329, the sequencer 658, the ring node 373, the six
SRAM wrappers 454 to 561 each (2,931 together), the reset and start synchronisers 40, and 3,540 cells at the top (the
clock tree, port buffers and repair cells that the tools place there). Against the plan's 51,000 placed cells the
tile ends at 52,679, 3% over; synthesis gave 45,351.

The own checks (``build/checks``)::

    FAIL check-targets            core clock skew at slow 107.1 ps, at most 80 ps; 10 passed, 1 failed
                                  (fast: core clock skew 67.4 ps; 4 passed, 0 failed)
    FAIL check-targets-negative   the bad-input generator crashed on the routed database (see below)
    PASS scan-shift               nine chains (759 x 7, 755, 66 flops), 96 bits compared on each, 0 wrong
    PASS scan-shift-negative
    PASS four-state               336 core and 70 ring samples of the control outputs, 0 unknown; 16 of 16 beats
    PASS four-state-negative

The target check itself read, on the final database: starting utilization 52.00% (5,934.0 um2 of cells and
8,426.9 um2 of SRAMs in a core of 145.908 x 189.270 um), aspect 1.2972, SLVT 13,287 of 52,677 cells (25.2%), the M7
reservation 800 of 2,347 tracks in 25 bands, and no M7 shape on a reserved track (3,261 shapes checked, routed
wires included).

``check-targets-negative`` failed because its bad-input generator looked for a net without a wire to draw an M7
wire on, and a routed database has none: ``dbWire_create`` returned nothing and OpenROAD stopped with signal 11.
Commit 02acc81 gives that wire a net of its own and lets a failed extraction fail only the skew target. Run by hand
on this run's final database, the fixed check failed the bad input on SLVT (100%), starting utilization (57.78%),
aspect (1.4413) and two M7 shapes on bands, as it must; it has not yet run inside ``make signoff``.

The sign-off command (``signoff run signoff/attn_tile.toml -j 8 --record``, patience 4, 28 minutes)::

    PASS  size, structure, design, equiv, parasitics, grid, corners, placement, crossings, lvs, coverage,
          exceptions, constrained, sdc, macros, power, routing, bench, gatesim, ir, rtl, drc, mutants
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 25 pins over; worst u_kv/_1639_/A1 0.3912 ns (at most 0.32), u_kv/_1216_/B 0.385 ns
            fail slew/func/TT: 6 pins over; worst g_lane[0].u_lane/u_left_gate/u_cell/SE 0.3664 ns (at most 0.32)
            fail slew/func/FF: 10 pins over; worst g_lane[0].u_lane/u_left_gate/u_cell/SE 0.3724 ns (at most 0.32)
            (and the same three in mode shift)
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.008124 ns (at least 0), u_kv/kv_word[54]$_DFF_P_/QN to
                 g_lane[0].u_lane/u_mul/product[246]$_DFF_P_/D; 5 of 13143 endpoints miss, by 0.01368 ns in all
            fail hold/func/FF: -0.003112 ns (at least 0), u_load/q_hold_data[24]$_DFF_P_/QN to
                 u_sram_q1/u_macro/wd_in[24]; 1 of 13135 endpoints miss, by 0.003112 ns in all
            fail hold/shift/FF: the same path
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.049263 ns (at most 0.04165), u_load/beat_data[47]$_DFF_P_/CLK at 0.366,
                 mean 0.3167; 10 of 414 port registers over
            fail slew/func/TT: 126.26 ps (at most 60), g_lane[0].u_lane/u_mul/product[108]$_DFF_P_/CLK; 2 of 6134
                 pins over (and the same in mode shift)
    OPEN  goals        fail bench_cycles: 50247 (at most 26000)
    N/A   lock (no lock folder beside the clone), frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL attn_tile (not signed off): 23 passed; failed: slack, clocks, electrical; open: goals

Its figures: die 150.228 x 193.590 um (29,082.6 um2), core 145.908 x 189.270 um (27,616.0 um2), 52,679 placed
cells, 7,180.7 um2 of cell area, utilization 57.2%; setup -8.1 ps at SS in mode func (+159.8 ps at TT, +221.1 ps at
FF; +359.3 ps at SS in mode shift), hold -3.1 ps at FF (+2.4 ps at SS, +5.4 ps at TT); mean clk arrival 316.7 ps at
SS, clock skew 94.8 ps and port skew 49.3 ps by the command's own measure; 427,606 um of signal wire on M2 to M7
(10,540 um on M7) and 539,742 vias; 0 router and 0 DRC markers (28,196 markers in the 15 rules that stock blocks
also break are not judged; the deck ran on 64 of 320 windows); 57.6 mW over the workload at SS, of which 38.7 mW is
the SRAMs' 3 mW each and their Liberty; static IR drop 1.07% (7.5 mV). Power and IR drop rest on the SRAMs' stated
3 mW and their typical-only views and are estimates, as are the timing paths through the SRAMs. Line coverage
99.45%, branch coverage 99.10%; all mutants killed but the two unreachable ones of runs/mutants.rst.

The hold buffers on SRAM inputs (review finding R2) are 111, one on each of 111 pins; with them, hold at FF is met
at every SRAM pin but one, which misses by 3.1 ps.

What the misses point to
------------------------

- Clock skew and clock slew: the tree spreads over about 100 ps at SS. The flip-flop on a level-two net of the tree
  (product[108]) is both the earliest sink and the one over the clock slew limit, and the latest sinks are the
  load port's registers and SRAM clocks at the west edge, which also make the port-skew miss. The next pass
  delays single early sinks by a buffer of their own and trims subtrees by their buffers' threshold voltage; on
  a global route of the tree built on this run's placed database, that took the spread from 103.6 ps to 61.6 ps
  before any repair.
- Setup (-8.1 ps, 5 endpoints) and hold (-3.1 ps, 1 endpoint) after detailed routing want an ECO stage on the
  routed database; the flow has none yet.
- Slew on u_kv's inputs and on the clock gates' test enables: the broadcast registers drive the lane across the
  die, and the scan_en tree is buffered for shift at 100 MHz; neither was repaired after routing.

RTL freeze
----------

This run is the first full pass, and the RTL of commit c9918b8, which it was built from, is frozen: from here an
RTL change needs a reason from a report, a review or a failing test. The outline that 52% starting utilization gave
is a die of 150.228 x 193.590 um (29,082.6 um2) around a core of 145.908 x 189.270 um (27,616.0 um2).

Next pass
---------

The clock tree work that the misses call for (commit 1a3aa8b, merged into main as 09f5551) delays single early
sinks by a buffer of their own, and then trims narrow subtrees by their driving buffer's threshold voltage, one
flavour a round, taking back any round that leaves more sinks outside the median +- 35 ps. A second ``make
signoff`` from a fresh clone of 1a3aa8b ran beside this one; when this record was written it had routed, and its
GDS, own checks and sign-off run were still to come. Its stage reports (flow/stage_report.tcl)::

    11_cts_tree: clk arrival at 6074 register pins 346.9 to 408.6 ps, mean 371.1, spread 61.6
    11_cts: setup WNS 10.8 TNS 0.0 ps at SS, hold 2.6 ps at FF, SRAM input hold 5.837608 ps, 52166 cells
    12_groute: setup WNS 9.5 TNS 0.0 ps at SS, hold 6.0 ps at FF, SRAM input hold 6.053685 ps, 52471 cells
    12_groute: clk arrival at 6074 register pins 346.7 to 409.4 ps, mean 371.4, spread 62.7
    13_route: 0 router markers
    13_route: setup WNS -11.4 TNS -31.9 ps at SS, hold -3.7 ps at FF, SRAM input hold 4.547252 ps, 52471 cells
    13_route: clk arrival at 6074 register pins 310.2 to 377.5 ps, mean 338.9, spread 67.3

Detailed routing converged in nine iterations (13,688, 2,239, 1,764, 146, 76, 61, 35, 4, 0), 101 minutes while
sharing the machine. On extracted parasitics the clk spread is 67.3 ps against 107.1 ps in this run, within the
80 ps target by the flow's own measure; setup and hold still miss by a few picoseconds after routing, so the
ECO stage on the routed database remains to be written.

Its own checks then passed the target check (clk skew 67.3 ps at SS and 59.8 ps at FF), the scan shift and the
four-state simulations; its ``check-targets-negative`` crashed as in this run, since 1a3aa8b predates the fix. Its
sign-off run had these results when this record was written, and had not ended::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 105 pins over; worst g_lane[0].u_lane/u_left_gate/u_cell/SE 0.4219 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.011365 ns (at least 0), u_kv/kv_word[61]$_DFF_P_/QN to
                 g_lane[0].u_lane/u_mul/product[269]$_SDFF_PP0_/D; 9 of 13143 endpoints miss, by 0.03186 ns in all
            fail hold/func/FF: -0.002461 ns (at least 0), u_norm/capture_sign[0]$_DFF_P_/QN to
                 u_norm/g_scale[0].product_sign$_DFF_P_/D; 2 of 13135 endpoints miss, by 0.002727 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 64.659 ps (at most 60), u_norm/u_buffer/read_entry$_SDFFE_PP0P_/CLK; 1 of 6134 pins over
    PASS  size, structure, design, grid, equiv, parasitics, corners, crossings, lvs, placement, bench, macros,
          power, constrained, exceptions, sdc

So with the tree work the port-skew item passes and the skew target is met by the own check, while the slew on the
clock gates' test enables grows (105 pins): the scan_en tree needs repair after routing. This is a partial result
of an unfinished run; the README's figures stay those of the first full pass.
