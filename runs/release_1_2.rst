Release 1.2: scan chains stitched on the clock tree
===================================================

The runs for release 1.2, with the RTL of commit c9918b8 unchanged, started from release 1.1 (commit 442d859, run
rel-442d859 in runs/release_1_1.rst). Every build here started from a fresh clone with ``build/`` a symbolic link to an
empty folder under ``/var/cache``, and ran its flow stages at 8 threads.

================= ===================================================================================================
run               what it was
================= ===================================================================================================
restitch-trials   the new stage and the repair after it, run by hand on the placement of rel-442d859 (its
                  ``10_placed.odb``, byte-equal to every build below), at 6 threads, with arrival windows of 2, 4, 8
                  and 16 ps; one pair of runs at 4 ps to show that the stage repeats
rel-8653cde       ``make signoff`` from a clean clone of 8653cde, the first commit with the new stage; stopped in
                  detailed routing (DRT-0222)
rel-15b8a6c       ``make signoff`` from a clean clone of 15b8a6c, then ``--release`` and the drc group with four other
                  seeds on its build: the release
rel-15b8a6c-b     a second build of 15b8a6c from a clean clone, compared with rel-15b8a6c stage by stage
================= ===================================================================================================

The stitching rule
------------------

The specification (section "Scan chain order") derives the rule. A link from flip-flop L to flip-flop C needs no hold
buffer when::

    late(C) - early(L) - crpr(L, C) <= 4 ps

where early and late are the derated clock arrivals at the CLK pins at FF and crpr the credit at the last pin that the
two clock paths share. The 4 ps come from SDFHx1's clock to QN at FF (26.8 ps at least, 25.5 ps derated), its SI hold
time (7.5 ps at most for slews up to 40 ps), the 8 ps hold uncertainty and the flow's 6 ps hold margin:
25.5 - 7.5 - 8 - 6 = 4 ps. The bounds are Liberty's worst cases; on rel-442d859's placement the links between two
flip-flops of one leaf read 14.8 to 60.6 ps of hold slack at FF with equal arrivals (placement estimates), so the
rule keeps about 5 ps in hand.

The stage (``flow/scan_restitch.tcl``, between the tree stage ``flow/cts.tcl`` and the repair stage
``flow/cts_repair.tcl``) reads the tree database at FF alone, routes it globally as the tree stage did, and then:

- groups the scan flip-flops of each clock domain by the leaf net that clocks them, and lists the groups in the order
  of a walk of the tree, children by place;
- cuts that list into eight chains of equal length on ``clk`` (759 flip-flops, the last 755) and one of 66 on
  ``ring_clk``, the lengths of release 1.1;
- orders each chain from its latest-clocked flip-flop, one link at a time: the next flip-flop is the nearest that keeps
  the rule among those clocked within 4 ps of the latest one left, a step to another leaf counting 10 um more;
- keeps a synchroniser's first stage off the chain's end;
- takes every SI off its net, removes the buffers that it passed between two flip-flops of a chain and that served
  only scan links, and stitches the new order from the same scan_in head nets to the same scan_out port loads, so
  the ports keep their pins, sides and port buffers;
- writes ``scan_chains.txt``, which the views hand over, and stops if it left a net of one pin.

The stage's lines in rel-15b8a6c (``build/flow/logs/11_restitch.log``)::

    9 synchroniser stages kept off chain ends
    chains stitched at placement: 6134 SI links, 2324 with hold slack under the 6 ps margin at FF, 683 negative,
      worst -50.4 ps
    chain 0: 759 flops, 68 links against the rule
    ...
    chain 7: 755 flops, 59 links against the rule
    chain 8: 66 flops, 3 links against the rule
    0 buffers and inverters that served only scan links removed
    links against the rule: 456; link length 14013 um before, 23363 um after; 0 scan-only nets dropped
    chains stitched on the tree: 6134 SI links, 50 with hold slack under the 6 ps margin at FF, 8 negative,
      worst -37.7 ps

"Against the rule" is the stage's own estimate with Liberty's worst-case bounds; the timer, on the same database,
finds 50 links under the 6 ps margin. Those 50 are where the hold repair after the stage still puts buffers. The worst
of them are the links from the ``scan_in`` ports: each chain starts at its latest-clocked flip-flop, and a port's
input delay of 0 counts from the mean arrival. The link length, the sum of the links' Manhattan lengths between cell
centres, rose from 14,013 um to 23,363 um, since a chain now follows arrival order inside its subtrees rather than
a snake over the core.

