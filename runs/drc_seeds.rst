================
DRC window seeds
================

The sign-off ``drc`` check cuts the die into 24 x 17 = 408 windows of about
10 um and runs the deck on 82 of them, a draw that favours windows with more
signal wire, so one run leaves about four fifths of the layout unchecked.
``--seed`` draws other windows. ``scripts/drc_seeds.sh`` runs a range of
seeds, each by ``signoff run CONFIG --only drc --seed N`` with an output
folder of its own, and ``scripts/drc_windows.py`` then counts the distinct
windows. It finds each window file's grid square as the one that every shape
of the file reaches once the square is grown by 0.7 um (the deck's cut keeps
whole each shape within 0.6 um of the window, and only the latch-up tap that
the cut adds may lie in a neighbour), and fails on a file whose best square
misses more than 64 shapes or whose next square misses fewer than 64 more.
Over the 3,116 window files of seeds 0 to 37 on the release 1.0 GDS, the
chosen square missed at most 32 shapes and the next one 226 or more besides;
for the 902 files of seeds 0 to 10 it gave the same square as the script's
first version, which counted small shapes and stopped on seed 11 (below).

Windows that no draw reached are checked by ``scripts/drc_undrawn.py``, which
stands in for the sign-off check there only. It cuts those windows out of the
GDS with 1 um around each, flattens the cut as the sign-off's window files
are flat, runs the kit's own KLayout deck as the flow installs it
(``platforms/asap7/drc/asap7.lydrc``) once over the cut, and fails on any
marker inside a window in a rule that the sign-off draws of the same GDS did
not report among the rules that stock blocks break too (the rules named in
their ``violations.txt``). The cut's own markers lie in the 1 um margin and
are not judged. It was seen to pass on one window file of seed 0 and to fail
when an 18 nm square of M2 was added to that file
(``beyond the stock rules: M2.A.1 at (198.009, 72.009) in column 20 row 7``,
``DRC UNDRAWN FAIL``). A first version that ran the deck over the whole GDS
had not finished the front-end rules after 35 minutes and read markers in the
coordinates of the cell that holds them, and was stopped.

Release 1.0 GDS
===============

