Release 1.4: spare cells for metal-only changes
===============================================

Release 1.4 adds 474 spare cells in 21 clusters, planned from the floorplan (doc/spec.rst, Spare cells), and holds
every target of release 1.3 with them. The flow gains one stage after scan stitching (flow/spares.tcl, database
``9_spares.odb``), and an own check holds the final database to the plan. The RTL of commit c9918b8 changes only in
its assertions, which are judged once the core domain's reset has acted (commit 0af92e2); synthesis gives the same
netlist byte for byte, and the layout is the same. The release is commit 0af92e2, run rel-0af92e2.

================= ===================================================================================================
run               what it was
================= ===================================================================================================
spares-trial      the flow from ``9_stitched.odb`` of rel-6b92099 (release 1.3.1, whose stages up to scan stitching
                  the new flow does not change) to GDS, with the spare stage, in a working copy of the flow of
                  commits a66c5be to fca595c; its GDS is the one that the drc seeds below ran on
rel-fca595c       ``make signoff`` from a clean clone of fca595c, then ``--release`` on its build
rel-b319ed7       ``make signoff`` from a clean clone of b319ed7, then ``--release`` on its build: the spare cells
                  without the assertions' gate
rel-0af92e2       ``make signoff`` from a clean clone of 0af92e2, then ``--release`` on its build: the release
rel-0af92e2-b     ``make layout`` from a second clean clone of 0af92e2, to compare
drc-seeds-4       the drc group alone (``--only drc``, each run with its own ``--out``) with seeds on the GDS of
                  spares-trial
drc-seeds-5       the same with further seeds on the GDS of rel-b319ed7
================= ===================================================================================================

The spare stage
---------------

The stage reads ``9_stitched.odb``, finds the core, the SRAMs and the channel blockages by query, and divides the east
field, the channel between the SRAM rows and the load strip into the fewest equal parts of at most 32 um each way. It
packs each cluster row by row into a box 5.4 um wide centred on its grid point, with four sites between cells, and
sets the cells FIRM, so that the detailed placement that follows legalises the other cells around them. Inputs go to
the cluster's own tie cells, NOR and OAI inputs high and the rest low, and the gates, ties and tie nets are
dont_touch. The stage writes ``spare_clusters.txt``::

    cluster east_0_0     full at  110.8   17.9: 26 cells in 5.4 x 1.08 um
    ...
    cluster strip_5      half at    7.2  175.7: 14 cells in 5.4 x 0.54 um
    spare cells: 474 in 21 clusters, 55.4 um2; 1.03% of 45816 cells and 0.86% of 6436 um2 of cell area

