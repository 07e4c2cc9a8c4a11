Specification of attn_tile
==========================

``attn_tile`` computes one head of softmax(Q K\ :sup:`T` / 8) V with a head dimension of 64, for 1 to 128 query rows
against 1 to 128 keys. It is one of 24 tiles of an inference accelerator and is hardened as a single flat ASAP7 macro
that closes at 833 ps (1.2 GHz) on the core clock at SS, 0.63 V, 100 C with 5% OCV.

The DMA loads Q, K and V into six 256 x 128 SRAMs over the load port. A ``START`` on the register ring then runs the
head ``LANES`` query rows at a time, one row in each lane. Each row group takes a first pass that finds each row's
maximum score and a second pass that recomputes the scores, turns them into weights and accumulates the weighted
values. The normalizer divides each row by its weight sum and sends BF16 results out of the output port while the next
group runs. The ports, registers and every outcome visible at them are given in the interface document.

The RTL is written for ``LANES`` from 1 to 2. The tile is built with ``LANES`` = 1, chosen at the first synthesis
because it comes nearest the planned size of about 51,000 placed cells (section Sizing). A group is then a single row,
and the throughput goal becomes 52,000 cycles for a 64 x 64 head.

Formats and arithmetic
----------------------

Every step below is exact or rounds exactly as stated. The reference model follows it bit for bit, and the RTL must
give the same bits. Quantities are held as integers in units of a stated least significant bit (LSB).

Inputs
~~~~~~

Q, K and V elements are OCP FP8 E4M3: a sign s, a biased exponent e of 4 bits (bias 7) and a mantissa m of 3 bits.
There is no infinity. The codes 0x7F and 0xFF are NaN. Every other code has the value

- (-1)\ :sup:`s` x (8 + m) x 2\ :sup:`e - 10`, for e from 1 to 15,
- (-1)\ :sup:`s` x m x 2\ :sup:`-9`, for e = 0 (zero and subnormals).

Every E4M3 value is therefore an integer N in units of 2\ :sup:`-9`, with N = (8 + m) x 2\ :sup:`e - 1` for normals
and N = m for e = 0. The largest magnitude is 448 (N = 229,376, below 2\ :sup:`18`). Negative zero equals zero.

Scores
~~~~~~

For query row r and key j, the 64 products Q[r][i] x K[j][i] are exact integers in units of 2\ :sup:`-18` with a
magnitude below 2\ :sup:`36`. Their sum A is exact in 43-bit two's complement with the same LSB.

The score is A x 2\ :sup:`-3` rounded to FP32, nearest even. Since the FP32 result only moves the binary point, the
rounding is applied to A itself, giving an integer RS in units of 2\ :sup:`-21` of the score:

- with a = \|A\|, if a < 2\ :sup:`24`, RS = A;
- otherwise, with L the position of the leading one of a and d = L - 23, a is rounded to a multiple of
  2\ :sup:`d`: q = floor(a / 2\ :sup:`d`), remainder t = a - q x 2\ :sup:`d`; q is increased by one if
  t > 2\ :sup:`d - 1`, or if t = 2\ :sup:`d - 1` and q is odd; RS = sign(A) x q x 2\ :sup:`d`.

The score in fixed point, with an LSB of 2\ :sup:`-10`, is SF = floor(RS / 2\ :sup:`11`), rounded toward minus
infinity (an arithmetic shift). SF fits in 33-bit two's complement.

Row maximum
~~~~~~~~~~~

The first pass finds M = max over the row's keys of SF. Because rounding to FP32 and the floor are both monotonic, M is
the fixed-point value of the exact maximum FP32 score.

Weights
~~~~~~~

In the second pass each score becomes a weight, an E4M3 number in (0, 1]:

1. D = M - SF, an integer of at least 0 in units of 2\ :sup:`-10`, up to 34 bits wide.
2. C = min(D, 8191). Differences of 8 or more give a weight of zero in any case.
3. U = floor(C x 2955 / 2\ :sup:`15`). The constant 2955 is log2(e) x 2\ :sup:`11` rounded, so U is the difference
   in base-2 units with an LSB of 2\ :sup:`-6`. U is at most 738 and fits in 10 bits.
4. n = floor(U / 64) (0 to 11) and f = U mod 64.
5. The table below gives 2\ :sup:`-f/64` rounded to E4M3, nearest even, as a biased exponent tb and a mantissa tm.
6. E = tb - n. If E >= 1, the weight is the normal E4M3 code E x 8 + tm. Otherwise, with h = 1 - E, the weight is
   the subnormal code k = (8 + tm) / 2\ :sup:`h` rounded to an integer, nearest even. A k of 8 is the code 0x08, the
   smallest normal, so the code is k in every case.

The weight W of a key is then an integer Nw in units of 2\ :sup:`-9`, from 0 to 512, decoded as any E4M3 code.

============= ==== ====   ============= ==== ====
f             tb   tm     f             tb   tm
============= ==== ====   ============= ==== ====
0 to 2        7    0      31 to 38      6    3
3 to 9        6    7      39 to 48      6    2
10 to 15      6    6      49 to 58      6    1
16 to 22      6    5      59 to 63      6    0
23 to 30      6    4
============= ==== ====   ============= ==== ====

The key with the largest score has D = 0 and a weight of exactly 1 (Nw = 512).

Weight sum
~~~~~~~~~~

S = sum over the row's keys of Nw, exact in units of 2\ :sup:`-9`. S is at least 512 and at most 65,536, and fits in
17 bits.

Value accumulation
~~~~~~~~~~~~~~~~~~

