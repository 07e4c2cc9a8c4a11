Release 1.1: a clean run and a build that repeats
=================================================

The runs for release 1.1, with the RTL of commit c9918b8 unchanged. Every build here started from a fresh clone with
``build/`` a symbolic link to an empty folder under ``/var/cache``, and ran its flow stages at 8 threads.

================= ===================================================================================================
run               what it was
================= ===================================================================================================
rep-a, rep-b      two builds of commit 6c959c3 (``make cts``), side by side, to compare each stage's database
repeat-trials     single stages run twice from one input by ``scripts/repeat_stage.sh``, with and without address
                  randomization; listed in section A build that repeats
port-probe        OpenROAD sessions on the routed database of an earlier pass (commit 1d530fa), to read the port
                  budgets that a session with the SDC read before and after its parasitics gives
rel-58399fe       ``make signoff`` from a clone of 58399fe, with a second build of that commit beside it; both
                  stopped in the global route stage once their tree databases differed
release-1.1       ``make signoff`` from a clean clone of the release commit 1750f7c, then
                  ``signoff run signoff/attn_tile.toml --release`` and the drc group with four other seeds on its build
release-1.1-b     a second build of 1750f7c from a clean clone, compared with release-1.1 stage by stage
elec-probe        the electrical group alone on release-1.1's final database, with an ``--out`` of its own
grt-fix           the global route stage of 8a1080a run alone on release-1.1's tree database
rel-442d859       ``make signoff`` from a clean clone of commit 442d859 (the flow of 1750f7c with the slew passes of
                  8a1080a), then ``--release`` and the drc group with four other seeds on its build: the release
rel-442d859-b     a second build of 442d859 from a clean clone, compared with rel-442d859 stage by stage
================= ===================================================================================================

Own checks with a linked build folder
-------------------------------------

The fresh clone of 6c959c3 that preceded this release failed ``sync-random-negative`` and ``size-hold-negative``
in ``make signoff``. Both build a ring node from ``rtl/ring_node.sv`` and a patch in ``tests/cases``. With
``build/`` a symbolic link, the recipe of 6c959c3 stops here too::

    $ patch --quiet --fuzz=0 --output=build/checks/handshake/race/ring_node.sv rtl/ring_node.sv \
          tests/cases/ring_pending_on_ack.patch
    patch: **** Can't create file build/checks/handshake/race/ring_node.sv : Too many levels of symbolic links

GNU patch 2.8 will not write its ``--output`` through a relative path that holds a link (an absolute path through
a link was accepted). The recipe (``scripts/handshake.mk``) now has patch write to standard output and the shell
write the file. Run by hand before the release run, outside ``make signoff``:

================================ ===================================== =====================================
check                            ``build/`` a symbolic link             ``build/`` a folder
================================ ===================================== =====================================
sync-random                      4 runs, 0 failed                      4 runs, 0 failed
sync-random-negative             passes: the race bench ends           passes: the same
                                 ``BENCH FAIL (4 errors)``
size-hold                        13 runs, 0 failed                     13 runs, 0 failed
size-hold-negative               passes: ``size hold: HEAD_SIZE 1      passes: the same
                                 KEY_COUNT 1 became 2 1 while a start
                                 was running``, ``BENCH FAIL (4
                                 errors)``
================================ ===================================== =====================================

No other recipe writes through ``build/`` with ``patch``; the release run below ran every own check with ``build/``
a link.

A build that repeats
--------------------

Databases were compared as bytes and, where they differed, as DEF (``scripts/write_def.tcl``) by
``scripts/compare_checkpoints.py``: cells with master, placement and orientation, nets with their connections and
routes, special nets, pins. ``scripts/repeat_stage.sh`` runs one stage twice from one input, side by side, with
``FLOW_CHECKPOINTS`` set, so that the stage writes its DEF, its global routing guides and its worst slacks after each
step (``stage_checkpoint`` in ``flow/stage_report.tcl``), and compares the two runs step by step. ``make
repeat-compare-negative`` shows the comparison failing on a cell moved by one site and on a cut-off DEF.

