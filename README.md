# Merced-ATTN attention tile

`attn_tile` computes one head of softmax(Q K^T / 8) V with a head dimension of 64, for up to 128 query rows against
up to 128 keys, in FP8 E4M3 with BF16 results. It is one of 24 tiles of an encoder inference accelerator, hardened as a
flat ASAP7 macro with six 256 x 128 SRAMs and clocked at 1.2 GHz (833 ps at SS, 0.63 V, 100 C, 5% OCV). The tile is
built with one lane (`LANES` = 1), the nearest to its planned size; see doc/spec.rst, section Sizing.

![routed attn_tile](doc/attn_tile_layout.png)

The routed tile of run closure-pass-6 (layout of commit cee952b; its routing is closure-pass-5's): signal wires on
M2 (blue), M3 (green), M4 (red), M5 (orange), M6 (purple) and M7 (teal), and the six SRAMs (brown) in two rows at the
west with their pins facing east. No M7 shape lies on the bands of tracks kept for the chip's buses; the supply
straps on M8 and M9 are not drawn. Picture made by `flow/layout_picture.py` (the recipe of `make layout-picture`) from the run's GDS.

**Status: SIGNOFF PASS.** `make signoff` of run closure-pass-6 (commit cee952b, runs/closure_pass_3.rst) routed the
full-size tile with no router or DRC marker, every own check passed with its bad input, and the sign-off command
gave **SIGNOFF PASS** (28 groups passed, the pending list empty). The run's build was made by the scripts of
cee952b: the clone of closure-pass-5 was fast-forwarded to it and `make signoff` run again, which started at the ECO
stage, the only stage that cee952b changes. The RTL is frozen at commit c9918b8 (see below).

## Targets and results

Figures from run closure-pass-6 (runs/closure_pass_3.rst): the layout of commit cee952b (a fresh clone of ede3b99,
fast-forwarded to 164528a before the global route stage and to cee952b before the ECO stage), and the sign-off
command's run inside its `make signoff`, unless the row names another source. Timing through the SRAMs, power and IR
drop rest on the SRAMs' typical-only views and stated 3 mW, and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 833 ps, 25 ps uncertainty, 5% OCV | +5.3 ps (sign-off); +20.0 ps at global route, -5.4 ps after routing, +5.3 ps after the ECO stage's threshold voltage swaps | closure-pass-6 |
| hold at FF, 8 ps uncertainty | no negative slack | +2.2 ps at FF, +9.1 ps at SS (sign-off); closure-pass-5 missed hold at SS by 1.1 ps on scan_in[3] before the ECO stage kept SS hold too | closure-pass-6 |
| ring clock | 4.0 ns, asynchronous | met in the slack figures above; crossings check passes | closure-pass-6 |
| port budgets | load 400 ps, output 375 ps, ring 1.6 ns | budgets as specified (sdc check passes); port registers within 30.9 ps of the mean clock arrival (the command's limit 41.65 ps) | closure-pass-6 |
| core-domain skew | 80 ps | 62.2 ps at SS, 56.8 ps at FF (own check on extracted parasitics); 52.0 ps by the command | closure-pass-6 |
| clock and signal slew | 60 ps on clock pins at TT; Liberty's limits | both met (clocks and electrical checks); clock pins at most 43.0 ps | closure-pass-6 |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; scan shift simulation passes through all nine chains | closure-pass-6 |
| starting utilization, aspect | 52%, at most 1.3 | 52.00% of a 145.908 x 189.270 um core, aspect 1.2972; die 29,083 um2 | closure-pass-6 |
| M7 reservation | a third of the M7 tracks | 800 of 2,347 tracks in 25 bands; no routed or supply shape on a band (own check, 3,522 M7 shapes) | closure-pass-6 |
| static IR drop | 3% per rail, 3 mW per SRAM | 1.22% on VDD, 0.97% on VSS, fed over the M9 pins; 58.0 mW over the workload at SS (estimates) | closure-pass-6 |
| routing, DRC, LVS | no marker | 0 router markers; DRC passes outside the rules that stock blocks break, with the deck run on 64 of the 320 windows; LVS passes | closure-pass-6 |
| size | about 51,000 placed cells | 52,991 placed cells (46,796 after placement; 4,630 hold buffers, 1,399 clock cells, 484 port buffers, 328 scan enable buffers, 739 repair buffers), 45,351 from synthesis | closure-pass-6 |
| throughput, 64 x 64 head | 52,000 cycles at one lane | 50,247 cycles (bench workload run) | closure-pass-6 |
| results | bit-exact against the reference model | bench and gate-level runs pass; coverage and mutants pass | closure-pass-6 |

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
    make route         # clock tree, global and detailed routing (build/flow/13_route.odb)
    make eco           # on the routed tile's extracted parasitics, by threshold voltage swaps that need no
                       # routing: the clock of port registers far from the mean arrival, slew, setup and hold
    make layout        # the above, fill, GDS and the hand-off views in build/views: GDS, LEF, Liberty and SPEF
                       # at SS and FF, netlist, SDC of each mode, scan chains and the reference model
    make check-lef check-liberty
                       # the abstract against the floorplan, and the Liberty arcs against flat timing
    make signoff       # the layout, the own checks with their bad inputs, and signoff run --record
    make cell-report   # cells per unit and added cells by kind, for each stage database
    make route-correlation
                       # setup and hold slack of the routed tile against its global-route estimate

The build goes to `build/`. Runs and their records are in runs/, the specification and notes in doc/.

## Hand-off views

`make views` (part of `make layout` and `make signoff`) writes the set for the chip's top level into `build/views` from
the final database: `attn_tile.gds`, `attn_tile.lef` (pins on their floorplan edges, M1 to M6 and M8 blocked, the
reserved M7 bands open, supply pins on M9), `attn_tile_SS.lib` and `attn_tile_FF.lib` (each written in a session of
its own, from an SDC without a driver on the clock ports), `attn_tile_SS.spef` and `attn_tile_FF.spef`,
`attn_tile.v`, `func.sdc` and `shift.sdc`, `scan_chains.txt`, and the reference model in `model/` with its usage note.
`make check-lef` and `make check-liberty` hold the abstract to the floorplan and the Liberty arcs to flat timing of
the routed tile. doc/integration.rst gives what the top level must provide and may rely on.

## Tools

The project needs the `signoff` command (its sign-off: only SIGNOFF PASS from it is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with the slang front end, Verilator, Icarus
Verilog, KLayout and Python 3.

## Open items

- Global route still predicts routed setup 20 to 30 ps too well on a few long nets of the multiplier array and the
  normalizer (closure-pass-5: +20.0 ps at global route, -5.4 ps after routing). The cause is in the parasitic
  model: the extractor, the sign-off command's too, makes a long straight run on one layer one resistor with its
  capacitance at the far end, where the estimate spreads it along the wire, so such runs read up to twice their
  estimated wire delay; the router follows the guides within a few per cent (runs/closure_pass_3.rst). A uniform
  resistance factor in the estimate was tried and rejected. The 20 ps margin at global route and the ECO stage
  cover the difference; the estimate itself is not fixed.
- The 14 um strip between the west edge and the first SRAM column holds the load ports' input and hold buffers and
  part of the K/V broadcast's SRAM read logic. Incremental global routes detour nets there to four or five times
  their length, which made slew misses of up to 524 ps in two runs; the global route stage now repairs slew in each
  of three rounds. The crowding itself, a floorplan matter, is not changed.
- The ECO stage repairs by threshold voltage alone. Buffer repair with incremental routing stopped twice on two scan
  pins that the router found without access (DRT-1231).
- The flow's own hold report keeps ring port registers at -3.9 ps at FF (closure-pass-6), which the sign-off
  command, timing one corner at a time, does not find; on port paths the two differ by a few picoseconds (the
  ECO stage keeps 8 ps of hold at SS for that reason).
- 2,884 of the 4,630 hold buffers sit on scan links; restitching the chains after the tree would cut most of them.
- The global route stage does not repeat exactly at 8 threads: runs of the same scripts on equal tree databases
  part at its first global route (closure-pass-1 and closure-pass-2: 52,946 and 52,921 cells; the global route
  trial of ede3b99 and closure-pass-5: -93.3 and -166.2 ps after the first round).
- The normalizer is 13,997 cells and the lane with its softmax unit 27,393, against a planned 6,000 and 16,000;
  see runs/first_synthesis.rst and runs/closure_pass.rst.
- closure-pass-6 was not run with `signoff --release`; release 1.0 (section Release 1.0) stays the recorded release.
