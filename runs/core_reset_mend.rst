Core reset mend: the port registers and the first layouts
=========================================================

The core reset acted at the third rising edge of ``clk`` counted from the first that samples ``rst_n`` low, but
``ld_ready`` and ``out_valid`` were cleared by the registered reset and fell only at the fourth. A load beat could be
taken at the fourth edge and was dropped, and the second word of a Q beat taken at the third was never written,
because the same reset cleared ``beat_valid`` and ``q_second``. Commit 761b5ba mends the RTL, and the testbench from
the specification's lock judges the ports from the fourth edge. The layout of 761b5ba missed three targets, each now
mended in the flow. No layout of the mended flow ran to its end in these runs; the layout with every mend, signed
off, is release 1.5 (runs/release_1_5.rst).

================= ===================================================================================================
run               what it was
================= ===================================================================================================
bench-761b5ba     ``signoff run --only lock,design,bench``, then ``--only coverage,mutants``, on the RTL of 761b5ba;
                  the bench group alone on release 1.4's RTL with the new testbench, to compare
power-up-1000     ``make power-up``'s bench, test ``short`` from 1,000 random initial states (seeds 1 to 1,000), on
                  the RTL of 761b5ba and on release 1.4's RTL, each with the new testbench
rel-761b5ba       ``make signoff`` from a clean clone of 761b5ba, 8 threads
eco-trial-1       the ECO stage of fe05ee2 on rel-761b5ba's routed database
rel-fe05ee2       ``make signoff`` from a clean clone of fe05ee2 (the skew trim alone), stopped after its first two own
                  checks to free the machine for groute-trial-1's detailed route
groute-trial-1    the global route stage with the final clock pin slew repair, from rel-761b5ba's ``11_cts.odb``, then
                  detailed routing and the ECO stage of 578cfb6 on it
floorplan-trial   the floorplan stage with the fixed outline, on rel-761b5ba's synthesis
================= ===================================================================================================

The mend
--------

``core_reset`` gives a second output, ``port_rst``, which is ``rst`` or the synchroniser's output low. It rises one
edge ahead of ``rst``, falls with it, and clears ``ld_ready`` in ``load_unit`` and ``out_valid`` and ``out_last`` in
``output_buffer``. ``beat_valid`` and ``q_second`` lose their reset: each follows the port (a beat taken, then the
first word of a Q beat), and the port is closed through the reset, so a beat taken at the third edge or before is
written whole. ``head_done`` keeps ``rst``. The ring node already clears ``ring_out_valid`` from its synchroniser's
output, at the third ``ring_clk`` edge, so it needed no change.

The own checks follow the new edge. ``make power-up-negative`` requires the first error at cycle 3, the fourth edge
(it took cycle 4 before), and its two patches are rebased on the new reset lines. ``make doc-figures`` is new: it
measures the cycle counts and reset edges that the interface and the specification give.

Tests
-----

The bench with the new testbench::

    release 1.4's RTL   FAIL  bench  14 of 16 items passed
                        fail run/test=core_reset: ... out_valid high while the core is in reset
                        fail run/test=ring_reset: ... out_valid high while the core is in reset
    761b5ba             PASS  bench  16 of 16 items passed
                        V beat offered at edge 1 .. 3 of a core reset: taken and kept; at edge 4: not taken
                        Q beat offered at edge 1 .. 3 of a core reset: taken and kept; at edge 4: not taken

Coverage and mutants pass on 761b5ba with the same two control survivors as in release 1.4. Unit, four-state,
``power-up``, ``power-up-negative``, ``power-up-assert-negative``, ``sync-random`` and ``bench-cases-negative`` pass.
From 1,000 random initial states (power-up-1000), release 1.4's RTL fails 86 runs at cycle 3 (63 on ``ld_ready``, 23
on ``out_valid``), and 761b5ba fails none. ``make power-up`` on release 1.4's RTL fails from seed 5.

The first layout
----------------

``make signoff`` of 761b5ba (rel-761b5ba) gave 23 of 24 own checks and ``SIGNOFF FAIL`` with 26 groups passed::

    FAIL core clock skew at slow 81.7 ps, at most 80 ps                       (check-targets)
    fail slew/func/TT: 64.29 ps (at most 60), g_lane[0].u_lane/u_acc/g_group[3].accumulator[329]$_DFF_P_/CLK;
         9 of 6170 pins over                                                  (clocks, and the same in shift)
    fail die_area_um2/max: 29093 (at most 29083)                              (goals)