**Where the builds parted.** rep-a and rep-b (commit 6c959c3, address randomization on) gave byte-equal synthesis
netlists and byte-equal databases from the floorplan to ``10_placed.odb``. Their ``11_cts.odb`` differed in the
orientation of three cells and in nothing else that DEF holds::

    delaybuf_24_clk                    S  against FS
    delaybuf_25_clk                    FS against S
    u_norm/u_buffer/out_data[93]$_DFF_P_  N  against FN

The two stage logs were equal line for line up to the last figure. Orientation is set last in the stage, by
``optimize_mirroring``. The same global route stage, run twice from rep-a's tree database, gave byte-equal
``12_groute.odb`` and all 22 checkpoints equal, with address randomization on and off (four runs). So the global route
stage repeats from one input; the parting that earlier records put at its first global route came from tree
databases that were not equal. (Those records called the tree databases equal without comparing them.)

**Cause.** ``optimize_mirroring`` keeps its net boxes in an unordered map keyed by the nets' addresses, lists them
in the map's order and sorts them by wire length with an unstable sort (OpenROAD, ``src/dpl/src/OptMirror.cpp`` and
``OptMirror.h``). Among nets of equal length its order follows the addresses; a cell on the boundary of two such
nets is kept mirrored only if mirroring does not lengthen them, so where two candidates share a net, as the two delay
buffers above do, the first one tried wins. The addresses depend on the kernel's address randomization and on the
order in which the stage's threads allocate memory.

**Fix.** Every openroad stage now starts under ``setarch -R`` (address randomization off), and the placement and
clock tree stages write their legal database (``10_legal.odb``, ``11_legal.odb``) and leave the mirroring to
``flow/mirror.tcl`` in a process that only reads that database. The two steps were needed: with ``setarch -R``
alone (commit 58399fe), a clock tree stage run twice by ``repeat_stage.sh`` gave byte-equal databases, but the two
builds of rel-58399fe still turned the same two delay buffers and one NAND2 the other way round. Mirroring one legal
placement in six fresh processes (three with randomization off, from different folders and with a 20 kB
environment variable added; three with it on) gave six byte-equal databases, equal to the ``10_placed.odb`` of
rep-a: at placement the split changed nothing. The cost in run time is one database read and write a stage: 3 to 5 s
in release-1.1 (``10_mirror``, ``11_mirror``).

**Repeat trials.** Each pair ran side by side at 8 threads:

=============================== ================================================ ==================================
trial                           what ran                                         result
=============================== ================================================ ==================================
tree, 58399fe, randomization    ``flow/cts.tcl`` of 58399fe (mirroring inside    byte-equal ``11_cts.odb``; 9 of 9
off                             the stage) twice from rep-a's ``10_placed.odb``  checkpoints equal
global route, randomization on  ``flow/global_route.tcl`` of 58399fe twice from  byte-equal ``12_groute.odb``; 22
                                rep-a's ``11_cts.odb``                           of 22 checkpoints equal
global route, randomization off the same under ``setarch -R``                    byte-equal, and equal to the
                                                                                 pair above
builds rel-58399fe              two ``make`` builds of 58399fe                   equal up to ``10_placed.odb``;
                                                                                 ``11_cts.odb`` differed in 3
                                                                                 orientations
mirroring in a fresh process    ``flow/mirror.tcl`` on one legal placement, six  six byte-equal databases
                                times (see above)
=============================== ================================================ ==================================

**release-1.1 against release-1.1-b.** Two builds of 1750f7c from clean clones, compared by
``scripts/compare_builds.sh``. release-1.1-b ran beside release-1.1 up to its global route stage, and was started on
its detailed route only when release-1.1's had ended, since the two would not have fitted in memory together (21.8 GB
each at its peak, on a 47 GB machine).