The GDS is the release build's of commit ``6d79d00`` (``final.gds``, SHA-1
``0ca4dce29e20...``). Seeds 0 to 37 ran at two at a time with ``-j 2`` each,
18 to 28 minutes a seed. Seeds 38 to 43, 48 to 56 and 72 to 78 ran later
(2026-12-25 and 26) with ``-j 1`` each, at up to seven at a time beside the
same number on the ECO GDS, 35 to 43 minutes a seed; the seeds between were
started and stopped unfinished, and are not counted.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Not drawn before
     - Drawn in all
     - Markers beyond the stock rules
     - Stock markers
   * - 0
     - 82
     - 82
     - 82
     - 0
     - 27,665
   * - 1
     - 82
     - 56
     - 138
     - 0
     - 28,396
   * - 2
     - 82
     - 42
     - 180
     - 0
     - 27,923
   * - 3
     - 82
     - 34
     - 214
     - 0
     - 27,179
   * - 4
     - 82
     - 24
     - 238
     - 0
     - 27,600
   * - 5
     - 82
     - 14
     - 252
     - 0
     - 28,311
   * - 6
     - 82
     - 20
     - 272
     - 0
     - 28,164
   * - 7
     - 82
     - 11
     - 283
     - 0
     - 27,579
   * - 8
     - 82
     - 12
     - 295
     - 0
     - 27,597
   * - 9
     - 82
     - 11
     - 306
     - 0
     - 28,786
   * - 10
     - 82
     - 6
     - 312
     - 0
     - 27,921
   * - 11
     - 82
     - 5
     - 317
     - 0
     - 28,122
   * - 12
     - 82
     - 4
     - 321
     - 0
     - 27,849
   * - 13
     - 82
     - 4
     - 325
     - 0
     - 27,460
   * - 14
     - 82
     - 7
     - 332
     - 0
     - 27,492
   * - 15
     - 82
     - 1
     - 333
     - 0
     - 28,567
   * - 16
     - 82
     - 1
     - 334
     - 0
     - 28,053
   * - 17
     - 82
     - 2
     - 336
     - 0
     - 27,649
   * - 18
     - 82
     - 3
     - 339
     - 0
     - 27,381
   * - 19
     - 82
     - 3
     - 342
     - 0
     - 27,222
   * - 20
     - 82
     - 3
     - 345
     - 0
     - 27,083
   * - 21
     - 82
     - 1
     - 346
     - 0
     - 28,340
   * - 22
     - 82
     - 1
     - 347
     - 0
     - 28,041
   * - 23
     - 82
     - 2
     - 349
     - 0
     - 27,928
   * - 24
     - 82
     - 1
     - 350
     - 0
     - 27,875
   * - 25
     - 82
     - 0
     - 350
     - 0
     - 28,011
   * - 26
     - 82
     - 1
     - 351
     - 0
     - 27,093
   * - 27
     - 82
     - 2
     - 353
     - 0
     - 28,049
   * - 28
     - 82
     - 0
     - 353
     - 0
     - 28,776
   * - 29
     - 82
     - 0
     - 353
     - 0
     - 27,997
   * - 30
     - 82
     - 0
     - 353
     - 0
     - 27,539
   * - 31
     - 82
     - 1
     - 354
     - 0
     - 28,169
   * - 32
     - 82
     - 2
     - 356
     - 0
     - 27,551
   * - 33
     - 82
     - 4
     - 360
     - 0
     - 27,577
   * - 34
     - 82
     - 1
     - 361
     - 0
     - 28,532
   * - 35
     - 82
     - 0
     - 361
     - 0
     - 27,851
   * - 36
     - 82
     - 0
     - 361
     - 0
     - 28,152
   * - 37
     - 82
     - 1
     - 362
     - 0
     - 28,574
   * - 38
     - 82
     - 1
     - 363
     - 0
     - 27,468
   * - 39
     - 82
     - 0
     - 363
     - 0
     - 26,960
   * - 40
     - 82
     - 1
     - 364
     - 0
     - 27,873
   * - 41
     - 82
     - 2
     - 366
     - 0
     - 27,754
   * - 42
     - 82
     - 0
     - 366
     - 0
     - 28,312
   * - 43
     - 82
     - 1
     - 367
     - 0
     - 27,378
   * - 48
     - 82
     - 0
     - 367
     - 0
     - 28,021
   * - 49
     - 82
     - 0
     - 367
     - 0
     - 29,150
   * - 50
     - 82
     - 0
     - 367
     - 0
     - 28,628
   * - 51
     - 82
     - 1
     - 368
     - 0
     - 28,275
   * - 52
     - 82
     - 0
     - 368
     - 0
     - 26,945
   * - 53
     - 82
     - 0
     - 368
     - 0
     - 28,418
   * - 54
     - 82
     - 1
     - 369
     - 0
     - 27,895
   * - 55
     - 82
     - 1
     - 370
     - 0
     - 27,298
   * - 56
     - 82
     - 1
     - 371
     - 0
     - 27,977
   * - 72
     - 82
     - 0
     - 371
     - 0
     - 27,160
   * - 73
     - 82
     - 0
     - 371
     - 0
     - 28,280
   * - 74
     - 82
     - 0
     - 371
     - 0
     - 27,486
   * - 75
     - 82
     - 0
     - 371
     - 0
     - 27,935
   * - 76
     - 82
     - 1
     - 372
     - 0
     - 28,289
   * - 77
     - 82
     - 0
     - 372
     - 0
     - 27,363
   * - 78
     - 82
     - 0
     - 372
     - 0
     - 27,886