**Trials.** On the placement of rel-442d859, at 6 threads:

====================== ========================== ================== ==========================================
arrival window         SI links under the 6 ps    link length (um)   note
                       margin at FF (negative)
====================== ========================== ================== ==========================================
chains of release 1.1  2,324 (683)                14,013             stitched at placement
2 ps, allowance 0      88 (7)                     28,475             first trial: the rule without the allowance
2 ps                   not run                    \-
4 ps (the stage)       50 (8)                     23,363             two runs from one tree database gave
                                                                     byte-equal databases and records
8 ps                   60 (10)                    21,607
16 ps                  78 (35)                    21,237
====================== ========================== ================== ==========================================

A wider window shortens the links little and lets more links break the rule, so the window stays at the allowance.
The repair stage after the 4 ps trial inserted 1,758 hold buffers, 49 of them ending on scan inputs, against 4,322
and 2,639 in rel-442d859's tree stage.

rel-8653cde: the first run
--------------------------

``make signoff`` of 8653cde stopped in detailed routing after 3 minutes::

    [ERROR DRT-0222] Pin u_seq/_1052_/H is not visited by any guide

``u_seq/_1052_`` is a TIEHI cell whose only load, the buffer ``u_seq/_1053_``, drives nothing. The first version of
the stage took every buffer whose loads were only scan inputs as a chain buffer, a buffer with no load among them,
and removed nine such buffers; the tie cell's net was left with one pin, which the global router does not route and
the detailed router then refuses. The stage now removes only the buffers that it passes between two flip-flops while
it follows the chains (none in this build) and stops if it leaves a net of one pin. On the same tree database the
chains and all the figures above were unchanged. The guard against nets of one pin has not been seen to fail on a
bad input.

rel-15b8a6c: the release
------------------------

``make signoff`` from a clean clone of 15b8a6c, ``build/`` a symbolic link to an empty folder, 8 threads. It exited 0
after 1 h 28 min (5,272 s: synthesis 1.7 min, floorplan and placement 1.4, tree 2.1, restitch 1.0, repair 1.2, global
route 8.4, detailed route 41.0 at 21.3 GB, ECO 1.4, final and GDS 2.1, views 2.3, own checks and sign-off 25.3). Its
databases up to ``10_placed.odb`` are byte-equal to rel-442d859's. While it ran, rel-442d859's ``--release`` run, its
drc seeds and the second build of 442d859 shared the machine.

The stages, from the flow's own reports::

    11_restitch:     (the lines above)
    11_cts:          setup WNS 7.6 ps at SS, hold 5.4 ps at FF, 49956 cells; 1758 hold buffers inserted
    12_groute_initial: setup WNS -66.6 TNS -2234.7 ps at SS    (rel-442d859: -118.9, -4176.1)
    12_groute:       0 slew and 0 capacitance violations after the rounds
    12_groute:       setup WNS 20.2 ps at SS, hold 6.0 ps at FF, 50156 cells
    13_route:        0 router markers
    13_route:        setup WNS -11.3 TNS -18.5 ps at SS, hold -1.4 ps at FF
    14_eco port trim: 415 port registers of clk, worst 39.2 ps from the mean, 4 outside 35.0 ps
    14_eco port trim: round 1 swapped 1 buffers, worst 30.8 ps, 0 outside
    14_eco: 1 port clock, 0 slew, 6 setup and 4 hold swaps; setup 4.4 ps, hold 1.5 ps, 0 slew violations
    15_final:        setup WNS 4.4 ps at SS, hold 1.5 ps at FF, 50156 cells
    15_final:        clk arrival at 6074 register pins 319.6 to 378.2 ps, mean 338.5, spread 58.6

The ECO stage ended at 1.5 ps of hold at FF in its own two-corner session, short of its 3 ps margin: its hold
passes stop when no cell on the remaining paths has a slower flavour and 30 ps of setup slack to give. The sign-off
command, one corner a session, read +3.6 ps on the same database.

Own checks, all 16 with ``build/`` a link (the 15 of release 1.1 and ``scan-record-negative``): every one passed, and
each ``-negative`` check saw its bad input fail. ``scan-shift`` traced the nine chains on the final netlist, found
them equal to ``scan_chains.txt`` flip-flop by flip-flop, and shifted 96 bits through each with 0 wrong. The core clock
skew of the own check was 58.6 ps at SS and 56.6 ps at FF.