The first trial tied the spare flip-flops' clock pins low as well. The scan restitch stage then stopped on its own
check of the constraints (``There are 36 unclocked register/latch pins``), which the sign-off command's constraint
check would also fail. The flip-flops were therefore put on ``clk`` (and ``ring_clk`` in the ring node's area) before
the trees are built, and hang on the free bank's leaves beside the registers around them. The tree builder stops on a
dont_touch flip-flop, so they are left free; no stage resized or moved one. The scan stages skip spare flip-flops, so
they stand on no chain.

The first release run (rel-fca595c) passed every own check but one: ``check-targets-negative`` could not build its bad
database, because odb refuses to change the master of a dont_touch spare gate (``ODB-0368``). Commit b319ed7 clears
the flag in that test before it turns every cell SLVT. The ``--release`` run on rel-fca595c's build had already given
SIGNOFF PASS (29 groups passed); its layout is equal to the release's in every database, netlist and DEF.

Where the clusters stand
------------------------

``scripts/spare_neighbours.tcl`` reports, for each cluster of the routed database, the nearest clock buffer of the
trunk and region levels, the nearest cell of the load port bank (its buffers and registers), and the cells of setup
paths within 50 ps of failing at SS that lie within 3 um of the box. The load port bank did not move: 22 of its 23
buffers stand where they stood in release 1.3, and the other within 0.65 um. The nearest trunk or region buffer is
0.9 um from channel_2's box, and the nearest cell of the port bank 0.7 um from channel_0's box, below it; neither
stands in a box. Near-critical cells lie by several clusters, the worst being the path of the tile's worst slack
(4.3 ps) within 3 um of east_0_1, but setup at SS came out 1.0 ps better than in release 1.3, so no cluster was moved.
The region buffers stand elsewhere than in release 1.3 because the 36 spare flip-flops joined the free banks, which the
builder then cut differently, and the clock cells rose from 487 to 510.

The own check of the plan
-------------------------

``make check-spares`` (scripts/check_spares.tcl) reads the final database and the record, and ``make
check-spares-negative`` runs it on a copy with the NAND2x1 A input of channel_1 disconnected and the ring_1 cluster
removed. Both run in ``make signoff`` and in CI (on the placed database). On the release's final database::

    PASS clusters by region: east 10 of 10 full, ring 2 of 2 full, channel 3 of 3 full, strip 6 of 6 half, 0 others
    PASS recorded spare cells present with their recorded master: 474 of 474, 0 missing, 0 changed
    PASS cluster contents as planned (full 26 cells, half 14 cells, ASAP7_75t_L): 0 differences
    PASS spare cells placed inside their cluster's box: 474 of 474
    PASS spare inputs but flip-flop clocks on their cluster's tie net of the right level: 1008 of 1008 pins
    PASS spare flip-flops clocked by ring_clk in the ring clusters and by clk elsewhere: 36 of 36
    PASS tie nets driven by their cluster's tie cell and loading only its spare inputs: 42 of 42
    PASS spare outputs drive no pin or port beyond their cluster's spare inputs: 474 of 474
    PASS gates and ties dont_touch and flip-flops free: 474 of 474
    SPARES PASS

On the bad database::

    FAIL recorded spare cells present with their recorded master: 448 of 474, 26 missing: spare_ring_1_INVx2_0, ...
    FAIL spare inputs but flip-flop clocks on their cluster's tie net of the right level: 951 of 952 pins: spare_channel_1_NAND2x1_0/A open
    FAIL tie nets driven by their cluster's tie cell and loading only its spare inputs: 40 of 42: spare_ring_1_low missing, spare_ring_1_high missing
    SPARES FAIL

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of rel-6b92099 (release 1.3.1, the same layout as rel-22b04c4). Release 1.4's are those
of rel-0af92e2, whose sign-off figures and every compared file equal rel-b319ed7's. Power is the sign-off command's at
TT over the workload, and rests on the SRAMs' stated 3 mW: an estimate.

=================================== ============================= =============================
figure                              release 1.3 (rel-6b92099)     release 1.4 (rel-0af92e2)
=================================== ============================= =============================
spare cells                         none                          474: INVx2 72, NAND2x1 72,
                                                                  NOR2x1 72, AOI22x1 36,
                                                                  OAI22x1 36, AO22x1 36, BUFx2 36,
                                                                  SDFHx1 36, XOR2x2 21,
                                                                  XNOR2x2 15, TIEHIx1 21,
                                                                  TIELOx1 21
placed cells                        47,754                        48,246
hold, clock, repair cells           360, 487, 686                 346, 510, 692
cell area                           6,735.0 um2                   6,792.0 um2
utilization                         55.5%                         55.7%
setup at SS                         +3.3 ps                       +4.3 ps
hold at FF, at SS                   +3.7 ps, +9.8 ps              +5.3 ps, +10.5 ps
skew by the own check, SS and FF    78.7 ps, 59.8 ps              78.7 ps, 55.4 ps
port skew (limit 41.65 ps)          36.1 ps                       36.5 ps
load port bank before the mean, SS  16 to 27 ps                   9.7 to 20.7 ps
worst signal slew at SS             299.4 ps                      314.5 ps
clock slew at TT (limit 60 ps)      54.6 ps                       57.9 ps
SLVT share                          28.3%                         28.1%
IR drop, VDD and VSS                1.22%, 0.90%                  1.23%, 0.90%
wire length                         411,200 um                    412,086 um
leakage power                       0.971 mW                      0.972 mW (spares 0.4 uW)
clock power                         3.02 mW                       3.18 mW
total power                         55.88 mW                      56.08 mW (spares 0.05 mW)
=================================== ============================= =============================

The spares leak little because they are LVT with their inputs tied, and add 0.05 mW in all, mostly the clock pins of
the 36 spare flip-flops. The clock power rose by 0.15 mW with the 23 further tree cells that their banks took. The
worst signal slew is on ``u_sram_v0/_594_/A2`` in the load strip, 5.5 ps under its limit, and is left as it is.

The drc group over the die
--------------------------

The drc group checks 64 of the die's 320 windows of 10 um a run, and ``--seed`` draws others, favouring windows dense
with cells. The spare cells change the GDS, so release 1.3.1's seeds could not be reused. Seeds were first screened:
each was started with the drc group alone (``-j 1``) on the GDS of spares-trial (seeds 1 to 286) or of rel-b319ed7
(seeds 287 to 560), its 64 window files were read once written, and the run was stopped there, with no verdict.
Windows over the SRAM columns are drawn seldom: six of them were in none of the first 286 draws, and the last two,
(column, row) 2,3 and 4,4, first came up in seeds 468 and 477. Seeds were then run to their end (the drc group alone,
``-j 2``, each with its own ``--out``) in the greedy order of the windows that each adds, beside the release's own
draw (``make signoff`` and ``--release``, whose draw is the same): 43 seeds on the GDS of spares-trial (drc-seeds-4)
and 20 on that of rel-b319ed7 (drc-seeds-5). Both GDS files equal rel-0af92e2's shape by shape (see The release
run). The table and the map are the output of ``scripts/drc_windows.py`` over the complete runs, the release's draw
from rel-0af92e2 first, then the seeds in the order that they ended::

    run                  verdict   judged   stock  windows  new  union
    attn_tile            pass           0   26704       64   64     64
    release              pass           0   26704       64    0     64
    drc_seed_1           pass           0   24768       64   40    104
    drc_seed_13          pass           0   24990       64   34    138
    drc_seed_46          pass           0   25929       64   12    150
    drc_seed_65          pass           0   26024       64   15    165
    drc_seed_24          pass           0   25781       64   14    179
    drc_seed_19          pass           0   26327       64    7    186
    drc_seed_75          pass           0   24746       64    7    193
    drc_seed_47          pass           0   25701       64    6    199
    drc_seed_149         pass           0   24416       64    6    205
    drc_seed_158         pass           0   26066       64    6    211
    drc_seed_7           pass           0   26027       64    4    215
    drc_seed_128         pass           0   25078       64    5    220
    drc_seed_130         pass           0   25463       64    5    225
    drc_seed_45          pass           0   25853       64    5    230
    drc_seed_145         pass           0   25019       64    4    234
    drc_seed_111         pass           0   25143       64    4    238
    drc_seed_41          pass           0   27516       64    3    241
    drc_seed_2           pass           0   26753       64    3    244
    drc_seed_10          pass           0   24291       64    3    247
    drc_seed_50          pass           0   25476       64    3    250
    drc_seed_78          pass           0   26150       64    3    253
    drc_seed_93          pass           0   26302       64    2    255
    drc_seed_227         pass           0   26143       64    2    257
    drc_seed_136         pass           0   25221       64    3    260
    drc_seed_215         pass           0   25562       64    3    263
    drc_seed_11          pass           0   26664       64    1    264
    drc_seed_219         pass           0   24544       64    3    267
    drc_seed_12          pass           0   25693       64    2    269
    drc_seed_16          pass           0   25690       64    1    270
    drc_seed_22          pass           0   25864       64    2    272
    drc_seed_42          pass           0   25989       64    2    274
    drc_seed_27          pass           0   26546       64    1    275
    drc_seed_69          pass           0   26821       64    2    277
    drc_seed_123         pass           0   25722       64    2    279
    drc_seed_31          pass           0   26056       64    1    280
    drc_seed_124         pass           0   25329       64    2    282
    drc_seed_125         pass           0   25907       64    2    284
    drc_seed_64          pass           0   26324       64    1    285
    drc_seed_206         pass           0   25769       64    2    287
    drc_seed_148         pass           0   25744       64    2    289
    drc_seed_144         pass           0   26782       64    2    291
    drc_seed_139         pass           0   26175       64    2    293
    drc_seed_163         pass           0   27219       64    2    295
    drc_seed_172         pass           0   25543       64    2    297
    drc_seed_271         pass           0   25008       64    2    299
    drc_seed_218         pass           0   26655       64    2    301
    drc_seed_44          pass           0   25149       64    1    302
    drc_seed_101         pass           0   26676       64    1    303
    drc_seed_315         pass           0   25859       64    2    305
    drc_seed_119         pass           0   25572       64    1    306
    drc_seed_121         pass           0   26002       64    1    307
    drc_seed_150         pass           0   26273       64    1    308
    drc_seed_173         pass           0   25874       64    1    309
    drc_seed_186         pass           0   25083       64    1    310
    drc_seed_195         pass           0   27722       64    1    311
    drc_seed_468         pass           0   26259       64    2    313
    drc_seed_201         pass           0   26123       64    1    314
    drc_seed_240         pass           0   26759       64    1    315
    drc_seed_262         pass           0   26937       64    1    316
    drc_seed_257         pass           0   27615       64    1    317
    drc_seed_289         pass           0   26030       64    1    318
    drc_seed_462         pass           0   26084       64    1    319
    drc_seed_477         pass           0   23779       64    1    320
    union 320 of 320
      19  ################
      18  ################
      17  ################
      16  ################
      15  ################
      14  ################
      13  ################
      12  ################
      11  ################
      10  ################
       9  ################
       8  ################
       7  ################
       6  ################
       5  ################
       4  ################
       3  ################
       2  ################
       1  ################
       0  ################

