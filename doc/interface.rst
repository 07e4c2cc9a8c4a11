Interface of attn_tile
======================

The tile is seen through four ports: the load port from the tile's DMA, the output port, the register ring and the scan
port. This document gives everything that can be observed at them, so that a testbench can be written from it alone.
The arithmetic behind the output values is in the specification, section Formats and arithmetic.

Clocks and resets
-----------------

========== ===== ==========================================================================================
port       dir   description
========== ===== ==========================================================================================
clk        in    core clock, 833 ps; every ``ld_``, ``out_`` and ``scan_`` port is timed to its rising edge
rst_n      in    core reset, active low, asynchronous at the pin
ring_clk   in    ring clock, 4.0 ns, asynchronous to ``clk``; the ``ring_`` ports are timed to its rising edge
ring_rst_n in    ring reset, active low, asynchronous at the pin
========== ===== ==========================================================================================

Each reset is synchronised in its own domain by two flip-flops. A reset must be held for at least two cycles of its
own clock, with the clock running.

The core reset takes effect at the third rising edge of ``clk`` counted from the first that samples ``rst_n`` low,
whether or not ``rst_n`` is still low then. ``ld_ready`` and ``out_valid`` fall at that edge, so a load or output beat
can be taken at the first three edges and at none after them. Every load beat that is taken is written whole. After
``rst_n`` rises, the core stays in reset for two synchronising cycles and then 32 more cycles, and ``ld_ready`` rises so
that the first beat can be taken at the 36th rising edge after the first edge that samples ``rst_n`` high. The stretch
makes sure that the ring node has seen the core in reset, and has dropped any start request, before the core can take a
new one (see Resets of one domain).

A word at the first two rising edges of ``ring_clk`` counted from the first that samples ``ring_rst_n`` low is
executed or forwarded. Words from the third such edge to the second edge that samples ``ring_rst_n`` high are lost, and
the word at the third edge that samples it high is the first executed or forwarded.

At power-up the port registers hold the values that they powered up with until the reset of their domain has acted
on them, and those values mean nothing. ``ld_ready``, ``out_valid`` and ``out_last`` are cleared at the third rising
edge of ``clk`` counted from the first that samples ``rst_n`` low, and are low at every later edge of the reset. Up to
that edge ``ld_ready`` may read high and ``out_valid`` may offer a beat that is none. ``out_data`` is defined only while
``out_valid`` is high. ``ring_out_valid`` and ``ring_out_data`` are cleared at the third rising edge of ``ring_clk``
counted from the first that samples ``ring_rst_n`` low.
Each edge is counted with the clock running from power-up. Every later reset acts at the same edges, and the ports
hold defined values throughout it. ``scan_out`` is defined only in shift.

Load port
---------

=========== ===== ===== ============================================================================
port        dir   width description
=========== ===== ===== ============================================================================
ld_valid    in    1     a beat is offered
ld_ready    out   1     the tile takes the beat at this edge if ``ld_valid`` is also high
ld_kind     in    2     0 Q, 1 K, 2 V, 3 rejected
ld_row      in    7     query row (Q) or key index (K, V)
ld_half     in    1     0 for elements 0 to 31 of the row, 1 for elements 32 to 63
ld_data     in    256   32 E4M3 elements, element 0 in bits 7:0, element i in bits 8i+7:8i
=========== ===== ===== ============================================================================

A beat is transferred at a rising edge of ``clk`` at which ``ld_valid`` and ``ld_ready`` are both high. The DMA may
change or withdraw an offered beat at any time; the tile looks only at edges where both are high. Element i of a beat
is element 32 x ``ld_half`` + i of the row.

``ld_ready`` follows these rules, in order:

1. It is low while the core is in reset, including the 32-cycle stretch.
2. It is low from the cycle after the core starts a run until the run's last SRAM read. A load offered during a run
   therefore waits. It is never accepted and dropped.
3. It is low in the cycle after an accepted Q beat, because the two 128-bit words of a Q beat go to the same SRAM and
   take two cycles to write. K, V and rejected beats can be taken in every cycle.
4. Otherwise it is high.