For key j and element c, the product P = Nw(j) x N(V[j][c]) is exact in units of 2\ :sup:`-18`. It is rounded to
the accumulators' LSB of 2\ :sup:`-12` by its magnitude: with p = \|P\|, q = floor(p / 64) and remainder t, q is
increased by one if t > 32, or if t = 32 and q is odd. The signed result, sign(V) x q, is added to the accumulator of
element c, a 32-bit two's complement register with an LSB of 2\ :sup:`-12`. Its magnitude stays at or below
128 x 448 x 2\ :sup:`12` = 234,881,024, under 2\ :sup:`28`, so it cannot overflow, and an implementation that keeps
29 bits gives the same results. A rounded product is at most 1,835,008, under 2\ :sup:`21`.

Normalization and output
~~~~~~~~~~~~~~~~~~~~~~~~

Each row has one reciprocal. With P2 = floor(log2(S)), from 9 to 16:

- R = floor(2\ :sup:`P2 + 15` / S), from 2\ :sup:`14` to 2\ :sup:`15`.

For each accumulator value X of the row:

- if X = 0, the result is +0 (0x0000);
- otherwise Y = \|X\| x R exactly (below 2\ :sup:`43`), and the result is Y x 2\ :sup:`-(P2 + 18)` rounded to BF16,
  nearest even, with the sign of X. With L the position of the leading one of Y, the BF16 exponent is
  L - P2 - 18 + 127, the 7 mantissa bits are bits L-1 to L-7 of Y, and the rounding looks at bit L-8 and the bits
  below it. A carry out of the mantissa raises the exponent by one. The result is always a normal number.

This computes X x 2\ :sup:`-12` / (S x 2\ :sup:`-9`), the weighted mean, with a reciprocal of 15 significant bits.

Special values
~~~~~~~~~~~~~~

- A score is NaN when any of its 64 Q or K elements is NaN. When any score of a row is NaN, every output element of the
  row is the BF16 quiet NaN 0x7FC0.
- When any V element of column c, over keys 0 to ``KEY_COUNT`` - 1, is NaN, output element c of every row of the head
  is 0x7FC0, whatever its weight.
- Keys beyond ``KEY_COUNT`` are never read. With two lanes and an odd ``HEAD_SIZE``, lane 1 reads Q row
  ``HEAD_SIZE`` in the last pair and its results are dropped, so the contents of that row do not matter.
- When every weight of a row but the largest underflows to zero, S = 512, R = 2\ :sup:`15`, and the row's output is
  the V row of its maximum key, each element rounded to 2\ :sup:`-12` and then to BF16. Ties for the maximum each get
  a weight of 1.

Widths
~~~~~~

================================ ========================== =============================
quantity                         format                     LSB
================================ ========================== =============================
E4M3 value N                     sign and 18-bit magnitude  2\ :sup:`-9`
product                          sign and 36-bit magnitude  2\ :sup:`-18`
score sum A                      43-bit two's complement    2\ :sup:`-18`
rounded score RS                 43-bit two's complement    2\ :sup:`-18` of the sum
fixed score SF, maximum M        33-bit two's complement    2\ :sup:`-10`
clamped difference C             13 bits                    2\ :sup:`-10`
base-2 difference U              10 bits                    2\ :sup:`-6`
weight W                         E4M3, Nw up to 512         2\ :sup:`-9`
weight sum S                     17 bits                    2\ :sup:`-9`
value product, rounded           sign and 21 bits           2\ :sup:`-12`
accumulator X                    32-bit two's complement,   2\ :sup:`-12`
                                 29 bits used
reciprocal R                     16 bits                    2\ :sup:`-(P2+15)`
output                           BF16                       \-
================================ ========================== =============================

Memories
--------

Six ``fakeram_256x128`` macros hold the head. A row of 64 E4M3 elements is four 128-bit words, w = 0 to 3; word w holds
elements 16w to 16w+15, element 16w + k in bits 8k+7:8k. Every SRAM is read or written at most once a cycle.

====== ========================================= ===================
SRAM   holds                                     word address
====== ========================================= ===================
q0     Q rows r with r mod 2 = 0 (lane 0)         (r / 2) x 4 + w
q1     Q rows r with r mod 2 = 1 (lane 1)         (r / 2) x 4 + w
k0     K words w = 0 and 2 of every key           key x 2 + w / 2
k1     K words w = 1 and 3 of every key           key x 2 + w / 2
v0     V words w = 0 and 2 of every key           key x 2 + w / 2
v1     V words w = 1 and 3 of every key           key x 2 + w / 2
====== ========================================= ===================

A K or V beat of half h writes words 2h and 2h+1 of its key, one into each SRAM of its kind, in the cycle after it is
accepted. A Q beat of half h writes words 2h and 2h+1 of its row into the row's Q SRAM in the two cycles after it is
accepted. Each SRAM sits behind ``sram_wrap``, which merges the load unit's write port and the sequencer's read port,
and holds the last word read (see Stall).

Schedule
--------

A run with ``HEAD_SIZE`` H and ``KEY_COUNT`` N processes P = ceil(H / ``LANES``) row groups. With two lanes, group p
is a pair of rows, 2p in lane 0 and 2p + 1 in lane 1, and when H is odd, lane 1 computes an unused row in the last
pair and its results are not sent. With one lane, group p is row p, read from q0 for even p and q1 for odd p at address
(p / 2) x 4 + w. The text below says pair for a group, as the schedule is the same for both.

The array works in slots of four cycles. In a score slot for key j, cycle w (0 to 3) reads K word w of key j, from k0 at
address 2j + w/2 for even w and k1 at the same address for odd w, and each lane reads Q word w of its row from its Q
SRAM. Each lane multiplies the two words element by element and adds the 16 products into its score sum. In a value slot
for key j, cycle w reads V word w of key j from v0 or v1 in the same way, and each lane multiplies it by its row's
weight for key j and adds the 16 rounded products into accumulators 16w to 16w+15.

Passes
~~~~~~

