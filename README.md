# Merced-ATTN attention tile

`attn_tile` computes one head of softmax(Q K^T / 8) V with a head dimension of 64, for up to 128 query rows against
up to 128 keys, in FP8 E4M3 with BF16 results. It is one of 24 tiles of an encoder inference accelerator, hardened as a
flat ASAP7 macro with six 256 x 128 SRAMs and clocked at 1.2 GHz (833 ps at SS, 0.63 V, 100 C, 5% OCV). The tile is
built with one lane (`LANES` = 1), the nearest to its planned size; see doc/spec.rst, section Sizing.

![routed attn_tile](doc/attn_tile_layout.png)

The routed tile of run rel-22b04c4 (layout of commit 22b04c4, release 1.3, from a clean clone): signal wires on M2
(blue), M3 (green), M4 (red), M5 (orange), M6 (purple) and M7 (teal), and the six SRAMs (brown) in two rows at the
west with their pins facing east. No M7 shape lies on the bands of tracks kept for the chip's buses; the supply straps
on M8 and M9 are not drawn. Picture made by `flow/layout_picture.py` (the recipe of `make layout-picture`) from the
run's GDS.

**Status: release 1.3 is signed off (SIGNOFF PASS).** `make signoff` of run rel-22b04c4, from a clean clone of commit
22b04c4 with `build/` a symbolic link to an empty folder, on 8 threads, exited 0 in 1 h 09 min: every one of the 19 own
checks passed with its bad input, and the sign-off command gave **SIGNOFF PASS** (28 groups passed). `signoff run
signoff/attn_tile.toml --release` on that build gave **SIGNOFF PASS** (29 groups passed). A second build of 22b04c4 from
another clean clone was equal to it in all 35 files that `scripts/compare_builds.sh` compares. Release 1.3 rebuilds the
`clk` tree from the floorplan and meets every target of its job: 487 clock buffers and inverters (1,401 in release 1.2),
3.02 mW of clock power (5.01 mW), a mean clock arrival of 292.8 ps at SS (338.5 ps), 300 hold cells in the strip west of
the SRAMs (1,311) and 47,754 placed cells (50,156) (runs/release_1_3.rst). Releases 1.2.1 (commit 65b71f6), 1.2 (commit
15b8a6c) and 1.1 (commit 442d859) stay signed off as they were released (below). The RTL is frozen at commit c9918b8.
The commits after 22b04c4 add records and report scripts only.

The earlier runs stand as they were recorded: release-1.1 of commit 1750f7c (SIGNOFF FAIL on one pin's slew,
runs/release_1_1.rst), closure-pass-6 (SIGNOFF PASS from a build made in three steps in one clone,
runs/closure_pass_3.rst), and the first attempt at release 1.3, rel-bf02f6c (SIGNOFF FAIL on setup and gate-level
simulation, runs/release_1_3.rst).

## Targets and results

