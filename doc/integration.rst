Integration notes
=================

``attn_tile`` is delivered as a hard macro with its GDS, LEF abstract, Liberty views at the slow and fast corners,
gate-level netlist, parasitics, SDC by mode and the bit-exact reference model. The chip places 24 copies. This
document gives what the chip's top level must provide and may rely on. The behaviour at the ports is in the interface
document.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views`` from the final database in ``build/flow/final``, which
``make final`` writes. ``make layout`` runs both, and ``make signoff`` runs ``make layout`` first.

============================ ===================================================== ==========================================
file                         content                                               made by
============================ ===================================================== ==========================================
``attn_tile.gds``            layout with the standard cells merged; the SRAMs      ``make final`` (KLayout from the final
                             are empty cells named ``fakeram_256x128``             DEF), copied by ``make views``
``attn_tile.lef``            abstract: pins, obstructions, supply pins             ``make views`` (``flow/views.tcl``, slow
                                                                                   session)
``attn_tile_SS_late.lib``,   late and early timing views at SS, 0.63 V, 100 C      ``make views``, sessions at SS alone
``attn_tile_SS_early.lib``
``attn_tile_FF_late.lib``,   late and early timing views at FF                     ``make views``, sessions at FF alone
``attn_tile_FF_early.lib``
``attn_tile_SS.spef``,       parasitics of the routed tile, one file a corner      ``make views``, extracted in each
``attn_tile_FF.spef``                                                              corner's session
``attn_tile.v``              final netlist without taps and fill                   ``make final``, copied by ``make views``
``func.sdc``,                constraints of the functional and scan shift modes    copied from ``constraints/``
``shift.sdc``
``scan_chains.txt``          scan chains with their flip-flops in shift order      ``make cts`` (chains stitched on the tree), copied
``model/``                   reference model, case runner and usage note           copied from ``model/``
``liberty_compare.txt``      Liberty arcs against flat timing, see Timing views    ``make check-liberty``
============================ ===================================================== ==========================================

Both SDC files source the sign-off tool's ``sdc.tcl``, whose ``at_mean_arrival`` counts the port budgets from the
mean clock arrival at the tile's registers. ``model/usage.rst`` describes how the model is run on a case of one's own.

Two own checks hold the views to the layout. ``make check-lef`` reads the abstract, the final database and the GDS
and fails on a pin off its edge or layer, an open spot on M1 to M6 or M8, an obstruction on a reserved M7 band, a
tile shape on a band, or a supply pin off M9. ``make check-liberty`` and ``make check-context`` are described under
Timing views. Each has a negative test (``make check-lef-negative``, ``make check-liberty-negative``,
``make check-context-negative``), and ``make signoff`` runs all six.

Timing views
------------

Each corner has a late and an early Liberty view of the cell ``attn_tile``. The arcs are those of the routed tile's
flat timing with the SDC's derates (5% on cells and nets, 10% on the SRAMs' cells) and without clock uncertainty,
which is left to the chip. Every arc counts from the tile's clock pin:

================= ============================================================= ========================================
arc               late view                                                     early view
================= ============================================================= ========================================
setup, hold       tables over the input transition (2 to 160 ps), setup from    the same tables
                  the latest data and the earliest clock, hold from the
                  earliest data and the latest clock
clock to output   latest arrival and its transition, tables over the load       earliest arrival and its transition
                  (0 to 160 fF)
clock tree path   earliest (``min_clock_tree_path``) and latest                 the same
                  (``max_clock_tree_path``) derated arrival at any register or
                  SRAM clock pin of ``clk`` and ``ring_clk``
================= ============================================================= ========================================

``flow/view_arcs.tcl`` times the tile in one OpenROAD session for each corner and mode, with only that corner loaded
and the parasitics extracted by ``flow/views.tcl``. It sets each input's transition and each output's load in turn,
and reads every arc off a slack with the port delays at zero. ``flow/write_views.py`` writes both views of a corner
from the functional and the shift session, each value the worse of the two, so that one pair of files serves both
modes. The shift session leaves ``scan_en`` free: held at 1, it holds the clock gates' test enables high, and the
timer then passes no edge to the gated registers. ``scan_en`` itself carries no arc, since it is held constant in
either mode. Output pins have no capacitance of their own, because each output arc already holds the tile's port net.

The chip reads the views of one corner in a session of its own, the late view for its maximum and the early view for
its minimum analysis, and keeps its derates off the tile's arcs, which already carry them:

.. code-block:: tcl

    read_liberty -max attn_tile_SS_late.lib
    read_liberty -min attn_tile_SS_early.lib
    # after the chip's own set_timing_derate commands
    set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_lib_cells */attn_tile]

The clock tree paths give the chip's tree the tile's insertion delay. The timer does not add them to the arcs, which
already count from the pin. The tile's SRAMs have a typical view only, so an arc whose worst path passed an SRAM would
be an estimate. No port arc of the release runs passes an SRAM.