- First pass of pair p: a score slot for each key j = 0 to N-1, finding M.
- Second pass of pair p: N + 2 periods k = 0 to N+1 of eight cycles. Cycles 0 to 3 of period k are the score slot of
  key k (for k < N); cycles 4 to 7 are the value slot of key k - 2 (for k >= 2).
- The score slots of periods N and N+1 are free, and the first pass of pair p+1 uses them for its keys 0 and 1 (key 0
  only when N = 1). Its remaining keys follow in plain score slots once the second pass of pair p has ended.

V word 0 of key j is therefore read 17 cycles after K word 3 of key j, and the run takes, in array cycles,

- 4N + P x (8N + 16) + (P - 1) x 4 x (N - 2) for N >= 2, which is 12PN + 8P + 8;
- 4 + 24P for N = 1, since every first pass after the first fits in the free slots.

With ``out_ready`` held high, a run takes exactly this count from N = 10 at ``LANES`` = 1 and from N = 14 at
``LANES`` = 2. With fewer keys, each row group after the first reaches its first value slot before the normalizer has
read the previous group's accumulators, and the global stall holds it for 37 - 4N cycles at ``LANES`` = 1 or 53 - 4N
cycles at ``LANES`` = 2 (N = 1 waits as long as N = 2). ``make doc-figures`` measures these counts.

Fixed latencies
~~~~~~~~~~~~~~~

- The value accumulate loop is one cycle: an accumulator adds its rounded product at the edge after the product is
  formed, and the same accumulator is written again at the earliest eight cycles later.
- The weight of key j reaches the multipliers of its lane at most 16 cycles after the read of K word 3 of key j, and
  is held there through the value slot of key j. The RTL asserts this in every run.

Array cycles and stall
~~~~~~~~~~~~~~~~~~~~~~

The global stall is a register. It is set for the next cycle when the next array cycle would write the value
accumulators of a lane whose previous pair the normalizer has not yet read, or would hand a pair's weight sums to a
normalizer that still holds the earlier ones. While it is set, every pipeline register, accumulator and SRAM enable of
the array side (sequencer, SRAM enables, K/V broadcast, lanes and softmax units) holds, through the clock gates of the
register banks, and the next unstalled cycle continues exactly where the stalled one left off. Each lane and unit has
its own copy of the stall register.

The normalizer and the output buffer are never stalled. The normalizer waits only when the output buffer is full, and
the buffer's read side and the ``out_`` registers follow ``out_ready`` alone.

A fakeram drives unknown read data in every cycle after one without a read. Each ``sram_wrap`` therefore loads a
hold register with the read data at every edge that follows a read, and presents the hold register whenever the
previous edge had no read. This hold register is not gated by the stall, so a word read in the cycle before a stall is
kept. The RTL asserts that the wrapper presents the word of the last enabled read.

Weight sums are copied to a holding register for each row when the row's last value slot is accumulated. The normalizer
computes the reciprocal from that copy, so the next pair may restart its sums at once.

Cycle budget
~~~~~~~~~~~~

The throughput goal is a 64-row, 64-key head in at most 26,000 x 2 / ``LANES`` cycles, from the first accepted load
beat to the last accepted output beat, with ``out_ready`` held high. That is 52,000 cycles for the tile as built.

=============================================== ============= =============
phase, H = 64, N = 64                           ``LANES`` = 1 ``LANES`` = 2
=============================================== ============= =============
load Q: 128 beats, two cycles each              256           256
load K and V: 256 beats                         256           256
start over the ring, about two ``ring_clk``     20            20
cycles and two synchronisers
row groups: 12PN + 8P + 8                       49,672        24,840
drain of the last group: reciprocal, scaling    52            68
and the output registers
total                                           50,256        25,440
goal                                            52,000        26,000
=============================================== ============= =============

The load and start rows are estimates, and the goal row is the bound. The drain is measured by ``make doc-figures``
from the ``clk`` edge of the last SRAM read to the edge at which the last beat is taken. At ``LANES`` = 2 it is 52
cycles when the last pair holds one row. The margin at ``LANES`` = 1 is 1,744 cycles, or 3.4%, and every extra cycle
in a group costs 64. The bench's
``workload`` run measured 50,247 cycles in the first full pass (commit 8235c10).

Units
-----

=================== ================= ===============================================================================
unit                module            content
=================== ================= ===============================================================================
load unit           ``load_unit``     input registers, Q write sequencing, SRAM write ports
SRAMs               ``sram_wrap``     one ``fakeram_256x128`` and its 128-bit hold register
K/V broadcast       ``kv_broadcast``  select of the K and V SRAMs, one broadcast register per lane
lane (x ``LANES``)  ``lane``          ``mul_array`` (16 E4M3 multipliers), ``score_tree`` (exact reduction and score
                                      sum), ``value_acc`` (16 adders and 64 accumulators)
softmax             ``softmax_unit``  score rounding, row maximum, difference, base-2 table, weight sum
normalizer          ``normalizer``    ``reciprocal``, four scaling multipliers, ``bf16_round``, ``output_buffer`` (two
                                      beats, written by halves)
sequencer           ``sequencer``     pass schedule, addresses, stall decision, row and key counters
ring node           ``ring_node``     ring protocol and registers on ``ring_clk``, start request and status crossing
core reset          ``core_reset``    reset synchroniser and the 32-cycle stretch
wrappers            ``sync_bit``,     two-flop synchroniser, clock gate with test enable
                    ``clock_gate``
=================== ================= ===============================================================================

Sizing
------

``LANES`` is the sizing parameter, planned at 2. The architecture accepts 1 to 3 with throughput in proportion, and
its sizing rule scales the cycle goal to 26,000 x 2 / ``LANES``. ``LANES`` = 3 needs a seventh SRAM and another
floorplan, and the RTL does not support it.

