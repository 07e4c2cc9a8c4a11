Release 1.2.1: timing views against flat timing, and the drc group over more of the die
=======================================================================================

Release 1.2.1 keeps the layout of release 1.2 (commit 15b8a6c, run rel-15b8a6c in runs/release_1_2.rst) and changes
the Liberty views that go to the chip, with two new own checks that hold them to flat timing. The RTL of commit
c9918b8 and the flow up to the final database are unchanged; the restitch stage only gained a test hook.

================= ===================================================================================================
run               what it was
================= ===================================================================================================
views-trials      the new views, their check and the context run, by hand on the final database and SPEF of
                  rel-15b8a6c
rel-c2e6048       ``make signoff`` from a clean clone of c2e6048; every own check passed, and the sign-off command
                  failed on lock alone, since c2e6048 had edited a locked test input
rel-65b71f6       ``make signoff`` from a clean clone of 65b71f6, with that file restored, then ``--release`` on its
                  build: the release
drc-seeds         the drc group alone (``--only drc``, each run with its own ``--out``) with seeds 1 to 290 on
                  the build of rel-15b8a6c, whose GDS and database rel-65b71f6 equals
drc-seeds-2       the drc group alone with seeds 272 and 291 to 684 on a new build of 65b71f6 to its GDS
                  (``make final`` from a clean clone, 8 threads), on a new machine
================= ===================================================================================================

The views of release 1.2
------------------------

``write_timing_model`` sets the SDC's derates aside and keeps the latest clock to output alone. On the layout of
rel-15b8a6c, the release 1.2 views were easier than flat timing with the derates by up to 29.7 ps on setup, 29.9 ps
on hold and 32.2 ps on the late clock to output at SS, and the earliest output arrival lay up to 51.0 ps before the
view's. A chip timing the tiles on those views reads hold at the outputs and setup at the inputs better than flat
timing of the same paths.

The new views
-------------

``flow/view_arcs.tcl`` times the routed tile in one OpenROAD session a corner and mode, with the SDC's derates, no
clock uncertainty and the port delays at zero, and reads each arc off a slack: setup and hold at seven input
transitions (2 to 160 ps), late and early clock to output with the output transition at eight loads (0 to 160 fF),
and the earliest and latest clock arrival at every register and SRAM. ``flow/write_views.py`` writes a late and an
early view of each corner from the functional and the shift tables, each value the worse of the two modes.
``write_timing_model`` still runs, for the pins, buses and capacitances alone.

Three tool effects shaped the sessions:

- A port load set after ``read_spef`` left the port net without its wire capacitance, and loads up to 10 fF then
  changed nothing (``out_valid`` at SS: 312.6 ps of setup slack at 0, 5 and 10 fF). Set before ``read_spef``, the
  same loads gave 330.2, 320.7 and 304.9 ps at 0, 5 and 15 fF. The session therefore reads the output nets'
  parasitics again after each load (``flow/spef_outputs.py`` writes them apart), which gives the same figures as a
  fresh session.
- With ``scan_en`` held at 1 the clock gates' test enables are held high, and OpenSTA then passes no edge through the
  gates: in shift it timed 655 of the 6,080 ``clk`` sinks. The shift sessions of the views, of ``check-liberty`` and
  of the context run therefore leave ``scan_en`` free, which times both scan and functional data paths at the shift
  period.
- In a pair of tiles, each tile's SPEF names only its own port nets, and the timer drops them for the top net that
  joins two tiles: the driver of ``ring_out_valid`` saw the far pin's 0.51 fF of 1.46 fF and no wire. The context
  run reads a third file with the 45 joining nets, both halves joined at the port (``scripts/context_spef.py``). The
  pin's delay then rose by 1.5 ps. Without that file flat setup read 2.3 to 12.5 ps better and hold up to 9.6 ps
  worse than with it.

The views give their output pins no capacitance, since each output arc already holds the port's own net.

The checks
----------

``make check-liberty`` times the tile flat in each corner and mode at input transitions of 13 and 30 ps and a load of
13 fF, between the tables' points, and fails where a view is easier or harder than flat timing by more than 0.5 ps.
``make check-context`` times two tiles joined by the ring and the scan chains, flat and on the views, and fails where
the worst slack through a joining pin is better on the views by more than 1 ps. Each has a negative test on the
views as release 1.2 wrote them (``write_timing_model``, no derates, late outputs alone), and ``check-liberty``'s
also on a late view whose ``ld_valid`` setup is 1 ps easier.

