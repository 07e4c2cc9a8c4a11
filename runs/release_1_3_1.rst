Release 1.3.1: the bench's power-up window, and the drc group over release 1.3's die
=====================================================================================

Release 1.3.1 keeps the layout of release 1.3 (commit 22b04c4, run rel-22b04c4 in runs/release_1_3.rst). It corrects
the testbench, which judged the core ports at power-up before the reset had cleared them, adds two own checks of the
power-up window, and states in the interface and integration documents what the ports show at power-up. The RTL of
commit c9918b8 and every flow file are unchanged since 22b04c4.

================= ===================================================================================================
run               what it was
================= ===================================================================================================
build-22b04c4     ``make final`` and ``make views`` from a clean clone of 22b04c4 (8 and 4 threads), for the
                  power-up runs and for the drc screening below
power-up-states   the sign-off command's gate-level benches of release 1.3's bench and of the corrected bench, run by
                  hand from 1,000 random initial states on both netlists of build-22b04c4
rel-6b92099       ``make signoff`` from a clean clone of 6b92099, then ``--release`` on its build: the release
drc-seeds-3       the drc group alone (``--only drc``, each run with its own ``--out``) with further seeds on the GDS
                  of rel-6b92099
================= ===================================================================================================

The bench at power-up
---------------------

The interface gives the core reset its effect at the third rising edge of ``clk`` that samples ``rst_n`` low, and
``ld_ready`` and ``out_valid`` fall at the fourth. The bench's monitor samples the ports at each edge before the tile's
registers change there, so at the fourth edge it sees them as the third left them. After a reset in operation that is
a defined value, and a beat on offer there is judged as a beat. At power-up the third edge loads the port registers
from power-up state, since the registered reset may still be low before it, and release 1.3's bench judged that value:
it failed on an offered beat at cycle 3 from 35 to 51 of 1,000 random initial states on every netlist tried.

The bench starts its core port checks with ``core_reset_seen``, which the first reset sets and which stays set. The
change is one line, with three lines of comment above it::

    -    if (!rst_n && core_low_edges >= 3)
    +    if (!rst_n && core_low_edges >= 4)

``core_low_edges`` counts the earlier edges of the present reset, so the checks now start at the fifth edge that
samples ``rst_n`` low in place of the fourth. Since the flag is never cleared, the new threshold acts in the first reset
alone, which starts at power-up because ``rst_n`` is low from time 0. Every later reset, in a run or in another run,
is judged at every edge as before, the beats at its third and fourth edges included. The same line also gates the
count of taken load beats (``taken``), so a load beat at the fourth edge of power-up is not counted either; no run
offers one. No other line of the bench changed.

The ring monitor needs no change. ``ring_out_valid`` and ``ring_out_data`` are cleared at the third rising edge of
``ring_clk`` that samples ``ring_rst_n`` low (two synchroniser stages, then the output register), whatever the
power-up state, and the monitor judges them from the fourth, which sees the cleared values. None of the 4,000 runs
below failed on a ring check.

Checks of the window
--------------------

``make power-up`` runs test ``short`` of the RTL from all ones and from eight random seeds of Verilator's
``--x-initial unique``, and passes. ``make power-up-negative`` applies ``tests/cases/out_valid_set_in_reset.patch``
and ``tests/cases/ld_ready_set_in_reset.patch``, each of which makes the reset set the port register in place of
clearing it, and requires test ``short`` to fail from zeros, from ones and from one random seed, at cycle 4 (the fifth
edge that samples ``rst_n`` low, the first that the bench judges after power-up) with the error that names the port::

    ERROR at 4000, cycle 4, test short: out_valid high while the core is in reset
    ERROR at 4000, cycle 4, test short: ld_ready high while the core is in reset

Both checks run in ``make ci`` and in ``make signoff``. A probe by hand, not kept as a check, removed the reset from
each register instead (the register then keeps its value through the reset). All 12 bench runs failed on ``ld_ready``
at cycle 4, and test ``core_reset`` and test ``ring_reset`` failed on ``out_valid`` high in a core reset in mid-run.