A beat of kind 3 is accepted, writes nothing and sets the load error bit of ``STATUS``. Rows of K and V beyond
``KEY_COUNT``, and Q rows beyond ``HEAD_SIZE``, are stored and not used. A beat that writes a row and half that was
written before replaces the earlier data. The SRAM contents are not changed by either reset, and a beat taken as a core
reset begins is written whole (see Clocks and resets).

A run reads exactly the rows below the sizes that it captured at its start. A write that completes before the run
starts is seen by it. Every accepted beat completes its writes before the first read of a run.

Output port
-----------

=========== ===== ===== ============================================================================
port        dir   width description
=========== ===== ===== ============================================================================
out_valid   out   1     a result beat is offered
out_ready   in    1     the receiver takes the beat at this edge if ``out_valid`` is also high
out_data    out   128   8 BF16 results, element 0 in bits 15:0, element i in bits 16i+15:16i
out_last    out   1     marks the last beat of the head
=========== ===== ===== ============================================================================

A beat is transferred at a rising edge of ``clk`` at which ``out_valid`` and ``out_ready`` are both high. Once
``out_valid`` is high, it stays high and ``out_data`` and ``out_last`` stay unchanged until the beat is taken.
``out_valid`` is low while the core is in reset. The receiver may hold ``out_ready`` low for any time. No beat is lost
or repeated, and the array stalls when the output buffer and the normalizer are full.

A head of ``HEAD_SIZE`` rows gives 8 x ``HEAD_SIZE`` beats, row by row from row 0. Beat b of a row carries the row's
output elements 8b to 8b+7. ``out_last`` is high on the last beat of the last row and low on every other beat. The
normalizer produces at most one beat every two cycles, and ``out_valid`` is low in the cycle after each beat is taken.

Register ring
-------------

=============== ===== ===== ========================================================================
port            dir   width description
=============== ===== ===== ========================================================================
ring_in_valid   in    1     a ring word arrives
ring_in_data    in    32    the word
ring_out_valid  out   1     a ring word leaves, one ``ring_clk`` cycle after it arrived
ring_out_data   out   32    the word, or the reply that replaces it
=============== ===== ===== ========================================================================

The ring carries one word per ``ring_clk`` cycle and has no back-pressure. Every tile on the ring registers each word
and forwards it at the next edge: a word presented on ``ring_in_`` for edge t appears on ``ring_out_`` just after
edge t. The output registers at the pins are the only registers on the path. When ``ring_in_valid`` is low, ``ring_out_valid`` is low at the next edge and
``ring_out_data`` is zero.

Word format
~~~~~~~~~~~

======= ======== =============================================================================
bits    field    description
======= ======== =============================================================================
31:30   op       0 no operation, 1 read, 2 write, 3 reply
29:24   hop      requests: tiles still to pass; replies: bit 29 is the error flag, 28:24 are zero
23:16   address  register address
15:0    data     write data, read data or zero; ignored in a read request
======= ======== =============================================================================

A word of op 0 or op 3 is forwarded unchanged. A read or write whose hop count is not zero is forwarded with the hop
count decreased by one. A read or write whose hop count is zero is executed by this tile, and its reply is forwarded in
its place. A reply has op 3, the request's address, and the error flag set when the request was refused. The data of a
reply is the register's value for an accepted read, the written data for an accepted write, and zero for a refused
request.

Registers
~~~~~~~~~

======= =========== ====== ====== ===========================================================================
address name        access reset  content
======= =========== ====== ====== ===========================================================================
0x00    HEAD_SIZE   rw     64     query rows of the next run, 1 to 128, in bits 7:0
0x01    KEY_COUNT   rw     64     keys of the next run, 1 to 128, in bits 7:0
0x02    START       w      \-     any data: starts a run with the current sizes
0x03    STATUS      r      \-     bit 0 busy, bit 1 done, bit 2 error, bit 3 load error, bit 4 core in reset
======= =========== ====== ====== ===========================================================================

A read of ``HEAD_SIZE`` or ``KEY_COUNT`` returns the value in bits 7:0 and zero above.

``STATUS`` bits:

======= ============== =====================================================================================
bit     name           meaning
======= ============== =====================================================================================
0       busy           a run is in progress, from its start until its last output beat is taken, or a start is
                       pending (accepted and not yet acknowledged)
1       done           the last run has delivered its last output beat; low while busy
2       error          a request was refused since the last read of ``STATUS``
3       load error     a beat of kind 3 was accepted since the last run started or core reset
4       core in reset  the core is in reset, including its stretch
======= ============== =====================================================================================

Bits 15:5 read as zero. A ring reset clears the error bit alone; the other bits follow the core.

A read of ``STATUS`` replies with the bits and then clears the error bit. Busy, done, load error and core in reset
reach the ring through two-stage synchronisers, so they lag the core by two to three ``ring_clk`` cycles. In the core,
busy and done change at the ``clk`` edge after the one that takes the last output beat, load error rises at the edge
after the one that takes a kind 3 beat, and core in reset is high from the third edge of a core reset until the 34th
edge after the first that samples ``rst_n`` high. The pending start covers the lag (see Start handshake).

A request is refused, with the error flag in its reply and the error bit of ``STATUS`` set, when it is:

- a read or write of an address above 0x03;
- a read of ``START`` or a write of ``STATUS``;
- a write of ``HEAD_SIZE`` or ``KEY_COUNT`` with bits 7:0 outside 1 to 128, or with any of bits 15:8 set;
- a write of ``START``, ``HEAD_SIZE`` or ``KEY_COUNT`` while busy (a run in progress or a start pending);
- a write of ``START`` while the core is in reset.

A refused request changes no register.

Start handshake
~~~~~~~~~~~~~~~

An accepted ``START`` raises a start request towards the core and sets the pending bit. The core, when idle and out of
reset, sees the request after its synchroniser, captures ``HEAD_SIZE`` and ``KEY_COUNT``, starts the run, raises busy
and clears done in the same cycle, and raises its acknowledge. ``ld_ready`` is low from the fifth rising edge of
``clk`` after the ``ring_clk`` edge that executes the ``START``, or from the sixth when the request reaches the
synchroniser too close to a ``clk`` edge. The ring node drops the request when it sees the acknowledge, and clears
pending two ``ring_clk`` cycles later. The core drops the acknowledge when the request is gone.
Busy reads 1 while pending is set or the synchronised acknowledge is high, so busy and done have crossed before either
stops masking them, and a new request can only be raised after the acknowledge has been seen low. Of the two, the
acknowledge term is the one that closes the race: with the two-cycle hold-over of pending removed alone, the runs below
still pass on four seeds.

The bench run ``status_race`` starts one-row heads back to back, each at most three ring cycles after ``STATUS`` shows
the tile idle, and fills the other ring cycles with ``STATUS`` reads and a few size writes, which must be refused. Every
``STATUS`` reply from the accepted ``START`` until the head's last beat is taken must read busy and not done. The
``status`` run ends with the same sequence. ``make sync-random`` runs ``status_race`` with a synchroniser model in
which each change of each bit takes two or three cycles of its destination clock, drawn at random, because with equal
latencies on every bit the acknowledge cannot arrive ahead of busy and done in simulation.

While pending or busy, ``HEAD_SIZE`` and ``KEY_COUNT`` cannot be written, so the core captures stable values.
``make size-hold`` runs every bench run with a check that the ring node's two registers keep their values from an
accepted ``START`` to the end of its run, and that the sequencer takes exactly those values and keeps its copies.

Back-to-back heads: after done, the DMA may load the next head, and a new ``START`` runs it. Loads of the next head can
begin as soon as ``ld_ready`` rises after the run's last SRAM read, before the last output beat leaves. The DMA must not
start those loads until the previous run has reached its last SRAM read, which ``ld_ready`` shows.

Resets of one domain
--------------------

============================ ============================================================================================
event                        outcome
============================ ============================================================================================
core reset alone             the run in progress ends, the pipeline and the output buffer are cleared, ``out_valid`` and
                             ``ld_ready`` are low until the stretch ends; the ring registers keep their values; ``STATUS``
                             reads core in reset, not busy, not done; a ``START`` is refused with the error flag until the
                             core leaves reset; a pending start is dropped and pending is cleared; no run starts by itself
                             when the core leaves reset; done stays low after the reset until a run ends