The first synthesis gave 64,658 cells at ``LANES`` = 2 and 43,740 at ``LANES`` = 1. With the plan's allowance of
9,000 cells for the clock tree, scan hold, port buffers and SRAM hold buffers, and a few per cent of repair buffers,
the placed sizes come to about 78,000 and 55,000 cells, so ``LANES`` = 1 is the nearer to 51,000. The tile is built
with one lane, and its cycle goal is 26,000 x 2 / 1 = 52,000. The run record of the first synthesis has the counts per
unit.

============================== =============== ================================================
figure                         plan            first full pass (commit 8235c10)
============================== =============== ================================================
cells after synthesis          \-              45,351
placed cells                   about 51,000    46,555 after placement, 52,679 after routing
workload cycles, 64 x 64       52,000          50,247 (bench run ``workload``)
============================== =============== ================================================

The specification's limits carry the one-lane goal of 52,000 cycles. Sign-off in run rel-15b8a6c (release 1.2) passed
it at 50,247 cycles.

Clocks, resets and scan
-----------------------

``clk`` is the only fast clock. ``ring_clk`` runs at 250 MHz, asynchronous to it, and clocks only the ring node and the
ring side of the crossings. Register banks are clock gated by the stall and by their own enables (pipeline stages, the
64 accumulators in groups of one word, the Q write register). Every clock gate is a ``clock_gate`` instance, an
``ICGx1_ASAP7_75t_R`` cell whose test enable is ``scan_en``. There are 47: 13 in the lane, 10 in the softmax unit, 16
in the normalizer, one in each SRAM wrapper, one in the K/V broadcast and one in the load unit. The flow never sizes
or adds clock gates.

=============================== ======================== ==========================================================
crossing                        scheme                   bound
=============================== ======================== ==========================================================
start request, ring to core     two-flop synchroniser    one ``clk`` period (833 ps)
acknowledge, busy, done, load   two-flop synchronisers   one ``clk`` period, so that busy and done are sampled at
error, core in reset, to ring                            most one ring cycle after the acknowledge
``HEAD_SIZE``, ``KEY_COUNT``    held data, qualified by  one ``clk`` period; stable from before the request rises
                                the start request        until the acknowledge is seen
=============================== ======================== ==========================================================

Both resets are synchronised in their own domain by two flip-flops. Every other flip-flop has a synchronous reset or
none, since the ASAP7 scan flip-flops have no reset pin. The core's internal reset is stretched by 32 cycles after the
synchroniser releases it, and the ring node sees the core-in-reset bit through a synchroniser. ``ld_ready``,
``out_valid`` and ``out_last`` are cleared from the synchroniser's output, one edge ahead of the internal reset, so
the ports close at the edge at which the reset acts. The load unit's accepted-beat and Q second-word flags have no
reset, because each only follows the port, so a beat taken at that edge or before is written whole.

The RTL's assertions, all in the core domain, are judged once the core's internal reset has been seen high at a
``clk`` edge, and not from the power-up state before it. The flag that says so, ``attn_checks_pkg::reset_acted``, is
simulation state: only the pass actions of assertions write it, and synthesis drops assertion statements with their
actions, so the netlist does not depend on it. It is one flag for a whole simulation.

Every flip-flop is a scan flip-flop. After synthesis each of the 6,134 flip-flops is rebuilt as the SDFH cell of its
drive and threshold voltage, and after global placement they are stitched by location into eight chains on ``clk``
and one on ``ring_clk``, so that placement sees the scan wires. Once the clock trees are built, the chains are
stitched again on the trees (see "Scan chain order"), and those are the chains that the tile hands over in
``scan_chains.txt``. No chain ends on a synchroniser's first stage. In scan shift both clocks run at 100 MHz with
``scan_en`` at 1. ``scan_en`` reaches the scan flip-flops and the clock gates' test enables through a buffer tree
that the electrical repair after placement builds.

Scan chain order
~~~~~~~~~~~~~~~~

A scan link runs from the QN of the launching flip-flop L to the SI of the capturing flip-flop C, both on one clock.
Its hold slack at FF is::

    early(L) + 0.95 t_CQ + t_wire - late(C) - t_hold(SI) - 8 ps + crpr(L, C)

where early and late are the derated clock arrivals at the two CLK pins, and crpr is the late less the early arrival
at the last pin that the two clock paths share, which the timer credits back. From the FF Liberty of SDFHx1, which is
6,102 of the 6,134 scan flip-flops: clock to QN is 26.8 ps at least (25.5 ps derated), and the SI hold time is at most
7.5 ps for clock and data slews up to 40 ps. With equal arrivals a link therefore has 25.5 - 7.5 - 8 = 10 ps before
the wire, and the flow's hold margin of 6 ps leaves an allowance of 4 ps. The rule for a link that needs no hold
buffer is::

    late(C) - early(L) - crpr(L, C) <= 4 ps

that is, the launching flip-flop is clocked no earlier than the capturing one, within 4 ps after the credit. Links
between two flip-flops on one leaf net have a crpr of nearly all their arrival, and meet the rule with a few
picoseconds to spare whichever way they run; links between leaves lose the OCV on the clock paths below their
shared pin, so they must run from the later leaf to the earlier one.

The chains are stitched again after the tree is built and balanced, and before any hold repair
(``flow/scan_restitch.tcl``), on the tree's global-route parasitics at FF:

- the flip-flops of each clock domain are grouped by the leaf net that clocks them, and the groups are listed in the
  order of a walk of the tree, so that neighbouring groups share a deep branch;
- that list is cut into chains of equal length, eight on ``clk`` (759 flip-flops, the last 755) and one of 66 on
  ``ring_clk``, so that each chain holds whole subtrees;
