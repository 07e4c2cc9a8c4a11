# Merced-ATTN attention tile

`attn_tile` computes one head of softmax(Q K^T / 8) V with a head dimension of 64, for up to 128 query rows against
up to 128 keys, in FP8 E4M3 with BF16 results. It is one of 24 tiles of an encoder inference accelerator, hardened as a
flat ASAP7 macro with six 256 x 128 SRAMs and clocked at 1.2 GHz (833 ps at SS, 0.63 V, 100 C, 5% OCV). The tile is
built with one lane (`LANES` = 1), the nearest to its planned size; see doc/spec.rst, section Sizing.

![routed attn_tile](doc/attn_tile_layout.png)

The routed tile of run rel-a3042c8-b (release 1.5, commit c0c8b2d). Signal wires are drawn on M2 (blue), M3 (green),
M4 (red), M5 (orange), M6 (purple) and M7 (teal), the six SRAMs (brown) stand in two rows at the west with their pins
facing east, and the 21 spare cell clusters are marked in black, each box grown by 1.5 um so that it shows. No M7
shape lies on the bands of tracks kept for the chip's buses. The supply straps on M8 and M9 are not drawn. The
picture is made from the run's GDS by `flow/layout_picture.py` (`make layout-picture`).

## Targets and results

Figures from run rel-a3042c8-b (runs/release_1_5.rst): `make signoff` from a clean clone of a3042c8, whose RTL,
constraints and flow are release 1.5's (commit c0c8b2d), its own checks and the sign-off command's `--release` run on
that build, unless the row names another source. Timing through the SRAMs, power and IR drop rest on the SRAMs'
typical-only views and stated 3 mW, and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 833 ps, 25 ps uncertainty, 5% OCV | +7.6 ps (sign-off); +20.2 ps at global route | rel-a3042c8-b |
| hold at FF, 8 ps uncertainty | no negative slack | +2.6 ps at FF, +19.1 ps at SS (sign-off) | rel-a3042c8-b |
| ring clock | 4.0 ns, asynchronous | met in the slack figures above; crossings check passes | rel-a3042c8-b |
| port budgets | load 400 ps, output 375 ps, ring 1.6 ns | budgets as specified (sdc check passes); port registers within 31.4 ps of the mean clock arrival at SS (limit 41.65 ps) | rel-a3042c8-b |
| core-domain skew | 80 ps | 71.1 ps at SS, 62.9 ps at FF (own check on extracted parasitics); 60.3 ps by the command | rel-a3042c8-b |
| clock and signal slew | 60 ps on clock pins at TT; Liberty's limits | clock pins at most 49.2 ps; signal pins at most 293.0 ps against 320 ps at SS, none over | rel-a3042c8-b |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; scan shift simulation passes through all nine chains, which match `scan_chains.txt` flip-flop by flip-flop | rel-a3042c8-b |
| starting utilization, aspect | 52%, at most 1.3 | 52.02% of the 145.908 x 189.270 um core fixed at RTL freeze, aspect 1.2972; die 29,083 um2 | rel-a3042c8-b |
| SLVT share | at most 35% of cells | 13,481 of 48,247 cells (27.9%), not counting tap, fill and decap cells (own check) | rel-a3042c8-b |
| M7 reservation | a third of the M7 tracks | 800 of 2,347 tracks in 25 bands; no routed or supply shape on a band (own check, 1,968 M7 shapes) | rel-a3042c8-b |
| static IR drop | 3% per rail, 3 mW per SRAM | 1.18% on VDD, 0.91% on VSS, fed over the M9 pins; 56.1 mW over the workload at TT, the command's power corner (estimates) | rel-a3042c8-b |
| routing, DRC, LVS | no marker | 0 router markers; DRC passes outside the rules that stock blocks break, on 248 of the 320 windows over the release's draw and 22 seeds; LVS passes | rel-a3042c8-b; drc-seeds-6, drc-seeds-7 |
| timing abstracts at both corners | views that the chip can sign off against | late and early views at SS and FF, with the derates: every arc within -0.36 to +0.33 ps of derated flat timing (own check); two joined tiles on the views at most 0.84 ps better than flat on any joining path (own check, 1 ps allowed) | rel-a3042c8-b |
| spare cells | planned from the floorplan (doc/spec.rst, Spare cells) | 474 LVT cells in 21 clusters; every cluster in its box with its kinds, every input tied, no output loaded, none resized (own check) | rel-a3042c8-b |
| size | about 51,000 placed cells | 48,291 placed cells (474 spare, 301 hold, 508 clock, 484 port, 325 scan enable and 700 repair cells), 45,439 from synthesis | rel-a3042c8-b |
| throughput, 64 x 64 head | 52,000 cycles at one lane | 50,247 cycles (bench workload run) | rel-a3042c8-b |
| results | bit-exact against the reference model | bench and gate-level runs pass on both netlists, `core_reset` and `ring_reset` among them; coverage and mutants pass | rel-a3042c8-b |