release-1.1-b's detailed route took 133 min against release-1.1's 105, with the other runs of this record sharing the
machine, and ended the same. ``scripts/compare_builds.sh`` over the two build folders (exit 0)::

    EQUAL flow/synth/attn_tile.v                     EQUAL flow/13_route.odb
    EQUAL flow/2_floorplan.odb                       EQUAL flow/13_route.spef (but its *DATE line)
    EQUAL flow/3_macros.odb                          EQUAL flow/14_eco.odb
    EQUAL flow/4_pins.odb                            EQUAL flow/15_final.odb
    EQUAL flow/5_grid.odb                            EQUAL flow/final/attn_tile.def
    EQUAL flow/6_taps.odb                            EQUAL flow/final/attn_tile.v
    EQUAL flow/7_scan.odb                            EQUAL flow/final/attn_tile.spef (but its *DATE line)
    EQUAL flow/8_global.odb                          EQUAL flow/final/attn_tile.gds (shape by shape, strmcmp)
    EQUAL flow/9_stitched.odb                        EQUAL views/attn_tile.gds (shape by shape, strmcmp)
    EQUAL flow/scan_chains.txt                       EQUAL views/attn_tile.lef
    EQUAL flow/10_legal.odb                          EQUAL views/attn_tile.v
    EQUAL flow/10_placed.odb                         EQUAL views/attn_tile_SS.lib
    EQUAL flow/11_legal.odb                          EQUAL views/attn_tile_FF.lib
    EQUAL flow/11_cts.odb                            EQUAL views/attn_tile_SS.spef (but its *DATE line)
    EQUAL flow/12_groute.odb                         EQUAL views/attn_tile_FF.spef (but its *DATE line)
    30 files compared
    BUILDS EQUAL

Every database of the two builds is equal byte for byte; the SPEF files differ only in the time in their ``*DATE``
line, and the GDS files, whose headers hold the time they were written, are equal shape by shape. The script was
seen to fail on a bad input twice: against rep-a's build (whose flow differs from the tree stage on) it listed
``10_legal.odb`` and ``11_legal.odb`` as in one build only and gave the DEF difference of ``11_cts.odb`` (exit 1),
and ``strmcmp`` failed on a copy of the final GDS with one shape removed ("Layouts differ", exit 1).

What this does not show: the mirroring now repeats because its process lays the nets out in memory the same way
each time, not because the tool's order is fixed. Another build of OpenROAD, or any change to what that process reads
or allocates before the mirroring, may give another order and turn cells differently; the builds would then part
at the placement or tree stage, as rep-a and rep-b did.

The flow's hold report against sign-off
---------------------------------------

A fresh-clone build of 6c959c3, made before this release and not kept on this machine, reported ``ring_in_data[31]``
to ``u_ring/ring_out_data[31]`` at FF with the launch clock at 56.5 ps and the capturing register's at 82.3 ps, and
ring port registers at -3.6 to -3.9 ps of hold, which the sign-off command did not find.

Port budgets count from the register whose clock arrives nearest the mean (``at_mean_arrival`` in the SDC), and the
SDC picks that register on the parasitics loaded when it is read. The detailed route, ECO and final stages read the
SDC right after ``read_db``, before their SPEF, so the pick was made on clock arrivals without wires. port-probe read
the routed database of commit 1d530fa with its SPEF, in three orders (probe sessions; their scripts are not
committed)::

    session                         clk reference            ring_clk reference
                                    SS         FF            SS         FF
    mean arrival                    315.6      187.4         110.5       67.8
    SDC read after the SPEF,        315.3      187.0         111.8       66.4     (two corners, one reference)
      both corners
    SDC read after the SPEF,        315.6        -           111.3         -      (one corner, as sign-off)
      SS alone / FF alone             -        187.4           -          67.1
    SDC read before the SPEF,       323.7      192.2         100.4       61.0
      both corners (the flow)