Setup was +7.3 ps at SS and hold +4.4 ps at FF, port skew 36.4 ps, the worst signal slew 298.2 ps at SS, and the
synthesis 45,439 cells. Each miss has its own cause.

- Outline. The floorplan stage derived the core from the synthesized cell area at 52%. The mended RTL synthesizes to
  5,939.0 um2 against 5,934.0, so the core came out 145.962 um wide in place of 145.908, and the die 29,093 um2 against
  the outline fixed at RTL freeze. The floorplan stage now sets the frozen core, 145.908 x 189.270 um, and the
  utilization becomes 52.02% (floorplan-trial; the own check allows 0.5%).
- Skew. The k1 SRAM's clock pin arrived at 251.2 ps, 4 ps ahead of the rest of the SRAM bank, and the latest sinks were
  SRAM hold registers at 332.9 ps on leaves that are already BUFx16f SLVT. The ECO stage gains a skew trim (commit
  fe05ee2): every sink earlier than the latest by more than 78 ps gets its clock path slowed by one flavour at the
  lowest buffer that has one left. On rel-761b5ba's routed database (eco-trial-1) it swapped
  ``clkbuf_sram_446_buffer`` from BUFx16f SLVT to LVT: spread 77.7 ps, setup +7.3 ps and hold +4.4 ps as before.
  In rel-fe05ee2 the synthesis netlist and the databases up to ``11_tree.odb`` are byte-equal to rel-761b5ba's
  (compared with ``cmp``; later ones were not compared), its ECO stage made the same swap with the same figures, and the
  own check then read::

      PASS core clock skew at slow 77.7 ps, at most 80 ps
      PASS core clock skew at fast 69.3 ps, at most 80 ps
- Clock pin slew. Leaf ``clkbuf_leaf_348`` drives 32 accumulator registers spread over 12 x 14 um. Its driver's
  output slew is 26 ps and its pins read 62 to 67 ps at SS on the routed parasitics, so the wire is the cause. The
  global route stage repairs clock pin slews over 55 ps on its first route, and found none there, but its repair
  rounds then legalise the placement again; on the stage's final database the same pins read 66 ps on its own
  estimate. The stage now repairs clock pin slews once more on its final routes.

From rel-761b5ba's ``11_cts.odb``, the stage with the final repair (groute-trial-1) found 34 clock pins over 55 ps on 3
nets and gave each net a buffer beside its driver. On the stage's estimate at SS, its final database has no clock pin
over 55 ps (worst 50.6 ps), where rel-761b5ba's had 34 (worst 66.4 ps). Setup stays +20.0 ps at SS, hold +6.1 ps at
FF, and the spread of the clk arrivals 69.8 ps.

The trial then went on through detailed routing and the ECO stage of 578cfb6, which has the skew trim as well. The
routed clock pin slews, read at SS and at TT on the flow's extraction by ``scripts/clock_pin_slew.tcl`` (the same
reading gives 64.3 ps at TT on 9 pins for rel-761b5ba, as the sign-off command did)::

    13_route: 0 router markers
    clock pin slew at slow: 0 clock pins over 55 ps, worst 48.0 ps at g_lane[0].u_lane/u_acc/g_group[2].accumulator[435]$_DFF_P_/CLK
    clock pin slew at typical: 0 clock pins over 55 ps, worst 44.6 ps at g_lane[0].u_lane/u_acc/g_group[2].accumulator[435]$_DFF_P_/CLK
    14_eco skew trim: u_sram_k1/u_macro at 251.1 ps, clkbuf_sram_446_buffer BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L
    14_eco: setup WNS 4.6 TNS 0.0 ps at SS, hold 3.8 ps at FF, SRAM input hold 16.725273 ps, 48308 cells
    14_eco: clk arrival at 6106 register pins 255.2 to 330.7 ps, mean 291.1, spread 75.5

The trial kept rel-761b5ba's outline, so it shows the two timing mends together but not on the fixed outline.

What went unchecked
-------------------

- No layout with all three changes has run. rel-fe05ee2 carries the skew trim alone, so it was bound to keep the
  other two misses, and it was stopped after ``check-targets`` and ``check-targets-negative`` (both passed); its other
  own checks and the sign-off command did not run. The outline change alters the placement, so the skew and slew
  repairs are yet to be seen on it.
- The drc group has drawn only rel-761b5ba's windows of its own run.
- ``make doc-figures`` counts 5 ``clk`` edges from the ``START`` to ``ld_ready`` low at all 100 phases tried; the
  sixth, which the interface allows when the request meets the synchroniser too close to a ``clk`` edge, cannot occur
  in simulation.