All 65 complete runs passed with no judged marker, and every one of the 320 windows has been through the deck. The
markers in the rules that stock blocks break, which are not judged, numbered 23,779 to 27,722 a run. No seed was run
to its end and left out of the table, and no screened seed has a verdict.

The RTL's assertions at power-up
--------------------------------

The RTL's eleven immediate assertions (``lane.sv``, ``load_unit.sv``, ``sequencer.sv``, ``softmax_unit.sv``,
``sram_wrap.sv``) were judged at every edge where the synchronised reset ``rst`` was low, and two in ``sram_wrap.sv``
at every edge. Before the reset synchroniser has flushed, ``rst`` is a power-up value too, so an assertion could fire
on power-up state. With the assertions compiled into the power-up bench (test ``short``, seeds 1 to 1,000 of
``--x-initial unique``), 599 of 1,000 runs of b319ed7's RTL failed at the first or second edge, every one before the
reset had acted: ``sram_wrap.sv`` lines 67 and 68 (206 and 333 runs), ``lane.sv`` (35), ``sequencer.sv`` (16),
``load_unit.sv`` (5) and ``softmax_unit.sv`` (4). Release 1.3.1 therefore compiled the power-up checks with
``--no-assert``.

The change asked for judges each assertion only once its domain's reset has acted and changes nothing else. Three
forms were built; the third is in the release (commit 0af92e2):

