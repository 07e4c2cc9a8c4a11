# Merced-ATTN attention tile

`attn_tile` computes one head of softmax(Q K^T / 8) V with a head dimension of 64, for up to 128 query rows against
up to 128 keys, in FP8 E4M3 with BF16 results. It is one of 24 tiles of an encoder inference accelerator, hardened as a
flat ASAP7 macro with six 256 x 128 SRAMs and clocked at 1.2 GHz (833 ps at SS, 0.63 V, 100 C, 5% OCV). The tile is
built with one lane (`LANES` = 1), the nearest to its planned size; see doc/spec.rst, section Sizing.

![routed attn_tile](doc/attn_tile_layout.png)

The routed tile of run rel-22b04c4 (release 1.3, commit 22b04c4, from a clean clone). Signal wires are drawn on M2
(blue), M3 (green), M4 (red), M5 (orange), M6 (purple) and M7 (teal), and the six SRAMs (brown) stand in two rows at the
west with their pins facing east. No M7 shape lies on the bands of tracks kept for the chip's buses. The supply straps
on M8 and M9 are not drawn. The picture is made from the run's GDS by `flow/layout_picture.py` (`make layout-picture`).

## Targets and results

Figures from run rel-22b04c4 (runs/release_1_3.rst): the layout of commit 22b04c4 from a clean clone, and the sign-off
command's run inside its `make signoff`, unless the row names another source. Release 1.3.1 (rel-6b92099) has the same
layout, and its sign-off run wrote the same figures to runs/signoff.csv. Timing through the SRAMs, power and IR drop
rest on the SRAMs' typical-only views and stated 3 mW, and are estimates.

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
| routing, DRC, LVS | no marker | 0 router markers; DRC passes outside the rules that stock blocks break, with the deck run on 64 of the 320 windows; LVS passes. Over the whole die, all 320 windows passed on the GDS of rel-6b92099, equal to this one shape by shape, in 55 complete runs of the drc group (runs/release_1_3_1.rst) | rel-22b04c4; drc-seeds-3 |
| timing abstracts at both corners | views that the chip can sign off against | late and early views at SS and FF, with the derates: every arc within -0.38 to +0.34 ps of derated flat timing (own check); two joined tiles on the views at most 0.86 ps better than flat on any joining path (own check, 1 ps allowed) | rel-22b04c4 |
| size | about 51,000 placed cells | 47,754 placed cells (46,796 after placement; 360 hold cells, 29 of them on scan links, 487 clock cells, 484 port buffers, 328 scan enable buffers, 686 repair buffers), 45,351 from synthesis | rel-22b04c4 |
| throughput, 64 x 64 head | 52,000 cycles at one lane | 50,247 cycles (bench workload run) | rel-22b04c4 |
| results | bit-exact against the reference model | bench and gate-level runs pass; coverage and mutants pass | rel-22b04c4 |

## Current release

**Release 1.3.1 is commit 6b92099 (run rel-6b92099), signed off: SIGNOFF PASS.** It keeps the layout of release 1.3
(commit 22b04c4) and corrects the testbench, which judged the core ports at power-up one edge before the reset had
cleared them. The port checks of the first reset now start at the fifth edge that samples `rst_n` low, and every later
reset is judged as before. Two own checks hold the window (`make power-up` and `make power-up-negative`), and the
interface and integration documents say what the ports show at power-up. From 1,000 random initial states the
command's gate-level benches of release 1.3 failed 35 times on the synthesis netlist and 51 times on the final one.
The corrected bench failed on none of them (runs/release_1_3_1.rst).

`make signoff` of rel-6b92099, from a clean clone with `build/` a link to an empty folder on 8 threads, exited 0: all
21 own checks passed and the sign-off command gave SIGNOFF PASS (28 groups passed). `signoff run
signoff/attn_tile.toml --release` on that build gave SIGNOFF PASS (29 groups passed). `scripts/compare_builds.sh` found
the build equal to a clean build of 22b04c4 in all 35 files that it compares. The drc group has been
through all 320 windows of its GDS, with no judged marker, over 55 complete runs (the release's own draw and 53
further seeds).

Release 1.3 (commit 22b04c4, run rel-22b04c4) stays signed off as released. The history of releases 1.0 to 1.3 is in
doc/releases.rst.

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
    make power-up      # test short from ones and random power-up states
    make power-up-negative
                       # a reset that sets out_valid or ld_ready must fail at the first judged edge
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
- OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the project's own shift
  timing (the views, `check-liberty` and `check-context`) leaves `scan_en` free and times the functional data paths
  at the shift period too. The views carry no arc for `scan_en`, which the chip must hold constant within a mode.
- `check-context` times the pair with the chip's clocks ideal at the tiles' pins; the chip's own tree, its skew
  between tiles and its wires between the tiles' pins (taken as none) are the chip's.
- The RTL's own assertions are not gated by the reset, so from a random power-up state some of them fail at the
  first edge, before the reset has acted (runs/release_1_3_1.rst). The RTL is frozen. The netlists carry no
  assertions, the command's RTL runs start from zeros, and the project's power-up checks are compiled without them.
- Release 1.3's skew is 78.7 ps at SS against 80 ps: the three region buffers at the west edge get the clock 25 to
  30 ps after the others, and only the early tail of the tree is trimmed. The load port bank lies 16 to 27 ps before
  the mean at SS, short of its 33 ps offset, since its SLVT buffers can only be slowed.
- The normalizer is 13,997 cells and the lane with its softmax unit 27,393, against a planned 6,000 and 16,000;
  see runs/first_synthesis.rst and runs/closure_pass.rst.
