===========================
First route and sign-off
===========================

The design of commit ``f048854`` (RTL of ``9699878``, stall tree and 25 ps
repair margin of ``f6d23b2``) was taken through the clock tree, routing, fill
and GDS with ``make gds`` at 12 threads, then judged by ``signoff run --only``
in five groups on the routed database. The function group (lock, design,
bench, coverage, mutants) ran on ``f6d23b2``, whose RTL is the same.

Clock tree and routing
======================

.. code-block:: text

   [INFO RSZ-0032] Inserted 2797 hold buffers.
   [INFO FLW-0070] 4_2_cts: WNS 7.3 ps, TNS 0 ps, 96738 instances, 17523 um2
   Total          5000866        703145           14.06%             0 /  0 /  0
   [INFO FLW-0070] 5_1_global_route: WNS -29.0 ps, TNS -235 ps, 96738 instances, 17523 um2
   [INFO DRT-0199]   Number of violations = 17117.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:18:50, elapsed time = 00:18:49, memory = 28513.09 (MB), peak = 32260.64 (MB)

Global routing had no overflow and used 14% of the resources, 32% on M2 and
28% on M3. Detailed routing converged to no violation in six passes.

The first attempt stopped after detailed routing in filler placement
(``DPL-0050 No fillers found for RVTN``) and lost the routed result, because
fill ran in the same script before the database was written and the filler
list named LVT cells only. ``route.tcl`` now writes ``5_2_route.odb`` after
detailed routing, and ``fill.tcl`` places fillers and decaps of all three
flavours from there.

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +3.2 ps at SS, +56.4 ps at TT, +69.3 ps at FF in ``func``; hold +1.7 ps at FF; ``shift`` setup +3.82 ns
   * - clocks
     - latency 328 ps at SS, skew 41.6 ps, port skew 23.5 ps, clock pin slew 29.4 ps at TT
   * - electrical
     - fail: 6 pins over the 0.32 ns slew limit at FF, worst 0.3212 ns
   * - routing, antenna
     - 0 router violations, 406,940 um of signal wire, 831,491 vias, no antenna violation
   * - drc, lvs
     - 0 violations beyond the stock markers (27,461 stock markers), LVS clean
   * - power, ir
     - 100.7 mW on the workload (65.3 mW in the macros), static drop 1.40% (9.8 mV) fed at the modelled M8 crossings
   * - placement
     - 91,056 placed cells, 11,739 um² of cells, utilization 47.6% with taps and fill cells left out
   * - logic
     - size, equiv, rtl, structure and crossings pass (88,762 synthesized cells, 10,858 registers)
   * - gatesim
     - every run passes on the synthesized and the routed netlist

The project group (goals, faults, record) and a whole run in one command
were not run. The six slew misses sit on one net at the fast corner and need
an ECO repair on the routed database, which is not written yet.

Gather network
==============

``scripts/gather_note.py build/latur_sc/final.def``, on the same routed
design:

.. code-block:: text

   gather note: reading build/latur_sc/final.def
   gather note: 5150 nets with a pin on u_gather/*
   gather note: centre band 106.84 x 20.64 um at (62.64, 72.24) um
   
   | layer | gather wire (um) | gather wire in band (um) | gather track use in band | all nets' track use in band |
   |---|---|---|---|---|
   | M1 | 0 | 0 | 0.0% | 0.0% |
   | M2 | 7135 | 1254 | 2.0% | 22.0% |
   | M3 | 15732 | 2306 | 3.8% | 26.0% |
   | M4 | 3763 | 1664 | 3.6% | 32.4% |
   | M5 | 1400 | 318 | 0.7% | 3.4% |
   | M6 | 2013 | 64 | 0.2% | 1.2% |
   | M7 | 0 | 0 | 0.0% | 0.1% |
   | all | 30042 | 5607 | | |
   
   GATHER NOTE PASS
