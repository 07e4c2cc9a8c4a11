Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete
cases through it. A second round of cases on the plan followed (rows S1 to S5). Every row below gives the failing case,
its severity, what was done, and the test or run that covers it. The result column says what that test showed on the
design as it stands, in run rel-15b8a6c of release 1.2 (runs/release_1_2.rst), whose ``make signoff`` ran the own
checks and the sign-off command with the bench, the gate-level simulation and the mutants. The rows were first
tested in the first full pass of commit 8235c10 (runs/first_full_pass.rst).

===== ============================================ ========= ================================================ ================================== ==========
id    failing case                                 severity  fix                                              covered by                         result
===== ============================================ ========= ================================================ ================================== ==========
R1    a 4 x 4 head: the next pair's first value    serious   the stall freezes only the array side; the       bench runs ``short`` and           pass
      slot comes before the normalizer has read              normalizer and output buffer are never frozen    ``backpressure``
      the accumulators, the stall froze the                  by it and wait only on a full buffer
      normalizer too, and the tile hung
R2    a stall set in the cycle after a K read      serious   the SRAM wrapper's hold register loads after     bench run ``stalls``; assertion    pass [4]_     
      loses the word, since the macro drives                 every read, ungated by the stall, and is         in ``sram_wrap``
      unknown data without a read                            presented when the last edge had no read
R3    a registered ``out_ready`` loses or repeats  serious   one level of enable logic from the handshake     bench runs ``random`` and          pass [1]_      
      a beat when ready falls                                pin to its first register, with a skid register  ``workload``; port budgets in
                                                                                                              sign-off timing
R4    a ring reset alone makes a start toggle      serious   level request with acknowledge, dropped on       bench runs ``core_reset`` and      pass
      look like a new start; a ``START`` in a                acknowledge, ring reset or core in reset;        ``ring_reset``
      core reset is lost or replayed                         ``START`` refused in a core reset
R5    ``STATUS`` right after ``START`` shows the   serious   pending bit from an accepted ``START`` to the    bench run ``status``               pass
      old done, and a size write races the core's            acknowledge reads as busy; size and ``START``
      capture                                                writes refused while pending or busy
R6    value work first in a period makes every     serious   score work first; V word 0 read 17 cycles after  assertion on the weight latency    pass
      value slot wait 5 to 6 cycles, over 10,000             K word 3; weight depth at most 16 cycles         in every run; ``FIGURE cycles``
      cycles for 64 x 64                                                                                      of ``workload``
R7    a ``LANES`` other than 2 breaks the locked   serious   ``LANES`` = 3 needs a seventh SRAM and a new     cell counts and the ``LANES``      one lane
      cycle goal and the macro count                         floorplan; any change re-locks the cycle goal    decision in runs/
R8    the ``cells`` ceiling is twice the plan      minor     none: it bounds synthesis noise; the plan is     placed cells in the README table   50,156 [2]_
                                                             held by placed cells against 51,000
R9    repair, tree and hold cells are missing      minor     5,000 for gates, tree, scan hold and port        placed and routed cell counts in   50,156 [2]_
      from the size estimate                                 buffers and 4,000 for SRAM hold buffers          runs/
S1    a core reset during the start handshake      serious   pending clears when core in reset drops the      bench run ``core_reset`` (short    pass
      leaves pending stuck, or a short core reset            request; the core's reset and in-reset bit are   reset right after ``START``)
      lets the core see the old request again                stretched by 32 cycles
S2    the acknowledge crosses one ring cycle       serious   busy reads 1 while the synchronised              bench runs ``status_race`` and     pass [5]_
      before busy and done, so ``STATUS`` reads              acknowledge is high, and pending is kept two     ``status``; ``status_race`` with
      the old done for one cycle                             ring cycles after it                             synchronisers of random latency
                                                                                                              (``make sync-random``)
S3    the next pair restarts the weight sums       serious   each row's final sum is copied to a hold-over    bench runs ``short`` (``sums``,    pass
      before the normalizer has used them                    register at the pair's last value accumulation   4 x 2) and ``backpressure``
S4    power via stacks leave M7 pads on tracks     serious   M7 tracks reserved in bands, every M6 to M8 via  the floorplan check script         pass [3]_
      that the top level reserves                            stack placed between bands
S5    the outcome of a load during a run is not    minor     ``ld_ready`` is low from the start of a run to   bench run ``status``               pass
      defined                                                its last SRAM read; accepted beats finish their
                                                             writes before the first read
===== ============================================ ========= ================================================ ================================== ==========

.. [1] The bench runs pass. In the sign-off run of rel-15b8a6c (release 1.2) the port budgets are the
   specification's (the sdc check passes), no port path misses setup or hold, and the port registers lie within
   31.6 ps of the mean clock arrival (limit 41.65 ps; runs/release_1_2.rst).
.. [2] Placed cells 50,156 against 51,000 in rel-15b8a6c (46,796 after placement, 49,956 after the tree stages); by
   kind of added cell (``make cell-report`` on that build): 1,840 hold buffers, 58 of them on scan links, 1,401 clock
   cells, 484 port buffers, 328 scan enable buffers, 691 repair buffers. Release 1.1 (rel-442d859) had 53,006, with
   2,881 hold buffers on scan links; the first full pass had 52,679.
.. [3] On the routed database of the first full pass, 0 of 3,261 M7 shapes lie on a reserved track.
.. [4] The bench run passes. In rel-15b8a6c the SRAM inputs carry 102 hold buffers, one on each of 102 pins, and
   the sign-off command's hold at FF is met everywhere (+3.6 ps, runs/release_1_2.rst).
.. [5] ``make sync-random`` passes four seeds of 120 heads each on the frozen RTL, and the ``status`` run passes
   with its 40 heads. ``make sync-random-negative`` runs the same sequence on a copy of the ring node in which pending
   stops counting as busy once the acknowledge is seen, and the acknowledge itself does not count. Three ring cycles
   after ``START`` it reads the previous head's done and fails. Built with the standard synchroniser, that copy passes.
   A copy with only the two-cycle hold-over of pending removed passes every seed, since the acknowledge term alone
   keeps busy high until busy itself has crossed, so the hold-over has no test that can fail on it.

The weight reaches the multipliers 13 cycles after the read of K word 3, and the lane asserts at most 16 in every run.
The bench's workload run took 50,247 cycles against the 52,000 that one lane scales the goal to. The race of S2
depends on synchroniser delays that differ from bit to bit, which the standard RTL simulation does not model, so
the bench is also built with a synchroniser model of random two- or three-cycle latency for it.