ring reset alone             ``HEAD_SIZE`` and ``KEY_COUNT`` return to 64, ``STATUS`` error clears, the start request and
                             pending clear; words on the ring during the reset are lost and ``ring_out_valid`` is low; a
                             run in progress continues to its end and delivers all of its output; a ring reset never
                             starts a run
both                         as both rows above
============================ ============================================================================================

The core-in-reset bit reaches the ring node through a synchroniser, so a ``START`` in the first three ``ring_clk``
cycles of a core reset can still be accepted. Its request is dropped and pending is cleared as soon as the bit arrives,
and no run comes of it. From then until the core leaves reset, ``START`` is refused.

A ring reset does not cancel a ``START`` that was accepted before the reset took effect. The request has then been high
for at least one ring cycle, which the core always sees when it is idle and out of reset, so the run starts.

After a core reset, the first beat offered at the edge where ``ld_ready`` rises is taken. After a ring reset, the word
at the third rising edge of ``ring_clk`` that samples ``ring_rst_n`` high is the first executed or forwarded.

Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one register, memory or other resource, or state
that their order is free. The last column names the testbench run (``+test=NAME``) or make target that checks the
case. The RTL's assertions and the bench's port monitors are active in every run.

Load port and memories
~~~~~~~~~~~~~~~~~~~~~~

==================================== ======================================================== ========================
case                                 outcome                                                  bench run
==================================== ======================================================== ========================
load beat offered during a run       ``ld_ready`` is low, and the beat waits until the run's  ``back_to_back``,
                                     last SRAM read. It is never taken and dropped.           ``status``
load beat offered as a run starts    The order is free. The beat is either taken before       ``back_to_back``
                                     ``ld_ready`` falls, in which case it is written before
                                     the run's first read and the run sees it, or it waits
                                     for the end of the run's reads.
SRAM read and write in one cycle     Cannot happen, because a run's first read follows the    assertion in
                                     last write of every accepted beat and ``ld_ready`` stays ``sram_wrap``, every run
                                     low until its last read. The macro has one port, and the
                                     wrapper would let the write win.
beat in the cycle after a Q beat     ``ld_ready`` is low, because the second word of the Q    bench monitor, every
                                     beat holds the SRAM write port for that cycle.           run; assertion in
                                                                                              ``load_unit``
two beats for one row and half       The later beat's data is kept.                           ``random``
kind 3 beat as a run starts          The order is free. A beat of kind 3 taken at either of   ``status``
                                     the last two edges before ``ld_ready`` falls for the run
                                     leaves the load error bit set through the run. An
                                     earlier one is cleared by the start.
beat taken as a core reset begins    A beat can be taken at the first three edges counted     ``core_reset``
                                     from the first that samples ``rst_n`` low and is written
                                     whole. From the fourth, ``ld_ready`` is low.
==================================== ======================================================== ========================

Ring registers
~~~~~~~~~~~~~~

==================================== ======================================================== ========================
case                                 outcome                                                  bench run
==================================== ======================================================== ========================
``START`` while pending or busy      Refused with the error flag. The start that is pending   ``status``
                                     or running is not affected.
size write while pending or busy     Refused with the error flag. ``HEAD_SIZE`` and           ``status``; the bench
                                     ``KEY_COUNT`` are held, so the run uses the values that  assertion on the held
                                     it captured at its start.                                sizes, every run
size write just before ``START``     The run uses the new size. The ``START`` executes at     every run (two ring
                                     least one ring cycle after the write, and the core       cycles apart); adjacent
                                     captures the sizes only after the request has crossed.   words: ``status``
``STATUS`` read after ``START``      Busy reads 1 and done reads 0 in every word from the     ``status``
                                     ``START`` until the run ends, because the pending bit
                                     covers the crossing.
``STATUS`` read as a run ends        Busy and done cross separately and may change one ring   ``status``; the busy 0,
                                     cycle apart. A read in that cycle returns busy 1 and     done 0 read: ``make
                                     done 0, or busy 0 and done 0, and never both set. The    sync-random``
                                     next read returns done, so software that waits for a run
                                     must wait for done and not for busy to fall.
