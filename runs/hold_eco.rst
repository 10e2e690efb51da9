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
