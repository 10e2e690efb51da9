====
Runs
====

One row per run that decided something. Timing is at the slow corner with 5%
derates and 27 ps of setup uncertainty; placement figures use placement
parasitics. Hold is at the fast corner. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - Trial synthesis, two lanes
     - ``ebaf238`` (``LANES`` = 2)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,510
     - trial_synthesis.rst
   * - Trial synthesis, one lane
     - ``ebaf238``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,987
     - trial_synthesis.rst
   * - First placement, two lanes
     - before ``e939283``
     - global placement
     - -2,252
     - -12,481,864
     - not run
     - not run
     - not run
     - 22,950
     - placement.rst
   * - Placement, scan enable tree
     - before ``e939283``
     - placement
     - -88.5
     - -161,046
     - not run
     - not run
     - not run
     - 17,103
     - placement.rst
   * - Placement
     - ``e939283``
     - placement
     - +2.2
     - 0
     - not run
     - not run
     - not run
     - 16,990
     - placement.rst
   * - Trial clock tree
     - ``b85793d`` scripts
     - clock tree
     - +1.2
     - 0
     - +6.1
     - not run
     - not run
     - 17,520
     - placement.rst
   * - Placement, stall tree and margin
     - ``f6d23b2``
     - placement
     - +7.3
     - 0
     - not run
     - not run
     - not run
     - 17,054
     - placement.rst
   * - Trial route
     - ``e939283`` placement, ``b85793d`` scripts
     - detailed routing, stopped in its second pass
     - -49.8 (global route estimate)
     - -7,568
     - repaired at the tree with 2,977 buffers; figure not kept
     - 0 (14.6% used)
     - 16,872 after the first pass
     - 17,506
     - placement.rst
   * - First full route
     - ``f048854``
     - GDS and sign-off by groups
     - +3.2 (sign-off, SS)
     - 0
     - +1.7 (sign-off, FF)
     - 0 (14.1% used)
     - 0
     - 17,357
     - route.rst
   * - Slew ECO, saved after extraction
     - ``2f7e32c``
     - GDS and one whole sign-off run: routing, drc and lvs failed
     - +4.1 (sign-off, SS)
     - 0
     - +1.2 (sign-off, FF)
     - 0 (stage's own route)
     - 20,241 V1.M2.EN.2 markers, 14 wires missing from the GDS
     - 17,358
     - eco.rst
   * - Slew ECO, saved before extraction
     - ``09b12b1``
     - GDS and one whole sign-off run: SIGNOFF PASS
     - +4.1 (sign-off, SS)
     - 0
     - +1.2 (sign-off, FF)
     - 0 (stage's own route)
     - 0 beyond stock markers, on 82 of 408 windows
     - 17,358
     - eco.rst, signoff_run.txt
   * - Hand-off views
     - design of ``09b12b1``
     - LEF and Liberty views, view check, sign-off rebuilt and faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 38,476 (outline, in the views)
     - views.rst
   * - Clean rebuild, ``make signoff``
     - ``5e33e55``
     - every stage from an empty build, GDS, views, one whole sign-off run: SIGNOFF PASS
     - +4.1 (sign-off, SS)
     - 0
     - +1.2 (sign-off, FF)
     - 0 (stage's own route)
     - 0 beyond stock markers, on 82 of 408 windows
     - 17,358
     - signoff_run.txt, own_checks.txt
   * - Hold margin ECO, 8 ps
     - trial: the ECO code of ``c1600ce`` before its SPEF naming
     - ECO, GDS, views, sign-off slack, electrical, clocks, corners
     - +4.3 (sign-off, SS)
     - 0
     - +4.8 (sign-off, FF)
     - 0 (stage's own route)
     - not run
     - 17,528 (flow; 17,523 without the ECO)
     - hold_eco.rst
   * - Hold margin ECO, 12 ps
     - trial, not committed
     - ECO: stopped on a setup miss
     - -0.6 (flow, SS)
     - -1
     - +9.4 (flow, FF)
     - 0 (stage's own route)
     - not run
     - 17,580 (flow)
     - hold_eco.rst
   * - Clean rebuild with hold padding, ``make signoff``
     - ``c1600ce``
     - every stage from an empty build, GDS, views, one whole sign-off run: SIGNOFF PASS
     - +4.3 (sign-off, SS)
     - 0
     - +4.8 (sign-off, FF)
     - 0 (stage's own route)
     - 0 beyond stock markers, on 82 of 408 windows
     - 17,363
     - hold_eco.rst, signoff_run.txt, own_checks.txt
   * - Hold stage, buffers routed in place (three attempts)
     - trial on the ECO database of ``c1600ce``, not committed
     - hold stage: DRT-1231 twice, then 35 router markers that stayed
     - +4.3 (flow, before)
     - 0
     - +4.8 (flow, before)
     - 0 (incremental, 45 nets)
     - not run
     - not reached
     - hold_eco.rst
   * - Hold stage, Vt swaps
     - trial of ``471dee6``'s stage on the ECO database of ``c1600ce``
     - hold stage, fill, GDS, views, sign-off slack, clocks, electrical, corners, sdc, constrained
     - +4.3 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0 (no wire changed)
     - not run
     - 17,528 (flow)
     - hold_eco.rst
   * - Fresh rebuild with the hold stage, ``make signoff``
     - ``471dee6``
     - every stage from an empty build, GDS, views, one whole sign-off run: SIGNOFF PASS; power and IR at FF; own checks 6 of 6
     - +4.3 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0 (stage's own route)
     - 0 beyond stock markers, on 82 of 408 windows; five seeds in drc_seeds.rst
     - 17,363
     - hold_eco.rst, ir_corners.rst, drc_seeds.rst, signoff_run.txt, own_checks.txt
   * - Release 1.0, ``make signoff SIGNOFF_ARGS=--release``
     - ``6d79d00``
     - every stage from an empty build, GDS, views, one whole sign-off run with the release bars: SIGNOFF PASS, record 17 of 17; power and IR at FF; own checks 6 of 6
     - +4.3 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0 (stage's own route)
     - 0 beyond stock markers, on 82 of 408 windows
     - 17,363
     - release_run.txt, release_own_checks.txt
   * - Release 1.1 ECO, attempt 1: touched nets routed among the kept wires
     - ``655b786``
     - plan, placement, incremental global route, detailed route stopped in pass 3 with DRT-1231
     - n/a
     - n/a
     - n/a
     - 178 after pass 2
     - not run
     - n/a
     - background_eco.rst
   * - Release 1.1 ECO, attempt 2: every net routed again in its guides
     - ``8d0c612`` (ECO stage)
     - plan, placement, detailed route clean, extracted
     - -22.3 (stage, SS)
     - n/a
     - -5.7 (stage, FF)
     - 0
     - not run
     - n/a
     - background_eco.rst
   * - Release 1.1 ECO, attempt 3: load enable without ready terms, chains on the leaf
     - ``8d0c612``
     - plan, placement, detailed route clean, extracted
     - -17.4 (stage, SS)
     - n/a
     - -6.2 (stage, FF)
     - 0
     - not run
     - n/a
     - background_eco.rst
   * - Release 1.1 ECO, attempt 4: shallow matches, buffered scan links
     - ``b2e858c``, nets renamed as ``9a06809`` names them
     - plan, ECO stage, hold and fill stages, GDS, views, sign-off: 29 passed, frozen (fill names, passed on rerun) and goals (nets_rerouted 31,489) failed; power and IR at FF; own checks 6 of 6
     - +2.4 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 beyond stock markers, on 82 of 408 windows
     - 17,366 (cells 11,776)
     - background_eco.rst, background_signoff_run.txt, background_own_checks.txt
   * - Release 1.1 ECO, attempt 5: kept wires, pin access for every instance
     - ``b2e858c`` and a trial script
     - plan, placement, detailed route stopped in pass 3 with DRT-1231 on the same pin
     - n/a
     - n/a
     - n/a
     - 199 after pass 2
     - not run
     - n/a
     - background_eco.rst
   * - Release 1.1 ECO, attempt 6: kept wires, the stopping pin's net routed again
     - ``5774de6``
     - plan, ECO stage, hold and fill stages, GDS, views, sign-off: 30 passed, open goal nets_rerouted (484); power and IR at FF; own checks 6 of 6; hand-off set of 30 files
     - +4.3 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 beyond stock markers, on 82 of 408 windows
     - 17,366 (cells 11,776)
     - background_eco.rst, background_signoff_run.txt, background_own_checks.txt
   * - Release run of both configurations (release 1.1 cut)
     - ``0be5276``
     - fresh clone, empty ``build/`` and ``HOME``: release 1.0 rebuilt to GDS and views, ECO, hold and fill, GDS and views; ``latur_sc`` with the release bars: PASS (31 passed); ``latur_sc_background`` with the release bars: FAIL on rebuilt (committed views of the development build, replaced in ``2a0c917``) and goals (nets_rerouted 479); power and IR at FF; own checks 6 of 6 on both; two hand-off sets of 30 files
     - +4.3 (sign-off, SS, both)
     - 0
     - +8.1 (sign-off, FF, both)
     - 0
     - 0 beyond stock markers, on 82 of 408 windows each
     - 17,363 and 17,394 (cells 11,745 and 11,776)
     - release_1_1_run.txt, release_1_1_own_checks.txt, background_eco.rst
   * - Second release run of both configurations, with the release run's views
     - ``2a0c917``
     - fresh clone, empty ``build/`` and ``HOME``: stopped in the route stage's detailed routing at 18:28, when the kernel's out-of-memory killer ended the router (32.6 GB) while seven DRC seed runs of the ECO's GDS ran beside it; no sign-off. Its tree stage's database differed in the orientation of two cells from the release 1.0 build's and of four from the ``0be5276`` release run's (the placed databases of all three were identical)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
   * - Third release run of both configurations, with the views of the ``0be5276`` run
     - ``f5a65bf``
     - fresh clone, empty ``build/`` and ``HOME``, nothing beside its detailed routing but two DRC seed runs (one core each, first in line for the out-of-memory killer): release 1.0 rebuilt to GDS and views, ECO, hold and fill, GDS and views; ``latur_sc`` with the release bars: PASS (31 passed); ``latur_sc_background`` with the release bars: FAIL on goals alone (nets_rerouted 480), rebuilt passed; power and IR at FF; own checks 6 of 6 on both; two hand-off sets of 30 files
     - +4.3 (sign-off, SS, both)
     - 0
     - +8.1 (sign-off, FF, both)
     - 0
     - 0 beyond stock markers, on 82 of 408 windows each
     - 17,363 and 17,394 (cells 11,745 and 11,776)
     - release_run_f5a65bf.txt, release_run_f5a65bf_own_checks.txt, background_eco.rst
   * - Release 1.1 ECO, attempt 7: every other wire held in scratch sessions, cells where the legaliser put them
     - working tree on ``8fcd9e0``, development build (release 1.0 rebuild of the ``0be5276`` run)
     - ECO stage (two rounds, 354 nets routed, 0 markers), hold and fill stages, GDS, views, sign-off: FAIL on lvs (30 shorts), routing (held wires against new cells) and drc (M2.S.6, M3.S.6); frozen and the goal nets_rerouted passed
     - +4.3 (stage, SS)
     - n/a
     - -2.0 (stage, FF, before the hold stage)
     - 0
     - M2.S.6, M3.S.6 beyond the stock rules
     - n/a
     - background_eco.rst
   * - Release 1.1 ECO, attempt 8, first and second runs: patches held, new cells moved off the wires
     - working tree on ``8fcd9e0``, development build
     - first: ECO stage clean (360 nets), stopped at the hold stage on slew (net8557, 323.1 ps); second, with the driver to SLVT in the ECO session: sign-off FAIL on lvs and drc (15 M2 wires missing from the GDS), routing (patches lost) and goals (63,151 nets), from a database written after extraction
     - +4.3 (stage, SS)
     - n/a
     - -2.3 (stage, FF, before the hold stage)
     - 0
     - not judged
     - n/a
     - background_eco.rst
   * - Release 1.1 ECO, attempt 8, last run: slew step in its own session, eight rounds with the router's checker
     - scripts of ``0fca50a`` with eight rounds, ``BG_ROUTE=hold`` from the environment; development build
     - ECO stage (418 nets routed in the eighth round, 0 markers), slew step, hold and fill stages, GDS, views, sign-off (not the release bars): 31 passed, goals failed only on the stale pending row of nets_rerouted (376, met); power and IR at FF, own checks and hand-off not run
     - +4.33 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0 beyond stock markers, on 82 of 408 windows
     - 17,394 (cells 11,776)
     - background_eco.rst, background_hold_signoff_run.txt
   * - Fourth release run of both configurations, the hold way's first
     - ``10a66b7``
     - fresh clone, empty ``build/`` and ``HOME``: stopped at 09:27 in the ECO stage of release 1.0, whose own check found ``place8681/A`` at 310.38 ps against the stage's bar of 310 ps (``FLW-0106``), before any sign-off. Its place stage had mirrored 33,219 cells against 33,218 in the other builds, and its routed design had WNS -1.5 ps before the ECO (+3.2 ps in the development build) and 25 pins within 10 ps of the slew limit (18)
     - -1.5 (stage, SS, before the ECO)
     - -1 (stage)
     - n/a
     - 0
     - not run
     - n/a
     - release_run_10a66b7_stopped.txt
   * - Fifth release run of both configurations, the hold way's (release 1.1 signed off)
     - ``10a66b7``
     - fresh clone, empty ``build/`` and ``HOME``, started when the fourth had stopped, nothing changed: release 1.0 rebuilt to GDS and views, ECO, hold and fill, GDS and views; ``latur_sc`` with the release bars: PASS (31 passed); ``latur_sc_background`` with the release bars: PASS (32 passed; nets_rerouted 376, rebuilt passed against the development build's views); power and IR at FF; own checks 6 of 6 on both; two hand-off sets of 30 files
     - +4.3 (sign-off, SS, both)
     - 0
     - +8.1 and +8.0 (sign-off, FF)
     - 0
     - 0 beyond stock markers, on 82 of 408 windows each; on the release 1.1 GDS 364 windows over 19 draws, the other 44 by the stand-in
     - 17,363 and 17,394 (cells 11,745 and 11,776)
     - release_run_10a66b7.txt, release_run_10a66b7_own_checks.txt, background_eco.rst, drc_seeds.rst