Sixty draws (seeds 0 to 43, 48 to 56 and 72 to 78) covered 372 of the 408
windows (``windows_all.txt`` of the tally; 362 after the first thirty-eight,
seeds 0 to 37). The 36 windows still undrawn are all among the 46 that
``scripts/drc_undrawn.py`` checked below. Every seed passed with
no marker beyond the rules that stock blocks break too, so nothing needed a
fix. New windows came slowly after seed 10 (none at seeds 25, 28 to 30, 35
and 36, and at 13 of the 22 later seeds), since the windows left are those
with the least signal wire:
over the SRAM columns (columns 7, 10, 13 and 16) and at the die's corners and
left edge. For seed 11 the first version of ``drc_windows.py`` had stopped
with ``DRC WINDOWS FAIL``
(``window81.gds holds no square clearly: [((10, 12), 103), ((9, 12), 32)]``,
a window over an SRAM whose neighbour's strip held a third as many small
shapes); the present version decides every file.

``scripts/drc_undrawn.py`` on the release GDS and the 46 undrawn windows
(``windows_0_37.txt`` of the tally, 10.5 minutes):

.. code-block:: text

   drc undrawn: 46 undrawn windows in r10/windows_0_37.txt
   drc undrawn: 13 stock rules named by 38 sign-off draws: LIG.S.4-5 M1.S.2 M1.S.6 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V1.S.4 V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2
   drc undrawn: 46 windows cut with 1.0 um around each and flattened into undrawn_r10/undrawn_windows.gds
   drc undrawn: the deck left 27097 markers over the cut, 9190 of them inside its windows
   drc undrawn: rule LIG.S.4-5 (stock): 104 over the cut, 58 inside its windows
   drc undrawn: rule M1.S.2 (stock): 111 over the cut, 60 inside its windows
   drc undrawn: rule M4.S.5 (stock): 2 over the cut, 2 inside its windows
   drc undrawn: rule V1.S.4 (stock): 13 over the cut, 9 inside its windows
   drc undrawn: rule V2.M3.AUX.2 (stock): 1523 over the cut, 1245 inside its windows
   drc undrawn: rule V4.M5.AUX.2 (stock): 6240 over the cut, 4346 inside its windows
   drc undrawn: rule V5.M6.AUX.2 (stock): 851 over the cut, 593 inside its windows
   drc undrawn: rule V6.M7.AUX.2 (stock): 3381 over the cut, 2877 inside its windows
   DRC UNDRAWN PASS: 46 windows, no marker beyond the stock rules

The 67 rules beyond the stock ones that the deck marked (select, gate, well,
via and metal width and enclosure rules) had 0 markers inside the windows,
all in the 1 um margin that the cut adds; their lines, and that of the stock rule M1.S.6 (5 over
the cut, 0 inside), are left out above. So every window of the release 1.0
GDS has had the kit's deck: 372 by the sign-off check's draws (362 when this
stand-in ran) and the other 36 by this stand-in, which is not the sign-off
check.

The first five seeds gave the same draws on the GDS of the fresh rebuild of
``471dee6``, which differs from the release's by 0.8 um of wire and 2 vias,
and passed there too.

ECO GDS of the first cut
========================