With the reference read before the wires, clk's inputs were timed from a register 8.0 ps after the mean at SS and
4.8 ps after it at FF, and ring_clk's from one 10.1 ps before the mean at SS and 6.9 ps before it at FF. On that ring
input, hold at FF read 6.0 ps in the flow's order against 11.6 ps in an FF session with the SDC read
after the SPEF, as sign-off reads it. So the flow's session was wrong and sign-off's report was right: the flow read
the ring inputs' hold about 6 ps worse and the core inputs' hold 5 ps (FF) to 8 ps (SS) better than sign-off. The
second half explains closure-pass-5, where sign-off found ``scan_in[3]`` 1.1 ps short of hold at SS and the flow
read +2.4 ps.

The stages now read the SDC again whenever the parasitics that they time on change (``read_port_budgets`` in
``flow/corners.tcl``): after the SPEF in the detailed route, ECO and final stages, after the estimate in the tree
stage, after each incremental route of the global route stage, and after the ECO stage's port trim. The SDC is still
read once before the SPEF as well, since a load that it sets after the SPEF is timed wrongly until the SPEF is read
again. The ECO stage's margins are unchanged (3 ps of hold at FF, 8 ps at SS).

What remains between the two: a session with both corners keeps one reference register for both, the one nearest
the mean at every corner, which port-probe found 0.3 ps (clk) and 1.4 ps (ring_clk) from each corner's mean, where
sign-off's one-corner sessions pick registers 0.0 ps (clk) and 0.9 ps (ring_clk, 66 registers) from the mean. The
ECO stage was not split into one session a corner; its margins cover that difference.

A stale figure in the ECO stage. On the routed database of 1d530fa the ECO stage, with the port budgets read after
the SPEF, printed ``setup -1987.2 ps`` at its end, while its own report of the same database, written a moment
later, gave a worst setup slack of -2.0 ps. The figure came from the timer's running worst slack
(``sta::worst_slack_scene``) read right after the swaps; a session with a slack read between the swaps printed
-2.0 ps, with the same swaps. The ECO stage's figures now come from a search of the paths (``eco_worst``), which
gave -2.0 ps on the same run. The swap decisions use path searches, and the three variants with the budgets read after the SPEF made the
same swaps.

Release-1.1
-----------

``make signoff`` from a clean clone of commit 1750f7c, ``build/`` a symbolic link to an empty folder, 8 threads, with
release-1.1-b building beside it up to its global route stage. It took 3 h 45 min (synthesis 4.4 min, floorplan and
placement 4.5, tree 10.4, global route 21.7, detailed route 105.3, ECO 4.8, final and GDS 4.2, views 5.3, own checks
28.3, sign-off 35.9) and exited non-zero, on the sign-off command's verdict alone. While its own checks ran, the
electrical group was run once on the same build with an ``--out`` of its own (elec-probe), as soon as the final
database was written; it gave the same failure.

The stages, from the flow's own reports (two-corner sessions, with the port budgets read after the parasitics)::

    11_cts:          setup WNS 9.5 ps at SS, hold 5.9 ps at FF, 52520 cells
    12_groute:       setup WNS 20.4 ps at SS, hold 6.0 ps at FF, 53004 cells
    12_groute:       2 slew and 0 capacitance violations after the rounds
    13_route:        0 router markers
    13_route:        setup WNS -7.2 TNS -7.6 ps at SS, hold 1.6 ps at FF
    14_eco port trim: 415 port registers of clk, worst 46.2 ps from the mean, 13 outside 35.0 ps
    14_eco port trim: round 2 swapped 1 buffers, worst 32.6 ps, 0 outside
    14_eco: 2 port clock, 2 slew, 4 setup and 10 hold swaps; setup 3.6 ps, hold 3.1 ps, 1 slew violations
    15_final:        setup WNS 3.6 ps at SS, hold 3.1 ps at FF, 53004 cells
    15_final:        clk arrival at 6074 register pins 319.5 to 378.4 ps, mean 337.5, spread 58.8