The sign-off command (``signoff run signoff/attn_tile.toml -j 8 --record``), 28 groups passed::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst g_lane[0].u_lane/u_acc/_11907_/A1 0.2957 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.004438 ns, u_kv/kv_word[69]$_DFF_P_/QN to g_lane[0].u_lane/u_mul/product[318]$_DFF_P_/D
            hold/func/FF: 0.003569 ns, u_ring/ring_out_data[1]$_SDFF_PP0_/QN to u_ring/ring_out_data[31]$_SDFF_PP0_/SI
            hold/func/SS: 0.00828 ns
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk: 0.031585 ns (at most 0.04165); 0 of 414 port registers over
            slew/func/TT: 38.956 ps (at most 60)
    PASS  power        total 57.91 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD 1.2243 % (at most 3); drop/VSS 0.97014 %
    PASS  routing      0 violations, 0 of 50722 signal nets open, 0 shorts
    PASS  drc          3 of 3 items passed (28417 markers in 14 rules that stock blocks break, not judged)
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.004438 hold_slack_ns=0.003569 power_mw=57.913 wire_length_um=4.3028e+05
      clock_skew_ns=0.049098 port_skew_ns=0.031585

``signoff run signoff/attn_tile.toml --release -j 4 --out build/signoff/release`` on the same build::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is signed off.

**rel-15b8a6c against rel-15b8a6c-b.** A second build of 15b8a6c from a clean clone (``make
build/flow/12_groute.odb``, then ``make layout`` once no other detailed route was running; detailed route 41.8 min).
``scripts/compare_builds.sh`` over the two build folders, exit 0::

    EQUAL flow/synth/attn_tile.v ... flow/10_placed.odb      (12 files, as in runs/release_1_1.rst)
    EQUAL flow/11_tree.odb                           EQUAL flow/14_eco.odb
    EQUAL flow/11_restitched.odb                     EQUAL flow/15_final.odb
    EQUAL flow/scan_chains.txt                       EQUAL flow/final/attn_tile.def, .v
    EQUAL flow/11_legal.odb                          EQUAL flow/final/attn_tile.spef (but its *DATE line)
    EQUAL flow/11_cts.odb                            EQUAL flow/final/attn_tile.gds (shape by shape, strmcmp)
    EQUAL flow/12_groute.odb                         EQUAL views/attn_tile.gds (shape by shape), .lef, .v
    EQUAL flow/13_route.odb                          EQUAL views/attn_tile_SS.lib, attn_tile_FF.lib
    EQUAL flow/13_route.spef (but its *DATE line)    EQUAL views/attn_tile_SS.spef, _FF.spef (but *DATE)
    33 files compared
    BUILDS EQUAL

Release 1.2 rebuilds database for database, the new stage and its record of the chains included.

Before and after
----------------

rel-442d859 is release 1.1, rel-15b8a6c release 1.2; both from clean clones, with the same RTL, placement, activity
run and margins. Sign-off figures are the command's; cell counts are ``make cell-report`` on each build.

=============================================== ==================== ====================
figure                                          rel-442d859          rel-15b8a6c
=============================================== ==================== ====================
hold buffers                                    4,650                1,840
  ending on a scan input                        2,881                58
  ending on a data input                        367                  366
  ending on an SRAM input                       107                  102
  ending on another pin                         1,295                1,314
placed cells (taps and fill aside)              53,006               50,156
  after the tree stage                          52,520               49,956
cell area                                       7,187.6 um2          6,978.9 um2
power over the workload, at TT                  58.04 mW             57.91 mW
setup at SS                                     +3.2 ps              +4.4 ps
hold at FF / at SS                              +3.1 / +9.7 ps       +3.6 / +8.3 ps
core skew, own check, SS / FF                   61.1 / 57.1 ps       58.6 / 56.6 ps
clock skew / port skew, the command             53.8 / 34.2 ps       49.1 / 31.6 ps
worst signal slew at SS                         298.8 ps             295.7 ps
IR drop VDD / VSS                               1.21 / 0.97%         1.22 / 0.97%
signal wire length                              428,167 um           430,278 um
vias                                            543,073              533,084
global route stage, first setup figure          -118.9 ps            -66.6 ps
routed setup before the ECO stage               -2.2 ps              -11.3 ps
detailed route time                             51.3 min             41.0 min
=============================================== ==================== ====================