- inside a chain, the order is built one link at a time from the latest-clocked flip-flop: the next one is the
  nearest that keeps the rule among those clocked within 4 ps of the latest one left, where a step to another leaf
  counts 10 um longer;
- a synchroniser's first stage that would end a chain is moved ahead of the last flip-flop.

The scan ports keep their pins, and each port buffer its place. The first flip-flop of each chain is the latest
clocked of its chain, so the link from ``scan_in`` (input delay 0 at the mean arrival) keeps a few hold buffers.

Clock tree
~~~~~~~~~~

Core-domain skew must stay within 80 ps. The ``clk`` tree is built by ``flow/clock_tree.tcl`` from the placement,
with every level found by query. Its sinks are the 6,074 register and SRAM clock pins, in 50 banks: the load port
registers, the SRAMs, the other free registers on the root net, and one bank behind each of the 47 clock gates. Every
register outside the load port bank passes the same levels below the pin:

================ ==================================================================================================
level            content
================ ==================================================================================================
root             a BUFx24 beside the ``clk`` pin at the middle of the north edge
centre           a BUFx24 at the centre of the bank roots, east of the SRAM columns
quadrant         one buffer for each quadrant about the centre, halfway to its regions
region           bank roots within 50 um, at most six
bank root        the clock gate, moved to the centre of its bank, or a BUFx4 in its place for free registers
bank driver      one buffer beside the bank root
branch           at most eight leaves within 60 um
leaf             at most 32 clock pins within 40 um
================ ==================================================================================================

Clusters are cut at the median of the longer side of their box until they meet the count and the span. Each buffer
is placed at the centre of its loads and sized by their pin capacitance and a Steiner estimate of the wire, at about
2 fF for each unit of drive (BUFx4 to BUFx24). The balance comes from the equal depth and the sizing. A gated bank and
a free bank differ only in the cell at the bank root, and an ICGx1 next to its driver takes about as long as the
BUFx4 that stands in for it. The clock gates are moved because the placer put several of them at one edge of banks
that span the core's height, and an ICGx1 cannot drive such a bank.

Every buffer of the tree starts at SLVT. In the first attempt of release 1.3 the bank drivers and branches started
at LVT, so that a trim by threshold voltage could move narrow early or late subtrees either way towards the median,
and the mean arrival at the registers came out at 307.6 ps at SS against the target of 300 ps. That trim is gone:
starting from SLVT it could only slow early subtrees, and on the global route of a trial of the second attempt it
raised the mean from 300.8 to 307.3 ps, narrowed the spread only from 66.9 to 64.5 ps, and took setup before repair
from -23.8 to -32.4 ps. The balance of the common tree is the structure's, and on a global route
``trim_clock_early`` only slows, one flavour a round, the highest subtrees whose sinks all arrive more than 30 ps
before the median, to keep the spread well inside the skew limit.

The root, centre, quadrant and region nets, the longest wires of the tree (about 100 um from the root to the centre
and up to 50 um below it), are routed wide on M5 to M7 (non-default rule ``clock_trunk_wide``): at M5's 19 ohm/um a
100 um wire adds about 20 ps at its far end. The kit allows only the widths of each layer's width table: 120 nm on M5
and 160 nm on M6 and M7 are the next after the minimum, and cut the resistance by five, with twice the minimum
spacing. Twice the minimum width (48 nm), tried first, is not in the table, and left 73 rect-only router markers on
those nets. At 120 nm on M4 as well, a trial route of the whole tile left six rect-only markers on M4 where two region
nets met their pins, so M4 keeps the default rule.
Once the tree is legalised, the cells on the wide nets are fixed in place (FIRM): the signal routes pack around the
wide nets, and in a trial an incremental route after a cell had moved 0.1 um routed a trunk net again through that
crowd and moved 1,068 clock pins by 20 to 80 ps.

Register clock pins whose slew reads over 55 ps at SS on the global route get a BUFx12 of their own, fed from the same
net as the leaf that drove them, so they keep the depth of their neighbours. No delay is added in series. Clock nets
route on M4 to M7 and are estimated on M5 while the tree is built.

The SRAMs form an early bank of their own, held at the offset of the load port registers (below). Those registers
write the SRAMs, and each SRAM input has a hold time of 50 ps at every corner. In the first attempt the SRAM clock
pins were sinks of the free bank, each on a leaf with the registers around it, so the SRAMs were clocked 6 to 9 ps
after the mean at FF and about 22 ps after the load port registers, and their write data took 230 hold buffers in
the strip west of the SRAMs. The SRAM pins, at the SRAMs' north-east corners, lie over 57 by 105 um, so the bank has
a leaf for each SRAM (a leaf for two SRAMs 29 um apart left the far pin over 55 ps of slew), two branches and a
driver, and no gate or region level: built at the depth of the load port bank it ran 35 ps behind it. The SRAMs
therefore no longer share leaves with registers; they stay on the register tree, and their offset is trimmed with
the registers that write them. Their inputs' setup has room for it: at SS the least slack at an SRAM input was
94 ps in the first attempt, with that SRAM 14 ps before the mean. ``ring_clk`` keeps the stock tree of
``BUFx12_ASAP7_75t_L`` with sink clustering.

Load port registers
^^^^^^^^^^^^^^^^^^^

The load port registers are the 267 flip-flops that ``ld_valid``, ``ld_kind``, ``ld_row``, ``ld_half`` and
``ld_data`` reach through at most two cells, the port buffer and one gate of handshake logic. They are clocked early
on purpose. The input's minimum delay of 0 counts from the mean arrival M, so at FF the hold slack at such a
register, clocked at A, is::

    0.95 M + t_in - 1.05 A - t_hold - 8 ps