The RTL's own assertions are not gated by the reset, and from a random power-up state some of them fail at the first
edge (``sram_wrap.sv`` lines 67 and 68, ``sequencer.sv`` line 356, from seeds 1, 5, 6 and 8 of eight). The power-up
checks are therefore compiled with ``--no-assert``. The netlists carry no assertions, and the command's RTL runs start
from zeros, so no sign-off check is affected; the RTL is frozen, and this stays a listed weakness.

Random initial states
---------------------

The command's gate-level benches were compiled by ``signoff run signoff/attn_tile.toml --only gatesim``, once from
22b04c4 (release 1.3's bench) and once from 6b92099 (the corrected bench), both on the netlists of build-22b04c4, which
are byte-equal to those of rel-6b92099. Each bench was then run by hand from the command line of its ``.cmd`` file, with
test ``short`` and ``+verilator+rand+reset+2 +verilator+seed+N`` for N = 1 to 1,000:

=================== ====================== ======================
netlist             release 1.3's bench    corrected bench
=================== ====================== ======================
synthesis           35 of 1,000 fail       0 of 1,000 fail
final (routed)      51 of 1,000 fail       0 of 1,000 fail
=================== ====================== ======================

Every failure with release 1.3's bench is the same one, an output beat offered with none expected at cycle 3. The
seeds that fail differ between the netlists, since each netlist maps a seed to other power-up values. The counts equal
those that runs/release_1_3.rst found on the synthesis netlist of rel-15b8a6c (35) and the final netlist of
rel-22b04c4 (51).

The release run
---------------

``make signoff`` of 6b92099 (run rel-6b92099), from a clean clone with ``build/`` a symbolic link to an empty folder,
on 8 threads, exited 0 in 2 h 30 min, on a machine shared with the drc runs below (detailed route 33 min). The 21 own
checks passed, ``power-up`` and ``power-up-negative`` among them, and the sign-off command gave::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 14 figures that the run wrote to ``runs/signoff.csv`` equal those of rel-22b04c4, so the file is unchanged.
``signoff run signoff/attn_tile.toml --release -j 6 --out build/signoff/release`` on the same build::

    SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``scripts/compare_builds.sh`` held rel-6b92099 to build-22b04c4, a clean build of 22b04c4 made for this release, since
the build of rel-22b04c4 is no longer at hand. Every database from synthesis to the final one, both scan chain records,
both netlists, the SPEF files (but their date lines), the GDS (shape by shape), the abstract and the four Liberty views
were equal (35 files compared, ``BUILDS EQUAL``). No file of ``flow/``, ``constraints/`` or ``rtl/`` changed between
22b04c4 and 6b92099, and rel-22b04c4 itself was equal to a second clean build of 22b04c4 in the same 35 files
(runs/release_1_3.rst).

The drc group over the die
--------------------------

The drc group checks 64 of the die's 320 windows of 10 um a run, and ``--seed`` draws others. The draw favours windows
dense with cells, so the windows over the SRAM columns come up in few seeds. The seeds were therefore chosen before
they were run. Seeds 1 to 505 were each started on the GDS of build-22b04c4 (the drc group alone, ``-j 1``), their 64
window files were read by ``scripts/drc_windows.py``'s reader once written, and each run was stopped there, with no
verdict. A set of seeds whose windows together hold all 320 was then picked from them, and each of those seeds ran to
its end on the GDS of rel-6b92099 (the drc group alone, ``-j 2``, each with its own ``--out``), beside the two runs of
the release's own draw (``make signoff`` and ``--release``). Every seed that ran to its end drew the same 64 windows as
when it was screened; the two GDS files are equal shape by shape. The table and the map are the output of
``scripts/drc_windows.py`` over the complete runs, in the order that they ended::

    run                  verdict   judged   stock  windows  new  union
    attn_tile            pass           0   26509       64   64     64
    release              pass           0   26509       64    0     64
    drc_seed_1           pass           0   24801       64   39    103
    drc_seed_13          pass           0   24942       64   34    137
    drc_seed_24          pass           0   25853       64   19    156
    drc_seed_10          pass           0   24443       64   11    167
    drc_seed_2           pass           0   26861       64    9    176
    drc_seed_22          pass           0   25665       64    8    184
    drc_seed_11          pass           0   26543       64    4    188
    drc_seed_42          pass           0   25896       64    5    193
    drc_seed_44          pass           0   24925       64    3    196
    drc_seed_46          pass           0   25795       64    6    202
    drc_seed_47          pass           0   25650       64    6    208
    drc_seed_64          pass           0   26453       64    3    211
    drc_seed_69          pass           0   26924       64    3    214
    drc_seed_23          pass           0   25602       64    1    215
    drc_seed_67          pass           0   25120       64    3    218
    drc_seed_75          pass           0   24760       64    6    224
    drc_seed_78          pass           0   25927       64    6    230
    drc_seed_93          pass           0   26377       64    2    232
    drc_seed_119         pass           0   25459       64    2    234
    drc_seed_117         pass           0   24700       64    4    238
    drc_seed_124         pass           0   25582       64    3    241
    drc_seed_125         pass           0   25842       64    2    243
    drc_seed_128         pass           0   24863       64    5    248
    drc_seed_130         pass           0   25608       64    6    254
    drc_seed_137         pass           0   27760       64    3    257
    drc_seed_139         pass           0   26300       64    2    259
    drc_seed_144         pass           0   26704       64    2    261
    drc_seed_146         pass           0   25724       64    1    262
    drc_seed_150         pass           0   26346       64    2    264
    drc_seed_163         pass           0   27440       64    2    266
    drc_seed_167         pass           0   25135       64    3    269
    drc_seed_172         pass           0   25565       64    2    271
    drc_seed_189         pass           0   25032       64    2    273
    drc_seed_201         pass           0   26014       64    1    274
    drc_seed_218         pass           0   26676       64    2    276
    drc_seed_219         pass           0   24614       64    4    280
    drc_seed_257         pass           0   27553       64    2    282
    drc_seed_289         pass           0   25986       64    2    284
    drc_seed_293         pass           0   25811       64    2    286
    drc_seed_296         pass           0   25674       64    3    289
    drc_seed_303         pass           0   27004       64    3    292
    drc_seed_315         pass           0   25695       64    3    295
    drc_seed_349         pass           0   24589       64    2    297
    drc_seed_350         pass           0   26041       64    1    298
    drc_seed_425         pass           0   24978       64    4    302
    drc_seed_437         pass           0   24020       64    3    305
    drc_seed_446         pass           0   24165       64    3    308
    drc_seed_449         pass           0   26545       64    3    311
    drc_seed_462         pass           0   26052       64    3    314
    drc_seed_464         pass           0   25492       64    1    315
    drc_seed_468         pass           0   26023       64    2    317
    drc_seed_472         pass           0   25672       64    1    318
    drc_seed_477         pass           0   23851       64    2    320
    union 320 of 320
      19  ################
      18  ################
      17  ################
      16  ################
      15  ################
      14  ################
      13  ################
      12  ################
      11  ################
      10  ################
       9  ################
       8  ################
       7  ################
       6  ################
       5  ################
       4  ################
       3  ################
       2  ################
       1  ################
       0  ################
    not checked (column, row):

The runs named ``attn_tile`` and ``release`` are the drc group of the release's own runs (``make signoff`` and
``--release``, whose draw is the same). All 55 runs that went to their end passed with no judged marker, and every one
of the 320 windows has been through the deck. The markers in the rules that stock blocks break, which are not judged,
numbered 23,851 to 27,760 a run. No seed was run to its end and left out of the table, and no screened seed has a
verdict.

What went unchecked
-------------------

- The screening read each seed's windows on build-22b04c4's GDS, not on the release's. Every seed that then ran to
  its end on the release's GDS drew the windows that the screening had read.
- The power-up runs use test ``short`` alone, as runs/release_1_3.rst did. The other eleven runs start the same way
  and were run from the command's four initial states only.
- The RTL's own assertions fail from some random power-up states, before the reset has acted (see Checks of the
  window). The RTL is frozen, so this stays listed.