The hold buffers that end on another pin are those of the load port's inputs and of internal paths. The wire length
grew by 2,111 um although 2,850 cells fewer were placed: the scan links alone grew by 9,350 um by the stage's estimate.

Power by kind of cell (``scripts/power_by_kind.py`` on each run's ``power/instances.tsv``, at TT; the SRAM rows are
their Liberty power only, and the command's totals add the stated 3 mW of each SRAM, 18 mW, on top)::

    kind        rel-442d859 cells     rel-442d859 mW  rel-15b8a6c cells     rel-15b8a6c mW   change mW
    clock                    1448              4.949               1448              5.007      +0.058
    register                 6134              5.008               6134              5.020      +0.012
    buffer                   9386              2.402               6536              2.192      -0.209
    SRAM                        6             20.725                  6             20.720      -0.005
    fill                   341856              0.000             348813              0.000      +0.000
    logic                   36038              6.959              36038              6.973      +0.015
    total                  394868             40.042             398975             39.913      -0.130
    leakage                394868              0.964             398975              0.966      +0.002

Against release 1.1 the total fell by 0.13 mW (0.2%), all in the buffers (-0.21 mW, 2,850 fewer); the clock tree
drove the same 1,448 cells and took 0.06 mW more, and leakage did not fall (0.964 against 0.966 mW): the hold
buffers were low-leakage cells, and fill took their place. The command's own split gives the same picture: clock
4.95 to 5.01 mW, sequential 5.01 to 5.02 mW, combinational 9.36 to 9.17 mW, leakage 0.964 to 0.966 mW.

The west strip
--------------

The strip between the west edge and the first SRAM column (x below 14 um) before and after, on the final databases,
with the routed track use of ``make congestion-map`` over the 20 um next to the west edge
(runs/release_1_1_west_strip.png and runs/release_1_2_west_strip.png; runs/release_1_2_congestion.png for the die):

=============================================== ==================== ====================
figure                                          rel-442d859          rel-15b8a6c
=============================================== ==================== ====================
cells in the strip                              6,692                6,447
  of them hold buffers                          1,548                1,310
cell area in the strip                          921.0 um2            902.5 um2
track use of M2 to M7, 20 um strip, mean        15.0%                14.7%
  tiles over 50%                                44 of 1,243          39 of 1,243
nets wholly in the strip, routed / HPWL         1.26                 1.20
  routed at three times their HPWL or more      31                   18
=============================================== ==================== ====================

(The cell and net figures come from OpenROAD and Python probes of the final database and DEF, whose scripts are
not committed.) The scan buffers were few in the strip: most of its hold buffers are the load inputs' own. With
them the strip still detours some nets of the K/V read logic (``u_kv/_0210_``, 137 um routed for 65 um between its
pins), but no net there came near its slew limit in either run: the worst slews of both sign-off runs are in the
lane. The floorplan's load strip was therefore not derived again; it stays an open item.

What went unchecked
-------------------

- The guard in the restitch stage against nets of one pin has not been seen to fail on a bad input.
- The stage's rule uses Liberty's worst-case clock to QN and SI hold time, and the stage counts 456 links against it
  where the timer finds 50 under the margin; the rule is conservative, not exact.
- Power is the command's figure at TT, its power corner; no figure at SS was made.
- The drc group checks 64 of the die's 320 windows a run. With the run inside ``make signoff`` and four more with
  ``--seed`` 1 to 4 (each passed: 0 markers outside the 15 rules that stock blocks break, 26,380 to 29,151 such
  markers a run, not judged; the ``--release`` run drew the windows of the first), 155 windows were checked and 165
  were not, read off the window GDS files as in runs/release_1_1.rst::

      row  column 0 to 15 (west to east); # checked, . not checked
      19   ....#...#.##....
      18   .......#..#####.
      17   #..#....#.#####.
      16   ..........######
      15   ..........######
      14   .......#..######
      13   ##......#.#####.
      12   ##...#....######
      11   ##..#.#....####.
      10   ###############.
      9    ################
      8    ##..#.....######
      7    ....#..##...####
      6    .#....#....#####
      5    ##.#......##.###
      4    #..#......######
      3    ##........######
      2    .#.#......###.#.
      1    #..........###..
      0    ....##.....###..

  Most windows left out lie over the SRAM columns.
