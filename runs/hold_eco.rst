================
Hold margin ECO
================

The whole sign-off run of the frozen design read hold +1.2 ps at FF, on
``rst_n`` into ``reset$_DFF_P_`` in ``func`` and on scan inputs in ``shift``.
Timed flat inside a chip, a block's internal hold can read a few picoseconds
worse than alone, so the ECO stage now also pads the endpoints under a hold
margin. Both runs below started from the same routed database
(``5_2_route.odb`` of the frozen design) at 12 threads.

Cause
=====

The flow's own timing of the routed design (hold 2.5 ps before the ECO)
listed the endpoints under 8 ps as 65 scan inputs (``SI``), 7 SRAM write-data
pins (``wd_in``) and the reset register::

    u_output_packer.entries[4][8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  203.7  205.0    1.2 (MET)
    reset$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  230.7  234.5    3.8 (MET)
    u_tile_buffer.g_bank[3].u_sram.u_macro/wd_in[63] (fakeram_256x64)  210.8  216.3    5.4 (MET)

Each of them has over 350 ps of setup slack. The route stage repairs nothing
after global routing, so the 10 ps hold margin of the tree stage shrank with
the routed wires.

Fix
===

``flow/eco.tcl`` reads the endpoints under ``hold_margin`` from a strictly
parsed ``report_checks -format end`` after the slew split, and puts a
``BUFx2_ASAP7_75t_R`` (about 15 ps at FF) in front of each one whose setup
slack exceeds 40 ps, at the endpoint's pin. The buffers are legalised with the
slew buffer, and every net is routed again in its guides, as before.

Runs
====

.. list-table::
   :header-rows: 1

   * - hold_margin
     - Endpoints padded
     - Flow setup, hold after (ps)
     - Sign-off setup SS, hold FF (ps)
     - Outcome
   * - none (frozen design)
     - 0
     - +4.1, +1.2
     - +4.10, +1.18
     - whole run passed (``signoff_run.txt`` of ``5e33e55``)
   * - 8 ps
     - 73 (65 ``SI``, 7 ``wd_in``, 1 ``D``)
     - +4.3, +4.8
     - +4.33, +4.82
     - ``signoff run --only slack,electrical,clocks,corners``: 4 passed
   * - 12 ps
     - 785 (747 ``SI``, 31 ``wd_in``, 7 others)
     - -0.6, +9.4
     - not run
     - the stage stopped: ``[ERROR FLW-0108] The ECO leaves a setup miss of -0.565 ps.``

At 8 ps the worst endpoint after the reroute was a scan input that had stood
above the margin before it (4.8 ps). Routing every net again moved hold by up
to about 3 ps, so the margin after the stage is smaller than the one that
selects. At 12 ps the 786 buffers, legalised among locked cells, moved the
wiring of a setup-critical path in the mapper (``u_ratio_shift_delay`` into
``u_atan_base_x_rom``, through no new buffer) to -0.6 ps, and the stage stopped
on its own check. The 12 ps run also showed a fault of the stage: it had
written its SPEF before its checks and left it beside the older database.
The stage now keeps both under temporary names until every check passes.

The flow keeps ``hold_margin`` at 8 ps. Clock skew (41.8 ps) and insertion
(328.4 ps) were unchanged in the 8 ps run. A margin between 8 and 12 ps, or a
second round that reads hold after the reroute, was not tried.

Whole run
=========

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``c1600ce``, with
an empty ``build/``, rebuilt every stage in 94 minutes. Its ECO stage gave
the trial's figures (``Setup 3.2 to 4.3 ps, hold 2.5 to 4.8 ps, 74 buffers
added.``), and the whole sign-off run ended ``SIGNOFF PASS latur_sc: 30
passed`` (``signoff_run.txt``): setup +4.33 ps at SS, hold +4.82 ps at FF in
both modes, worst slew 0.2999 ns (SS), 91,130 placed cells, 0 router
violations, 0 DRC markers beyond the stock rules on the 82 windows drawn, and
the own checks 5 of 5. The committed Liberty views were then replaced by that
build's, which the ``rebuilt`` check had found equal within its tolerance.

Hold stage after the reroute
============================

