Release history
===============

Release 1.5 (commit c0c8b2d, run rel-a3042c8-b) is signed off. It carries the core reset mend of commit 761b5ba and
the four flow mends that its layouts needed (runs/core_reset_mend.rst, runs/release_1_5.rst). Releases 1.4 (commit
0af92e2), 1.3.1 (commit 6b92099), 1.3 (commit 22b04c4), 1.2.1 (commit 65b71f6), 1.2 (commit 15b8a6c) and 1.1 (commit
442d859) stay signed off as they were released, and release 1.0 (commit 648bae8) was handed over as not signed off.
The RTL is frozen at commit c9918b8 but for the assertions' gate of commit 0af92e2 and the core reset mend of commit
761b5ba (section RTL freeze).

The earlier runs stand as they were recorded:

- release-1.1 of commit 1750f7c, SIGNOFF FAIL on one pin's slew (runs/release_1_1.rst)
- closure-pass-6, SIGNOFF PASS from a build made in three steps in one clone (runs/closure_pass_3.rst)
- rel-bf02f6c, the first attempt at release 1.3, SIGNOFF FAIL on setup and gate-level simulation
  (runs/release_1_3.rst)
- rel-fca595c, the first run of release 1.4, one own check's bad input not built (runs/release_1_4.rst)
- rel-b319ed7, release 1.4's spare cells without the assertions' gate, SIGNOFF PASS; the layout of rel-0af92e2 is
  equal to it (runs/release_1_4.rst)
- rel-761b5ba, the first layout of the core reset mend, SIGNOFF FAIL on clock pin slew and die area, and over the own
  skew limit (runs/core_reset_mend.rst)
- rel-7efb9c0, the first layout of the mended flow, SIGNOFF FAIL in the ``--release`` run on one port register's
  skew (runs/release_1_5.rst)
- rel-c0c8b2d, release 1.5's first release run, SIGNOFF PASS from a build made in two steps in one clone; its build
  equals rel-a3042c8-b's (runs/release_1_5.rst)
- rel-a3042c8, a clean build of a3042c8, equal to rel-a3042c8-b's; SIGNOFF PASS on ``make signoff``'s second
  invocation, since in the first the ``--release`` run held the sign-off command's folder (runs/release_1_5.rst)

Release 1.5
-----------

Release 1.5 is commit c0c8b2d (run rel-a3042c8-b), signed off. Its RTL is that of commit 761b5ba: ``ld_ready`` and
``out_valid`` fall at the edge at which the core reset acts, and a load beat taken up to that edge is written whole,
both words of a Q beat included. The testbench of the specification's lock judges the ports from the fourth edge that
samples ``rst_n`` low and passes on the RTL and on both netlists with no pending row. The flow fixes the core at the
outline of RTL freeze, repairs clock pin slews once more at the end of global route, slows the earliest clock sinks in
the ECO stage when their spread passes 78 ps, and lets the ECO stage's port trim swap a clock gate.

``make signoff`` of rel-a3042c8-b, from a clean clone of a3042c8 with ``build/`` a link to an empty folder, on 8
threads, ended without an error: all 24 own checks passed and the sign-off command gave SIGNOFF PASS (28 groups
passed). ``signoff run signoff/attn_tile.toml --release`` on that build gave SIGNOFF PASS (29 groups passed). Commit
a3042c8 differs from c0c8b2d only in README.md, doc/ and runs/. ``scripts/compare_builds.sh`` finds the build equal,
in all 37 files that it compares, to rel-a3042c8, a second clean build of a3042c8, and to rel-c0c8b2d, the first
release run, whose stages up to detailed routing came from a clean build of 7efb9c0. The drc group has checked
248 of the 320 windows of the GDS, over the release's draw and 22 seeds, with no judged marker.