The GDS is the release 1.1 ECO database's of the release run of commit
``0be5276`` (``build/background/final.gds``, SHA-1 ``529a152a1180...``;
``runs/background_eco.rst``, section Release run). Seed 0 is that run's own
draw; seeds 1 to 25 ran by
``signoff run signoff/latur_sc_background.toml --only drc --seed N`` from
that run's checkout, seeds 1 to 4 two at a time and seeds 5 to 25 seven at a
time, each with ``-j 2`` (19 to 27 minutes a seed). Seeds 26 to 31, 36 to 44
and 60 to 66 ran later with ``-j 1`` each, at up to seven at a time beside
the release 1.0 seeds, 36 to 43 minutes a seed; the seeds between were
started and stopped unfinished, and are not counted.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Not drawn before
     - Drawn in all
     - Markers beyond the stock rules
     - Stock markers
   * - 0 (release run)
     - 82
     - 82
     - 82
     - 0
     - 27,553
   * - 1
     - 82
     - 56
     - 138
     - 0
     - 28,435
   * - 2
     - 82
     - 42
     - 180
     - 0
     - 27,955
   * - 3
     - 82
     - 36
     - 216
     - 0
     - 27,347
   * - 4
     - 82
     - 23
     - 239
     - 0
     - 27,663
   * - 5
     - 82
     - 14
     - 253
     - 0
     - 28,362
   * - 6
     - 82
     - 20
     - 273
     - 0
     - 28,203
   * - 7
     - 82
     - 11
     - 284
     - 0
     - 27,642
   * - 8
     - 82
     - 11
     - 295
     - 0
     - 27,700
   * - 9
     - 82
     - 11
     - 306
     - 0
     - 28,874
   * - 10
     - 82
     - 6
     - 312
     - 0
     - 28,010
   * - 11
     - 82
     - 5
     - 317
     - 0
     - 28,159
   * - 12
     - 82
     - 4
     - 321
     - 0
     - 27,894
   * - 13
     - 82
     - 4
     - 325
     - 0
     - 27,506
   * - 14
     - 82
     - 7
     - 332
     - 0
     - 27,505
   * - 15
     - 82
     - 1
     - 333
     - 0
     - 28,590
   * - 16
     - 82
     - 1
     - 334
     - 0
     - 28,165
   * - 17
     - 82
     - 2
     - 336
     - 0
     - 27,663
   * - 18
     - 82
     - 3
     - 339
     - 0
     - 27,528
   * - 19
     - 82
     - 3
     - 342
     - 0
     - 27,299
   * - 20
     - 82
     - 3
     - 345
     - 0
     - 27,102
   * - 21
     - 82
     - 1
     - 346
     - 0
     - 28,298
   * - 22
     - 82
     - 1
     - 347
     - 0
     - 28,110
   * - 23
     - 82
     - 2
     - 349
     - 0
     - 28,023
   * - 24
     - 82
     - 1
     - 350
     - 0
     - 27,908
   * - 25
     - 82
     - 0
     - 350
     - 0
     - 27,979
   * - 26
     - 82
     - 1
     - 351
     - 0
     - 27,157
   * - 27
     - 82
     - 2
     - 353
     - 0
     - 27,959
   * - 28
     - 82
     - 0
     - 353
     - 0
     - 28,822
   * - 29
     - 82
     - 0
     - 353
     - 0
     - 28,012
   * - 30
     - 82
     - 0
     - 353
     - 0
     - 27,680
   * - 31
     - 82
     - 1
     - 354
     - 0
     - 28,110
   * - 36
     - 82
     - 0
     - 354
     - 0
     - 28,204
   * - 37
     - 82
     - 2
     - 356
     - 0
     - 28,643
   * - 38
     - 82
     - 1
     - 357
     - 0
     - 27,441
   * - 39
     - 82
     - 2
     - 359
     - 0
     - 27,048
   * - 40
     - 82
     - 2
     - 361
     - 0
     - 27,760
   * - 41
     - 82
     - 2
     - 363
     - 0
     - 27,781
   * - 42
     - 82
     - 0
     - 363
     - 0
     - 28,372
   * - 43
     - 82
     - 1
     - 364
     - 0
     - 27,447
   * - 44
     - 82
     - 0
     - 364
     - 0
     - 27,771
   * - 60
     - 82
     - 0
     - 364
     - 0
     - 28,413
   * - 61
     - 82
     - 3
     - 367
     - 0
     - 27,762
   * - 62
     - 82
     - 0
     - 367
     - 0
     - 27,697
   * - 63
     - 82
     - 0
     - 367
     - 0
     - 27,906
   * - 64
     - 82
     - 2
     - 369
     - 0
     - 27,339
   * - 65
     - 82
     - 0
     - 369
     - 0
     - 27,421
   * - 66
     - 82
     - 0
     - 369
     - 0
     - 27,530

Forty-eight draws (seeds 0 to 31, 36 to 44 and 60 to 66) covered 369 of the
408 windows (350 after the first twenty-six, seeds 0 to 25), and every seed
passed with no marker beyond the stock rules. The 39 windows still undrawn
are all among the 58 that ``scripts/drc_undrawn.py`` checked after seed 25:

.. code-block:: text

   drc undrawn: 58 undrawn windows in bg_r2/windows_0_25.txt
   drc undrawn: 13 stock rules named by 26 sign-off draws: LIG.S.4-5 M1.S.2 M1.S.6 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V1.S.4 V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2
   drc undrawn: 58 windows cut with 1.0 um around each and flattened into undrawn_bg_r2/undrawn_windows.gds
   drc undrawn: the deck left 42341 markers over the cut, 12153 of them inside its windows
   drc undrawn: rule LIG.S.4-5 (stock): 326 over the cut, 209 inside its windows
   drc undrawn: rule M1.S.2 (stock): 341 over the cut, 212 inside its windows
   drc undrawn: rule M1.S.6 (stock): 18 over the cut, 3 inside its windows
   drc undrawn: rule M4.S.5 (stock): 8 over the cut, 4 inside its windows
   drc undrawn: rule M5.S.5 (stock): 2 over the cut, 2 inside its windows
   drc undrawn: rule V1.S.4 (stock): 51 over the cut, 27 inside its windows
   drc undrawn: rule V2.M3.AUX.2 (stock): 2177 over the cut, 1708 inside its windows
   drc undrawn: rule V4.M5.AUX.2 (stock): 7740 over the cut, 5510 inside its windows
   drc undrawn: rule V5.M6.AUX.2 (stock): 1109 over the cut, 806 inside its windows
   drc undrawn: rule V6.M7.AUX.2 (stock): 4305 over the cut, 3672 inside its windows
   DRC UNDRAWN PASS: 58 windows, no marker beyond the stock rules

The 68 rules beyond the stock ones that the deck marked had 0 markers inside
the windows (all lay in the 1 um margin that the cut adds); their lines are
left out above, as is the deck's command line. So every window of the release 1.1 GDS has had the
kit's deck: 369 by the sign-off check's draws and the other 39 by this
stand-in, which is not the sign-off check. The run took about 15 minutes beside CI.

Earlier draws on the development build's ECO GDS (attempt 6, built on the
release 1.0 build rather than on the release run's rebuild), seeds 0 to 4,
also passed with no marker beyond the stock rules, but that GDS is not the
release's, so they are not counted here.

Release 1.1 GDS
===============

The GDS is the ECO database's of the release run of commit ``10a66b7``
(2026-12-26, ``build/background/final.gds``, SHA-1 ``14b8050d5876...``;
``runs/release_run_10a66b7.txt``), routed by the hold way. Seed 0 is that
run's own draw.

The seeds were chosen rather than taken in order. On the two earlier GDS
files, the 40 seeds that ran on both drew the same windows in 80 to 82 of
their 82, since the draw follows the signal wire, which the ECO changes in a
few windows only. A greedy cover over the windows that each seed drew on
either earlier GDS (108 draws, 373 distinct windows) ordered the seeds by
the windows each adds: 31, 13, 38, 72, 15, 43, 30, 56, 50, 41, 20, 11, 61,
66, 6, 64, 76, 3, then eight more that add one window each. The tally below
is that of this GDS, by ``scripts/drc_windows.py``, not the prediction.

