# Merced-ATTN attention tile

`attn_tile` computes one head of softmax(Q K^T / 8) V with a head dimension of 64, for up to 128 query rows against
up to 128 keys, in FP8 E4M3 with BF16 results. It is one of 24 tiles of an encoder inference accelerator, hardened as a
flat ASAP7 macro with six 256 x 128 SRAMs and clocked at 1.2 GHz (833 ps at SS, 0.63 V, 100 C, 5% OCV). The tile is
built with one lane (`LANES` = 1), the nearest to its planned size; see doc/spec.rst, section Sizing.

![placed attn_tile](doc/attn_tile_placed.png)

Placement of commit 5a0aa18: the six SRAMs in two rows at the west with pins facing east, the lane and normalizer to
the east, and the bands of M7 tracks kept for the chip's buses (hatched).

**Status: not signed off.** After the clock tree and global route the design meets setup at SS and hold at FF by the
flow's own timing on estimated parasitics, but its clock skew is over the limit. Detailed routing, the GDS and the
full sign-off run are not done.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 833 ps, 25 ps uncertainty, 5% OCV | +9.8 ps worst slack, 0 TNS, propagated clocks, after global route (+7.5 ps after placement) | global-route-1, 225a0c0 |
| hold at FF, 8 ps uncertainty | no negative slack | +13.1 ps after global route (SRAM inputs +15.1 ps) | global-route-1, 225a0c0 |
| ring clock | 4.0 ns, asynchronous | ring paths met with ideal clocks after placement | placement-1, 5a0aa18 |
| port budgets | load 400 ps, output 375 ps, ring 1.6 ns | met within the setup and hold figures above; not yet judged by the sign-off command | global-route-1, 225a0c0 |
| core-domain skew | 80 ps | 110.7 ps at SS on global-route parasitics (72.6 ps after the tree on placement estimates), mean insertion 377 ps: **missed** | global-route-1, 225a0c0 |
| modes | functional and scan shift at 100 MHz | both SDCs written; `signoff --early` passes both; shift timing not yet judged | placement-1, 5a0aa18 |
| starting utilization, aspect | 52%, at most 1.3 | 52% of a 146.1 x 189.5 um core, aspect 1.297 | placement-1, 5a0aa18 |
| SLVT share | at most 35% of cells | 25.5% after placement | placement-1, 5a0aa18 |
| static IR drop | 3% per rail, 3 mW per SRAM | not measured | |
| size | about 51,000 placed cells | 46,506 cells placed, 55,712 after the tree and hold repair, and 6,037 taps (synthesis 45,699) | global-route-1, 225a0c0 |
| throughput, 64 x 64 head | 26,000 cycles at two lanes, 52,000 at one | 50,247 cycles (bench workload run) | bench, 2271736 |
| results | bit-exact against the reference model | all twelve bench runs pass | bench, 2271736 |

The specification's limits still carry the two-lane cycle goal of 26,000, so `bench_cycles` stands in signoff/pending.

## Using it

    make ci            # the landing checks that .ci/run runs: model, unit benches, sign-off function checks,
                       # the flow through detailed placement, the floorplan check and signoff --early
    make synth         # synthesis with the per-unit cell table
    make place         # the flow through detailed placement
    make unit          # unit benches of the lane, softmax unit and normalizer
    make layout        # clock tree, routing, fill, GDS and hand-off views (not yet run to the end)
    make signoff       # the layout, the own checks and the full sign-off run (not yet run)

The build goes to `build/`. Runs and their records are in runs/, the specification and notes in doc/.

## Tools

The project needs the `signoff` command (its sign-off: only SIGNOFF PASS from it is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with the slang front end, Verilator, Icarus
Verilog, KLayout and Python 3.

## Open items

- Detailed routing, GDS, hand-off views and the full `signoff run`: not done. The figures after the placement come
  from the flow's own timing with estimated parasitics, not from the sign-off command.
- Clock skew of 110.7 ps on global-route parasitics against 80 ps, eight max-slew misses on load-port wires, and about
  7,900 hold buffers from the scan-input hold of SDFH and the late clock of the load-port registers
  (runs/clock_tree_and_global_route.rst).
- Detailed routing had not converged when it was last read (11,382 violations in its second iteration).
- The cycle goal in the specification's limits is the two-lane figure (signoff/pending).
- The normalizer is 13,770 cells against a planned 6,000, and the lane with its softmax unit about 25,300 against
  16,000; see runs/first_synthesis.rst.