On the layout of rel-15b8a6c (and of rel-c2e6048, equal to it), ``check-liberty`` compared 1,248 setup, 1,240 hold
and 346 clock-to-output values a view and corner, and four insertion values; a margin is the view less flat timing
in the direction that makes the chip's check harder::

    corner SS
      hold           early view  1240 values, margin    -0.11 to    +0.12 ps
      output_early   early view   346 values, margin    +0.09 to    +0.33 ps
      output_late    late  view   346 values, margin    -0.37 to    -0.10 ps
      setup          late  view  1248 values, margin    -0.14 to    +0.03 ps
    corner FF
      hold           early view  1240 values, margin    -0.01 to    +0.13 ps
      output_early   early view   346 values, margin    +0.08 to    +0.22 ps
      output_late    late  view   346 values, margin    -0.24 to    -0.09 ps
      setup          late  view  1248 values, margin    -0.15 to    +0.00 ps
    CHECK LIBERTY PASS

The same comparison on the views as release 1.2 wrote them read margins down to -29.6 ps on setup, -35.8 ps on hold,
-32.2 ps on the late and -51.6 ps on the early clock to output, and -19.0 ps on the latest insertion at SS (11,314
FAIL lines). The context run, with 168 joining paths a corner and mode::

    SS func: 168 of 168 paths compared
      worst optimism (views minus flat) 0.496 ps at ring_in_data[20] rise hold
      largest pessimism (flat minus views) 0.171 ps at ring_in_data[10] rise setup
      worst setup slack flat 295.800 ps, views 295.776 ps
      worst hold slack flat 142.567 ps, views 142.927 ps
    FF func: 168 of 168 paths compared
      worst optimism (views minus flat) 0.255 ps at ring_in_data[10] fall hold
      largest pessimism (flat minus views) 0.122 ps at ring_in_data[10] fall setup
    CHECK CONTEXT PASS

The shift mode gave the same figures. On the release 1.2 views every one of the 672 comparisons failed, up to
72.9 ps better on the views (hold of ``scan_in[1]`` at SS). The 0.50 ps of the worst hold path come from the joining
pin's edge: the view's early output transition at the second tile's pin capacitance is 15.8 ps, where flat timing,
which sees the joining net's resistance, drives the pin with 15.2 to 15.3 ps. The tolerance of 1 ps allows for that
and for the interpolation that ``check-liberty`` bounds at 0.5 ps.

The restitch stage's guard
--------------------------

``make scan-restitch-guard-negative`` runs the restitch stage on ``11_tree.odb`` with a hook
(``tests/cases/lone_tie_net.tcl``) that takes the only load off a tie cell's net before the guard's check. On the
release 1.2 tree it broke TIEHI ``u_seq/_1052_``'s net ``u_seq/_0554_``, and the stage stopped with "the stitching
left nets of one pin", naming it. Without the hook the stage wrote ``11_restitched.odb`` and ``scan_chains.txt``
byte-equal to rel-15b8a6c's.

The release run
---------------

``make signoff`` of c2e6048 (run rel-c2e6048) built the layout of rel-15b8a6c again and passed all 19 own checks, but
the sign-off command failed on lock::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 63 locked files are missing or changed: tests/cases/shifted_liberty_arc.py
    SIGNOFF FAIL attn_tile (not signed off): 27 passed; failed: lock

The views' negative test had rewritten that test input for tables. Commit 65b71f6 restored it, and the table views'
test got its own file (``tests/cases/shifted_liberty_table.py``).

``make signoff`` of 65b71f6 (run rel-65b71f6), from a clean clone with ``build/`` a symbolic link to an empty folder,
on 8 threads, exited 0 in 1 h 43 min (detailed route 47 min). The 19 own checks passed, and the sign-off command gave::

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/attn_tile.toml --release -j 6 --out build/signoff/release`` on the same build::

    SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``scripts/compare_builds.sh`` held rel-c2e6048 to rel-15b8a6c. Every database from synthesis to the final one, both
scan chain records, both netlists, the SPEF files (but their date lines), the GDS (shape by shape) and the abstract
were equal; the four Liberty views were in one build only, since their files are new (31 files compared). The
figures that rel-65b71f6's sign-off wrote to ``runs/signoff.csv`` equal those of rel-15b8a6c, so the file is
unchanged, and the same script found rel-65b71f6 equal to rel-c2e6048 in all 35 files, the views included.

The drc group over the die
--------------------------