Seeds 31, 13, 38, 72, 15, 43, 30 and 56 ran eight at a time beside the
release run's sign-off, and seeds 50, 41, 20 and 11 four at a time, each by
``scripts/drc_seeds.sh`` with ``-j 1``. Fourteen more seed runs (3, 6, 14,
19, 24, 27, 32, 40, 51, 55, 61, 64, 66 and 76) stopped when the build
machine's disk filled (``OSError: [Errno 28] No space left on device``,
``DRC SEEDS FAIL``); they are not counted, and seeds 61, 66, 6, 64, 76 and 3 ran again with
``-j 2``, six at a time, once room was made.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Not drawn before
     - Drawn in all
     - Markers beyond the stock rules
     - Stock markers
   * - 0
     - 82
     - 82
     - 82
     - 0
     - 27,687
   * - 31
     - 82
     - 60
     - 142
     - 0
     - 28,076
   * - 13
     - 82
     - 46
     - 188
     - 0
     - 27,506
   * - 38
     - 82
     - 40
     - 228
     - 0
     - 27,416
   * - 72
     - 82
     - 33
     - 261
     - 0
     - 27,186
   * - 15
     - 82
     - 22
     - 283
     - 0
     - 28,572
   * - 43
     - 82
     - 15
     - 298
     - 0
     - 27,419
   * - 30
     - 82
     - 14
     - 312
     - 0
     - 27,691
   * - 56
     - 82
     - 9
     - 321
     - 0
     - 27,999
   * - 50
     - 82
     - 8
     - 329
     - 0
     - 28,687
   * - 41
     - 82
     - 7
     - 336
     - 0
     - 27,766
   * - 20
     - 82
     - 6
     - 342
     - 0
     - 27,102
   * - 11
     - 82
     - 5
     - 347
     - 0
     - 28,142
   * - 61
     - 82
     - 5
     - 352
     - 0
     - 27,764
   * - 66
     - 82
     - 3
     - 355
     - 0
     - 27,732
   * - 6
     - 82
     - 3
     - 358
     - 0
     - 28,205
   * - 64
     - 82
     - 3
     - 361
     - 0
     - 27,324
   * - 76
     - 82
     - 2
     - 363
     - 0
     - 28,154
   * - 3
     - 82
     - 1
     - 364
     - 0
     - 27,344

Nineteen draws (seed 0 and the eighteen chosen seeds) covered 364 of the
408 windows, 347 after the first twelve chosen seeds, exactly as the cover
had predicted; every seed passed with no marker beyond the stock rules. The
cover's last eight seeds, predicted to add one window each, were not run.
The 44 windows still undrawn are all among the 61 that
``scripts/drc_undrawn.py`` checked after the first twelve chosen seeds,
with the stock rules named by those thirteen draws:

.. code-block:: text

   drc undrawn: 61 undrawn windows in r6bg/windows_13runs.txt
   drc undrawn: 13 stock rules named by 13 sign-off draws: LIG.S.4-5 M1.S.2 M1.S.6 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V1.S.4 V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2
   drc undrawn: 61 windows cut with 1.0 um around each and flattened into undrawn_r6bg/undrawn_windows.gds
   drc undrawn: the deck left 45186 markers over the cut, 12978 of them inside its windows
   drc undrawn: rule LIG.S.4-5 (stock): 372 over the cut, 231 inside its windows
   drc undrawn: rule M1.S.2 (stock): 395 over the cut, 245 inside its windows
   drc undrawn: rule M1.S.6 (stock): 37 over the cut, 16 inside its windows
   drc undrawn: rule M4.S.5 (stock): 14 over the cut, 6 inside its windows
   drc undrawn: rule M5.S.5 (stock): 2 over the cut, 2 inside its windows
   drc undrawn: rule V1.S.4 (stock): 58 over the cut, 38 inside its windows
   drc undrawn: rule V2.M3.AUX.2 (stock): 2375 over the cut, 1913 inside its windows
   drc undrawn: rule V4.M5.AUX.2 (stock): 8082 over the cut, 5858 inside its windows
   drc undrawn: rule V5.M6.AUX.2 (stock): 1243 over the cut, 910 inside its windows
   drc undrawn: rule V6.M7.AUX.2 (stock): 4454 over the cut, 3759 inside its windows
   DRC UNDRAWN PASS: 61 windows, no marker beyond the stock rules

The 74 rules beyond the stock ones that the deck marked had 0 markers
inside the windows (all in the 1 um margin that the cut adds); their lines
are left out above, as is the deck's command line. So every window of the
release 1.1 GDS has had the kit's deck: 364 by the sign-off check's draws
and the other 44 by this stand-in, which is not the sign-off check. The
stand-in took about 20 minutes beside the seed runs.

``scripts/drc_windows.py`` stops with ``DRC WINDOWS FAIL`` on a folder that
holds no window files (``drc windows: /tmp/drc holds no window files``), and
on a window file in which no square stands out.