Own checks, all 15 with ``build/`` a link: every one passed, and each ``-negative`` check saw its bad input fail.
The core clock skew of the own check was 58.8 ps at SS and 57.0 ps at FF.

The sign-off command (``signoff run signoff/attn_tile.toml -j 8 --record``)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_kv/_1607_/A1 0.3489 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_kv/_1607_/A1 0.3489 ns (at most 0.32)
    SIGNOFF FAIL attn_tile (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: setup_slack_ns=0.003563 hold_slack_ns=0.003063 power_mw=58.032 wire_length_um=4.2812e+05

Other figures of that run: hold +8.9 ps at SS; port registers at most 34.4 ps from the mean clock arrival (FF, limit
41.65 ps), ring port registers at most 12.3 ps (limit 200 ps); clock skew 53.8 ps; clock pins at most 41.7 ps of
slew; IR drop 1.20% on VDD and 0.97% on VSS (estimates); 0 router markers, 0 DRC markers on the 64 windows checked;
53,004 placed cells; 50,247 cycles.

**The miss.** ``u_kv/_0589_`` is a two-pin net, an ``INVx2_ASAP7_75t_SL`` at (7, 114) um driving ``A1`` of an
``OA211x2`` at (10, 78) um, in the strip west of the SRAMs. Extracted, it carries 32.9 fF of wire for 39 um between
its pins, about four times the wire that a direct route would need. The global route stage's rounds had repaired the
strip (59, 12 and 1 slew misses at the start of rounds 1 to 3), but the incremental route after the last setup
repair detoured this net again: at the end of the stage it read 520 ps at ``A1`` and 358 ps at the driver. After
routing it read 369 ps; the ECO stage's first slew pass brought it to 348.9 ps, and its driver, then SLVT, had no
faster flavour left for the second. Sign-off read 348.9 ps too.

Commit 8a1080a repairs slew and capacitance on the stage's final routes, for up to three passes (grt-fix trial:
``flow/global_route.tcl`` of 8a1080a run alone on release-1.1's ``11_cts.odb``, 8 threads)::

    12_groute_setup: setup WNS 20.4 TNS 0.0 ps at SS, hold 6.0 ps at FF, 53004 cells
    12_groute final pass 1: 2 slew and 0 capacitance violations
    12_groute final pass 2: 0 slew and 0 capacitance violations
    12_groute_final: setup WNS 20.4 TNS 0.0 ps at SS, hold 6.0 ps at FF, 53006 cells

That flow has not been routed or signed off in this session.

**Flow and sign-off on the ports.** On this build the two agree: the worst ring input hold at FF is
``ring_in_data[13]`` at +4.3 ps in the flow's ``15_final_hold.rpt`` (launch reference at 62.2 ps) and +4.6 ps in
sign-off's FF report (``u_ring/ring_out_data[4]`` as the reference, at 62.5 ps). Setup at SS and hold at FF read
+3.6 and +3.1 ps in both.

**--release.** ``signoff run signoff/attn_tile.toml --release -j 6 --out build/signoff/release`` on the same build::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_kv/_1607_/A1 0.3489 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_kv/_1607_/A1 0.3489 ns (at most 0.32)
    SIGNOFF FAIL attn_tile (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults

Release 1.1 is therefore not signed off.

**DRC windows.** The drc group checks 64 of the die's 320 windows a run (10 um windows, 16 columns by 20 rows). On
the same build it was run again alone with ``--seed`` 1, 2, 3 and 4, each with its own ``--out``
(``build/signoff/drc_seed_N``, ``-j 2``). Each passed: 0 markers outside the 15 to 17 rules that stock blocks break
(26,627 to 29,765 such markers a run, not judged). The ``--release`` run drew the same windows as the first run.
The windows of each run were read off its window GDS files, by the median centre of the shapes of the fullest layer
in each (a reading of the command's output, not a figure that the command prints). Over the five draws, 155 of the
320 windows were checked and 165 were not::

    row  column 0 to 15 (west to east); # checked, . not checked
    19   ....#...#.##....
    18   .......#..#####.
    17   #..#....#.#####.
    16   ..........######
    15   ..........######
    14   .......#..######
    13   ##......#.#####.
    12   ##...#....######
    11   ##.........####.
    10   ###############.
     9   ################
     8   ##..#.....######
     7   #...#..##...####
     6   .#....#....#####
     5   ##.#......##.###
     4   #..#......######
     3   ##........######
     2   .#.#......###.#.
     1   #.........####..
     0   ....##.....###..

Most windows left out lie over the SRAM columns (columns 1 to 9, rows 0 to 8 and 11 to 19), where the SRAMs are black
boxes and only the routing above them is drawn; the rest are scattered over the logic. No window was found with a
marker.

rel-442d859: the release
------------------------

Commit 442d859 holds the flow of 1750f7c and one change to it, commit 8a1080a: the global route stage repairs slew
and capacitance once more on its final routes, until none is left or for three passes. ``make signoff`` from a clean
clone of 442d859, ``build/`` a symbolic link to an empty folder, 8 threads. It exited 0 after 1 h 42 min (6,126 s:
synthesis 2.1 min, floorplan and placement 2.2, tree 4.4, global route 11.3, detailed route 51.3 at 21.4 GB, ECO
2.0, final and GDS 1.6, views 1.7, own checks and sign-off 25.5). Its stage databases up to ``10_placed.odb`` are
byte-equal to those of the release 1.2 build (runs/release_1_2.rst), whose flow differs from the tree stage on.

The stages, from the flow's own reports::

    11_cts:          setup WNS 9.5 ps at SS, hold 5.9 ps at FF, 52520 cells
    12_groute:       setup WNS 20.4 ps at SS, hold 6.0 ps at FF, 53006 cells
    12_groute final pass 1: 2 slew and 0 capacitance violations   (repaired and routed again)
    12_groute final pass 2: 0 slew and 0 capacitance violations
    13_route:        0 router markers
    13_route:        setup WNS -2.2 TNS -2.2 ps at SS, hold 1.7 ps at FF
    14_eco port trim: 415 port registers of clk, worst 46.0 ps from the mean, 13 outside 35.0 ps
    14_eco port trim: round 2 swapped 1 buffers, worst 32.4 ps, 0 outside
    14_eco: 2 port clock, 0 slew, 1 setup and 9 hold swaps; setup 3.2 ps, hold 3.1 ps, 0 slew violations
    15_final:        setup WNS 3.2 ps at SS, hold 3.1 ps at FF, 53006 cells
    15_final:        clk arrival at 6074 register pins 318.2 to 379.4 ps, mean 337.7, spread 61.1

Own checks, all 15 with ``build/`` a link: every one passed, and each ``-negative`` check saw its bad input fail.
The core clock skew of the own check was 61.1 ps at SS and 57.1 ps at FF.

The sign-off command (``signoff run signoff/attn_tile.toml -j 8 --record``), 28 groups passed::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst g_lane[0].u_lane/u_mul/_10303_/A2 0.2988 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.003176 ns, g_lane[0].u_lane/left_word[115]$_DFF_P_/QN to
              g_lane[0].u_lane/u_mul/product[542]$_DFF_P_/D
            hold/func/FF: 0.003112 ns, u_norm/g_scale[1].magnitude[6]$_DFF_P_/QN to
              g_lane[0].u_lane/u_acc/read_value[122]$_DFF_P_/SI
            hold/func/SS: 0.009737 ns
    PASS  clocks       16 of 16 items passed
            port_skew/func/FF/clk: 0.034221 ns (at most 0.04165); 0 of 414 port registers over
            slew/func/TT: 42.387 ps (at most 60); 0 of 6134 pins over
    PASS  power        total 58.04 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD 1.2149 % (at most 3); drop/VSS 0.97114 %
    PASS  routing      0 violations, 0 of 53572 signal nets open, 0 shorts
    PASS  drc          3 of 3 items passed (28397 markers in 15 rules that stock blocks break, not judged)
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.003176 hold_slack_ns=0.003112 power_mw=58.042 wire_length_um=4.2817e+05
      clock_skew_ns=0.053828 port_skew_ns=0.034221

The power figure is at TT, the command's power corner; earlier records that called it a figure at SS were wrong about
the corner (the figure itself was the command's).

``signoff run signoff/attn_tile.toml --release -j 4 --out build/signoff/release`` on the same build::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is signed off.

**DRC windows.** On the same build the drc group was run again alone with ``--seed`` 1, 2, 3 and 4, each with its own
``--out`` (``build/signoff/drc_seed_N``, ``-j 2``, 17 to 18 min each). Each passed: 0 markers outside the 15 to 17
rules that stock blocks break (26,663 to 29,773 such markers a run, not judged). The ``--release`` run drew the same
windows as the run inside ``make signoff``. The windows were read off the window GDS files as in release-1.1, by the
median centre of the shapes of the fullest layer in each (a reading of the command's output, not a figure that the
command prints). Over the five draws, 155 of the 320 windows were checked and 165 were not::

    row  column 0 to 15 (west to east); # checked, . not checked
    19   ....#...#.##....
    18   .......#..#####.
    17   #..#....#.#####.
    16   ..........######
    15   ..........######
    14   .......#..######
    13   ##......#.#####.
    12   ##...#....######
    11   ##..#......####.
    10   ###############.
     9   ################
     8   ##..#.....######
     7   ....#..##...####
     6   .#....#....#####
     5   ##.#......##.###
     4   #..#......######
     3   ##........######
     2   .#.#......###.#.
     1   #..........###..
     0   ....##.#...###..

As in release-1.1, most windows left out lie over the SRAM columns (columns 1 to 9, rows 0 to 8 and 11 to 19); the
rest are scattered over the logic. No window was found with a marker.

**rel-442d859 against rel-442d859-b.** A second build of 442d859 from a clean clone (``make build/flow/12_groute.odb``,
then ``make layout`` once no other detailed route was running, since two would not have fitted in memory together).
Its detailed route took 53.9 min, sharing the machine with the release 1.2 runs. ``scripts/compare_builds.sh`` over
the two build folders (exit 0)::

    EQUAL flow/synth/attn_tile.v                     EQUAL flow/13_route.odb
    EQUAL flow/2_floorplan.odb                       EQUAL flow/13_route.spef (but its *DATE line)
    EQUAL flow/3_macros.odb                          EQUAL flow/14_eco.odb
    EQUAL flow/4_pins.odb                            EQUAL flow/15_final.odb
    EQUAL flow/5_grid.odb                            EQUAL flow/final/attn_tile.def
    EQUAL flow/6_taps.odb                            EQUAL flow/final/attn_tile.v
    EQUAL flow/7_scan.odb                            EQUAL flow/final/attn_tile.spef (but its *DATE line)
    EQUAL flow/8_global.odb                          EQUAL flow/final/attn_tile.gds (shape by shape, strmcmp)
    EQUAL flow/9_stitched.odb                        EQUAL views/attn_tile.gds (shape by shape, strmcmp)
    EQUAL flow/10_legal.odb                          EQUAL views/attn_tile.lef
    EQUAL flow/10_placed.odb                         EQUAL views/attn_tile.v
    EQUAL flow/scan_chains.txt                       EQUAL views/attn_tile_SS.lib
    EQUAL flow/11_legal.odb                          EQUAL views/attn_tile_FF.lib
    EQUAL flow/11_cts.odb                            EQUAL views/attn_tile_SS.spef (but its *DATE line)
    EQUAL flow/12_groute.odb                         EQUAL views/attn_tile_FF.spef (but its *DATE line)
    30 files compared
    BUILDS EQUAL

The release commit rebuilds database for database. What the release-1.1 section says of the mirroring holds here too:
it repeats because its process lays the nets out in memory the same way each time.