``STATUS`` read and a refusal        The ring executes one word a cycle, so they follow the   ``hops``, ``status``
                                     ring order. A read clears the error bit of the refusals
                                     before it, and a later refusal sets it again.
==================================== ======================================================== ========================

Resets
~~~~~~

==================================== ======================================================== ========================
case                                 outcome                                                  bench run
==================================== ======================================================== ========================
core reset during a run              As in Resets of one domain. An output beat on offer is   ``core_reset``
                                     withdrawn when ``out_valid`` falls.
core reset during ring accesses      Ring words are forwarded and executed as usual, and the  ``core_reset``
                                     sizes can be read and written. ``STATUS`` reads core in
                                     reset once the bit has crossed. ``START`` is refused
                                     from then until the core leaves reset, and one accepted
                                     just before is dropped with no run.
core reset just after ``START``      A run that had started ends. The request is dropped and  ``core_reset``
                                     pending clears, and the 32-cycle stretch keeps the core
                                     in reset until then, so no run starts after the reset.
ring reset during a run              As in Resets of one domain. The run delivers all of its  ``ring_reset``
                                     output, and ``STATUS`` then reads done.
ring reset just after ``START``      The run starts (see Resets of one domain). Pending       ``ring_reset``
                                     clears, and ``STATUS`` follows the core's busy and done.
ring word during a ring reset        Lost, and ``ring_out_valid`` is low.                     ``ring_reset``
first access after a reset           A load beat offered at the edge where ``ld_ready`` rises ``core_reset``,
                                     is taken. The ring word at the third edge that samples   ``ring_reset``
                                     ``ring_rst_n`` high is the first executed or forwarded.
both resets at once                  As each reset alone.                                     every run, idle at its
                                                                                              start; ``ring_reset``,
                                                                                              idle and during a run
==================================== ======================================================== ========================

Array and output port
~~~~~~~~~~~~~~~~~~~~~

==================================== ======================================================== ========================
case                                 outcome                                                  bench run
==================================== ======================================================== ========================
``out_ready`` low during a drain     The output register holds its beat, the output buffer    ``backpressure``,
                                     fills and the normalizer waits. The array stalls only    ``stalls``, ``random``
                                     when its next value slot would write accumulators that
                                     the normalizer has not read. No beat is lost or
                                     repeated.
value slot before accumulators read  When the next row group reaches its first value slot     ``short``,
                                     before the normalizer has read the previous group's      ``backpressure``
                                     accumulators, the global stall holds the array until
                                     they are read. With ``out_ready`` high this happens
                                     below N = 10 keys at ``LANES`` = 1 and N = 14 at
                                     ``LANES`` = 2, and each group after the first waits
                                     37 - 4N or 53 - 4N cycles (N = 1 as N = 2). A full
                                     output buffer stalls it too. The weight sums wait in a
                                     holding copy and are not overwritten.
K/V read in the cycle before a stall The SRAM wrapper's hold register keeps the word, the     ``stalls``; assertions
                                     broadcast register holds, and the array resumes in the   in ``sram_wrap`` and
                                     cycle that was frozen. The results do not change.        ``lane``, every run
==================================== ======================================================== ========================

An RTL simulation gives every synchroniser the same delay, so busy and done always change in the same ring cycle there,
and no bench run can show the read of busy 0 and done 0 at the end of a run. The ``status_race`` sequence checks that
such a read comes at most once and is followed by done, and ``make sync-random`` fails unless its synchroniser model
produces the read.

Scan port
---------

=========== ===== ===== =========================================================================
port        dir   width description
=========== ===== ===== =========================================================================
scan_en     in    1     shift enable; must be 0 in functional operation
scan_in     in    9     chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
scan_out    out   9     chain outputs
=========== ===== ===== =========================================================================

The RTL ties ``scan_out`` low. The chains are stitched in the layout, and their order and lengths are in the
integration notes. In scan shift both clocks run at 10 ns with ``scan_en`` high, and every clock gate is open.