## Current release

**Release 1.5 is commit c0c8b2d (run rel-a3042c8-b).** It carries the core reset mend of commit 761b5ba: `ld_ready`
and `out_valid` fall at the edge at which the reset acts, the third rising edge of `clk` counted from the first that
samples `rst_n` low, and a load beat taken up to that edge is written whole, both words of a Q beat included
(doc/interface.rst, Clocks and resets). The testbench of the specification's lock judges the ports from the fourth
edge, with no pending row: it passes on the RTL and, in the command's gate-level group, on the synthesis and the final
netlist. From 1,000 random power-up states the bench's test `short` passes on the mended RTL every time; release 1.4's
RTL fails 86 of them (runs/core_reset_mend.rst).

The flow gains four mends, each from a miss read in a layout of this RTL (runs/core_reset_mend.rst,
runs/release_1_5.rst): the core is the outline fixed at RTL freeze; the global route stage repairs clock pin slews
once more on its final routes; the ECO stage slows the earliest clock sinks when the spread passes 78 ps; and the ECO
stage's port trim may swap a clock gate, where every tree buffer is already SLVT. The mend reached the layout through a
new layout run: no ECO script or metal-only patch was written for it, and the spare cells stay unused.

`make signoff` of rel-a3042c8-b, from a clean clone of a3042c8 with `build/` a link to an empty folder, on 8 threads,
ended without an error: all 24 own checks passed and the sign-off command gave SIGNOFF PASS (28 groups passed).
`signoff run signoff/attn_tile.toml --release` on that build gave SIGNOFF PASS (29 groups passed). Commit a3042c8
differs from c0c8b2d only in README.md, doc/ and runs/. `scripts/compare_builds.sh` finds the build equal, in all 37
files that it compares, to rel-a3042c8, a second clean build of a3042c8, and to rel-c0c8b2d, whose stages up to
detailed routing came from a clean build of 7efb9c0.

Release 1.4 (commit 0af92e2) stays signed off as released. The history of releases 1.0 to 1.4 is in doc/releases.rst.

