Release 1.5: the core reset mend, laid out and signed off
=========================================================

Release 1.5 carries the core reset mend of commit 761b5ba (runs/core_reset_mend.rst): ``ld_ready`` and
``out_valid`` fall at the edge at which the core reset acts, and a load beat taken up to that edge is written whole.
The flow gains the three mends that the first layout of that RTL needed (the fixed outline, a last clock pin slew
repair at global route, and a skew trim in the ECO stage) and one that the second needed (a clock gate counts as a
swappable cell in the ECO stage's port trim). The release is commit c0c8b2d. Its sign-off run is rel-a3042c8-b, ``make
signoff`` from a clean clone of a3042c8, whose RTL, constraints, flow and tests are c0c8b2d's (see The clean build);
its layout equals that of rel-a3042c8, a second clean build, and of rel-c0c8b2d, the first release run, which kept
rel-7efb9c0's stages up to detailed routing.

No ECO script or metal-only patch was written for the mend: the RTL change reaches the layout through a new layout run,
as every earlier release did, and the spare cells, placed since release 1.4, stay unused.

================= ===================================================================================================
run               what it was
================= ===================================================================================================
rel-7efb9c0       ``make signoff`` from a clean clone of 7efb9c0, 8 threads, with ``build/`` a link to an empty
                  folder; ``signoff run --release -j 4`` on its build, started once the views were written. Both
                  stopped once the release run had failed (see below)
eco-trial-2       the ECO stage of c0c8b2d on rel-7efb9c0's ``13_route.odb``, 4 threads, in a folder of its own
rel-c0c8b2d       the same clone, brought to c0c8b2d, and ``make signoff`` there: the stages up to detailed routing
                  were kept from rel-7efb9c0, and make ran again from the ECO stage, then every own check and the
                  sign-off command with ``--record``; ``signoff run --release -j 4`` on that build
rel-a3042c8       ``make signoff`` from a clean clone of a3042c8, 8 threads, with ``build/`` a link to an empty
                  folder; ``signoff run --release -j 4`` on its build, started once the views were written, and
                  ``make signoff`` once more in the unchanged clone (see The clean build)
rel-a3042c8-b     ``make signoff`` from a second clean clone of a3042c8, 8 threads, with ``build/`` a link to an
                  empty folder; ``signoff run --release -j 4 --out build/signoff/release`` on its build, started once
                  the views were written. The release
drc-seeds-7       the drc group alone with ten further seeds on rel-c0c8b2d's GDS, equal to rel-a3042c8's
================= ===================================================================================================

Between 7efb9c0 and c0c8b2d only ``flow/eco.tcl`` and the rule that copies the synthesis netlist (``flow/flow.mk``)
changed, so the kept stages are those that a clean clone of c0c8b2d would build. The clone's copy of the synthesis
netlist, written by 7efb9c0's rule with the older time, was given the synthesis database's time by hand (``touch -r``)
so that make would not send every stage round again; its content was unchanged. ``make -n layout`` then listed the ECO
stage and those after it, and no other.

The first layout of the mended flow
-----------------------------------

rel-7efb9c0 is the first layout with all three mends of runs/core_reset_mend.rst. The fixed outline gave the core of
RTL freeze at 52.02% utilization. The global route stage found no clock pin over 55 ps, on its first route or its last.
After detailed routing (0 router markers) the ECO stage read::

    14_eco_before: setup WNS -22.5 TNS -28.8 ps at SS, hold -1.9 ps at FF
    14_eco_before: clk arrival at 6106 register pins 257.6 to 343.5 ps, mean 297.7, spread 85.9
    14_eco port trim: 416 port registers of clk, worst 45.8 ps from their target, 268 outside their window
    14_eco skew trim: round 1 swapped 13 buffers, spread 80.7 ps
    14_eco skew trim: round 2 swapped 3 buffers, spread 77.9 ps
    14_eco: 0 port clock, 16 skew, 0 slew, 7 setup and 18 hold swaps; setup 4.3 ps, hold 3.0 ps

The own skew check passed at 77.9 ps at SS and 66.2 ps at FF, and the next own checks passed up to
``power-up-negative``. The ``--release`` run passed 24 groups and failed one::

    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.043251 ns (at most 0.04165),
          g_lane[0].u_lane/left_word[6]$_SDFF_PP0_/CLK at 0.3202, mean 0.277; 1 of 415 port registers over

Both runs were then stopped, during ``power-up-assert-negative`` and with the release run's drc, mutants, goals and
record groups unfinished; these did not run on this layout.

The port register and its clock gate
------------------------------------

``left_word[6]`` is a port register because it is the first flip-flop of chain 4, fed from ``scan_in[4]``, and it was
the latest sink of the whole tree. Its clock passes the lane's clock gate ``u_left_gate``, the buffer beside it, a
branch buffer 48 um away and a leaf, read on rel-7efb9c0's final database at SS::

    g_lane[0].u_lane/u_left_gate/u_cell  ICGx1_ASAP7_75t_R    arrival 217.0 ps
    clkbuf_drive_320_buffer              BUFx24_ASAP7_75t_SL  arrival 250.8 ps
    clkbuf_branch_316_buffer             BUFx4_ASAP7_75t_SL   arrival 308.6 ps
    clkbuf_leaf_306_buffer               BUFx4_ASAP7_75t_SL   arrival 343.0 ps

The port trim walks up a late register's clock path to the lowest buffer that has a faster flavour left. Every tree
buffer is SLVT, and the walk stopped at the clock gate, so the trim swapped nothing although it saw the register 45.8
ps from its target. The gate is the RVT cell that ``rtl/clock_gate.sv`` instantiates. Commit c0c8b2d lets the walk
swap a clock gate too (its flavours share one footprint and pin layout, as the buffers' do). On rel-7efb9c0's routed
database (eco-trial-2) the trim then swapped the gate to LVT and then to SLVT::

    14_eco port trim: round 1 swapped 1 buffers, worst 35.0 ps, 268 outside
    14_eco port trim: round 2 swapped 1 buffers, worst 34.2 ps, 267 outside
    14_eco skew trim: 6106 sinks of clk, spread 71.1 ps, limit 78.0 ps
    14_eco: 2 port clock, 0 skew, 0 slew, 4 setup and 3 hold swaps; setup 7.6 ps, hold 3.5 ps

The gate's registers were the latest of the tree, so the spread fell from 85.9 to 71.1 ps and the skew trim had nothing
to do: the SRAMs' clock leaves stay SLVT. The 267 port registers left outside their window are as many as the registers
on the load port bank's leaves, which are SLVT already and are held to 33 ps before the mean within 6 ps; the command
judges them against 41.65 ps. The stage's database at 8 threads in rel-c0c8b2d was byte-equal to eco-trial-2's at 4
threads (``cmp``).

The same commit copies the synthesis netlist with a new time. The copy kept the netlist's time, older than the
synthesis database's, so the netlist stayed out of date and a second make sent every stage round again.

The first release run
---------------------

``make signoff`` in rel-c0c8b2d ran the ECO stage, the final stage, the GDS and the views again (the ECO stage's
database equal to eco-trial-2's), then its 24 own checks, each with its bad input where it has one::

    PASS check-targets           core clock skew at slow 71.1 ps, at fast 62.9 ps, at most 80 ps;
                                 SLVT 13481 of 48247 cells (27.9%); starting utilization 52.02%
    PASS check-targets-negative  PASS scan-shift             PASS scan-shift-negative
    PASS scan-record-negative    PASS scan-restitch-guard-negative
    PASS four-state              PASS four-state-negative    PASS check-lef         PASS check-lef-negative
    PASS check-liberty           PASS check-liberty-negative PASS check-context     PASS check-context-negative
    PASS sync-random             PASS sync-random-negative   PASS size-hold         PASS size-hold-negative
    PASS bench-cases-negative    PASS check-spares           PASS check-spares-negative
    PASS power-up                PASS power-up-negative      PASS power-up-assert-negative

The sign-off command of ``make signoff`` (``-j 8 --record``) then gave ``SIGNOFF PASS attn_tile: 28 passed``, with
the same figures as below, and wrote them to runs/signoff.csv. ``make signoff`` ended without an error.

``signoff run signoff/attn_tile.toml --release -j 4`` on the build, started once the views were written::

    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk | 0.031426 ns (at most 0.04165),
              u_norm/u_buffer/g_entry[1].low_half[11]$_DFF_P_/CLK at 0.2451, mean 0.2765; 0 of 415 port registers over
          port_skew/func/FF/clk | 0.02667 ns (at most 0.04165),
              g_lane[0].u_lane/left_word[6]$_SDFF_PP0_/CLK at 0.211, mean 0.1844; 0 of 415 port registers over
          slew/func/TT | 49.226 ps (at most 60), g_lane[0].u_lane/u_acc/g_group[2].accumulator[331]$_DFF_P_/CLK
    PASS  slack        36 of 36 items passed
          setup/func/SS | 0.007553 ns, u_norm/acc_group[2]$_DFFE_PP_/QN to g_lane[0].u_lane/u_acc/read_value[77]$_DFF_P_/D
          hold/func/FF  | 0.002602 ns, scan_in[5] to g_lane[0].u_lane/u_mul/product_nan[12]$_DFF_P_/SI
          hold/func/SS  | 0.019124 ns
    PASS  gatesim      24 of 24 items passed   (12 tests on the synthesis and the final netlist, core_reset and
                                                ring_reset among them, each from seed1, seed2, seed3 and ones)
    PASS  goals        die_area_um2 29083 (at least 29082, at most 29083); bench_cycles 50247 (at most 52000)
    PASS  drc          0 judged markers, 26741 stock markers
    PASS  mutants      30 of 30 caught; control 18 of 20 caught
    figures: bench_cycles=50247 synth_cells=45439 die_area_um2=29083 core_area_um2=27616 cell_area_um2=6795.5
             wire_length_um=4.1262e+05 power_mw=56.13 period_ns=0.833 setup_slack_ns=0.007553
             hold_slack_ns=0.002602 timed_endpoints=26632 exceptions=22 excepted_endpoints=96 max_delays_ns=19.433
    SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hold figure at FF is the chain 5 head, ``product_nan[12]``, whose scan input comes from ``scan_in[5]`` with no
delay outside: its clock is late (the chains run from later- to earlier-clocked flip-flops), so its input needs the
hold delay that the ECO stage leaves at 2.6 ps. The load port bank, read by ``scripts/clock_arrivals.tcl`` on the
final database at SS, lies 14.6 to 23.7 ps before the mean (21.4 on average), and the SRAM bank 35.3 to 39.7 ps.

The picture ``runs/release_1_5_layout.png`` (and ``doc/attn_tile_layout.png``) is ``flow/layout_picture.py`` on the
run's GDS. ``make cell-report`` on the final database: 48,291 placed cells, of them 474 spare, 301 hold, 508 clock,
484 port, 325 scan enable and 700 repair cells; 45,439 cells from synthesis.

The clean build
---------------

rel-c0c8b2d kept rel-7efb9c0's stages up to detailed routing, so the run that the requirements name for sign-off, one
``make signoff`` from a clean checkout, was made again: rel-a3042c8 is ``make signoff`` from a clean clone of a3042c8,
the head of main, with ``build/`` a link to an empty folder, on 8 threads. Between c0c8b2d and a3042c8 only README.md
and files under doc/ and runs/ changed (``git diff --stat c0c8b2d a3042c8``), so the RTL, constraints, flow, tests and
sign-off configuration are the release's.

The layout, from synthesis to the hand-off views, took 1 h 42 min (detailed routing 53 min).
``scripts/compare_builds.sh`` found it equal to rel-c0c8b2d's build in all 37 files that it compares, the SPEF files
but for their ``*DATE`` line and the GDS files shape by shape::

    EQUAL flow/synth/attn_tile.v
    EQUAL flow/2_floorplan.odb ... flow/12_groute.odb       (19 files, every stage database and the chain lists)
    EQUAL flow/13_route.odb
    EQUAL flow/13_route.spef (but its *DATE line)
    EQUAL flow/14_eco.odb
    EQUAL flow/15_final.odb
    EQUAL flow/final/attn_tile.def, attn_tile.v
    EQUAL flow/final/attn_tile.gds (shape by shape, strmcmp)
    EQUAL views/attn_tile.gds (shape by shape), attn_tile.lef, attn_tile.v, the four Liberty views
    EQUAL views/attn_tile_SS.spef, attn_tile_FF.spef (but their *DATE line)
    37 files compared
    BUILDS EQUAL

``signoff run signoff/attn_tile.toml --release -j 4`` was started on the build once the views were written. It was
given no ``--out`` of its own, so it wrote to build/signoff/attn_tile, the folder of the sign-off command that ``make
signoff`` runs last. It gave ``SIGNOFF PASS attn_tile: 29 passed`` (not applicable: frozen, antenna, rebuilt, levels,
faults), every item and figure equal to rel-c0c8b2d's release run above to the last digit. ``make signoff`` meanwhile
passed all 24 own checks; its sign-off command then found the folder in use and stopped at once::

    SIGNOFF ERROR: another run is using .../rel-a3042c8/signoff/attn_tile; give another --out

and ``make signoff`` ended with an error. The release run's folder was moved aside and ``make signoff`` was run again
in the same clone, with no file changed (``git status`` clean, ``make -n layout``: nothing to be done). It rebuilt
nothing, ran the 24 own checks again, all passing with the figures of the first release run (core clock skew 71.1 ps at
SS and 62.9 ps at FF, SLVT 13,481 of 48,247 cells, starting utilization 52.02%, M7 reservation 800 of 2,347 tracks
with no shape on a band, views at most 0.835 ps optimistic against flat timing at SS), and its sign-off command gave::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles=50247 synth_cells=45439 die_area_um2=29083 core_area_um2=27616 cell_area_um2=6795.5
             wire_length_um=4.1262e+05 power_mw=56.13 period_ns=0.833 setup_slack_ns=0.007553
             hold_slack_ns=0.002602 timed_endpoints=26632 exceptions=22 excepted_endpoints=96 max_delays_ns=19.433

``make signoff`` ended without an error, and runs/signoff.csv came out unchanged.

rel-a3042c8-b is ``make signoff`` from a second clean clone of a3042c8, with ``build/`` a link to an empty folder, on
8 threads, started when rel-a3042c8's sign-off command had failed to start; its ``--release`` run was given its own
``--out``. The layout took 1 h 49 min, and ``scripts/compare_builds.sh`` found it equal to rel-a3042c8's in all 37
files (``BUILDS EQUAL``), so to rel-c0c8b2d's as well. ``make signoff`` ran through in one invocation, in 2 h 56
min, and ended without an error: all 24 own checks passed, with the figures above, and its sign-off command gave::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles=50247 synth_cells=45439 die_area_um2=29083 core_area_um2=27616 cell_area_um2=6795.5
             wire_length_um=4.1262e+05 power_mw=56.13 period_ns=0.833 setup_slack_ns=0.007553
             hold_slack_ns=0.002602 timed_endpoints=26632 exceptions=22 excepted_endpoints=96 max_delays_ns=19.433

``signoff run signoff/attn_tile.toml --release -j 4 --out build/signoff/release`` on the build gave ``SIGNOFF PASS
attn_tile: 29 passed`` (not applicable: frozen, antenna, rebuilt, levels, faults). Every item of its report is equal
to that of rel-a3042c8's release run, text for text, and so is every figure but the RTL simulation's run time.

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are those of rel-0af92e2 (runs/release_1_4.rst), release 1.5's those of rel-a3042c8-b, equal
to rel-c0c8b2d's. Power is the sign-off command's at TT over the workload, and rests on the SRAMs' stated 3 mW: an
estimate.

=================================== ============================= =============================
figure                              release 1.4 (rel-0af92e2)     release 1.5 (rel-a3042c8-b)
=================================== ============================= =============================
cells from synthesis                45,351                        45,439
synthesized cell area               5,934.0 um2                   5,939.0 um2
starting utilization                52.00%                        52.02%
placed cells                        48,246                        48,291
hold, clock, repair cells           346, 510, 692                 301, 508, 700
cell area                           6,792.0 um2                   6,795.5 um2
utilization                         55.7%                         55.8%
setup at SS                         +4.3 ps                       +7.6 ps
hold at FF, at SS                   +5.3 ps, +10.5 ps             +2.6 ps, +19.1 ps
skew by the own check, SS and FF    78.7 ps, 55.4 ps              71.1 ps, 62.9 ps
port skew (limit 41.65 ps)          36.5 ps                       31.4 ps
load port bank before the mean, SS  9.7 to 20.7 ps                14.6 to 23.7 ps
worst signal slew at SS             314.5 ps                      293.0 ps
clock slew at TT (limit 60 ps)      57.9 ps                       49.2 ps
SLVT share                          28.1%                         27.9%
IR drop, VDD and VSS                1.23%, 0.90%                  1.18%, 0.91%
wire length                         412,086 um                    412,620 um
leakage power                       0.972 mW                      0.972 mW
clock power                         3.18 mW                       3.19 mW
total power                         56.08 mW                      56.13 mW
=================================== ============================= =============================

The die and the core are the same (29,082.6 and 27,616.0 um2), and so are the scan chains' lengths (759 on chains 0
to 6, 755 on chain 7, 66 on chain 8) and the spare clusters.

The drc group over the die
--------------------------

The drc group checks 64 of the die's 320 windows of 10 um a run, and ``--seed`` draws others. The new placement and
routing make release 1.4's coverage of all 320 windows void for this GDS. On rel-c0c8b2d's build the group was run again
alone with seeds in release 1.4's greedy order (``--only drc --seed N -j 2``, each with its own ``--out``): twelve
(drc-seeds-6, six side by side at a time), then ten more (drc-seeds-7, two side by side, while rel-a3042c8 was built).
rel-c0c8b2d's GDS equals rel-a3042c8's shape by shape (The clean build), so the windows hold for the release's GDS.
Every run passed with no judged marker. ``scripts/drc_windows.py`` over the complete runs, the release's draw of
``make signoff`` first::

    run                  verdict   judged   stock  windows  new  union
    attn_tile            pass           0   26741       64   64     64
    release              pass           0   26741       64    0     64
    drc_seed_1           pass           0   24695       64   39    103
    drc_seed_13          pass           0   25457       64   35    138
    drc_seed_46          pass           0   25827       64   12    150
    drc_seed_65          pass           0   26247       64   18    168
    drc_seed_24          pass           0   26812       64   10    178
    drc_seed_19          pass           0   26630       64    6    184
    drc_seed_75          pass           0   24679       64    7    191
    drc_seed_47          pass           0   25598       64    6    197
    drc_seed_149         pass           0   24582       64    6    203
    drc_seed_158         pass           0   26181       64    4    207
    drc_seed_7           pass           0   25930       64    4    211
    drc_seed_128         pass           0   25722       64    5    216
    drc_seed_130         pass           0   25536       64    4    220
    drc_seed_45          pass           0   26125       64    5    225
    drc_seed_145         pass           0   25304       64    4    229
    drc_seed_111         pass           0   25729       64    4    233
    drc_seed_41          pass           0   27989       64    3    236
    drc_seed_2           pass           0   26253       64    3    239
    drc_seed_10          pass           0   24484       64    3    242
    drc_seed_50          pass           0   25947       64    2    244
    drc_seed_78          pass           0   25755       64    3    247
    drc_seed_93          pass           0   26335       64    1    248
    union 248 of 320
      19  #..##..#########
      18  ##.#..##########
      17  #####..#########
      16  ##.#############
      15  ##.#......######
      14  ##.#####.#######
      13  ####.###########
      12  ##.#.##..#######
      11  ##.####.########
      10  ################
       9  ################
       8  #.#####.########
       7  ##.#..#.########
       6  ##.#..#...######
       5  ##.#.##..#######
       4  ##.#..#...######
       3  ##.#.###..######
       2  ##.#..#..#######
       1  ##.#..#...####..
       0  .#...##..#####.#

The 72 windows left unchecked lie in columns 0 to 9 (the load strip, the two rows of SRAMs and the logic beside them),
but for three at the die's south-east corner (columns 14 and 15 of rows 0 and 1).

What went unchecked
-------------------

- The drc group has checked 248 of the 320 windows of the release's GDS (the release's own draw and 22 seeds); the
  other 72 have been through the deck only on earlier releases' GDS files, whose placement and routing differ.
- On rel-7efb9c0, ``power-up-assert-negative``, the sign-off command of ``make signoff`` and the drc, mutants, goals
  and record groups of the ``--release`` run did not finish, since its layout was replaced.
