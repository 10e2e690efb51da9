=====================
Slew ECO on the route
=====================

The routed design of commit ``f048854`` failed the slew limit of 0.32 ns at
the fast corner on six pins, in both modes (``signoff run --only timing``):

.. code-block:: text

   fail slew/func/FF: 6 pins over; worst _117207_/A2 0.3212 ns (at most 0.32), _117206_/B 0.3212 ns (at most 0.32)
   fail slew/shift/FF: 6 pins over; worst _117207_/A2 0.3212 ns (at most 0.32), _117206_/B 0.3212 ns (at most 0.32)

Diagnosis
=========

All six pins are loads of one net, ``net7204``, driven by ``place7204``, a
``BUFx24_ASAP7_75t_L`` that placement repair put on a select of the tile
buffer's queue: 76 loads (NOR2 and AO21 pairs) spread over about 20 x 30 um,
56.8 to 86.8 fF. Its route, read from the routed database, is 44.8 um on M2,
57.1 um on M3, 12.0 um on M4 and 279 vias. The driver's own output slew was
about 13 ps; the far loads saw 0.32 ns, so the wire, not the driver, set the
slew. Neither Liberty nor the SDC limits fanout, and placement repair saw the
net through placement parasitics, which undercount a route on M2 and M3.

Swapping the driver to ``BUFx24_ASAP7_75t_SL`` on the routed database gained
about 1 ps, which cleared the limit by a fraction of a picosecond and left 17
pins within 10 ps of it. It was not kept.

Fix
===

``flow/eco.tcl`` runs as its own stage (``make eco``) between routing and
fill, on ``5_2_route.odb``:

1. extract the routed wires with the platform's rules and its cut
   resistances, and time both corners with the built tree's port budgets;
2. list the pins within 10 ps of the 0.32 ns limit; every line of the report
   must parse, and the stage stops if one does not;
3. split each such net: a ``BUFx12f_ASAP7_75t_L`` at the centroid of the
   farther half of its loads, by distance from the driver, takes those loads;
4. legalise the new buffers alone, every other cell locked;
5. take the wires off the changed nets and guide them globally; then take the
   wires off every other signal net and route all of them again in the guides
   of the route stage. A first attempt kept the other nets' wires: a new
   session's detailed router routed every guided net over them, passed
   850,000 violations at 40% of its first pass, and was stopped;
6. extract and time again; a pin still within the margin, a router marker, or
   a setup or hold miss that the ECO causes stops the stage.

Result
======

From ``build/latur_sc/logs/5_3_eco.log`` (commit ``2f7e32c``, 12 threads):

.. code-block:: text

   [INFO FLW-0070] 5_3_eco_before: WNS 3.2 ps, TNS 0 ps, 96738 instances, 17523 um2, 95 s into the stage.
   [INFO FLW-0102] 18 pins within 10.0 ps of the 320.0 ps slew limit.
   [INFO FLW-0105] Net net7204: eco_split_012547 at (115.8, 54.5) um takes 38 of its 76 loads.
   [INFO FLW-0111] Wires taken off 2 nets: net7204 eco_split_net_012539.
   [INFO FLW-0112] Wires taken off 91114 more nets, to be routed again in their guides.
   [INFO DRT-0199]   Number of violations = 17174.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:49:02, elapsed time = 00:21:42, memory = 29358.97 (MB), peak = 32897.26 (MB)
   [INFO FLW-0070] 5_3_eco_after: WNS 4.1 ps, TNS 0 ps, 96739 instances, 17523 um2, 1596 s into the stage.
   [INFO FLW-0107] Setup 3.2 to 4.1 ps, hold 2.5 to 1.2 ps, 1 buffers added.

The stage took 27 minutes, 22 of them in detailed routing, at a peak of
32.9 GB. The slew report after it lists no pin within 10 ps of the limit.
The sign-off figures of the ECO design are in ``runs/runs.rst`` and the
README.

First whole sign-off run on the ECO design
==========================================

``signoff run signoff/latur_sc.toml -j 12 --record`` on the build of commit
``2f7e32c`` passed 26 checks, the slew limit among them, and failed three:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 242 s
   PASS  slack        36 of 36 items passed, 248 s
   FAIL  lvs          6 of 7 items passed, 250 s
           fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 10.683 um, ...
   FAIL  drc          2 of 8 items passed, 668 s
           fail rule/V1.M2.EN.2: 20241 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing      4 of 18 items passed, 858 s
           fail rules/Min_Area/M2: 23028 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   PASS  faults       4 of 4 items passed, 173 s
   SIGNOFF FAIL latur_sc (not signed off): 26 passed; failed: routing, drc, lvs

The stage had saved the database after its second extraction. Extraction
drops the router's patches (the minimum-area and via-enclosure patches) and
puts each wire in tree order, and the GDS streamer joined 14 of the
tree-ordered paths and lost their end stubs. The route stage's database,
saved before any extraction, had passed all three checks (``runs/route.rst``).
Commit ``09b12b1`` saves the ECO design right after detailed routing and
extracts afterwards for the stage's own checks; the ECO stage was run again.

Whole sign-off run on the ECO design saved before extraction
============================================================

The ECO stage of commit ``09b12b1`` gave the same figures as the first
(setup 3.2 to 4.1 ps and hold 2.5 to 1.2 ps in the flow's timing, one buffer,
0 router violations, 29 minutes), and the GDS streamer joined no path. The
whole run ``signoff run signoff/latur_sc.toml -j 12 --record`` on it ended
``SIGNOFF PASS latur_sc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, record`` in 15.5 minutes; its output is ``runs/signoff_run.txt`` and
its figures ``runs/signoff.csv``. Setup +4.1 ps at SS, hold +1.2 ps at FF,
worst slew 0.3069 ns (SS) and 0.3026 ns (FF), 0 DRC markers beyond the stock
rules on the 82 windows drawn, LVS trace clean, 0 router violations.