where t_in is the pin to D delay and t_hold is the D hold time of SDFHx1 (5.4 ps). The shortest t_in is 15.3 ps
(``ld_data[5]``, through its BUFx4 port buffer). Keeping the flow's hold margin of 6 ps without hold buffers needs::

    M - A >= (t_hold + 8 + 6 - t_in + 0.10 M) / 1.05 = 3.9 ps + 0.095 M

which is 22 ps at an FF mean of 190 ps. Registers further in, and those behind ``out_ready``, come within 8 ps of
that margin at FF on a clock at the mean, so they stay on the common tree, which also keeps the output hold of
``out_valid``. The setup room is ample, since the 408 ps inside the input budget hold a path of under 40 ps.

The offset is limited at SS by the port skew limit of 41.65 ps (5% of the period), and a fresh global route read the
bank about 6 ps away from the flow's own figure, in either direction. The bank is therefore held 33 ps before the mean
at SS. Wire delay is the same at both corners, while a buffer stage at FF takes about 0.6 times its delay at SS, so
the offset at FF depends on how it is made:

* The bank is fed from the centre of the trunk by a quadrant buffer halfway to the bank and a region buffer at the
  bank, so no long wire lies on its path. With its region buffer hung on a quadrant net 60 um from that buffer, the
  bank was 36 ps early at SS but only 8 ps at FF.
* The bank has leaves and branches like any other bank, and a BUFx4 that stands in for the gate. The leaves take
  the master of the most loaded one and are shared out over two equal branches, since a BUFx6f leaf of 16 pins ran
  7 ps ahead of a BUFx8 leaf of 17 and a branch of four leaves 2 ps ahead of one of eight.
* Its buffers start at SLVT. On a global route, ``trim_port_clock`` moves the bank as a whole, one threshold
  voltage step of one level at a time from its quadrant buffer down, until its mean lies within 2.5 ps of 33 ps
  before the mean of all sinks. The SRAM bank is trimmed the same way, towards the same offset.

Built so, the bank lay 27 to 33 ps before the mean at SS and about 13 ps at FF in the first attempt, and the load inputs
took two BUFx2 hold buffers each. Hold repair now starts with delay cells (Timing budgets), and a single HB4xp67 covers
an input. In release 1.3 the bank's buffers start at SLVT, so its trim can only slow it: the global route stage read it
31.9 ps before the mean at SS, and once routed it lay 16.3 to 26.9 ps before the mean at SS and 6.7 to 14.3 ps at FF:
the routed mean came out about 10 ps below the global route's, as in the first attempt, and the bank's arrival, on short
wires, less. The SRAM bank lay 35.3 to 40.5 ps before the mean at SS and 23.2 to 28.4 ps at FF. A bank without a branch
level, held 31 ps early at SS, reached 25 ps at FF, but a fresh route read it 40 ps early at SS, with its earliest
register 43.6 ps before the mean.

Timing budgets
~~~~~~~~~~~~~~

Setup and hold are timed at SS, TT and FF in both modes, and the flow repairs at SS and FF. The specification's
uncertainty of 25 ps for setup and 8 ps for hold is set on every clock in both modes. It stands apart from the 5% OCV,
which the derates carry (0.95 and 1.05 on cells and nets), and from skew, which the propagated clocks carry once the
tree is built. The SRAM has a typical view only, so its cells take twice the derate (0.90 and 1.10), and every figure
through an SRAM is an estimate.

Port budgets are counted from the mean clock arrival at the tile's registers, so a port register clocked away from
the mean spends its own budget. Sign-off allows port registers 41.65 ps (5% of the period) from the mean. The ECO
stage moves each port register that lies more than 35 ps from its target (the load port registers within 6 ps of
theirs) by one threshold voltage flavour, at the lowest cell of its clock path that has one left; every tree buffer
is SLVT, so for a register under a clock gate that cell is often the gate (``flow/eco.tcl``).

================================ ============== ================================================================
port                             budget outside left inside at SS, after the setup uncertainty
================================ ============== ================================================================
``ld_`` inputs, ``ld_ready``     400 ps         408 ps between the pin and a register next to it (``ld_kind``
                                                passes one gate to the ``ld_ready`` register)
``out_`` outputs                 375 ps         433 ps, register next to the pin to the pin
``out_ready``                    375 ps         433 ps, through one gate to the ``out_valid`` register
``ring_`` ports                  1.6 ns         2.375 ns of the 4 ns period
``scan_`` ports, functional      400 ps         408 ps
every port, scan shift           3 ns           6.975 ns of the 10 ns period
================================ ============== ================================================================

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. The flow puts a BUFx4 port
buffer behind the pins (311 inputs and 173 outputs in the first full pass). The minimum delay outside is 0, so a port
register clocked after the mean arrival needs hold delay on its input at FF. The output data register is loaded from
registered buffer state alone, and ``out_ready`` reaches only the ``out_valid`` and end-of-head registers.

Setup repair keeps 10 ps of margin for legalisation and the move to routed parasitics. Hold repair keeps 6 ps on top
of the 8 ps of uncertainty, for the move from global-route to extracted parasitics. A margin of 15 ps put a buffer on
nearly every scan chain link, because the SDFH scan input has a hold time of up to 12.7 ps against a clock-to-output
of about 27 ps at FF, and 5,129 of the 7,716 hold buffers then drove a scan input alone. In the first full pass, hold
moved from +6.0 ps at global route to -3.7 ps on extracted parasitics, so 6 ps fell a few picoseconds short; the
ECO stage on the routed database now covers that move.

The resizer takes its hold buffer from the least leaky flavour alone (RVT), and picks the one with the most delay for
its area. The platform bars every xp cell, the HB delay cells among them, so every hold buffer up to the first attempt
of release 1.3 was a BUFx2 of about 12 ps at FF (1,119 in that run). Each hold repair now runs first with the RVT
delay cells freed, where it picks HB4xp67 (about 36 ps at FF and 73 ps at SS, for the area of a BUFx4) wherever
setup allows so long a step, and then again with them barred, with BUFx2 for the rest. In release 1.3 (run
rel-22b04c4) that left 360 hold cells in all, every one an HB4xp67, against 1,840 BUFx2 in release 1.2.