Against release 1.4 (runs/release_1_5.rst): setup +4.3 to +7.6 ps at SS, hold at FF +5.3 to +2.6 ps, own skew 78.7 to
71.1 ps at SS, port skew 36.5 to 31.4 ps, worst signal slew 314.5 to 293.0 ps, clock pin slew 57.9 to 49.2 ps at TT,
placed cells 48,246 to 48,291, total power 56.08 to 56.13 mW at TT (estimates).

Release 1.4
-----------

Release 1.4 is commit 0af92e2 (run rel-0af92e2), signed off. It adds 474 spare cells for metal-only changes in 21
clusters on a grid of at most 32 um over every standard-cell region, planned from the floorplan and the tile's control
logic (doc/spec.rst, Spare cells): inverters, NAND, NOR, AOI, OAI, AO22, XOR, XNOR, buffers and the chains' scan
flip-flop, all LVT, with their own tie cells. A stage after scan stitching places them (flow/spares.tcl), and ``make
check-spares`` holds the final database to the plan. Every target of release 1.3 held (runs/release_1_4.rst, which
sets the two releases side by side). The RTL's assertions are judged once the core domain's reset has acted, through a
flag that only assertions read and write (rtl/attn_checks_pkg.sv), so ``make power-up`` runs with them compiled in;
synthesis gives the same netlist as release 1.3's, byte for byte.