## Using it

    make ci            # landing checks of .ci/run: model, unit benches, sign-off function checks, handshake
                       # checks, flow through detailed placement, floorplan and spare checks and signoff --early
    make synth         # synthesis with the per-unit cell table
    make place         # flow through detailed placement
    make unit          # unit benches of the lane, softmax unit and normalizer
    make sync-random   # status race with synchronisers of random latency, must end with STATUS busy 0, done 0
    make size-hold     # every bench run, checking that HEAD_SIZE and KEY_COUNT are held
    make bench-cases-negative
                       # each check of where requests meet, outcome turned around (+break=NAME), must fail
    make power-up      # test short from ones and random power-up states, with the RTL's assertions
    make power-up-negative
                       # a reset that sets out_valid or ld_ready must fail at the first judged edge
    make power-up-assert-negative
                       # an SRAM word without its hold register must fail at its assertion after the reset, and
                       # assertions judged from power-up must fail at time 0
    make doc-figures   # cycle counts and reset edges that the interface and specification give, measured at
                       # both LANES settings
    make check-spares  # spare cells of the placed or final database against flow/spare_plan.tcl and their record
    make check-spares-negative
                       # a database with an open spare input and a removed cluster must fail on both
    make cts           # clock tree (11_tree.odb), scan restitch (11_restitched.odb, scan_chains.txt),
                       # hold and setup repair (11_cts.odb)
    make route         # clock tree stages, global and detailed routing (build/flow/13_route.odb)
    make eco           # threshold voltage swaps on extracted parasitics: port register clocks, slew, setup, hold
    make layout        # the above, fill, GDS and the hand-off views in build/views
    make check-lef check-liberty check-context
                       # abstract against the floorplan, Liberty arcs and two joined tiles against flat timing
    make signoff       # layout, own checks with their bad inputs, and signoff run --record
    make cell-report   # cells per unit and added cells by kind for each stage database
    make congestion-map
                       # routed track use per tile of the final DEF, the die and the strip west of the SRAMs
    make clock-picture # clk tree on the floorplan (build/flow/clock_tree.png)
    env ARRIVALS_CORNER=slow ARRIVALS_ODB=... ARRIVALS_SDC=constraints/func.sdc ARRIVALS_SPEF=... \
        openroad -exit scripts/clock_arrivals.tcl
                       # clock arrival at the registers at one corner, and the load port bank's offset
    env FLOW_BUILD=build/flow SLEW_CORNER=typical openroad -exit scripts/clock_pin_slew.tcl
                       # routed clock pin slews of 13_route at slow or typical, counted over 55 and 60 ps
    scripts/power_by_kind.py A=INSTANCES_TSV B=INSTANCES_TSV
                       # power of one or two sign-off runs by kind of cell, from power/instances.tsv
    make route-correlation
                       # routed setup and hold slack against the global-route estimate
    make repeat-cts    # clock tree stage run twice from build/flow/10_placed.odb and compared step by step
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

- The drc group has checked 248 of the 320 windows of release 1.5's GDS, over the release's draw and 22 seeds, all
  passing; the other 72, all but three over the load strip, the SRAMs and the logic beside them, have been through the
  deck only on earlier releases' GDS files (runs/release_1_5.rst).
- The assertions' flag (rtl/attn_checks_pkg.sv) is one for a whole simulation: a simulation of several tiles would
  judge all of them from the first tile's reset on (runs/release_1_4.rst).
- No metal-only change has been made with the spares yet; the stage that will write one is planned in doc/spec.rst
  (Spare cells), not written. Spare flip-flops are on no scan chain until a change links them.
- Hold at FF is +2.6 ps (`scan_in[5]` to its chain's first scan input), against +5.3 ps in release 1.4. The load
  port bank lies 14.6 to 23.7 ps before the mean, short of its 33 ps offset (runs/release_1_3.rst,
  runs/release_1_5.rst).
- Each scan chain starts at a late-clocked flip-flop, since the chains run from later- to earlier-clocked ones, and
  that flip-flop is a port register: in rel-7efb9c0 the first of chain 4 was the latest sink of the tree and failed
  the port skew limit until the ECO stage swapped its clock gate (runs/release_1_5.rst).
- Global route predicts routed setup 20 to 30 ps too well on a few long nets, from the extractor's lumped model; the
  20 ps margin at global route and the ECO stage cover it (runs/closure_pass_3.rst).
- The load strip stays crowded, with some K/V read nets routed at twice their pin spread; none came near its slew
  limit, and the strip was not derived again (runs/release_1_2.rst).
- The ECO stage repairs by threshold voltage alone, since buffer repair stopped on pins without access (DRT-1231).
- A two-corner flow session times the ports from one reference register for both corners, 0.3 ps (clk) and 1.4 ps
  (ring_clk) from each corner's mean (runs/release_1_1.rst).
- `optimize_mirroring` orders its work by the nets' addresses; it runs alone with address randomization off and
  repeated in every trial, but the tool's order is not fixed (runs/release_1_1.rst).
- The scan chain rule rests on Liberty's worst cases, so it is conservative, not exact (runs/release_1_2.rst).
- The own shift timing leaves `scan_en` free, since OpenSTA passes no edge through a clock gate with its test enable
  held at 1; the views carry no arc for `scan_en` (doc/integration.rst).
- `check-context` takes the chip's clocks as ideal at the tiles' pins and no wire between the tiles.
- The normalizer and the lane are larger than planned (runs/first_synthesis.rst, runs/closure_pass.rst).
