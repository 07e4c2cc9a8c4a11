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

========================= ===================================================== ==========================================
file                      content                                               made by
========================= ===================================================== ==========================================
``attn_tile.gds``         layout with the standard cells merged; the SRAMs      ``make final`` (KLayout from the final
                          are empty cells named ``fakeram_256x128``             DEF), copied by ``make views``
``attn_tile.lef``         abstract: pins, obstructions, supply pins             ``make views`` (``flow/views.tcl``, slow
                                                                                session)
``attn_tile_SS.lib``      timing view at SS, 0.63 V, 100 C                      ``make views``, own session at SS
``attn_tile_FF.lib``      timing view at FF                                     ``make views``, own session at FF
``attn_tile_SS.spef``,    parasitics of the routed tile, one file a corner      ``make views``, extracted in each
``attn_tile_FF.spef``                                                           corner's session
``attn_tile.v``           final netlist without taps and fill                   ``make final``, copied by ``make views``
``func.sdc``,             constraints of the functional and scan shift modes    copied from ``constraints/``
``shift.sdc``
``scan_chains.txt``       scan chains with their flip-flops in shift order      ``make cts`` (chains stitched on the tree), copied
``model/``                reference model, case runner and usage note           copied from ``model/``
``liberty_compare.txt``   Liberty arcs against flat timing, see Timing views    ``make check-liberty``
========================= ===================================================== ==========================================

Both SDC files source the sign-off tool's ``sdc.tcl``, whose ``at_mean_arrival`` counts the port budgets from the
mean clock arrival at the tile's registers. ``model/usage.rst`` describes how the model is run on a case of one's own.

Two own checks hold the views to the layout. ``make check-lef`` reads the abstract, the final database and the GDS
and fails on a pin off its edge or layer, an open spot on M1 to M6 or M8, an obstruction on a reserved M7 band, a
tile shape on a band, or a supply pin off M9. ``make check-liberty`` is described under Timing views. Each has a
negative test (``make check-lef-negative``, ``make check-liberty-negative``), and ``make signoff`` runs all four.

Timing views
------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session that loads only its own corner, with the
parasitics extracted in that session and a copy of ``constraints/func.sdc`` in which the clock ports have no driving
cell, because the chip's own tree drives them. The platform's extraction rules hold a single model, so both SPEF files
carry the same parasitics. Every arc is timed from the clock pin: setup and hold at each input, and clock to output at
each output as a table over the output load. The clock pins carry the tile's insertion delay as minimum and maximum
clock tree paths.

Three properties of the views must be known to the chip:

- ``write_timing_model`` sets the SDC's derates aside, so the arcs carry no on-chip variation. The chip must add it
  for the paths inside the tile. The optimism column below gives how much easier each kind of arc is than the flat
  timing with the SDC's 5% derates.
- Each output arc holds the latest arrival only, and the chip's hold checks on ``out_``, ``ld_ready``, ``ring_out_``
  and ``scan_out`` see that arrival too. The earliest arrival lies up to the figure in the last column before it.
- The tile's SRAMs have a typical view only, so an arc whose worst path passes an SRAM would be an estimate. No port
  arc of the baseline run passes an SRAM.

``make check-liberty`` times the routed tile flat at SS and FF, one session a corner, from the final database and SPEF
and the same SDC copy, with the port delays moved to the clock ports. It reads each arc off the flat timing twice,
without derates (as the views are made) and with the SDC's derates, and writes ``build/views/liberty_compare.txt``,
which lists every arc. The check fails when an arc exists on one side only, when a file can't be read, or when an
arc of a view differs from the flat timing without derates by more than its tolerance: 0.5 ps on setup and hold,
and 5 ps on clock to output. The output arcs are tables over the external load that leave out the load of the port's
own net inside the tile, which makes them up to 4.3 ps early.

The figures of run rel-15b8a6c (layout of commit 15b8a6c, release 1.2) cover 312 inputs
with setup arcs, 310 with hold arcs and 173 outputs, each at a rising and a falling transition. The difference
columns give the largest distance between a view and the flat timing without derates, the optimism columns the
largest amount by which a view is easier than the flat timing with the SDC's derates, and the last column how far
the earliest output arrival lies before the view's.

====== ============== =========== =========== ========== ========== ========== ============
corner clk insertion  difference, difference, optimism,  optimism,  optimism,  early output
       delay (ps)     setup and   clock to    setup (ps) hold (ps)  clock to   arrival (ps)
                      hold (ps)   output (ps)                       output
                                                                    (ps)
====== ============== =========== =========== ========== ========== ========== ============
SS     270.0 to 335.5 0.01        4.32        29.7       29.9       32.2       51.0
FF     156.0 to 214.7 0.01        2.91        16.8       17.0       19.4       28.7
====== ============== =========== =========== ========== ========== ========== ============

Clocks and resets
-----------------

``clk`` is the chip's HBM2 controller clock at 1.2 GHz, shared by the whole compute fabric. The Liberty views carry
the tile's insertion delay, so that the chip's tree can balance the tile's registers against its neighbours. ``ring_clk``
runs at 250 MHz and has no phase relation to ``clk``.

Both resets may be driven asynchronously. Each must be held low for at least two cycles of its clock with the clock
running. After ``rst_n`` rises, the first load beat can be taken at the 36th rising edge of ``clk`` after the first
edge that samples it high (interface document, Clocks and resets).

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
the share that the chip keeps for itself. In rel-15b8a6c (release 1.2) the tile drew 57.9 mW over the workload at TT,
the sign-off command's power corner, and its own drop was 1.22% on VDD and 0.97% on VSS with the supply held ideal at its M9 pins, about two fifths of the 3% (both
estimates, resting on the SRAMs' stated 3 mW).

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