Floorplan
---------

Data flows from west to east. The load port's pins are at the west edge, with a strip for the load unit between them and
the SRAMs, which stand in two rows of three west of centre. The output port's pins are at the east edge. Every SRAM pin,
read or write, is on the macro's east edge. The standard cells are placed by a routability-driven global placement
without regions, at a target density 10 points above the share of the free core that the cells fill, with one site of
padding each side of a cell.

Outline
~~~~~~~

The outline comes from the synthesized cell area and the six macros at the starting utilization of 52%, with an
aspect ratio of at most 1.3, and was fixed at RTL freeze. The floorplan stage keeps it for a later RTL change, whose
utilization then moves a little: the RTL of commit 761b5ba synthesizes to 5,939.0 um\ :sup:`2` of cells, 52.02%.

=============================================== ======================================================
quantity                                        value
=============================================== ======================================================
cell area, synthesis of the frozen RTL          5,934.0 um\ :sup:`2`
six SRAMs of 16.72 x 84.0 um                    8,426.9 um\ :sup:`2`
core area at 52%                                14,360.9 / 0.52 = 27,617 um\ :sup:`2`
core height                                     two SRAM rows and a 30 um channel want 198 um, the
                                                aspect limit allows (1.3 x 27,617)\ :sup:`1/2` = 189.48 um,
                                                floored to 701 rows of 0.27 um: 189.270 um
core width                                      27,617 / 189.270, rounded to the 0.054 um site: 145.908 um
core                                            145.908 x 189.270 um (27,616.0 um\ :sup:`2`), aspect 1.297
die                                             core and 8 rows (2.16 um) on every side for the pins:
                                                150.228 x 193.590 um (29,082.6 um\ :sup:`2`)
=============================================== ======================================================

Macros
~~~~~~

The SRAMs stand in three columns, V at the west, then K, then Q next to the lane, each column with one macro flush
with the south core edge and one flush with the north edge. Every macro is mirrored (MY) so that its pins face east.
A single lane reads both Q macros, so each Q macro keeps the row of its index. East of each column a 12 um channel
carries the pins: one M5 track for every second of the 266 signal pins (6.4 um), about five BUFx2 hold buffers for each
of the 139 inputs at half density (1.2 um), and a 2 um halo on each side. A soft blockage keeps logic out of each
channel, and the rows are cut 2 um around every macro. The load unit's strip at the west is as wide as a channel,
12 um, which is more than its cells need at 52%.

=========== =========== =================================================
SRAM        x, um       y, um (south row, north row)
=========== =========== =================================================
v0, v1      14.160      2.160, 107.424
k0, k1      42.880      2.160, 107.424
q0, q1      71.600      2.160, 107.424
=========== =========== =================================================

The positions are lower-left corners, as the floorplan stages place them for the frozen RTL. The rows leave a
channel of 21.3 um between them, meant for the K/V select and the sequencer, less than the 30 um asked for because the
aspect limit caps the height.

Pins
~~~~

================================== ====== ===== ================================================================
ports                              edge   layer position
================================== ====== ===== ================================================================
``ld_*``                           west   M4    268 pins, spread by the pin placer
``out_*``                          east   M4    131 pins, spread by the pin placer
``clk``                            north  M5    within 1 um of the centre
``rst_n``, ``ring_*``, ``scan_*``  north  M5    88 pins, from 10 um east of the SRAM columns (98.3 um) to 10 um
                                                from the north-east corner (140.2 um)
================================== ====== ===== ================================================================

Spare cells
~~~~~~~~~~~

The tile carries spare cells, so that a logic fix after tape-out can be made in the metal layers alone. They are
planned for fixes that are not known yet, so they are spread over every standard-cell region rather than aimed at one
unit. A fix of this tile is most likely in its control: the sequencer and the ring node, the load unit, the output
buffer, the lane's weight FIFO and softmax control, the normalizer's control and the reset logic. Such a fix adds a
term to an enable or a state transition, qualifies a handshake, adds a flag register with its hold multiplexer, or
compares a bit. A full cluster holds one such fix with a new register and a second fix of gates only:

============ ========== ========== =======================================================
cell         full       half       use
============ ========== ========== =======================================================
INVx2        4          2          polarity, and a multiplexer's select with AO22
BUFx2        2          1          a delayed or relieved net
NAND2x1      4          2          an added enable term
NOR2x1       4          2          an added enable term
AOI22x1      2          1          a two-term next-state function
OAI22x1      2          1          a two-term next-state function
AO22x1       2          1          a multiplexer, with an inverter on the select
XOR2x2       1          1          a compare or a parity bit
XNOR2x2      1          0          a compare or a parity bit
SDFHx1       2          1          a flag or state register, the scan flip-flop of the chains
TIEHIx1      1          1          tie-high for the cluster's inputs
TIELOx1      1          1          tie-low for the cluster's inputs
cells        26         14
============ ========== ========== =======================================================

Every spare is LVT, the flavour of the tile's flip-flops, so that a fix times like the logic that it joins and the
spares lower the SLVT share (at most 35%) rather than raise it. The 21 clusters hold 474 cells of 55.4
um\ :sup:`2`, 1.0% of the cells and 0.9% of the cell area at placement. Production blocks commonly carry spares of one
to a few per cent of their area. This tile sits at the low end, since most of its area is the lane's multipliers and
the normalizer's datapath, which a fix would steer through their control rather than change.