Two own checks hold the views to flat timing. ``make check-liberty`` times the routed tile flat at each corner and in
each mode, with the derates, at input transitions of 13 and 30 ps and a load of 13 fF, which lie between the tables'
points. It fails where a view is easier than flat timing by more than 0.5 ps, harder by more than 0.5 ps, or has an
arc that flat timing lacks or lacks one that it has, and writes every value to ``build/views/liberty_compare.txt``.
``make check-context`` times two tiles, with ``ring_out_*`` of the first driving ``ring_in_*`` of the second and
``scan_out[k]`` driving ``scan_in[k]``, in both modes at SS and FF, once flat with both netlists and their
parasitics and once on the views (``tests/cases/context_func.sdc`` and ``context_shift.sdc`` are its chip
constraints). It fails where the worst slack through a joining pin, for either edge and check, is better on the
views than flat by more than 1 ps. The views give the joining pin a lumped capacitance, while flat timing also sees
the net's resistance and drives the pin with an edge up to 0.6 ps faster, and this adds to the interpolation that
``check-liberty`` bounds. Flat timing of the pair needs the joining nets' parasitics with both tiles' halves
(``scripts/context_spef.py``). Without them the timer drops each half, and the driver sees only the far pin's
capacitance and no wire.

The figures of run rel-a3042c8-b (release 1.5) cover 312 inputs with setup arcs, 310 with hold arcs and 173 outputs,
each at a rising and a falling transition. A margin is the view less flat timing in the direction that makes the
chip's check harder, so a negative margin is optimism.

====== ============== ============== ============== ============== ============== ========== ===========
corner ``clk``        ``ring_clk``   setup and hold clock to       clock to       context    context
       insertion (ps) insertion (ps) margin (ps)    output, late   output, early  optimism   pessimism
                                                    margin (ps)    margin (ps)    (ps)       (ps)
====== ============== ============== ============== ============== ============== ========== ===========
SS     217.2 to 316.9 81.7 to 103.3  -0.05 to +0.06 -0.36 to -0.10 +0.09 to +0.33 0.84       0.15
FF     141.3 to 222.8 51.6 to 65.4   -0.04 to +0.04 -0.22 to -0.09 +0.08 to +0.20 0.41       0.09
====== ============== ============== ============== ============== ============== ========== ===========

The earliest ``clk`` pins are the SRAMs and the load port registers, which are clocked early on purpose
(specification, Clock tree); the mean arrival at the registers is 297.3 ps at SS as the flow's stage reports read it
(``scripts/clock_arrivals.tcl`` on the final database). Each release's layout gives its own insertion, so a chip
balances its tree to the views of the release that it uses.

The insertion columns give the rising edge's derated earliest and latest arrival. The context columns give the
largest amount by which the views read a joining path's slack better, and worse, than flat timing, over both modes
and 168 paths a corner and mode. On the views that ``write_timing_model`` writes, as release 1.2 delivered them, the
same checks read setup up to 29.6 ps, hold up to 35.8 ps and the earliest output arrival up to 51.6 ps easier than
flat timing at SS, and the context run read a joining hold path 72.9 ps better than flat timing.

Clocks and resets
-----------------

``clk`` is the chip's HBM2 controller clock at 1.2 GHz, shared by the whole compute fabric. The Liberty views carry
the tile's insertion delay, so that the chip's tree can balance the tile's registers against its neighbours. ``ring_clk``
runs at 250 MHz and has no phase relation to ``clk``.

Both resets may be driven asynchronously. Each must be held low for at least two cycles of its clock with the clock
running. After power-up both resets must be applied, in either order, before the tile is used. The core reset acts at
the third rising edge of ``clk`` counted from the first that samples ``rst_n`` low, whether or not ``rst_n`` is still
low then, and the load and output ports take no beat after that edge. A load beat taken up to it is written whole,
and the SRAMs keep their contents through the reset. After ``rst_n`` rises, the first load beat can be taken at the
36th rising edge of ``clk`` after the first edge that samples it high (interface document, Clocks and resets).

At power-up the tile's ports show their registers' power-up values until its resets have acted (interface document,
Clocks and resets): the load and output ports up to the third rising edge of ``clk`` counted from the first that
samples ``rst_n`` low, and the ring port up to the third rising edge of ``ring_clk`` counted from the first that samples
``ring_rst_n`` low. Up to and including those edges, with both clocks running, the DMA must ignore ``ld_ready``, the
output receiver must ignore ``out_valid`` and ``out_last``, and the next tile's ring node must ignore ``ring_out_valid``
and ``ring_out_data``, or each of them must be held in reset itself. Holding the tiles' resets and those of their neighbours low together for at least four
cycles of each clock, with the clocks running, meets this.