Figures from run rel-22b04c4 (runs/release_1_3.rst): the layout of commit 22b04c4 from a clean clone, and the
sign-off command's run inside its `make signoff`, unless the row names another source. Timing through the SRAMs,
power and IR drop rest on the SRAMs' typical-only views and stated 3 mW, and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 833 ps, 25 ps uncertainty, 5% OCV | +3.3 ps (sign-off); +20.2 ps at global route, +3.3 ps after routing, no setup swap needed by the ECO stage | rel-22b04c4 |
| hold at FF, 8 ps uncertainty | no negative slack | +3.7 ps at FF, +9.8 ps at SS (sign-off); the flow read +0.8 ps at FF after routing and +3.7 ps after the ECO stage's five hold swaps | rel-22b04c4 |
| ring clock | 4.0 ns, asynchronous | met in the slack figures above; crossings check passes | rel-22b04c4 |
| port budgets | load 400 ps, output 375 ps, ring 1.6 ns | budgets as specified (sdc check passes); port registers within 36.1 ps of the mean clock arrival (the command's limit 41.65 ps) | rel-22b04c4 |
| core-domain skew | 80 ps | 78.7 ps at SS, 59.8 ps at FF (own check on extracted parasitics); 71.4 ps by the command | rel-22b04c4 |
| clock and signal slew | 60 ps on clock pins at TT; Liberty's limits | clock pins at most 54.6 ps; signal pins at most 299.4 ps against 320 ps at SS, none over | rel-22b04c4 |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; scan shift simulation passes through all nine chains, which match `scan_chains.txt` flip-flop by flip-flop | rel-22b04c4 |
| starting utilization, aspect | 52%, at most 1.3 | 52.00% of a 145.908 x 189.270 um core, aspect 1.2972; die 29,083 um2 | rel-22b04c4 |
| SLVT share | at most 35% of cells | 13,528 of 47,752 cells (28.3%), not counting tap, fill and decap cells (own check) | rel-22b04c4 |
| M7 reservation | a third of the M7 tracks | 800 of 2,347 tracks in 25 bands; no routed or supply shape on a band (own check, 1,914 M7 shapes) | rel-22b04c4 |
| static IR drop | 3% per rail, 3 mW per SRAM | 1.22% on VDD, 0.90% on VSS, fed over the M9 pins; 55.9 mW over the workload at TT, the command's power corner (estimates) | rel-22b04c4 |
| routing, DRC, LVS | no marker | 0 router markers; DRC passes outside the rules that stock blocks break, with the deck run on 64 of the 320 windows; LVS passes. The drc group's runs over the whole die, all 320 windows passing, were made on release 1.2's GDS (Release 1.2.1 below) | rel-22b04c4 |
| timing abstracts at both corners | views that the chip can sign off against | late and early views at SS and FF, with the derates: every arc within -0.38 to +0.34 ps of derated flat timing (own check); two joined tiles on the views at most 0.86 ps better than flat on any joining path (own check, 1 ps allowed) | rel-22b04c4 |
| size | about 51,000 placed cells | 47,754 placed cells (46,796 after placement; 360 hold cells, 29 of them on scan links, 487 clock cells, 484 port buffers, 328 scan enable buffers, 686 repair buffers), 45,351 from synthesis | rel-22b04c4 |
| throughput, 64 x 64 head | 52,000 cycles at one lane | 50,247 cycles (bench workload run) | rel-22b04c4 |
| results | bit-exact against the reference model | bench and gate-level runs pass; coverage and mutants pass | rel-22b04c4 |

## Release 1.3

Release 1.3 is commit 22b04c4, run rel-22b04c4: `make signoff` from a clean clone with `build/` a symbolic link to an
empty folder, in 1 h 09 min on 8 threads. It is **signed off**: SIGNOFF PASS in `make signoff` (28 groups, 19 own
checks), and `signoff run signoff/attn_tile.toml --release` on that build gave **SIGNOFF PASS** (29 groups passed). A
second build of 22b04c4 from another clean clone, begun while the first was routing, was equal to it in all 35 files
that `scripts/compare_builds.sh` compares: every database, the netlists, the SPEF files (but their date lines), the GDS
(shape by shape), the abstract and the four Liberty views. That build's own sign-off run, after its 19 own checks
passed, stopped on a full disk and gave no verdict.

What changed from release 1.2.1 (commit 65b71f6), all after placement (doc/spec.rst, Clock tree, Load port registers
and Timing budgets):
- `flow/clock_tree.tcl` builds the `clk` tree by query from the floorplan in place of the stock tree and its series
  balancing: a trunk from the north pin, quadrants, regions, a bank for each clock gate or group of free registers,
  branches and leaves sized by their load, every buffer at SLVT; the trunk and region nets are routed wide on M5 to
  M7 (120 and 160 nm), and their cells are fixed once legalised;
- the 267 load port registers and the six SRAMs form two early banks, trimmed towards 33 ps before the mean at SS on
  the global route (31.9 and 34.3 ps there in rel-22b04c4; 16 to 27 and 35 to 41 ps once routed), so that the load
  inputs and the SRAMs' write data need less hold delay;
- only the early tail of the common tree is trimmed, by threshold voltage;
- hold repair starts with the RVT delay cells (HB4xp67), then uses BUFx2 for the rest;
- the ECO stage holds the load port bank towards its offset, and runs eight setup passes;
- `make clock-picture` draws the tree; `make cell-report` lists clock and hold cells by master and counts the strip
  west of the SRAMs.

| figure | rel-15b8a6c (release 1.2) | rel-22b04c4 (release 1.3) | target of the job |
|---|---|---|---|
| clock buffers and inverters | 1,401 | 487 | at most 800: met |
| clock power at TT | 5.01 mW | 3.02 mW (total 57.91 to 55.88 mW) | at most 4.25 mW: met |
| mean `clk` arrival at SS | 338.5 ps | 292.8 ps | at most 300 ps: met |
| hold cells in the west strip | 1,311 | 300 | at most 400: met |
| placed cells | 50,156 | 47,754 | not above 50,156: met |
| skew, own check at SS / FF | 58.6 / 56.6 ps | 78.7 / 59.8 ps | within 80 ps: met |
| setup at SS, hold at FF (sign-off) | +4.4, +3.6 ps | +3.3, +3.7 ps | met |

The first attempt (commit bf02f6c, run rel-bf02f6c) failed sign-off on setup (-1.5 ps) and on gate-level simulation
from one random initial state, and missed the mean-arrival (307.6 ps) and west-strip (805) targets. The gate-level
failure comes from the power-up state, not from the tree: it is listed under Open items. The second attempt's first
candidate, commit e92bf48, was stopped in detailed routing, where a trunk at twice the minimum width broke the kit's
width table (runs/release_1_3.rst).

## Release 1.2.1

Release 1.2.1 is commit 65b71f6, run rel-65b71f6: `make signoff` from a clean clone with `build/` a symbolic link to an
empty folder, in 1 h 43 min on 8 threads (detailed route 47 min). It is **signed off**: SIGNOFF PASS in `make signoff`
(28 groups, 19 own checks), and `signoff run signoff/attn_tile.toml --release` on that build gave SIGNOFF PASS (29
groups passed). Its layout equals that of release 1.2: `scripts/compare_builds.sh` found every database, netlist, SPEF
(but its date line), the GDS (shape by shape) and the abstract of an earlier build of the same flow (rel-c2e6048) equal
to those of rel-15b8a6c, and only the Liberty views differ, whose files are new; rel-65b71f6's databases equal
rel-c2e6048's. The first run, rel-c2e6048, passed every own check and failed sign-off on lock alone, because c2e6048 had
edited a locked test input; 65b71f6 restored it (runs/release_1_2_1.rst).

What changed from release 1.2 (commit 15b8a6c):
- the Liberty views are written by `flow/view_arcs.tcl` and `flow/write_views.py`: a late and an early view of each
  corner (`attn_tile_SS_late.lib`, `attn_tile_SS_early.lib`, and the same at FF), with the SDC's derates, the latest
  and the earliest clock to output, setup and hold as tables over the input transition, and each value the worse of
  the functional and the shift mode; `write_timing_model`'s views, which set the derates aside, are no longer handed
  off (doc/integration.rst, Timing views);
- `make check-liberty` holds every arc of the four views to derated flat timing within 0.5 ps either way, and
  `make check-context` times two tiles joined by the ring and the scan chains, flat and on the views, and fails where
  the views read a joining path better than flat timing by over 1 ps; both fail on the views of release 1.2;
- `make scan-restitch-guard-negative` shows the restitch stage's guard against nets of one pin failing on a tie
  cell's net left with one pin.

The drc group checks 64 of the die's 320 windows a run and draws windows where cells are dense far more often than
those over the SRAMs. With seeds 1 to 684 on the release 1.2 layout, whose GDS rel-c2e6048 equals (runs started several
at a time, and stopped once their draw held no window not yet checked), **every one of the 320 windows has been
through the deck**, and every run that went to its end passed with no judged marker: 107 runs in the table of
runs/release_1_2_1.rst, the last four windows (over the SRAM columns) from seeds 291, 296, 370 and 382. Seeds 272 and
291 to 684 ran on a new build of 65b71f6 to its GDS, on which seed 272 gave the same windows and marker count as on
the first build. Release 1.3's GDS differs from release 1.2's and has been through the drc group only in its own
sign-off runs (64 windows each).

## Release 1.2

Release 1.2 is commit 15b8a6c, run rel-15b8a6c: `make signoff` from a clean clone with `build/` a symbolic link to an
empty folder, in 1 h 28 min on 8 threads (detailed route 41 min). It is **signed off**: SIGNOFF PASS in
`make signoff` (28 groups, 16 own checks), and `signoff run signoff/attn_tile.toml --release` on that build gave
SIGNOFF PASS (29 groups passed). The drc group, run again with seeds 1 to 4, passed each time; the five draws
checked 155 of the die's 320 windows (runs/release_1_2.rst lists which). A second build of 15b8a6c from a clean clone
(rel-15b8a6c-b) was equal to it at every stage, the new stage and `scan_chains.txt` included.

What changed from release 1.1 (commit 442d859):
- the clock tree stage ends at the built and balanced tree (`11_tree.odb`); a new stage, `flow/scan_restitch.tcl`,
  stitches every scan chain again on that tree, so that on each link the launching flip-flop is clocked no earlier
  than the capturing one within 4 ps (doc/spec.rst, "Scan chain order"), with the chains' lengths, ports and port
  buffers unchanged; the hold and setup repair follows in `flow/cts_repair.tcl`;
- `scan_chains.txt` comes from that stage, and the scan shift check compares it with the final netlist flip-flop by
  flip-flop (new own check `scan-record-negative`);
- the pending list is `tb/pending`, the one that the lock allows.

Against release 1.1: hold buffers 4,650 to 1,840 (on scan links 2,881 to 58), placed cells 53,006 to 50,156, power
58.04 to 57.91 mW at TT (buffers -0.21 mW, clock +0.06 mW, leakage 0.964 to 0.966 mW), setup +3.2 to +4.4 ps, hold at FF
+3.1 to +3.6 ps, command skew 53.8 to 49.1 ps, wire length 428,167 to 430,278 um (runs/release_1_2.rst).

## Release 1.1

Release 1.1 is commit 442d859, run rel-442d859 (runs/release_1_1.rst; setup +3.2 ps at SS, hold +3.1 ps at FF,
53,006 placed cells, 58.0 mW at TT): `make signoff` from a clean clone with `build/` a symbolic link to an empty
folder, in 1 h 42 min on 8 threads (detailed route 51 min). It is **signed off**: SIGNOFF PASS in `make signoff`
(28 groups, 15 own checks), and `signoff run signoff/attn_tile.toml --release` on that build gave SIGNOFF PASS (29
groups passed). The drc group, run again with four other seeds, passed each time; the five draws checked 155 of the
die's 320 windows (runs/release_1_1.rst lists which).

A second build of 442d859 from a clean clone (rel-442d859-b) was equal to it at every stage: byte-equal databases,
netlists and Liberty views, SPEF equal but its date line, GDS equal shape by shape (runs/release_1_1.rst).

What changed from release 1.0 (commit 648bae8):
- the ECO stage trims the clock of port registers far from the mean arrival, and keeps 8 ps of hold at SS too;
- the global route stage repairs slew and capacitance at the start of each of three timing rounds, setup once more
  after them, and then slew and capacitance again on the final routes (commit 8a1080a); the first clean run of the
  release flow without that last pass (release-1.1, commit 1750f7c) failed sign-off on one pin's slew, detoured by
  the last incremental route;
- the own checks that patch the ring node run with `build/` a symbolic link;
- the flow repeats: every openroad stage runs with address randomization off, and the mirroring of the placement and
  of the tree runs in a process of its own; two builds of 1750f7c from clean clones gave byte-equal databases at
  every stage, equal netlists, parasitics (but their date lines), views and GDS (runs/release_1_1.rst);
- every stage reads its port budgets on the parasitics that it times on, so the flow's port timing matches
  sign-off's: ring input hold at FF read +4.3 ps in the flow and +4.6 ps by the command in release-1.1, where the
  flow before commit 58399fe read it about 6 ps worse than the command;
- the ECO stage's figures come from a path search.

## Release 1.0

Release 1.0 is the closure pass: the layout of commit 648bae8 from a fresh clone, recorded at commit 733d93e.
`signoff run signoff/attn_tile.toml --release` on that build gave **SIGNOFF FAIL** (28 groups passed; failed: clocks,
on the port skew of four load port registers, 43.1 ps from the mean clock arrival against 41.65 ps), so release 1.0
was handed over as **not signed off**. The verdict and the run's lines are in runs/closure_pass.rst. The ECO stage's
port register trim closed that item from commit 7f9e9bd on (runs/closure_pass_3.rst).

## RTL freeze

The RTL is frozen at commit c9918b8, the RTL of the first full pass. From here an RTL change needs a reason from a
report, a review or a failing test. At 52% starting utilization the outline is a die of 150.228 x 193.590 um
(29,082.6 um2) around a core of 145.908 x 189.270 um (27,616.0 um2).

## Using it

    make ci            # the landing checks that .ci/run runs: model, unit benches, sign-off function checks,
                       # the handshake checks, the flow through detailed placement, the floorplan check and
                       # signoff --early
    make synth         # synthesis with the per-unit cell table
    make place         # the flow through detailed placement
    make unit          # unit benches of the lane, softmax unit and normalizer
    make sync-random   # the status race run with synchronisers of random latency, which must produce a
                       # STATUS read of busy 0 and done 0 at the end of a run
    make size-hold     # every bench run with the check that HEAD_SIZE and KEY_COUNT are held
    make bench-cases-negative
                       # the bench's checks of where requests meet, each run with its expected outcome turned
                       # around (+break=NAME), must fail
    make cts           # clock tree (11_tree.odb), scan chains stitched again on the tree (11_restitched.odb,
                       # scan_chains.txt), then hold and setup repair (11_cts.odb)
    make route         # the clock tree stages, global and detailed routing (build/flow/13_route.odb)
    make eco           # on the routed tile's extracted parasitics, by threshold voltage swaps that need no
                       # routing: the clock of port registers far from the mean arrival, slew, setup and hold
    make layout        # the above, fill, GDS and the hand-off views in build/views: GDS, LEF, Liberty and SPEF
                       # at SS and FF, netlist, SDC of each mode, scan chains and the reference model
    make check-lef check-liberty check-context
                       # the abstract against the floorplan, the Liberty arcs against derated flat timing, and
                       # two joined tiles on the views against the same two flat
    make signoff       # the layout, the own checks with their bad inputs, and signoff run --record
    make cell-report   # cells per unit and added cells by kind, with hold buffers by the pin that they end
                       # on, for each stage database
    make congestion-map
                       # routed track use per tile of the final DEF, the die and the strip west of the SRAMs
    make clock-picture # the clk tree on the floorplan, nets by depth and sinks by leaf (build/flow/clock_tree.png)
    env ARRIVALS_CORNER=slow ARRIVALS_ODB=... ARRIVALS_SDC=constraints/func.sdc ARRIVALS_SPEF=... \
        openroad -exit scripts/clock_arrivals.tcl
                       # clock arrival at the registers at one corner, and the load port bank's offset
    scripts/power_by_kind.py A=INSTANCES_TSV B=INSTANCES_TSV
                       # power of one or two sign-off runs by kind of cell, from power/instances.tsv
    make route-correlation
                       # setup and hold slack of the routed tile against its global-route estimate
    make repeat-cts    # the clock tree stage run twice from build/flow/10_placed.odb and compared step by step
                       # (also repeat-place, repeat-restitch, repeat-cts-repair, repeat-groute, repeat-route,
                       # repeat-eco, repeat-final)
    make repeat-compare-negative
                       # the comparison must fail on a moved cell and on a cut-off DEF
    scripts/compare_builds.sh BUILD_A BUILD_B
                       # two builds of one commit, database by database

The build goes to `build/`. Runs and their records are in runs/, the specification and notes in doc/.

## Hand-off views

`make views` (part of `make layout` and `make signoff`) writes the set for the chip's top level into `build/views` from
the final database: `attn_tile.gds`, `attn_tile.lef` (pins on their floorplan edges, M1 to M6 and M8 blocked, the
reserved M7 bands open, supply pins on M9), a late and an early Liberty view at SS and at FF
(`attn_tile_SS_late.lib`, `attn_tile_SS_early.lib`, `attn_tile_FF_late.lib`, `attn_tile_FF_early.lib`, with the
tile's derates and no clock uncertainty), `attn_tile_SS.spef` and `attn_tile_FF.spef`, `attn_tile.v`, `func.sdc`
and `shift.sdc`, `scan_chains.txt`, and the reference model in `model/` with its usage note. `make check-lef`,
`make check-liberty` and `make check-context` hold the abstract to the floorplan, the Liberty arcs to derated flat
timing of the routed tile, and two tiles on the views to the same two tiles flat. doc/integration.rst gives what the
top level must provide and may rely on, and how it loads the views.

## Tools

The project needs the `signoff` command (its sign-off: only SIGNOFF PASS from it is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with the slang front end, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make and patch, and `setarch` from util-linux, which starts each openroad stage with
address randomization off.

## Open items

- Global route still predicts routed setup 20 to 30 ps too well on a few long nets of the multiplier array and the
  normalizer (release-1.1: +20.4 ps at global route, -7.2 ps after routing). The cause is in the parasitic model:
  the extractor, the sign-off command's too, makes a long straight run on one layer one resistor with its
  capacitance at the far end, where the estimate spreads it along the wire, so such runs read up to twice their
  estimated wire delay; the router follows the guides within a few per cent (runs/closure_pass_3.rst). A uniform
  resistance factor in the estimate was tried and rejected. The 20 ps margin at global route and the ECO stage
  cover the difference (rel-442d859: +20.4 ps at global route, -2.2 ps after routing; rel-15b8a6c: +20.2 and
  -11.3 ps; rel-22b04c4: +20.2 and +3.3 ps); the estimate itself is not fixed.
- The 14 um strip between the west edge and the first SRAM column holds the load ports' input and hold buffers and
  part of the K/V broadcast's SRAM read logic (6,447 cells in release 1.2). Incremental global routes detour nets
  there to four or five times their length: slew misses of up to 524 ps in two earlier runs, and the miss that failed
  release-1.1. Since commit 8a1080a the global route stage repairs slew on its final routes, and rel-442d859 and
  rel-15b8a6c routed with no pin over its limit (worst 298.8 and 295.7 ps against 320 ps, neither in the strip); the
  crowding itself, a floorplan matter, is not changed.
- The ECO stage repairs by threshold voltage alone. Buffer repair with incremental routing stopped twice on two scan
  pins that the router found without access (DRT-1231), and a driver that is already SLVT cannot be helped.
- A flow session with both corners loaded times the ports from one reference register for both corners, the one
  nearest the mean at every corner: 0.3 ps (clk) and 1.4 ps (ring_clk) from each corner's mean on a routed tile,
  against sign-off's one-corner picks (runs/release_1_1.rst). In release-1.1 the flow's ring input hold at FF read
  0.3 ps below sign-off's. The ECO stage was not split into one session a corner.
- Repeat: `optimize_mirroring` orders its work by the nets' addresses. It now runs in a process of its own with
  address randomization off, where it repeated in every trial; the tool's order is not fixed, so a change of memory
  layout in that process (another OpenROAD build, say) could still turn a cell differently.
  Two builds each of 1750f7c, of 442d859 (release 1.1) and of 15b8a6c (release 1.2) were equal at every stage.
- The scan chain rule of release 1.2 rests on Liberty's worst-case clock to QN and SI hold time, so the stage counts
  456 links against it where the timer finds 50 under the hold margin; it is conservative, not exact.
- In release 1.2 the ECO stage ended at +1.5 ps of hold at FF in its two-corner session, short of its 3 ps margin,
  where the sign-off command read +3.6 ps: its hold swaps found no cell on the remaining paths with a slower flavour
  and 30 ps of setup slack to give.
- The west strip held 1,310 hold buffers of the load inputs in release 1.2; release 1.3 brings it to 300 hold cells
  (one HB4xp67 on each load input), but some K/V read nets there are still routed at twice their pin spread or more.
  No net there came near its slew limit in releases 1.1 to 1.3, so the load strip of the floorplan was not derived
  again (runs/release_1_2.rst).
- The drc group has been through all 320 windows of release 1.2's GDS (release 1.2.1's layout) over 107 complete runs,
  each passing; release 1.3's GDS has been through 64 windows in each of its sign-off runs only
  (runs/release_1_2_1.rst).
- OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the project's own shift
  timing (the views, `check-liberty` and `check-context`) leaves `scan_en` free and times the functional data paths
  at the shift period too. The views carry no arc for `scan_en`, which the chip must hold constant within a mode.
- `check-context` times the pair with the chip's clocks ideal at the tiles' pins; the chip's own tree, its skew
  between tiles and its wires between the tiles' pins (taken as none) are the chip's.
- After power-up with `rst_n` low, `out_valid` can stay high for up to three edges: it clears only after the two
  synchroniser stages and the registered reset, while the bench judges offered beats from the third edge. Run by
  hand from the sign-off command's compiled benches with 1,000 random initial states, 35 to 51 of them fail that way
  on every netlist tried (synthesis and release 1.2 included); the command's own three draws happened to miss such
  states in releases 1.2, 1.2.1 and 1.3, and to hit one in release 1.3's first attempt. The RTL is frozen and the
  bench is the specification's, so the weakness stands (runs/release_1_3.rst).
- Release 1.3's skew is 78.7 ps at SS against 80 ps: the three region buffers at the west edge get the clock 25 to
  30 ps after the others, and only the early tail of the tree is trimmed. The load port bank lies 16 to 27 ps before
  the mean at SS, short of its 33 ps offset, since its SLVT buffers can only be slowed.
- The normalizer is 13,997 cells and the lane with its softmax unit 27,393, against a planned 6,000 and 16,000;
  see runs/first_synthesis.rst and runs/closure_pass.rst.