The drc group checks 64 of the die's 320 windows of 10 um a run, and ``--seed`` draws others. Each run below is the
drc group alone on the build of rel-15b8a6c, whose GDS and database rel-65b71f6 equals, with ``-j`` 2 to 12; the
windows of a run are read off its window GDS files (the centre of each file's via shapes) by ``scripts/drc_windows.py``,
which also writes the table and the map below. Every run that went to its end passed, with no marker outside the rules
that stock blocks break.

The draw favours windows dense with cells, so from seed 34 on the runs were started several at a time, and once a run
had written its 64 window files and its deck had begun, its windows were read: a run whose windows had all been through
the deck in an earlier run was stopped there and its folder removed, and every other run went on to its end. 156 seeds
were stopped so (up to seed 290); they have no verdict and add nothing to the union. At 05:15 on 2026-12-22 the disk
filled: seeds 130, 134, 136 and 141 to 182 failed while running, and the lost seed counter started seeds 1 to 14 again
over their own folders, which emptied them. Seeds 1 to 14, 130, 134 and 136 were run again to their end (a seed draws
the same windows each time), and each passed; seeds 141 to 182 have no verdict and were not run again. The runs that
went to their end::

    =================== ======= ================ ============= ============ ===========
    run                 verdict markers judged   stock markers new windows union
    =================== ======= ================ ============= ============ ===========
    inside make signoff pass    0                28,417        64           64
    --release run       pass    0                28,417        0            64
    seed 1              pass    0                26,380        40           104
    seed 2              pass    0                27,326        27           131
    seed 3              pass    0                29,151        14           145
    seed 4              pass    0                28,897        10           155
    seed 5              pass    0                29,219        6            161
    seed 6              pass    0                27,351        6            167
    seed 7              pass    0                26,970        9            176
    seed 8              pass    0                26,928        5            181
    seed 9              pass    0                28,000        3            184
    seed 10             pass    0                27,279        10           194
    seed 11             pass    0                28,344        4            198
    seed 12             pass    0                26,645        6            204
    seed 13             pass    0                26,233        5            209
    seed 14             pass    0                26,526        2            211
    seed 15             pass    0                28,755        3            214
    seed 16             pass    0                28,057        4            218
    seed 17             pass    0                27,835        2            220
    seed 18             pass    0                29,128        3            223
    seed 19             pass    0                28,713        2            225
    seed 20             pass    0                28,779        2            227
    seed 21             pass    0                28,241        1            228
    seed 22             pass    0                27,429        4            232
    seed 23             pass    0                27,176        1            233
    seed 24             pass    0                28,455        5            238
    seed 25             pass    0                27,917        2            240
    seed 26             pass    0                29,522        1            241
    seed 27             pass    0                29,403        1            242
    seed 28             pass    0                29,472        0            242
    seed 29             pass    0                28,853        2            244
    seed 30             pass    0                27,537        1            245
    seed 31             pass    0                27,607        2            247
    seed 32             pass    0                28,621        1            248
    seed 33             pass    0                28,287        1            249
    seed 34             pass    0                29,507        1            250
    seed 35             pass    0                27,747        1            251
    seed 36             pass    0                27,148        1            252
    seed 39             pass    0                27,664        1            253
    seed 40             pass    0                28,545        1            254
    seed 41             pass    0                30,688        1            255
    seed 42             pass    0                26,942        2            257
    seed 44             pass    0                27,519        1            258
    seed 45             pass    0                27,694        2            260
    seed 46             pass    0                26,999        3            263
    seed 47             pass    0                27,916        2            265
    seed 48             pass    0                28,091        1            266
    seed 50             pass    0                28,579        3            269
    seed 51             pass    0                29,961        2            271
    seed 52             pass    0                28,075        0            271
    seed 55             pass    0                27,577        1            272
    seed 57             pass    0                28,684        1            273
    seed 62             pass    0                27,587        1            274
    seed 64             pass    0                29,265        1            275
    seed 65             pass    0                27,507        1            276
    seed 67             pass    0                25,659        2            278
    seed 69             pass    0                28,359        1            279
    seed 71             pass    0                25,418        1            280
    seed 72             pass    0                27,421        1            281
    seed 76             pass    0                28,038        1            282
    seed 77             pass    0                28,643        1            283
    seed 78             pass    0                28,859        2            285
    seed 79             pass    0                27,861        1            286
    seed 84             pass    0                26,230        1            287
    seed 86             pass    0                27,556        1            288
    seed 90             pass    0                26,379        1            289
    seed 100            pass    0                29,144        1            290
    seed 101            pass    0                29,194        1            291
    seed 104            pass    0                29,367        1            292
    seed 105            pass    0                27,130        1            293
    seed 106            pass    0                28,902        1            294
    seed 110            pass    0                27,973        1            295
    seed 117            pass    0                26,685        2            297
    seed 119            pass    0                27,694        1            298
    seed 121            pass    0                28,431        1            299
    seed 125            pass    0                28,111        2            301
    seed 130            pass    0                27,455        1            302
    seed 134            pass    0                27,992        1            303
    seed 136            pass    0                27,744        1            304
    seed 186            pass    0                27,520        1            305
    seed 187            pass    0                28,402        0            305
    seed 190            pass    0                27,231        1            306
    seed 195            pass    0                30,084        2            308
    seed 196            pass    0                27,554        0            308
    seed 197            pass    0                29,011        0            308
    seed 200            pass    0                27,297        1            309
    seed 201            pass    0                26,807        1            310
    seed 215            pass    0                28,054        1            311
    seed 217            pass    0                29,297        1            312
    seed 218            pass    0                27,789        1            313
    seed 234            pass    0                27,921        1            314
    seed 257            pass    0                28,943        1            315
    seed 271            pass    0                28,144        1            316
    seed 272            pass    0                28,128        0            316
    =================== ======= ================ ============= ============ ===========

After 94 runs that went to their end, 316 of the 320 windows have been through the deck and 4 have not (# checked,
. not checked; row 0 at the south, column 0 at the west)::

      19  ################
      18  ################
      17  ################
      16  ################
      15  ################
      14  ################
      13  ################
      12  ################
      11  #####.##########
      10  ################
       9  ################
       8  ################
       7  ################
       6  ################
       5  ########.#######
       4  ################
       3  #########.######
       2  ################
       1  ##.#############
       0  ################

The windows left are (column, row) 2,1, 5,11, 8,5 and 9,3, all over the SRAM columns, where the tile has only the SRAMs'
pins, the supply straps and the wires that cross them, and which the draw picks least. No window has shown a marker.

Seeds 291 to 684
----------------

The build of rel-15b8a6c was gone with its machine, so the GDS was made again from a clean clone of 65b71f6 with
``make final`` on 8 threads (synthesis to GDS in 54 min; detailed route 35 min). The flow repeats, and seed 272, run
again to its end on this build, drew the same 64 windows as before and gave the same 28,128 markers in the rules that
stock blocks break, and no judged marker: the same count as in the earlier build's run of that seed.

Seeds from 291 on were screened as before, twelve at a time with ``-j`` 2: once a run had written its 64 window files
and its deck had begun, ``scripts/drc_windows.py`` read its windows, and a run that held none of the four windows left
was stopped and its folder removed; the others ran to their end. A first pass of this screening read no windows at all
(its reader failed to load and was taken for a run with no new window): it gave no verdict and none of its seeds is
counted; the screening was started again from seed 291 with a reader that stops on such an error. Of the 394 seeds 291 to 684,
378 were stopped by the screening (683 and 684 after the union was complete), and 16 ran to their end and passed. Of
those 16, seeds 608, 622 and 641 (26,299, 29,237 and 27,871 markers in the rules that stock blocks break, none judged,
by their console output) had their folders removed before the table was made, so the table lists the other 13. The table starts from the map above, read by
``scripts/drc_windows.py --before runs/drc_windows_to_seed_290.txt``; that file is the map above, as the script printed
it::

    =================== ======= ================ ============= ============ ===========
    run                 verdict markers judged   stock markers new windows union
    =================== ======= ================ ============= ============ ===========
    seeds to 290                                                            316
    seed 291            pass    0                28,398        1            317
    seed 296            pass    0                27,027        1            318
    seed 315            pass    0                27,263        0            318
    seed 330            pass    0                29,359        0            318
    seed 370            pass    0                28,964        1            319
    seed 382            pass    0                29,118        1            320
    seed 430            pass    0                26,189        0            320
    seed 431            pass    0                28,705        0            320
    seed 439            pass    0                28,771        0            320
    seed 468            pass    0                28,059        0            320
    seed 486            pass    0                26,536        0            320
    seed 532            pass    0                28,075        0            320
    seed 533            pass    0                27,686        0            320
    =================== ======= ================ ============= ============ ===========

After 107 runs that went to their end (94 up to seed 290 and 13 after it), every one of the 320 windows has been
through the deck, and every run passed with no judged marker (# checked; row 0 at the south)::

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

Seed 291 added window 8,5, seed 296 window 5,11, seed 370 window 2,1 and seed 382 window 9,3.

What went unchecked
-------------------

- The drc group's runs over the whole die are on release 1.2's GDS (release 1.2.1's layout). Release 1.3's GDS differs
  and has been through 64 windows in each of its own sign-off runs only.
- The views are tables over one variable each: the constraints over the input transition, and the clock to output
  over the load. The clock pin's own transition is taken as the chip's ideal edge, as the views were timed.
- The context run joins two tiles directly, with the chip's clocks ideal at the tiles' pins and no wire between
  them; a chip's tree skew between tiles and its wires are its own.
- OpenSTA passes no edge through a clock gate whose test enable is held at 1, so every shift timing of the project's
  own leaves ``scan_en`` free. The sign-off command's shift mode holds it, and times the gated registers.
