================
DRC window seeds
================

The sign-off ``drc`` check cuts the die into 24 x 17 = 408 windows of about
10 um and runs the deck on 82 of them, a draw that favours windows with more
signal wire, so each run leaves about four fifths of the layout unchecked.
``--seed`` draws other windows. The final GDS of the fresh rebuild of
``471dee6`` (the design of ``signoff_run.txt``) was checked with four more
seeds, each by ``signoff run signoff/latur_sc.toml --only drc --seed N`` with
an output folder of its own, beside the whole run's own draw (seed 0).
``scripts/drc_windows.py`` then counted the distinct windows, by finding in
each window file the grid square that holds its small shapes whole.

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

The five draws covered 238 of the 408 windows, and 170 windows were never
checked. Every seed passed with no marker beyond the rules that stock blocks
break too, so nothing needed a fix. The stock markers of seed 0 fall in
``V4.M5.AUX.2`` (9,673), ``V6.M7.AUX.2`` (5,481), ``V2.M3.AUX.2`` (4,670),
``M1.S.2`` (2,938), ``LIG.S.4-5`` (2,825), ``V5.M6.AUX.2`` (1,225),
``V1.S.4`` (488), ``M1.S.6`` (244) and five rules with under 100 each.

Because the draw favours busy windows, each new seed found fewer new ones;
by that rule the undrawn windows are those with less signal wire. Seeds 1
to 3 also ran on the signed-off GDS of ``c1600ce``, and seed 4 on the trial
build of the hold stage, all with no marker beyond the stock rules.

The release build of ``6d79d00`` streamed a GDS that differs from this one by
0.8 um of wire and 2 vias; its own draw (seed 0, the same 82 windows, 27,665
stock markers) also passed with no marker beyond the stock rules. Seeds 1 to
4 were not run on it.

``scripts/drc_windows.py`` stops with ``DRC WINDOWS FAIL`` on a folder that
holds no window files (``drc windows: /tmp/drc holds no window files``), and
on a window file in which no square stands out.