The 8 ps margin of the ECO stage selects endpoints before every net is routed
again, and the reroute gave up to 3.2 ps back, so the block left with +4.8 ps.
The hold stage (``flow/hold.tcl``, between the ECO stage and fill) reads hold
on the rerouted and extracted design and repairs what is still under 8 ps.
On the ECO database of ``c1600ce`` the flow listed 23 such endpoints (17 scan
inputs, 5 SRAM write-data pins, 1 other), between 4.8 and 8.0 ps.

New buffers, routed in place
----------------------------

The first three attempts put a ``BUFx2_ASAP7_75t_R`` in front of each of the
23 endpoints, legalised it among locked cells, took the wires off the 46
touched nets and routed them with ``global_route -start_incremental`` and
``-end_incremental`` (which rerouted 45 nets) and a new ``detailed_route``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers after passes 0, 1, 2
     - Outcome
   * - Every net keeps its guides
     - 67, 35
     - ``[ERROR DRT-1231] Pin u_address_stage.last_valid\[4\]$_SDFF_PP0_/SE does not have access point``
       in pass 2. Track assignment took 364,219 vertical wires, so the router
       routed every guided net again over its own wires.
   * - Guides dropped from the 91,166 untouched nets
     - 69, 35
     - the same DRT-1231 on the same pin; track assignment now took 135
       vertical wires
   * - As the second, with the wires of that pin's net
       (``scan_enable_tree_0_388_net``) taken off too
     - 81, 35, 35
     - 35 markers (33 metal spacing on M1 and M2, 2 shorts on M2) stayed
       through the guide and stubborn tile passes, about 20 minutes in; the
       run was stopped

The new cells sit where kept wires already run, and the router could neither
clear those wires (their nets had no guides) nor rip them up and route them
again (their pins had no access point in the incremental session). Routing
every net again, as the ECO stage does, would move hold by up to 3 ps once
more.

Vt swaps
--------

The stage now slows each path under the margin by swapping one of its cells
to RVT, which has the same footprint and pins in ASAP7, so no wire changes
and the ECO stage's extraction still holds. It takes the cell nearest the
endpoint that is LVT or SLVT and whose pins all keep over 40 ps of setup, and
reads hold again after each round::

    [INFO FLW-0120] Round 1: 23 endpoints with hold slack under 8.0 ps.
    [INFO FLW-0120] Round 2: 17 endpoints with hold slack under 8.0 ps.
    [INFO FLW-0120] Round 3: 1 endpoints with hold slack under 8.0 ps.
    [INFO FLW-0120] Round 4: 1 endpoints with hold slack under 8.0 ps.
    [INFO FLW-0124] Setup 4.3 to 4.3 ps, hold 4.8 to 8.1 ps, 42 cells swapped to RVT.

All 42 are ``SDFHx1`` scan flops, the capturing flop or the one that launches
the path. The stage took 100 s. The views changed where a swapped flop meets a
port: ``m_axis_tdata[14]`` and ``[15]`` come from ``u_output_packer.m_data``
flops that are now RVT, and their clock-to-output in the SS view rose from
392 to 419 ps. After the stage 18.2% of the cells are LVT, 63.0% RVT and
18.8% SLVT, as ``report_vt_share`` gives them.

On that database, ``signoff run --only slack,clocks,electrical,corners,sdc,constrained``
read hold +8.1 ps at FF and setup +4.3 ps at SS in both modes, and the
slack, electrical and corners checks passed.

Fresh rebuild
-------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``471dee6``, with an
empty ``build/`` and ``HOME``, gave the trial's figures in its ECO and hold
stages (``Setup 3.2 to 4.3 ps, hold 2.5 to 4.8 ps, 74 buffers added.`` and
``Setup 4.3 to 4.3 ps, hold 4.8 to 8.1 ps, 42 cells swapped to RVT.``), and
its whole sign-off run ended ``SIGNOFF PASS latur_sc: 30 passed``
(``signoff_run.txt``): hold +8.09 ps at FF and setup +4.33 ps at SS in both
modes, hold +16.9 ps at SS, and the own checks 6 of 6. The margin of the
stage is reached at sign-off.
