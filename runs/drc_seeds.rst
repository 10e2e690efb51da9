================
DRC window seeds
================

The sign-off ``drc`` check cuts the die into 24 x 17 = 408 windows of about
10 um and runs the deck on 82 of them, a draw that favours windows with more
signal wire, so one run leaves about four fifths of the layout unchecked.
``--seed`` draws other windows. ``scripts/drc_seeds.sh`` runs a range of
seeds, each by ``signoff run CONFIG --only drc --seed N`` with an output
folder of its own, and ``scripts/drc_windows.py`` then counts the distinct
windows, by finding in each window file the grid square that holds its small
shapes whole.

Release 1.0 GDS
===============

The GDS is the release build's of commit ``6d79d00`` (``final.gds``, SHA-1
``0ca4dce29e20...``). Seeds 0 to 10 ran at two at a time with ``-j 2`` each,
about 21 minutes a seed.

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

Eleven draws covered 312 of the 408 windows, and 96 windows were never
checked. Every seed passed with no marker beyond the rules that stock blocks
break too, so nothing needed a fix. Each seed found fewer new windows than
the one before, six at seed 10, so the remaining windows, those with the
least signal wire, would take many more seeds at this rate. Seeds 11 and
later were still running when this was written. For seed 11,
``drc_windows.py`` stopped with ``DRC WINDOWS FAIL``, because in one window
file no grid square held clearly more shapes than its neighbour
(``window81.gds holds no square clearly: [((10, 12), 103), ((9, 12), 32)]``),
so its windows are not counted.

The first five seeds gave the same draws on the GDS of the fresh rebuild of
``471dee6``, which differs from the release's by 0.8 um of wire and 2 vias,
and passed there too.

ECO GDS
=======

The GDS of the release 1.1 ECO database (attempt 6 of
``runs/background_eco.rst``) had the whole sign-off run's own draw (seed 0)
and seeds 1 and 2, each with ``-j 4`` (about 17 minutes a seed), by
``signoff run signoff/latur_sc_background.toml --only drc --seed N``.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Not drawn before
     - Drawn in all
     - Markers beyond the stock rules
     - Stock markers
   * - 0 (whole run)
     - 82
     - 82
     - 82
     - 0
     - 27,668
   * - 1
     - 82
     - 56
     - 138
     - 0
     - 28,441
   * - 2
     - 82
     - 42
     - 180
     - 0
     - 27,959

Three draws covered 180 of the 408 windows of the ECO's GDS, and 228 were
not checked.

``scripts/drc_windows.py`` stops with ``DRC WINDOWS FAIL`` on a folder that
holds no window files (``drc windows: /tmp/drc holds no window files``), and
on a window file in which no square stands out.
