Closure pass, port skew and electrical repair
=============================================

The runs after closure-pass-2 (runs/closure_pass.rst), with the RTL of commit c9918b8 unchanged. Layout runs started
from a fresh clone with an empty ``build/`` and ran their flow stages at 8 threads, with another run sharing the
machine.

================= ===================================================================================================
run               what it was
================= ===================================================================================================
trim-trial        the ECO stage of commit 7f9e9bd run again on closure-pass-2's routed database, then fill, GDS and
                  ``signoff run`` (all groups) on the result, outside ``make``
closure-pass-3    ``make signoff`` from a clone of 7f9e9bd (fast-forwarded to 05f8924, the pending list alone); its
                  global route stage ended with 13 slew violations, and the run was stopped in detailed routing
closure-pass-4    ``make signoff`` from a clone of 6f1118a; stopped after its global route stage (-33.8 ps)
grt-trial         the global route stage of ede3b99 run alone on closure-pass-4's tree database
closure-pass-5    ``make signoff`` from a clone of ede3b99, stopped at the start of its global route stage, fast-
                  forwarded to 164528a (which changes only ``flow/global_route.tcl``) and run again from there
closure-pass-6    the clone of closure-pass-5 fast-forwarded to cee952b (which changes only ``flow/eco.tcl``) and
                  ``make signoff`` run again, which started at the ECO stage; every stage of its build was made by the
                  scripts of cee952b
================= ===================================================================================================

Port skew
---------

