Integration notes
=================

``attn_tile`` is delivered as a hard macro with its GDS, LEF abstract, Liberty views at the slow and fast corners,
gate-level netlist, SDC by mode and the bit-exact reference model. The chip places 24 copies. This document gives what
the chip's top level must provide and may rely on. The behaviour at the ports is in the interface document.

Views
-----

============================== =================================================================================
view                           made by
============================== =================================================================================
GDS, LEF                       ``make views``, from the final database
Liberty, SS and FF             ``make views``, one session a corner, from an SDC without the clock port's driver
netlist                        ``make views``, written from the final database
SDC                            ``constraints/func.sdc`` and ``constraints/shift.sdc``
reference model                ``model/attn_model.py``
============================== =================================================================================

Clocks and resets
-----------------

``clk`` is the chip's HBM2 controller clock at 1.2 GHz, shared by the whole compute fabric. The Liberty views carry
the tile's insertion delay, so that the chip's tree can balance the tile's registers against its neighbours. ``ring_clk``
runs at 250 MHz and has no phase relation to ``clk``.

Both resets may be driven asynchronously. Each must be held low for at least two cycles of its clock with the clock
running. The core leaves reset 34 cycles after ``rst_n`` rises.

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

Floorplan and routing
---------------------

The load port's pins are on the west edge, the output port's on the east, and the clock, resets, ring and scan pins on
the north. The tile's signals use M1 to M7. A third of the M7 tracks over the tile are left to the top level for its
global buses, in regular bands that the tile's own M7 routing blockages mark. No shape of the tile, power included,
lies on a reserved track. M8 and M9 carry power only, and the tile's supply pins are its M9 straps.

Power
-----

The static drop inside the tile is held to 3% of the supply on each rail at the workload's power, counting 3 mW for each
SRAM. The chip's own grid adds its drop above the tile's M9 pins, so the chip's budget for a tile is the tile's 3% plus
the share that the chip keeps for itself.

Scan
----

There are nine chains: chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``. ``scan_en`` at 1 shifts all of them and
opens every clock gate. In scan shift both clocks run at 100 MHz. The chains are built from SDFH flip-flops, which have
only an inverted output, so a chain may invert its data. The chains are stitched by location after global
placement, so their lengths and order follow the placement. In the placement of commit 5a0aa18:

===== ============== ============ =========
chain clock          flip-flops   inverts
===== ============== ============ =========
0-6   ``clk``        759 each     yes
7     ``clk``        755          yes
8     ``ring_clk``   66           no
===== ============== ============ =========

No chain ends on the first stage of a synchroniser.