============================================ ============================== =================================
form                                         synthesis against release 1.3  ``make function-ci``
============================================ ============================== =================================
a flag register ``reset_seen`` in each unit,  differs: ``lane`` 522 to 521   passes (lock, design, bench,
set at the first edge with ``rst`` high,      cells, ``softmax_unit`` 1,636  coverage, mutants)
gating each assertion                         to 1,706, ``value_acc`` 9,994
                                              to 9,988
the same flag and gate hidden from synthesis  byte-equal                     fails: the design check's
by ```ifndef SYNTHESIS``                                                     ``rtl/tool_switches`` names the
                                                                             five flags as code that one tool
                                                                             reads and another does not
one flag in a package, ``attn_checks_pkg``,   byte-equal                     passes, with the same two control
written only by the pass actions of                                          survivors as release 1.4's run
assertions, read only by assertions                                          (``rtl/lane.sv`` lines 200, 152)
============================================ ============================== =================================

The slang frontend gives every variable of a module a driver (a ``$buf`` from its start value), even one that only
assertions read and write, and its options drop assertion statements with their actions (``--ignore-assertions``).
The unused variable and its driver are removed again, but the removal reorders the module's wires, and the mapping
follows that order, in untouched modules too (``value_acc``); that is how the first form and a flag variable inside
each unit changed the netlist. A package variable is created only where synthesised code uses it, and none does, so
with the third form the canonical netlist of synthesis and ``build/flow/synth/attn_tile.v`` are byte-equal to release
1.3's (``cmp`` in a working clone, and again in the release run below).

In each of the five units, one assertion, ``assert (!reset_acted || rst !== 1'bx) reset_acted <= reset_acted || rst
=== 1'b1;``, runs at every ``clk`` edge: its pass action raises the flag at the first edge with ``rst`` high, and the
assertion itself holds ``rst`` known from then on, which is new. Every one of the eleven assertions gained
``!reset_acted ||`` in front of its condition, and nothing else changed in them. The flag starts at 0 whatever start
values the simulator gives (a declaration's initial value, which ``--x-initial unique`` keeps). Icarus Verilog cannot
assign a package variable by its qualified name, so each unit imports it.

Evidence, on commit 0af92e2:

- ``make power-up``, now compiled with ``--assert``: passes from ones and the eight random seeds.
- The same bench, test ``short`` with seeds 1 to 1,000 of ``+verilator+rand+reset+2``: 1,000 ``BENCH PASS``, no
  assertion message.
- ``make power-up-assert-negative`` (new, in ``make signoff`` and CI): the SRAM wrapper with its read word passed
  through without the hold register (``tests/cases/sram_word_unheld.patch``) fails at the read-word assertion at
  142 ns, after the reset, from zeros, ones and seed 1; the package with the flag starting at 1
  (``tests/cases/checks_judged_from_power_up.patch``), that is the assertions judged from power-up, fails at time 0
  from seed 1. The check itself was seen to fail once, with both bad inputs replaced by the unpatched files: it
  printed ``PASSED: the bench took a read word without its hold register`` for the three starts and ``PASSED:
  assertions judged from power-up passed from seed 1``, and exited 2.
- ``make four-state`` and its negative test (Icarus), ``make unit``, the handshake checks and ``make function-ci``
  pass.

The flag is one for a whole simulation: in a simulation of several tiles, the first tile's reset opens the judging in
all of them. No assertion failed after the reset in any of these runs.

The release run
---------------

``make signoff`` of 0af92e2 (run rel-0af92e2), from a clean clone with ``build/`` a symbolic link to an empty folder,
on 8 threads, ran for 1 h 34 min on a machine shared with the drc seeds. Make printed no error, and all 24 own checks
passed, ``power-up`` with the assertions compiled in and the new ``power-up-assert-negative`` among them; the sign-off
command gave::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, written to runs/signoff.csv, are the same as rel-b319ed7's. ``signoff run signoff/attn_tile.toml
--release -j 4 --out build/signoff/release`` on the same build, started once its GDS was written::

    SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make layout`` from a second clean clone of 0af92e2 (run rel-0af92e2-b, 8 threads, 56 min) wrote a build that
``scripts/compare_builds.sh`` found equal to rel-0af92e2's in all 37 files (``BUILDS EQUAL``). The script also held
rel-0af92e2 to rel-b319ed7, the clean build of b319ed7, the commit before the assertions' gate: all 37 files were equal
(``BUILDS EQUAL``), from the synthesis netlist and every database to the GDS (shape by shape), the SPEF files (but their
date lines), the abstract and the four Liberty views. The layout picture drawn from rel-0af92e2's GDS is byte-equal to
the one committed from rel-b319ed7.

Commit 42799a3, after the release, folds the two failure tests of ``power-up-assert-negative`` into one make macro,
since the repeated-code listing showed them as the same shape; the flow does not read it. The check passed on the
release RTL again, and failed with both bad inputs replaced by the unpatched files, as before.

The earlier run: ``make signoff`` of b319ed7 (run rel-b319ed7), from a clean clone with ``build/`` a symbolic link to an
empty folder, on 8 threads, ran for 1 h 32 min on a machine shared with the drc seeds and ended without an error from
make. The 23 own checks passed, ``check-spares`` and ``check-spares-negative`` among them, and the sign-off command
gave::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/attn_tile.toml --release -j 4 --out build/signoff/release`` on the same build, started once its
GDS was written::

    SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``scripts/compare_builds.sh`` held rel-b319ed7 to rel-fca595c, a clean build of the commit before it, which differs from
b319ed7 only in a test script, a report script and documents. Every database from synthesis to the final one, the spare
record, both scan chain records, both netlists, the SPEF files (but their date lines), the GDS (shape by shape), the
abstract and the four Liberty views were equal (37 files compared, ``BUILDS EQUAL``). The 28 files that spares-trial
also has (it wrote no views) were equal to rel-b319ed7's as well, its GDS shape by shape.

The CI of b319ed7 (``.ci/run`` on a clean clone, with an empty ``HOME``) failed in its flow step: the floorplan
check, which runs in CI alone, counted the 36 spare flip-flops among the scan flip-flops that must stand on a chain
(``FAIL 6170 scan flops, 6134 on chains``). Commit b8b4084 leaves the spare flip-flops out of that count and names
them, and changes nothing that the flow or ``make signoff`` reads; ``.ci/run`` on a clean clone of b8b4084,
with an empty ``HOME``, then passed (7 passed, 0 failed), ``check-spares`` and its negative test among its flow
step.

What went unchecked
-------------------

- No metal-only change has been made with the spares, so the reach of 32 um and the budget of 100 ps rest on the
  derivation in doc/spec.rst, not on a routed change.
- The drc seeds ran on the GDS of spares-trial and of rel-b319ed7, both equal to the release's shape by shape (see
  The release run); only the release's own draw ran on rel-0af92e2's GDS itself.
- The assertions' flag is one for a whole simulation, so a simulation of several tiles judges all of them from the
  first tile's reset on.
- The power-up runs use test ``short`` alone, as in release 1.3.1.