Closure-pass-2 left one sign-off item open: four load port registers (``u_load/beat_row[1]``, ``[4]``, ``[5]`` and
``beat_data[47]``) were clocked 42.3 to 43.1 ps after the mean clock arrival at SS, against the command's 41.65 ps
(5% of the period). The slow-corner clock path of ``u_load/beat_row[5]`` on that database, from an OpenROAD session
with the SS parasitics::

    Fanout  Cap   Slew  Delay   Time
      10   48.1   61.8   44.8  313.8 ^ clkbuf_3_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
               100.1   27.5  341.3 ^ clkbuf_leaf_3_clk_regs/A (BUFx12_ASAP7_75t_SL)
       5    9.2   22.6   38.2  379.5 ^ clkbuf_leaf_3_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                23.0    1.4  381.0 ^ u_load/beat_row[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf buffer is already SLVT. It sits at the end of a 27.5 ps wire from its feeder, a level-3 buffer with ten
loads, and its input edge is 100 ps slow, so the lateness is the feeder's. The ECO stage (``flow/eco.tcl``) now finds
the port registers (first registers behind the data inputs and last ones ahead of the outputs, by timing paths),
and for each one whose slow-corner clock arrival lies more than 35 ps from the mean it walks the clock path up from
the leaf and swaps the lowest buffer that has a flavour left in that direction. A swap keeps footprint and pins,
so nothing is routed again. The 35 ps window leaves 6.65 ps below the limit.

On closure-pass-2's routed database (trim-trial)::

    14_eco port trim: 415 port registers of clk, worst 43.1 ps from the mean, 9 outside 35.0 ps
    14_eco port trim: u_load/beat_data\[47\]$_DFF_P_ +42.4 ps, clkbuf_3_3_0_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
    14_eco port trim: round 1 swapped 1 buffers, worst 34.5 ps, 0 outside
    14_eco: 1 port clock, 2 slew, 1 setup and 28 hold swaps; setup 3.5 ps, hold -3.4 ps, 0 slew violations
    14_eco: clk arrival at 6074 register pins 319.2 to 380.8 ps, mean 337.8, spread 61.6

The sign-off command on that build (all groups, the pending list of closure-pass-2 still holding the port skew
row)::

    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row
            attn_tile:clocks:port_skew/func/SS/clk: remove the row
    SIGNOFF FAIL attn_tile (not signed off): 28 passed; failed: clocks
    figures: port_skew_ns 0.0350, clock_skew_ns 0.0518 (0.0599 before), setup_slack_ns 0.003481,
             hold_slack_ns 0.002489, clock_slew_ps 42.5

Every other group passed. The row was then removed (commit 05f8924), and the command run once more on the same build
with the empty pending list (``--out build/signoff_pass``, no ``--record``)::

    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This build is not a run of ``make signoff`` from a clean checkout: its stages up to detailed routing are those of
closure-pass-2 (commit f0a3476; ``git diff --stat f0a3476 7f9e9bd`` lists no script of those stages), and only its
ECO stage, fill and GDS were made again, by hand. It shows that the trim closes the port skew item; whether a clean
run passes is answered by the runs below.

Setup between global route and extraction
-----------------------------------------

closure_pass.rst put the 10 to 30 ps that the worst endpoints lose between the global route estimate and extraction
down to detours or lower layers in the dense lane. ``make route-correlation`` on closure-pass-2's routed database
gave the same picture (111 endpoints: -24.5 to +20.4 ps, median +4.0; the worst, ``u_norm/g_scale[2].product_sum[29]``,
+25.4 ps estimated and +0.8 ps extracted). Its worst nets were then read in the database, guides against routed
wire by layer (``openroad -python``, the wire decoder):

=========================== ===== ================================= ================================= ============
net                         HPWL  guides, um                        routed, um                        wire delay
                            um                                                                        est. / ext.
=========================== ===== ================================= ================================= ============
``u_norm/_09109_``           65.4 M5 64.4, M1 to M4 8.6             M5 63.6, M2 to M4 2.0, 12 vias    8.7 / 15.2
``u_norm/_06295_``           61.4 M3 63.8, M2 19.4, M1 6.3          M3 58.9, M2 8.4, M4 1.2, M5 0.2   21.2 / 26.6
``u_norm/_06982_``           85.9 M5 47.9, M3 45.0, M2 20.5, M4     M5 43.4, M3 37.2, M4 12.0, M2 8.2 15.8 / 16.8
                                  17.7, M1 6.3
=========================== ===== ================================= ================================= ============

The router followed the guides, on the same layers and within a few per cent of their length, so detours are not
the cause. The extracted network of ``u_norm/_09109_`` (SPEF of the flow, and the sign-off command's own SS
extraction, which is the same) shows it: the 63.6 um M5 run is one resistor of 1,204 ohm (18.9 ohm/um against the
estimate's 19.3), and about 11 of the net's 13 fF, ground and coupling, sit on the node at its far end. The
Elmore delay of such a run is R x C, against R x C / 2 for the distributed wire that the estimate builds from its
global-route cells. Long straight runs on one layer therefore read up to twice their estimated wire delay, while
nets made of short segments should agree, as most endpoints do (median +4.0 ps). The capacitance of the three nets
agrees within 5 to 13%.

A uniform resistance factor in the estimate cannot model that. ``route_correlation.tcl`` with the estimate's layer
resistance scaled (a copy of the script, outside the repository):

=============================== ========================================= ===================
resistance scale                setup difference, extracted - estimate    wire delay, 45 nets
=============================== ========================================= ===================
1.0 (the platform's values)     -24.5 to +20.4 ps, median +4.0            102.8 / 125.3 ps
1.5 on M2 to M7                 -7.7 to +69.9 ps, median +28.2            145.3 / 125.3 ps
2.0 on M4 to M7                 -15.9 to +82.4 ps, median +20.8           131.7 / 125.3 ps
2.0 on M2 to M7                 +16.7 to +128.8 ps, median +72.6          186.9 / 125.3 ps
=============================== ========================================= ===================

Every factor that closes the tail moves the median by 20 ps or more, and repair on such an estimate would buffer
paths that meet timing. The flow keeps the platform's values, the 20 ps setup margin at global route and the ECO
stage's swaps. A fix at the cause would give the estimate a node per routed segment, as the extractor has, or
weight each net's wire delay by its longest straight run. Neither was written.

Electrical repair at global route
---------------------------------

Closure-pass-3 repeated closure-pass-1 through the global route stage: the same tree (52,518 cells, setup +7.9 ps)
and the same global route result, cell for cell (52,946 cells, setup +20.2 ps, hold +3.1 ps). Closure-pass-2 had
left that stage with 52,921 cells; what decides between the two results was not found. The stage's last electrical
report held 13 slew violations at SS, none of which was in its report before the electrical repair::

    12_groute_balanced:  53 pins over the limit (u_kv/_1223_/B 375 ps, u_seq ...), before repair_design
    12_groute_round_1:   13 pins over, all new: u_kv/_1342_/A1 524.0 ps, u_kv/_1340_/Y 479.5, u_kv/_1639_/A1 459.9, ...
    12_groute_round_2:   the same 13

The nets are SRAM read data in ``u_kv``, two pins each, driven by INVx1 and OAI21x1 cells in the 14 um strip between
the west edge and ``u_sram_v0``/``u_sram_v1`` (x = 14.16 um), where the load ports' input and hold buffers also
sit. Their guides, read from the databases (``openroad -python``):

=============================== ===== ========================================================================
net ``u_kv/_0359_``             HPWL  guides and wire, um
=============================== ===== ========================================================================
11_cts (the tree stage's route) 38.9  M5 37.6, M4 4.0, M3 2.3, M2 1.1, M1 1.1
12_groute                       41.3  M5 64.4, M3 57.6, M6 29.6, M4 27.9, M2 19.4, M1 1.1 (200.0 in all)
13_route (closure-pass-1)       41.3  routed M5 55.5, M3 51.4, M4 27.1, M6 25.4, M2 12.3 (171.7), 66 vias
=============================== ===== ========================================================================

The incremental global routes inside the stage (after the electrical repair and after each timing round) detoured
these nets to four to five times their length in the crowded strip, after the one electrical repair had been made.
On closure-pass-1's routed database, whose global route closure-pass-3 matched, the ECO stage of 7f9e9bd left 6 of
15 violations (worst ``u_kv/_1264_/A`` 432.9 ps), since a driver already in SLVT has no faster flavour::

    14_eco before: setup -1.6 ps, hold -6.8 ps, 15 slew violations
    14_eco port trim: 415 port registers of clk, worst 39.4 ps from the mean, 4 outside 35.0 ps
    14_eco: 1 port clock, 12 slew, 4 setup and 25 hold swaps; setup 5.4 ps, hold -3.7 ps, 6 slew violations

Closure-pass-3 was stopped in detailed routing.

Commit 6f1118a repaired slew once more after the two timing rounds, routed it, and mended hold. Closure-pass-4::

    12_groute_round_2: setup WNS 20.2 TNS 0.0 ps at SS, hold 3.1 ps at FF, 52946 cells
    12_groute electrical round 1: 13 slew and 0 capacitance violations
    12_groute electrical round 2: 2 slew and 0 capacitance violations
    12_groute: setup WNS -33.8 TNS -280.2 ps at SS, hold 6.0 ps at FF, 52968 cells

The last hold repair put buffers on load port inputs whose new nets were only estimated when it chose them; routed,
``hold4846`` (BUFx2) drove 28.1 fF at 233.6 ps of slew on ``ld_data[17]`` and no setup repair came after it. The
stage's report still listed slew violations on four other pins of the same strip (``u_kv/_1289_/A1`` 458.8 ps).
The run was stopped before detailed routing.

Commit ede3b99 repairs slew and capacitance at the start of each timing round, routes that, repairs setup and hold
and routes again, for three rounds, so that each round's repair reads the routes of the round before and every hold
repair but the last is followed by a setup repair.

The grt-trial, the stage of ede3b99 on the same tree database::

    12_groute round 1: 53 slew and 0 capacitance violations before repair
    12_groute_round_1: setup WNS -93.3 TNS -1815.8 ps at SS, hold 3.1 ps at FF, 52942 cells
    12_groute round 2: 13 slew and 0 capacitance violations before repair
    12_groute_round_2: setup WNS 20.2 TNS 0.0 ps at SS, hold 3.1 ps at FF, 52970 cells
    12_groute round 3: 2 slew and 0 capacitance violations before repair
    12_groute_round_3: setup WNS -18.3 TNS -18.3 ps at SS, hold 6.0 ps at FF, 52973 cells
    12_groute: 0 slew and 0 capacitance violations after the rounds

The slew was repaired, and the third round's hold repair did to ``ld_data[184]`` what the last hold repair of
closure-pass-4 did to ``ld_data[17]``: a BUFx2 (``hold5028``) ahead of the port's hold chain drove 28.5 fF once
routed, at 237.4 ps of slew and 90.8 ps of delay. Commit 164528a repairs setup once more on the final routes.

Closure-pass-5
--------------

``make signoff`` from a clone of ede3b99, restarted at the global route stage on 164528a (the tree stage and all
before it are the same scripts). Stage times at 8 threads, the machine shared with the grt-trial and a sign-off run
during the tree and global route stages (``build/flow/logs/stage_times.txt``)::

    1_synth 263.2 s       10_placed 88.3 s      13_route 5989.7 s     15_gds 17.7 s
    8_global 129.0 s      11_cts 564.8 s        14_eco 175.2 s
    9_stitched 22.9 s     12_groute 1125.6 s    15_final 164.9 s

Stage reports (from 13_route on, extracted parasitics)::

    11_cts: setup WNS 7.9 TNS 0.0 ps at SS, hold 3.7 ps at FF, SRAM input hold 5.859618 ps, 52518 cells
    12_groute round 1: 53 slew and 0 capacitance violations before repair
    12_groute_round_1: setup WNS -166.2 TNS -6955.3 ps at SS, hold 2.9 ps at FF, 52949 cells
    12_groute round 2: 40 slew and 0 capacitance violations before repair
    12_groute_round_2: setup WNS 20.0 TNS 0.0 ps at SS, hold 3.1 ps at FF, 52989 cells
    12_groute round 3: 0 slew and 0 capacitance violations before repair
    12_groute_round_3: setup WNS 20.0 TNS 0.0 ps at SS, hold 3.1 ps at FF, 52991 cells
    12_groute: 0 slew and 0 capacitance violations after the rounds
    12_groute: setup WNS 20.0 TNS 0.0 ps at SS, hold 3.1 ps at FF, SRAM input hold 6.384254 ps, 52991 cells
    13_route: 0 router markers
    13_route: setup WNS -5.4 TNS -20.1 ps at SS, hold -7.0 ps at FF, SRAM input hold 4.612283 ps, 52991 cells
    13_route: clk arrival at 6074 register pins 317.2 to 387.5 ps, mean 340.7, spread 70.3
    14_eco before: setup -5.4 ps, hold -7.0 ps, 0 slew violations
    14_eco port trim: 415 port registers of clk, worst 37.6 ps from the mean, 4 outside 35.0 ps
    14_eco port trim: u_load/beat_data\[47\]$_DFF_P_ +37.6 ps, clkbuf_3_3_0_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
    14_eco port trim: round 1 swapped 1 buffers, worst 29.1 ps, 0 outside
    14_eco: 1 port clock, 0 slew, 6 setup and 31 hold swaps; setup 5.3 ps, hold -3.9 ps, 0 slew violations
    15_final: setup WNS 5.3 TNS 0.0 ps at SS, hold -3.9 ps at FF, SRAM input hold 4.642120 ps, 52991 cells
    15_final: clk arrival at 6074 register pins 317.2 to 379.4 ps, mean 340.6, spread 62.2

The hold left in the flow's report is again on ring port registers (``ring_in_data[31]`` to
``u_ring/ring_out_data[31]``, -3.9 ps), as in closure-pass-2.

The global route stage did not repeat the grt-trial, which ran the same scripts through its third round on a tree
database that the same scripts made: the first round ended at -166.2 ps here and at -93.3 ps there. The two
already part at the clock balancing, whose target was 367.5 ps here and 367.4 ps there, after an initial global
route whose report agrees to 0.1 ps (-130.0 ps, TNS -5,178.7 ps); the first global route at 8 threads is the first
step that differs.

``make route-correlation`` on this run's 13_route database::

    135 endpoints: difference -29.1 to 17.8 ps, median -1.2        (setup, SS)
    253 endpoints: difference -7.8 to 5.7 ps, 5th percentile -4.5, median -0.8   (hold, FF)
    sum over 40 nets of the worst paths: 181.8 fF estimated, 190.7 fF extracted; wire delay 69.0 and 86.8 ps

The worst endpoints are again product registers of the multiplier array (``u_mul/product[531]``, +22.1 ps at global
route, -5.4 ps extracted). Setup went from +20.0 ps at global route to -5.4 ps after routing, and the ECO stage's
swaps took it to +5.3 ps.

Cells (``make cell-report``): 46,796 after placement, 52,518 after the tree, 52,991 from the global route stage on;
4,630 hold buffers (2,884 ending on a scan input, 383 on a data input, 107 on SRAM inputs, 1,256 on other gate
inputs), 1,399 clock cells, 484 port buffers, 328 scan enable buffers and 739 repair buffers. The ECO stage added no
cell. Per unit on the final database: top 3,784, lane 25,421, softmax unit 1,972, normalizer 13,997, load unit
2,443, K/V broadcast 1,343, sequencer 651, ring node 376, SRAM wrappers 2,964, core reset and start synchroniser 40;
52,991 in all, 3.9% over 51,000 and 0.6% over the first full pass's 52,679.

The own checks inside ``make signoff``, each with its bad input (``build/checks``)::

    PASS check-targets            core clock skew at slow 62.2 ps, at fast 56.8 ps, at most 80 ps; M7 reservation
                                  800 of 2,347 tracks, 0 of 3,522 M7 shapes on a band
    PASS check-targets-negative   SLVT share, utilization, aspect ratio and a strap on an M7 band, each found
    PASS scan-shift               nine chains (759 x 7, 755, 66 flops), 96 bits compared on each, 0 wrong
    PASS scan-shift-negative, four-state, four-state-negative
    PASS check-lef                27 passed, 0 failed; check-lef-negative
    PASS check-liberty            620 hold, 624 setup and 346 output arcs a corner; check-liberty-negative
    PASS sync-random, sync-random-negative, size-hold, size-hold-negative, bench-cases-negative

Sign-off (``signoff run signoff/attn_tile.toml -j 8 --record``, the pending list empty)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/SS: -0.00112 ns (at least 0), scan_in[3] to
            g_lane[0].u_lane/u_acc/g_group[0].accumulator[305]$_DFF_P_/SI; 1 of 13135 endpoints miss
            fail hold/shift/SS: -0.00112 ns (at least 0), the same path
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed (the deck on 64 of the 320 windows; 28,633 markers in 15 rules that
                       stock blocks break too, not judged)
    figures: bench_cycles=50247 synth_cells=45351 die_area_um2=29083 core_area_um2=27616 cell_area_um2=7185.9
    wire_length_um=4.3027e+05 power_mw=58.02 period_ns=0.833 setup_slack_ns=0.005292 hold_slack_ns=-0.00112
    SIGNOFF FAIL attn_tile (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every other group passed: lock, placement, size, design, structure, grid, equiv, lvs, parasitics, corners, coverage,
bench, macros, crossings, power, constrained, exceptions, sdc, routing, gatesim, ir, rtl, mutants and goals. From
the report: port skew 30.9 ps, clock skew 52.0 ps, clock pin slew at most 43.0 ps, hold at FF +2.2 ps, static IR
drop 1.22% on VDD and 0.97% on VSS, power 58.0 mW (estimates). Its figures are in runs/signoff.csv.

The miss is a port path: ``scan_in[3]`` through its input buffer (``input306``, BUFx4) straight to the scan input of
its chain's first flip-flop. The ECO stage repaired hold at FF only, and its two-corner session read this path at
+2.4 ps at SS, 3.5 ps above the sign-off command, since the external delay counts from the mean clock arrival, which
the two sessions place a few picoseconds apart (the same cause as the ring port hold that the flow reports and
sign-off does not). Commit cee952b makes the ECO stage swap hold paths at SS as well, to 8 ps: on this run's routed
database, hold at SS went from +2.4 to +9.1 ps in the stage's session by two more swaps, with setup at +5.3 ps and
hold at FF as before. Its run is closure-pass-6.

A dry run (``make -n signoff``) in the clone before closure-pass-6 ran the sign-off command for real, since the
recipe's line holds ``$(MAKE)``: on the unchanged closure-pass-5 build it gave the same verdict and the same figures
(SIGNOFF FAIL, 27 passed, hold -0.00112 ns at SS).

Closure-pass-6
--------------

``make signoff`` in the clone of closure-pass-5 at cee952b. Make found the stages up to detailed routing up to date
and ran the ECO stage, fill, GDS, views, the own checks and the sign-off command. The ECO stage, on the same routed
database, repeated the trial above to the last figure::

    14_eco: hold 2.4 ps at SS
    14_eco before: setup -5.4 ps, hold -7.0 ps, 0 slew violations
    14_eco port trim: round 1 swapped 1 buffers, worst 29.1 ps, 0 outside
    14_eco: hold 9.1 ps at SS
    14_eco: 1 port clock, 0 slew, 6 setup and 33 hold swaps; setup 5.3 ps, hold -3.9 ps, 0 slew violations

All 15 own checks passed with the figures of closure-pass-5 (skew 62.2 ps at SS and 56.8 ps at FF).

Sign-off (``signoff run signoff/attn_tile.toml -j 8 --record``, the pending list empty)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: bench_cycles=50247 synth_cells=45351 die_area_um2=29083 core_area_um2=27616 cell_area_um2=7185.9
    wire_length_um=4.3027e+05 power_mw=58.02 period_ns=0.833 setup_slack_ns=0.005292 hold_slack_ns=0.002169
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 groups: lock, size, structure, design, equiv, parasitics, electrical, slack, placement, corners, grid, lvs,
crossings, coverage, bench, routing, clocks, exceptions, constrained, macros, sdc, power, gatesim, ir, rtl, drc,
mutants and goals. From the report: setup +5.3 ps at SS, hold +2.2 ps at FF and +9.1 ps at SS, port skew 30.9 ps,
clock skew 52.0 ps, clock pin slew at most 43.0 ps, static IR drop 1.22% on VDD and 0.97% on VSS, power 58.0 mW
(timing through the SRAMs, power and IR drop are estimates), 0 router and 0 DRC markers (the deck on 64 of the 320
windows; 28,633 markers in 15 rules that stock blocks break too, not judged). Its figures are in runs/signoff.csv.