``make signoff`` of rel-0af92e2, from a clean clone with ``build/`` a link to an empty folder on 8 threads, ended
without an error: all 24 own checks passed and the sign-off command gave SIGNOFF PASS (28 groups passed). ``signoff run
signoff/attn_tile.toml --release`` on that build gave SIGNOFF PASS (29 groups passed). ``scripts/compare_builds.sh``
found the build equal in all 37 files that it compares to a second clean build of 0af92e2 (rel-0af92e2-b), and to
rel-b319ed7, the clean build of the commit that carried the spare cells without the assertions' gate. The drc group
has been through all 320 windows of the GDS, over 65 complete runs (the release's own draw and 63 further seeds, on
GDS files equal to the release's shape by shape), each passing with no judged marker.

Release 1.3.1
-------------

Release 1.3.1 is commit 6b92099 (run rel-6b92099), signed off. It keeps the layout of release 1.3 (commit 22b04c4)
and corrects the testbench, which judged the core ports at power-up one edge before the reset had cleared them. The
port checks of the first reset start at the fifth edge that samples ``rst_n`` low, and every later reset is judged as
before. Two own checks hold the window (``make power-up`` and ``make power-up-negative``), and the interface and
integration documents say what the ports show at power-up. From 1,000 random initial states the command's gate-level
benches of release 1.3 failed 35 times on the synthesis netlist and 51 times on the final one, and the corrected bench
failed on none of them (runs/release_1_3_1.rst).

``make signoff`` of rel-6b92099, from a clean clone with ``build/`` a link to an empty folder on 8 threads, exited 0:
all 21 own checks passed and the sign-off command gave SIGNOFF PASS (28 groups passed). ``signoff run
signoff/attn_tile.toml --release`` on that build gave SIGNOFF PASS (29 groups passed). ``scripts/compare_builds.sh``
found the build equal to a clean build of 22b04c4 in all 35 files that it compares. The drc group has been through
all 320 windows of its GDS, with no judged marker, over 55 complete runs (the release's own draw and 53 further
seeds).

Release 1.3
-----------

Release 1.3 is commit 22b04c4, run rel-22b04c4. ``make signoff`` ran from a clean clone with ``build/`` a symbolic link
to an empty folder, on 8 threads, and exited 0 in 1 h 09 min. Every one of its 19 own checks passed with its bad input,
and the sign-off command gave SIGNOFF PASS (28 groups passed). ``signoff run signoff/attn_tile.toml --release`` on that
build gave SIGNOFF PASS (29 groups passed). The release is signed off.

A second build of 22b04c4 from another clean clone, begun while the first was routing, was equal to it in all 35 files
that scripts/compare_builds.sh compares. These are every database, the netlists, the SPEF files (but their date lines),
the GDS (shape by shape), the abstract and the four Liberty views. That build's own sign-off run, after its 19 own
checks passed, stopped on a full disk and gave no verdict.

Release 1.3 rebuilds the ``clk`` tree from the floorplan and meets every target of its job. The changes from release
1.2.1 (commit 65b71f6) all come after placement (doc/spec.rst, sections Clock tree, Load port registers and Timing
budgets):

- ``flow/clock_tree.tcl`` builds the ``clk`` tree by query from the floorplan in place of the stock tree and its series
  balancing. It builds a trunk from the north pin, quadrants, regions, a bank for each clock gate or group of free
  registers, and branches and leaves sized by their load, with every buffer at SLVT. The trunk and region nets are
  routed wide on M5 to M7 (120 and 160 nm), and their cells are fixed once legalised.
- The 267 load port registers and the six SRAMs form two early banks, trimmed towards 33 ps before the mean at SS on
  the global route (31.9 and 34.3 ps there in rel-22b04c4, 16 to 27 and 35 to 41 ps once routed), so that the load
  inputs and the SRAMs' write data need less hold delay.
- Only the early tail of the common tree is trimmed, by threshold voltage.
- Hold repair starts with the RVT delay cells (HB4xp67), then uses BUFx2 for the rest.
- The ECO stage holds the load port bank towards its offset, and runs eight setup passes.
- ``make clock-picture`` draws the tree. ``make cell-report`` lists clock and hold cells by master and counts the strip
  west of the SRAMs.

The figures of the two releases against the targets of the job (runs/release_1_3.rst):

=================================== ========================= ================================= =====================
figure                              rel-15b8a6c (release 1.2) rel-22b04c4 (release 1.3)         target of the job
=================================== ========================= ================================= =====================
clock buffers and inverters         1,401                     487                               at most 800: met
clock power at TT                   5.01 mW                   3.02 mW (total 57.91 to 55.88 mW) at most 4.25 mW: met
mean ``clk`` arrival at SS          338.5 ps                  292.8 ps                          at most 300 ps: met
hold cells in the west strip        1,311                     300                               at most 400: met
placed cells                        50,156                    47,754                            not above 50,156: met
skew, own check at SS / FF          58.6 / 56.6 ps            78.7 / 59.8 ps                    within 80 ps: met
setup at SS, hold at FF (sign-off)  +4.4, +3.6 ps             +3.3, +3.7 ps                     met
=================================== ========================= ================================= =====================

The first attempt (commit bf02f6c, run rel-bf02f6c) failed sign-off on setup (-1.5 ps) and on gate-level simulation
from one random initial state, and missed the mean-arrival (307.6 ps) and west-strip (805) targets. The gate-level
failure comes from the power-up state, not from the tree, and is listed among the open items in README.md. The second
attempt's first candidate, commit e92bf48, was stopped in detailed routing, where a trunk at twice the minimum width
broke the kit's width table (runs/release_1_3.rst).

Release 1.2.1
-------------

Release 1.2.1 is commit 65b71f6, run rel-65b71f6. ``make signoff`` ran from a clean clone with ``build/`` a symbolic
link to an empty folder, in 1 h 43 min on 8 threads (detailed route 47 min). It is signed off, with SIGNOFF PASS in
``make signoff`` (28 groups, 19 own checks), and ``signoff run signoff/attn_tile.toml --release`` on that build gave
SIGNOFF PASS (29 groups passed).

Its layout equals that of release 1.2. scripts/compare_builds.sh found every database, netlist, SPEF (but its date
line), the GDS (shape by shape) and the abstract of an earlier build of the same flow (rel-c2e6048) equal to those of
rel-15b8a6c. Only the Liberty views differ, whose files are new. The databases of rel-65b71f6 equal those of
rel-c2e6048. The first run, rel-c2e6048, passed every own check and failed sign-off on lock alone, because c2e6048 had
edited a locked test input. Commit 65b71f6 restored it (runs/release_1_2_1.rst).

The changes from release 1.2 (commit 15b8a6c) are these:

- The Liberty views are written by ``flow/view_arcs.tcl`` and ``flow/write_views.py``. There is a late and an early
  view of each corner (``attn_tile_SS_late.lib``, ``attn_tile_SS_early.lib``, and the same at FF), with the SDC's
  derates, the latest and the earliest clock to output, and setup and hold as tables over the input transition, each
  value the worse of the functional and the shift mode. The views of ``write_timing_model``, which set the derates
  aside, are no longer handed off (doc/integration.rst, section Timing views).
- ``make check-liberty`` holds every arc of the four views to derated flat timing within 0.5 ps either way.
  ``make check-context`` times two tiles joined by the ring and the scan chains, flat and on the views, and fails where
  the views read a joining path better than flat timing by over 1 ps. Both fail on the views of release 1.2.
- ``make scan-restitch-guard-negative`` shows the restitch stage's guard against nets of one pin failing on a tie
  cell's net left with one pin.

The drc group checks 64 of the die's 320 windows a run and draws windows where cells are dense far more often than
those over the SRAMs. It was run with seeds 1 to 684 on the release 1.2 layout, whose GDS rel-c2e6048 equals. The runs
were started several at a time, and stopped once their draw held no window not yet checked. Every one of the 320
windows has been through the deck, and every run that went to its end passed with no judged marker. The table of
runs/release_1_2_1.rst lists 107 such runs, and the last four windows (over the SRAM columns) came from seeds 291, 296,
370 and 382. Seeds 272 and 291 to 684 ran on a new build of 65b71f6 to its GDS, on which seed 272 gave the same
windows and marker count as on the first build. Release 1.3's GDS differs from release 1.2's and has been through the
drc group only in its own sign-off runs (64 windows each).

Release 1.2
-----------

Release 1.2 is commit 15b8a6c, run rel-15b8a6c. ``make signoff`` ran from a clean clone with ``build/`` a symbolic link
to an empty folder, in 1 h 28 min on 8 threads (detailed route 41 min). It is signed off, with SIGNOFF PASS in
``make signoff`` (28 groups, 16 own checks), and ``signoff run signoff/attn_tile.toml --release`` on that build gave
SIGNOFF PASS (29 groups passed). The drc group, run again with seeds 1 to 4, passed each time. The five draws checked
155 of the die's 320 windows (runs/release_1_2.rst lists which). A second build of 15b8a6c from a clean clone
(rel-15b8a6c-b) was equal to it at every stage, the new stage and ``scan_chains.txt`` included.

The changes from release 1.1 (commit 442d859) are these:

- The clock tree stage ends at the built and balanced tree (``11_tree.odb``). A new stage, flow/scan_restitch.tcl,
  stitches every scan chain again on that tree, so that on each link the launching flip-flop is clocked no earlier
  than the capturing one within 4 ps (doc/spec.rst, section Scan chain order). The chains' lengths, ports and port
  buffers are unchanged. The hold and setup repair follows in flow/cts_repair.tcl.
- ``scan_chains.txt`` comes from that stage, and the scan shift check compares it with the final netlist flip-flop by
  flip-flop (new own check ``scan-record-negative``).
- The pending list is tb/pending, the one that the lock allows.

Against release 1.1 (runs/release_1_2.rst):

====================================== ================= =================
figure                                 release 1.1       release 1.2
====================================== ================= =================
hold buffers                           4,650             1,840
hold buffers on scan links             2,881             58
placed cells                           53,006            50,156
power at TT                            58.04 mW          57.91 mW
leakage                                0.964 mW          0.966 mW
setup at SS                            +3.2 ps           +4.4 ps
hold at FF                             +3.1 ps           +3.6 ps
skew by the command                    53.8 ps           49.1 ps
wire length                            428,167 um        430,278 um
====================================== ================= =================

Of the power change, the buffers account for -0.21 mW and the clock for +0.06 mW.

Release 1.1
-----------

Release 1.1 is commit 442d859, run rel-442d859 (runs/release_1_1.rst), with setup +3.2 ps at SS, hold +3.1 ps at FF,
53,006 placed cells and 58.0 mW at TT. ``make signoff`` ran from a clean clone with ``build/`` a symbolic link to an
empty folder, in 1 h 42 min on 8 threads (detailed route 51 min). It is signed off, with SIGNOFF PASS in
``make signoff`` (28 groups, 15 own checks), and ``signoff run signoff/attn_tile.toml --release`` on that build gave
SIGNOFF PASS (29 groups passed). The drc group, run again with four other seeds, passed each time. The five draws
checked 155 of the die's 320 windows (runs/release_1_1.rst lists which).

A second build of 442d859 from a clean clone (rel-442d859-b) was equal to it at every stage, with byte-equal
databases, netlists and Liberty views, SPEF equal but its date line, and GDS equal shape by shape
(runs/release_1_1.rst).

The changes from release 1.0 (commit 648bae8) are these:

- The ECO stage trims the clock of port registers far from the mean arrival, and keeps 8 ps of hold at SS too.
- The global route stage repairs slew and capacitance at the start of each of three timing rounds, setup once more
  after them, and then slew and capacitance again on the final routes (commit 8a1080a). The first clean run of the
  release flow without that last pass (release-1.1, commit 1750f7c) failed sign-off on one pin's slew, detoured by
  the last incremental route.
- The own checks that patch the ring node run with ``build/`` a symbolic link.
- The flow repeats. Every openroad stage runs with address randomization off, and the mirroring of the placement and
  of the tree runs in a process of its own. Two builds of 1750f7c from clean clones gave byte-equal databases at every
  stage, and equal netlists, parasitics (but their date lines), views and GDS (runs/release_1_1.rst).
- Every stage reads its port budgets on the parasitics that it times on, so the flow's port timing matches sign-off's.
  Ring input hold at FF read +4.3 ps in the flow and +4.6 ps by the command in release-1.1, where the flow before
  commit 58399fe read it about 6 ps worse than the command.
- The ECO stage's figures come from a path search.

Release 1.0
-----------

Release 1.0 is the closure pass, the layout of commit 648bae8 from a fresh clone, recorded at commit 733d93e.
``signoff run signoff/attn_tile.toml --release`` on that build gave SIGNOFF FAIL (28 groups passed). The clocks group
failed on the port skew of four load port registers, 43.1 ps from the mean clock arrival against 41.65 ps, so release
1.0 was handed over as not signed off. The verdict and the run's lines are in runs/closure_pass.rst. The ECO stage's
port register trim closed that item from commit 7f9e9bd on (runs/closure_pass_3.rst).

RTL freeze
----------

The RTL is frozen at commit c9918b8, the RTL of the first full pass. From there an RTL change needs a reason from a
report, a review or a failing test. The first change since is commit 0af92e2, whose reason is the failing power-up test
of release 1.3.1 (runs/release_1_3_1.rst): every assertion is judged once the core domain's reset has acted, through a
flag that only assertions read and write, and synthesis gives the same netlist as from c9918b8, byte for byte. The
second is commit 761b5ba, whose reason is the testbench of the specification's lock failing runs ``core_reset`` and
``ring_reset`` on release 1.4's RTL: the port handshake registers are cleared one edge earlier, at the edge at which the
core reset acts, and a load beat taken up to it is written whole (runs/core_reset_mend.rst). It changes the netlist, and
the floorplan stage keeps the frozen outline for it. At 52%
starting utilization the outline is a die of 150.228 x 193.590 um (29,082.6 um2) around a core of 145.908 x 189.270 um
(27,616.0 um2).