The pitch follows from the reach of a new connection. A fix that puts a spare gate into a control path adds the gate
and two new wires, from the old driver to the spare and from the spare to the old load. At SS a NAND2x1 adds 13.6 ps
and 5.1 ps for each fF that it drives, and a signal wire has about 0.17 fF and 32 ohm for each um, so a wire of L um
driven by an x1 gate adds 0.87 x L + 0.0028 x L\ :sup:`2` ps. The tightest control unit is the load unit, whose
registers have at least 97 ps of setup slack at SS and nine in ten of them at least 160 ps, in the final database of
release 1.3.1 with its extracted parasitics. A fix is held to 100 ps, which gives two wires of 44 um each. A metal-only
route runs on M2 to M6 and on the M7 tracks between the reserved bands, and detours around crowded areas, so the reach
is taken as 32 um of Manhattan distance, about 44 um divided by 1.35. On a grid of pitch x by y the farthest point
from a cluster is (x + y) / 2 away, so each region is divided into the fewest equal parts of at most 32 um each way:

====================== =============================== ======== ========== ============ ==================
region                 extent, um                      clusters size       pitch, um    farthest, um
====================== =============================== ======== ========== ============ ==================
east field             98.32 to 148.07, 2.16 to 159.9  2 x 5    full       24.9 x 31.5  28.2
ring node's area       98.32 to 148.07, top row        2        full       24.9 x 31.5  28.2
channel between rows   12.16 to 98.32, 88.16 to 105.42 3        full       28.7         23.0
load strip             2.16 to 12.16, 2.16 to 191.43   6        half       31.5         20.7
====================== =============================== ======== ========== ============ ==================

The east field starts at the east end of the Q column's channel blockage, and its top row of clusters, under the
north pins, is the ring node's area. The load strip already holds the load port registers and the hold cells of the
SRAM inputs, so its clusters carry about half the cells of a full one. A box is 5.4 um wide and as many rows tall as
its cells need, four rows for a full cluster and two for a half one, and its cells stand four sites apart, which
leaves about half of the box for pin access and for the wires of a fix.

Every input of a spare is tied to its own cluster's tie cells, except the flip-flops' clock pins. NOR and OAI inputs
are tied high and every other input low, which leaves each gate's series devices off. The gates, the ties and the tie
nets are dont_touch, so that repair neither sizes nor buffers them. The flip-flops are not dont_touch, since the tree
builder stops on a dont_touch flip-flop.

A spare flip-flop is clocked from the start. Its clock pin joins ``ring_clk`` in the ring node's area and ``clk``
elsewhere before the trees are built, so it hangs on a leaf with the registers around it, and the 36 spare
flip-flops add 0.6% to the sinks of the trees. With its clock pin tied, the timer's check_setup reports it as an
unclocked register, which the sign-off command's constraint check does not allow. Its data, scan input and scan
enable are tied low, so it stands on no scan chain and starts no timing path, and its output is unloaded. The scan chain check does not reach it. A fix that uses a spare flip-flop keeps its clock, connects its data
pin, and either links it into the nearest chain (scan input from one flip-flop's output, its output to the next one's
scan input, scan enable from the nearest scan-enable net, and the chain record rewritten) or leaves it off the chains
as an untested register, which the fix's record must state.

The spares are placed after scan stitching (flow/spares.tcl), packed row by row in boxes centred on the grid points,
and fixed there before detailed placement, so that later legalisation leaves them in their boxes. The stage writes
the clusters, their boxes and their cells to ``spare_clusters.txt``, and ``make check-spares`` holds the final
database to that record and to the counts above.

A metal-only change may touch only what the sign-off command's ``[frozen]`` item ``base_layers`` leaves free: every
cell, fill and tap keeps its master, place and orientation, and only wires and vias change. Such a change will be a
script on the current release's final database, with its RTL change as a patch applied to a copy, and its own sign-off
configuration with a ``[frozen]`` table that keeps ``base_layers``, pins and outline against that database. The script
disconnects the used spares from their tie nets, connects them, removes the wires of every net whose pins changed,
routes them incrementally and runs the router again, then writes the DEF, netlist, parasitics and GDS as the final
stage does.

Routing and power
-----------------

Signals route on M2 to M7 and clocks on M4 to M7. The chip's top level takes a third of the M7 tracks over the tile for
its own buses, in bands of 32 tracks every 96 from the die's first track. M7 has a pitch of 0.064 um, so a band period
is 6.144 um and the die's 2,347 tracks hold 25 bands of 800 tracks. Each band is an M7 obstruction that covers its
wires exactly, so the tracks on either side stay usable. No shape of the tile, power included, lies on a band. M8 and
M9 carry power only.

================ ============================================ ============ ===================================
layer            shapes                                       width, um    pitch, um
================ ============================================ ============ ===================================
M1, M2           rails on the cell rows                       0.018        0.54
M4               the SRAMs' own supply stripes, joined to M5  \-           \-
M5               VDD and VSS straps, 0.072 um apart           0.12         5.4
M6               VDD and VSS straps, 0.096 um apart           0.288        5.4
M7               VDD and VSS straps, 0.512 um apart, in the   0.288        12.288 (two band periods)
                 middle of every second free gap
M8               VDD and VSS straps, 1.6 um apart             1.6          12.0
M9               VDD and VSS straps, the block's supply pins  1.6          24.576 (four band periods)
================ ============================================ ============ ===================================

The M7 straps carry the via stacks from M6 to M8, which would otherwise leave M7 metal on a band. The V6 and V8 arrays
use cut pitches of 0.078 and 0.114 um, since arrays at the default pitch break the rule deck's spacing rules.

The static drop must stay within 3% on each rail at the workload's power, counting 3 mW for each SRAM, since the
macros carry no power data. In the first full pass the workload drew 57.6 mW at SS, and the worst drop was 1.07%
(7.5 mV) fed over the M9 pins. Both figures rest on the SRAMs' stated power and are estimates.
