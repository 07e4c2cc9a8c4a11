First placement
===============

Commit 5a0aa18, ``LANES`` = 1, run as ``make flow-ci placement-picture FLOW_BUILD=build/flow/verify`` with 8 threads
(9 minutes 15 seconds from the RTL). The outline came from the synthesised cell area (5,976.4 um\ :sup:`2`) and the six
macros (8,426.9 um\ :sup:`2`) at 52%, a core of 146.1 x 189.5 um (aspect 1.297). Detailed placement ended at 55%
utilization with 46,506 cells and 6,037 taps and end caps.

Setup at SS with ideal clocks, 25 ps uncertainty and 5% derates, after repair and detailed placement::

    worst slack max 7.5
    worst slack min -7.6
    tns max 0.0
    Design area 15205 um^2 55% utilization.

Before repair the worst path ran from the K/V broadcast register into the multipliers (-327.3 ps), because the E4M3
multiply and its alignment shift share one stage and the broadcast bits fan out to all 16 multipliers. Sizing and
buffering brought it to about +10 ps. The worst path after repair is in the normalizer, where each reciprocal bit drives
127 loads of the four scaling multipliers through a chain of six buffers::

    u_norm/g_recip[0].lane_fraction[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    58.8
    u_norm/_14654_/Y (BUFx3_ASAP7_75t_SL)  ...  u_norm/_14659_/Y (BUFx4f_ASAP7_75t_L)   455.9
    u_norm/g_scale[3].product_carry[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     772.2
    slack 7.5

A register copy of the reciprocal for each scaling multiplier would remove most of that chain, at 60 flip-flops.

Scan: 6,134 flip-flops were swapped for SDFH and stitched after global placement into chains 0 to 7 on ``clk``
(755 to 759 flip-flops) and chain 8 on ``ring_clk`` (66). The floorplan check passed 73 items, and failed as it should on
a copy of the database with ``u_sram_k0`` turned back to R0. ``signoff run --early`` on the placed database gave
SIGNOFF PARTIAL with nothing failed.

Open after this run: global placement's routability mode ended at a weighted congestion of 1.027, which global route
must judge; hold is unrepaired until the clock tree; SDFH's scan input has a hold check on every chain link, so the
clock-tree stage will add many hold buffers.