Register ring
-------------

The ring is a daisy chain: ``ring_out_valid`` and ``ring_out_data`` of one tile drive ``ring_in_valid`` and
``ring_in_data`` of the next, and the last tile's output returns to the ring master. Each tile adds one ``ring_clk``
cycle. The master addresses the k-th tile after it with a hop count of k - 1, and the reply arrives after the words
have passed every tile. The ring pins sit on the north edge, east of the SRAM columns.

Load and output ports
---------------------

The DMA must respect ``ld_ready`` on every beat. Each ``ld_`` and ``out_`` signal is registered next to its pin or
passes one level of enable logic into its first register, and the budgets outside the tile are 400 ps on the load port
and 375 ps on the output port, both counted from the mean clock arrival at the tile's registers.

Pins
----

The outline is 150.228 x 193.590 um. Signal pins are 0.084 um deep at the die edge, on M4 on the west and east
edges and on M5 on the north edge, and the abstract leaves each pin's layer open for that layer's spacing around
it. The positions below are those of the baseline run of commit 1d530fa, as the floorplan placed them.

================================================ ======= ====== ===== ===========================
ports                                            bits    edge   layer span along the edge (um)
================================================ ======= ====== ===== ===========================
``ld_valid``, ``ld_ready``, ``ld_kind``,         268     west   M4    y 86.064 to 111.720
``ld_row``, ``ld_half``, ``ld_data``
``out_valid``, ``out_ready``, ``out_data``,      131     east   M4    y 88.464 to 100.968
``out_last``
``clk``                                          1       north  M5    x 76.080 to 76.104
``ring_clk``, ``ring_rst_n``, ``ring_in_*``,     79      north  M5    x 98.352 to 105.864
``ring_out_*``, ``rst_n``, ``scan_en``,
``scan_out``
``scan_in``                                      9       north  M5    x 139.440 to 140.232
``VDD``, ``VSS``                                 6 each  top    M9    see Power
================================================ ======= ====== ===== ===========================

Routing over the tile
---------------------

The tile's signals use M1 to M7. A third of the M7 tracks over the tile are left to the chip's global buses, in 25
bands of 32 tracks, one band every 96 tracks (800 tracks). The M7 pitch is 0.064 um, so band k
(k = 0 to 24) spans x = 6.144 k to 6.144 k + 2.016 um over the full height of the tile. No shape of the tile, power
included, lies on a band, and the tile's own M7 shapes keep the M7 spacing (0.032 um) from every band.

The abstract closes M1 to M6 and M8 over the whole tile, except around the signal pins, and closes M7 except on the
bands, each widened by the M7 spacing on both sides. M9 holds only the supply pins. The chip may therefore route
vertical M7 wires on the band tracks straight across the tile, and no other signal over it. Because M6 and M8 are
closed, a bus wire changes layer outside the tile.

Power
-----

M8 and M9 carry power only. The supply pins are the tile's M9 straps, 1.6 um wide and running from y = 2.151 to
191.439 um, six for each net at a pitch of 24.576 um. The chip's grid connects to them from above or with M9 straps
of its own laid over them.

====== ========================================================
net    strap left edges, x (um)
====== ========================================================
VSS    4.360, 28.936, 53.512, 78.088, 102.664, 127.240
VDD    7.560, 32.136, 56.712, 81.288, 105.864, 130.440
====== ========================================================

The static drop inside the tile is held to 3% of the supply on each rail at the workload's power, counting 3 mW for each
SRAM. The chip's own grid adds its drop above the tile's M9 pins, so the chip's budget for a tile is the tile's 3% plus
the share that the chip keeps for itself. In rel-a3042c8-b (release 1.5) the tile drew 56.1 mW over the workload at TT,
the sign-off command's power corner, and its own drop was 1.18% on VDD and 0.91% on VSS with the supply held ideal at
its M9 pins, about two fifths of the 3% (both estimates, resting on the SRAMs' stated 3 mW).

Scan
----

There are nine chains: chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``. ``scan_en`` at 1 shifts all of them and
opens every clock gate. In scan shift both clocks run at 100 MHz. The chains are built from SDFH flip-flops, which have
only an inverted output, so a chain of odd length inverts its data. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The chains are stitched on the built clock tree: each runs from later-clocked to earlier-clocked
flip-flops, so that shift needs almost no hold buffers (the rule is in the specification, section "Scan chain
order"). Their lengths are fixed; their order follows the tree and the placement:

===== ============== ============ =========
chain clock          flip-flops   inverts
===== ============== ============ =========
0-6   ``clk``        759 each     yes
7     ``clk``        755          yes
8     ``ring_clk``   66           no
===== ============== ============ =========

No chain ends on the first stage of a synchroniser. ``scan_chains.txt`` lists each chain's flip-flops from
``scan_in`` to ``scan_out``.
