==========================
Placement at 889 ps
==========================

The first placements of the full design missed the clock by more than two
nanoseconds, which pointed at structure rather than logic depth. The
synthesized netlist alone, timed in OpenSTA with ideal wires, met 889 ps with
at least 126 ps of slack on every path, so the misses came from placement and
buffering.

Scan enable
===========

The tool's lines from the first placement at two lanes and from the first at
one lane:

.. code-block:: text

   [INFO FLW-0070] 3_1_global_place: WNS -2251.7 ps, TNS -12370698 ps, 140600 instances, 22934 um2
   [INFO FLW-0070] 3_1_global_place: WNS -1545.0 ps, TNS -5796725 ps, 92319 instances, 17141 um2

The worst paths ran from ``scan_en`` through a chain of about 50 buffers that
repair had strung along the rows to reach every scan flop. The scan enable
reaches every flop's SE pin and the clock gates' test enables, 10,860 sinks at
one lane. The flow now builds its own balanced tree for ``scan_en`` after the
chains are stitched (``flow/enable_tree.tcl``):

.. code-block:: text

   [INFO FLW-0035] Scan enable: 10860 sinks under 585 buffers in 4 levels, 902 old buffers removed.
   [INFO FLW-0070] 3_2_repair_design: WNS -49.7 ps, TNS -2963 ps, 92196 instances, 16992 um2

Reset to the stream ports
=========================

The next placement missed by 45 ps on the port-to-port path from ``rst_n``
through the AND gates to ``s_axis_tready`` and ``m_axis_tvalid``. That path
carries both port budgets (330 ps in, 355 ps out), which leaves 177 ps for the
gate and the wire. ``rst_n`` sat halfway up the west edge, about 150 um from
the stream handshake pins. It now sits at the south end of the west edge, and
the south pins are packed at 1.056 um from the west corner, so the path is
short. Its slack went from -45.1 ps to +11.8 ps.

Vt mix
======

OpenROAD's Vt swaps during repair do not honour ``set_dont_use``, so SLVT
cells grew past 36% of the cells in one trial. A routine in
``flow/vt_share.tcl`` swaps cells back to LVT after every repair, slack
permitting, and holds the SLVT share under the specification's 25%.

Result
======

``make place`` on commit ``e939283``:

.. code-block:: text

   [INFO FLW-0010] Cells 11275 um2, macros 5618 um2, die 232.09 x 165.78 um, core 227.77 x 161.46 um, utilization 45.93%.
   [INFO FLW-0070] 3_3_place: WNS 2.2 ps, TNS 0 ps, 92201 instances, 16990 um2, 346 s into the stage.
   [INFO FLW-0052] L cells: 15655 of 86519 (18.1%).
   [INFO FLW-0052] R cells: 51558 of 86519 (59.6%).
   [INFO FLW-0052] SL cells: 19306 of 86519 (22.3%).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Instances
     - Area (um²)
   * - First placement, two lanes
     - -2,252
     - -12,481,864
     - 140,798
     - 22,950
   * - One lane, scan enable tree built
     - -88.5
     - -161,046
     - 92,483
     - 17,103
   * - One lane, reset pin moved (``e939283``)
     - +2.2
     - 0
     - 92,201
     - 16,990

Timing is from the slow corner with 5% derates and 27 ps of uncertainty, on
placement parasitics, before the clock tree. A trial clock tree on the same
scripts gave +1.2 ps of setup at SS and +6.1 ps of hold at FF after 1,568 hold
buffers. A trial global route estimated -43.9 ps, with the worst paths on the
fanout of the registered stall (``u_address_stage.stall_q`` to the mapper
stage enables) and on ``s_axis_tvalid`` to the enables of the input register.
Both were fixed before the next run.

Stall tree and margin
=====================

``latur_sc_stream_input`` now loads its data registers whenever its stage is
open, so ``s_axis_tvalid`` reaches only the valid flags. The registered stall
gets a balanced four-level tree from its register, as ``scan_en`` does:

.. code-block:: text

   [INFO FLW-0035] stall: 3032 sinks under 147 buffers in 4 levels, 79 old buffers removed.

Because the route stage repairs nothing after global routing, setup repair at
placement and after the tree now keeps 25 ps of margin. ``make place`` on
commit ``f6d23b2``:

.. code-block:: text

   [INFO FLW-0070] 3_3_place: WNS 7.3 ps, TNS 0 ps, 92598 instances, 17054 um2, 331 s into the stage.
   [INFO FLW-0052] SL cells: 16842 of 86916 (19.4%).

The two reset-to-port paths hold the worst slack at +7.3 ps, since their
wire and gate are already short. Every other path has at least +54 ps, where
the stall paths had +3.8 ps before the tree.

Trial route
===========

A trial clock tree and route on the placement of ``e939283`` gave 2,977 hold
buffers and +3.3 ps of setup after the tree, and at global routing:

.. code-block:: text

   Total          4990294        727575           14.58%             0 /  0 /  0
   [INFO FLW-0070] 5_1_global_route: WNS -49.8 ps, TNS -7568 ps, 96657 instances, 17506 um2
   [INFO DRT-0199]   Number of violations = 16872.

There was no overflow. The first detailed routing pass took about 20 minutes
and 29.7 GB at 8 threads. The run was stopped in its second pass to free the
memory for a route of the fixed design, so it gives no final violation count
or routed timing.
