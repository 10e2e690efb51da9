=====================================
Background value ECO on release 1.0
=====================================

Release 1.1 adds the background value BG as a functional ECO on the routed
database of release 1.0 (``5_4_hold.odb``, before fill). The patched RTL is
synthesized with the release's settings, ``eco/background/cones.py`` plans
the new cells against the routed database, and ``eco/background/background.tcl``
places and routes them. The release's own hold and fill stages then run on
the result, unchanged, from ``build/background``. These runs used the
release build of commit ``6d79d00`` as the start, at 8 and 12 threads.

Plan
====

A structural match of the two netlists failed. Synthesis of the patched RTL
gave 8,094 of the 10,858 registers a different input cone than the release
netlist, because ABC maps the whole flat design again and picks other gates
and flavours far from the change. The planner therefore simulates both
netlists on 4,096 patterns of every register, port and macro output (a quarter
of them random, the rest with biased leaves so that wide compares toggle) and
takes a net of the patched netlist as equal to a release net when both give
the same pattern and the release net is still driven by the same cell pin in
the routed database. On that match 46 registers are new, 64 changed (the
corner registers of the gather network) and every other register, port and
macro input is unchanged. The sign-off ``equiv`` check proves the result.

Copied whole, the corner registers' new cones took 516 gates and left about
450 release gates without a load, because synthesis folds the zero gating
into the bank select. The RTL patch therefore keeps the bank select and the
fill term as nets of their own, and the planner writes each changed corner
register as one OR gate of the release's select and the new fill term when
the patterns allow it. All 64 did.

.. list-table::
   :header-rows: 1

   * - Plan item
     - Count
   * - new scan flops (``background``, ``issue_background``, three gather
       registers, the outside flag in five places)
     - 46
   * - OR gates in front of the corner registers
     - 64
   * - other gates of the new registers' inputs
     - 74 to 75
   * - release cells moved or removed
     - 0
   * - nets whose pins change
     - 300

The planner gives each new register the clock leaf of its nearest register
on the same root, and puts it into a chain just ahead of a nearby register,
so that every chain grows from 1,357 or 1,358 registers to 1,363. The
frozen goals of ``signoff/latur_sc_background.toml`` were set from this plan
before the first ECO run.

Attempts
========

Attempt 1 kept the wires of every untouched net and routed the 300 touched
nets in detail. The router's first passes went from 901 to 178 violations,
and its third pass stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_address_stage.last_valid\[4\]$_SDFF_PP0_/SE does not have access point

The pin belongs to ``scan_enable_tree_0_388_net``, which the edits did not
touch and no new cell abuts. The router had ripped that net up to clear
violations next to it, and had no access point for the pin. The same pin
stopped the hold buffers of release 1.0 in the same way (``runs/hold_eco.rst``).

Attempt 2 takes the wires off every signal net and routes them all again in
their guides, as the release's ECO stage does. It routed clean in 23 minutes
(17,388, 1,648, 643, 12, 2, 2 and 0 violations), but missed setup and hold:

.. code-block:: text

   [INFO FLW-0312] Background ECO: setup -22.3 ps, hold -5.7 ps.

Setup failed at the eight ``background`` registers (-16 to -22 ps) and at
``u_job_control.half_jobs[7]`` (-11 ps), all from
``u_tile_buffer.g_bank[6].u_queue.occupied[1]``. The load enable of
``background`` had been written with the decoder's ``take``, whose ready
terms come from the tile loader's queues, the decoder's slowest path, and the
copied cone added its loads to those nets. A beat in the plane state is
always taken, so the RTL patch now loads ``background`` on ``beat_valid``
and the plane state alone. Hold failed on two scan links that the ECO made,
``u_gather/g_lane[0].steer_byte[84]/SI`` (-5.7 ps) and
``u_gather/steer_background[5]/SI`` (+0.2 ps), where the new flop and its
successor hung on different clock leaves. The planner now takes the
successor from the new flop's own clock leaf.

Attempt 3 carried both fixes and routed clean again (17,366 to 0 violations
in five passes), but setup still failed at the same registers:

.. code-block:: text

   [INFO FLW-0312] Background ECO: setup -17.4 ps, hold -6.2 ps.

The path still ran from ``occupied[1]`` through 14 levels of the decoder's
ready logic, now into the new load mux of ``background[5]``. The planner had
matched the new enable to the release's own load enable of the plane
registers, which has the same function (a beat in the plane state is always
taken) but is written through the ready path and drives the 72 plane
registers. The planner now keeps, for each pattern, the shallowest release
net, and copies the patched netlist's own gates where the release net is more
than two levels deeper. The enable of ``background`` then comes from
registers within two levels. Hold failed at
``u_gather/corner_sample[31]/SI`` (-6.2 ps), a scan link from a new flop on
the same clock leaf. The release's scan links pass hold only through the
hold buffers that its flow put on them (1,515 ``BUFx2`` drive scan inputs in
the release database), so the planner now puts one ``BUFx2_ASAP7_75t_R`` on
every scan link that a new flop drives. That adds 46 cells, for 231 in all,
within the bar of 250 that the goals set.

Attempt 4 carried both fixes and routed clean (17,426 to 0 violations). The
release's hold stage then swapped 38 cells to RVT:

.. code-block:: text

   [INFO FLW-0312] Background ECO: setup 2.4 ps, hold 1.1 ps.
   [INFO FLW-0124] Setup 2.4 to 2.4 ps, hold 1.1 to 8.1 ps, 38 cells swapped to RVT.

Its worst setup path, +2.4 ps, is a release path of the mapper
(``u_ratio_shift_delay.chain[25]`` to ``u_atan_base_x_rom.data[5]``), which
the reroute moved from +4.3 ps. The final netlist first failed the sign-off
``rtl`` check, because each scan link buffer and its net had the same name,
which Yosys refuses; the nets were renamed in the database and the planner
now names them apart.

Attempt 5 went back to keeping the untouched wires, with a different fix for
the first attempt's stop: ``pin_access`` over every instance before the
detailed route, so that the router would hold access points for any net that
it rips up. It stopped in the same pass on the same pin (1,114 and 199
violations in the first two passes):

.. code-block:: text

   [ERROR DRT-1231] Pin u_address_stage.last_valid\[4\]$_SDFF_PP0_/SE does not have access point

So the pin has no access point that the router accepts with the kept wires
around it, whatever computes the points.

Attempt 6 kept the wires of every untouched net again, and took the wires
off the one net whose pin had stopped attempts 1 and 5,
``scan_enable_tree_0_388_net``, so that the router routes it from the start
instead of ripping it up later. The closing notes of the sign-off tool give
this cure for DRT-1231 after an ECO. The router went from 1,127 violations
through 201, 186 and 15 to 1 and 0 in 21 minutes, and kept the route stage's
wires of every other net:

.. code-block:: text

   [INFO FLW-0314] Wires taken off scan_enable_tree_0_388_net for u_address_stage.last_valid\[4\]$_SDFF_PP0_/SE.
   [INFO FLW-0312] Background ECO: setup 4.3 ps, hold -1.9 ps.
   [INFO FLW-0124] Setup 4.3 to 4.3 ps, hold -1.9 to 8.1 ps, 13 cells swapped to RVT.

Because the other wires stay, the release's setup of +4.3 ps comes back, and
the hold stage needs 13 swaps instead of 38. ``eco/background/background.tcl``
now routes this way, and its database is the ECO database of release 1.1.

Sign-off
========

``signoff run signoff/latur_sc_background.toml -j 12 --record`` ran on the
attempt 4 database first (20 minutes):

.. code-block:: text

   SIGNOFF FAIL latur_sc_background (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, levels, record
           fail listed: 2 frozen.except names that match no change: FILLER*, DECAP*
           fail nets_rerouted: 31489 (at most 400)

The check does not count fill cells, so the two fill names were taken out of
``[frozen] except``, and a rerun of ``--only frozen,goals`` then passed
``frozen``. The frozen figures are 231 cells added, 0 moved, 0 removed, 32
resized (the hold stage's swaps) and 31,489 nets rerouted. Routing every net
again in its guides changed the wires of about a third of the nets.

The same run on the attempt 6 database (``runs/background_signoff_run.txt``,
18 minutes) gave:

.. code-block:: text

   SIGNOFF OPEN latur_sc_background (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
           fail nets_rerouted: 484 (at most 400)

Every check passed but the goal ``nets_rerouted``: 484 nets against the 400
set from the first plan. The plan grew to 351 touched nets with the scan link
buffers, the scan enable net of ``last_valid[4]`` is routed again on
purpose, and the router rerouted about 130 neighbours of the new cells. The
goal stays as set and the figure stands in ``signoff/pending``. Power and IR
passed at FF too (112.1 mW, 1.56% on VSS), the own checks passed 6 of 6 on
the ECO database (``runs/background_own_checks.txt``), and
``make background-handoff`` gathered 30 files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - Release 1.1 ECO (attempt 4)
     - Release 1.1 ECO (attempt 6)
   * - setup at SS, func
     - +4.33 ps
     - +2.40 ps
     - +4.33 ps
   * - hold at FF
     - +8.09 ps
     - +8.13 ps
     - +8.09 ps
   * - registers
     - 10,858
     - 10,904
     - 10,904
   * - placed cells
     - 91,130
     - 91,361
     - 91,361
   * - cell area
     - 11,745 um²
     - 11,776 um²
     - 11,776 um²
   * - utilization
     - 47.66%
     - 47.75%
     - 47.75%
   * - wire
     - 406,847 um
     - 409,965 um
     - 410,047 um
   * - power at SS
     - 95.4 mW
     - 95.5 mW
     - 95.5 mW
   * - IR drop at SS
     - 1.52% (9.6 mV)
     - 1.52% (9.6 mV)
     - 1.52% (9.6 mV)
   * - worst slew at SS
     - 0.2999 ns
     - 0.3008 ns
     - 0.2997 ns
   * - clock latency, skew
     - 328 ps, 41.8 ps
     - 329 ps, 41.7 ps
     - 329 ps, 42.3 ps
   * - DRC beyond the stock rules, stock markers (82 windows)
     - 0, 27,665
     - 0, 27,697
     - 0, 27,668
   * - cells added, moved, removed, resized
     - n/a
     - 231, 0, 0, 32
     - 231, 0, 0, 3
   * - nets rerouted
     - n/a
     - 31,489
     - 484

Release run
===========

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
``0be5276`` with an empty ``build/`` and an empty ``HOME`` (2026-12-25, 15:05
to 17:44 UTC, ``runs/release_1_1_run.txt``) rebuilt release 1.0 to GDS and
its views, then built the ECO on that rebuild with the attempt 6 scripts,
unchanged. The rebuild of release 1.0 differs from the release 1.0 build in
the orientation of four cells and 263 lines of the DEF's wiring, with every
stage's timing and area figures equal, and its sign-off with the release bars
gave ``SIGNOFF PASS latur_sc: 31 passed``. On it the ECO routed clean at the
first try (no DRT-1231; 6_2_background_routed at 1,166 s with WNS +4.3 ps),
the hold stage swapped 13 flops as before, and the ECO configuration with the
release bars gave:

.. code-block:: text

   FAIL  rebuilt      2 of 3 items passed, 0 s
           fail views/background/latur_sc_ss.lib: 7 entries differ from build/background/views/latur_sc_ss.lib: latur_sc/bus/s_axis_tdata[125]/timing/rise_constraint/values (-44.86813 against -46.60496), ...
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 479 (at most 400) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL latur_sc_background (not signed off): 30 passed; failed: rebuilt, goals; not applicable: antenna, levels

``--release`` admits no pending item, so the open goal ``nets_rerouted``
(479 in this build) fails there. The ``rebuilt`` failure came from the
committed release 1.1 views, which were the development build's (its ECO
stands on the release 1.0 build, not on this rebuild) and differed by up to
1.7 ps in the input constraints of ``s_axis_tdata[122]`` to ``[125]``. They
were replaced by this run's views (commit ``2a0c917``), and
``signoff run signoff/latur_sc_background.toml --only rebuilt`` on this
run's build then passed (3 of 3). A whole
``signoff run signoff/latur_sc_background.toml -j 12 --release`` on this
run's build with the files of commit ``9a41017`` then gave
``SIGNOFF FAIL latur_sc_background (not signed off): 31 passed; failed: goals``,
the goal ``nets_rerouted`` (479) alone (``runs/background_release_check.txt``).
That run judged the release run's database with the views committed since;
it was not a fresh rebuild. Every other check passed, the figures
stayed within the run record (``record`` 17 of 17), power and IR passed at
FF (112.1 mW, 1.56% on VSS), the own checks passed 6 of 6 on both databases
(``runs/release_1_1_own_checks.txt``), and each hand-off set has 30 files.

A third release run, of commit ``f5a65bf`` (2026-12-25, 20:42 to 22:48
UTC, fresh clone, empty ``build/`` and ``HOME``,
``runs/release_run_f5a65bf.txt``), judged a fresh rebuild with the views of
the ``0be5276`` run committed. Its tree stage mirrored 35,616 cells (35,617
in the ``0be5276`` run), so its release 1.0 rebuild and the ECO on it differ
from that run's in a few cells' orientation and the wiring that follows. The
ECO routed clean at the first try, the hold stage swapped 13 flops, and the
release bars gave ``SIGNOFF PASS latur_sc: 31 passed`` and:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 480 (at most 400) [open: ...]
   SIGNOFF FAIL latur_sc_background (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

Its release 1.1 figures equal those below but for setup at SS (+4.35 ps)
and the rerouted nets (480); power and IR passed at FF (112.1 mW, 1.56% on
VSS) and the own checks 6 of 6 on both databases
(``runs/release_run_f5a65bf_own_checks.txt``). Release 1.1 stays cut from the
``0be5276`` run's database, with 479 rerouted nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 rebuild (release run of ``0be5276``)
     - Release 1.1 ECO (release run of ``0be5276``)
   * - setup at SS, func
     - +4.33 ps
     - +4.32 ps
   * - hold at FF
     - +8.09 ps
     - +8.09 ps (8.085)
   * - registers
     - 10,858
     - 10,904
   * - placed cells
     - 91,130
     - 91,361
   * - cell area
     - 11,745 um²
     - 11,776 um²
   * - wire
     - 406,849 um
     - 410,045 um
   * - power at SS, FF
     - 95.4 mW, 111.9 mW
     - 95.5 mW, 112.1 mW
   * - IR drop at SS, FF
     - 1.52%, 1.56%
     - 1.52%, 1.56%
   * - worst slew at SS, FF
     - 0.2999 ns, 0.2936 ns
     - 0.2997 ns, 0.2948 ns
   * - clock latency, skew, clock slew
     - 328 ps, 41.8 ps, 29.1 ps
     - 329 ps, 42.1 ps, 33.1 ps
   * - DRC beyond the stock rules, stock markers (82 windows)
     - 0, 27,665
     - 0, 27,553
   * - cells added, moved, removed, resized
     - n/a
     - 231, 0, 0, 3
   * - nets rerouted
     - n/a
     - 479

Holding every other wire
========================

Attempts 1 to 6 routed the touched nets in the session that holds the
release's database, where the router may rip up any wire next to a marker:
attempt 6, the first release 1.1 database, rerouted about 130 nets besides
the touched ones. Attempts 7 and 8 keep every other wire as it is. They ran
on the development build, whose release 1.0 database is the rebuild of the
release run of ``0be5276``, at 12 threads, and are selected by ``BG_ROUTE``
in ``eco/background/background.tcl``; ``hold`` is now the default and
``in_place`` gives attempt 6.

The way, from the sign-off tool's closing notes: ``background.tcl`` writes
the design after the incremental global route as DEF with every net's
guides, and each round is a scratch session (``hold_route.tcl``) that reads
the DEF, turns every routed signal net that it does not route into a special
net whose special wires have the same shapes, and routes the rest in their
guides. The router never rips up a special wire. Where a marker between a
routed and a held net stays to the twentieth iteration, the next round
routes that held net too. The routed nets' wires are then copied by names
into the ECO database (``wires.tcl``) and compared with their source twice,
opcode by opcode and in the DEF writer's text. The same holding in the
session that had read the release's database routed, then stopped as the
router wrote its access points back:

.. code-block:: text

   [ERROR DRT-0300] Preferred access point is not found

``make background-wire-test`` runs each of these checks on a good and on a
bad input: copies of 21 nets that hold every opcode the router writes, one
wire taken off, a DEF without a sought net, and router reports with an
unknown line, an unknown source or none (``runs/background_wire_test.txt``,
9 of 9). The copy's branches for junctions, shorts, virtual wires, block
vias, instance pins and ports are not exercised, since the router writes
none of them here.

Attempt 7 held every other wire at the legaliser's places. Round 1 went
from 434 markers to 3 by its seventh iteration and kept them: three shorts
on M2 between new nets and the held nets ``_040124_``, ``_082011_`` and
``net7656``. Round 2 routed those three too, 354 nets in all, to 0 markers.
The stage took 751 s against 1,166 in place, with setup +4.3 ps and hold
-2.0 ps before the hold stage (27 swaps). The sign-off then passed
``frozen`` and the goal ``nets_rerouted``, and failed ``lvs`` (30 shorts,
among them held nets to the inside of new flops, such as ``_004764_`` to
``u_address_stage.issue_background[6]``), ``routing`` (90 shorts and 85
spacing markers on M2 to M4, between held nets and new cells or new nets)
and ``drc`` (M2.S.6 and M3.S.6, corner to corner). Two causes:

- The wire path iterator that made the special wires leaves out a wire's
  patch rectangles (``RECT``), so the router did not see held patches.
- The router checks no fixed shape against another. A held wire across a
  new cell's pins or obstructions is such a pair. Every one of the 57 held
  nets that crossed a new cell's shapes did so on M2 over a new scan flop:
  ``SDFHx1`` has M2 on five of its seven tracks across most of its width.

Attempt 8 holds the patch rectangles too, and before the global route moves
each new cell whose shapes on M1, V1 or M2 come within 40 nm of another
net's wire (M2's spacing is 18 nm, its end-of-line rules 25 and 31 nm) to the
site within 10 um, in x and in y, where the fewest nets not yet released do
so, and routes those nets from the first round (``move_off_wires``). No
site within 20 um kept a new scan flop clear of every wire. 59 cells moved,
the new cells now lie up to 24.6 um from their planned places, and 7 nets
were released there. Round 1 went from 503 markers to 2 and round 2 routed
360 nets to 0 markers, with setup +4.3 ps and hold -2.3 ps.

The hold stage then stopped on slew: six pins of the held net ``net8557``
(a ``BUFx2`` driving 11 loads over 72 by 71 um) reached 317.8 to 323.1 ps
against the flow's 310, since new wires beside it raised its extracted wire
capacitance from 28.23 to 31.06 fF. The ECO now moves such a net's driver
to SLVT, same footprint and pins. Done in the ECO's own session, that
swap's database, written after the extraction, failed the sign-off ``lvs``
item ``gds/wires``: 15 M2 wires of the database were missing from the GDS.
The extractor had re-encoded every wire in that session. On
``_001190_``, one of the 15, the missing M2 piece came after a via within
one path, where the release's DEF writes it as a path of its own; the other
14 were not looked at. The swap is now a session of its own (``slew.tcl``)
on the written database and its SPEF. The sign-off's routing check had
noted as much: "no wire has a patch: extract_parasitics drops them, so write
the database and the DEF before it"; that run's ``nets_rerouted`` was
63,151.

With the swap in its own session the sign-off passed ``lvs``, ``drc``,
``frozen``, timing, slew, power and IR, and failed ``routing`` alone: 16
corner-spacing markers on M2 and 26 on M3, each between a routed net and a
held one. The router had not held its routes to corner spacing against the
special wires. The router's own checker (``check_route.tcl``, ``check_drc``
on the whole die, every net routed as it is), run on that copied design,
gave the same 42 markers, 17 more on routed nets alone, and 708 among the
release's own nets, which the route stage left and sign-off does not count.
Each round now ends with that checker, and a marker between a routed and a
held net releases the held net into the next round:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed (released held nets)
     - Router's markers left
     - Checker's markers, routed against held
     - Held nets released for the next round
   * - 1
     - 358 (7)
     - 2
     - not run
     - 2
   * - 2
     - 360 (9)
     - 0
     - 42
     - 40
   * - 3
     - 400 (49)
     - 4
     - not run
     - 1
   * - 4
     - 401 (50)
     - 0
     - 13
     - 13
   * - 5
     - 414 (63)
     - 0
     - 2
     - 2
   * - 6
     - 416 (65)
     - 0
     - 1
     - 1
   * - 7
     - 417 (66)
     - 0
     - 1
     - 1
   * - 8
     - 418 (67)
     - 0
     - 0
     - none: done

The stage took 3,363 s at 12 threads, with eight rounds and the checker's
2.5 minutes after each round that routed clean. The routed design gave
setup +4.3 ps and hold -0.3 ps, the slew step moved ``place8557`` to SLVT
again, and the hold stage swapped 10 flops to RVT (hold -0.3 to 8.0 ps).
``signoff run signoff/latur_sc_background.toml --only frozen,goals`` on this
build passed ``frozen`` (7 of 7) and gave 231 cells added, 0 moved, 0
removed, 8 resized and **376 nets rerouted**, against 418 nets routed in
the last round; the goals that need other checks' figures could not be
judged in that run.

With the pending row of that goal taken out of ``signoff/pending``, the
whole ``signoff run signoff/latur_sc_background.toml -j 14`` on this build
gave ``SIGNOFF PASS latur_sc_background: 32 passed; not applicable:
antenna, levels`` (``runs/background_hold_signoff_run.txt``): setup +4.33 ps
at SS, hold +8.0 ps at FF, IR 1.52% at SS, 0 DRC markers beyond the stock
rules on its 82 windows, LVS and routing clean, and the views rebuilt equal
to those now committed. That is a development build without the release
bars; the power and IR checks at FF, the own checks and the hand-off set
were not run on it, and no release run of the hold way has been made.
Release 1.1 stays cut from the release run of ``0be5276`` (attempt 6).


The clock slew at TT rose in that build from 33.1 to 53.9 ps (sign-off
figure ``clock_slew_ps``, the largest transition at a register's clock pin
outside the macros, read from the sign-off's ``timing/func/TT/sta.tsv``) and
the skew from 42.1 to 45.8 ps. A short OpenROAD Python script, not
committed, read each new gather register's clock net on the final databases
of that build and of the cut release 1.1: the eight clock pins with the largest
transitions at TT are the eight new ``u_gather/bank_background`` flops,
47.5 to 53.9 ps, all on the leaf net ``clknet_leaf_284_clk_regs`` (31 sinks,
driver at (129.5, 74.5) um). In the cut database they lay 17.2 to 22.5 um (x plus y) from that
driver within 3.3 um in y; moving them off other nets' M2 wires put six of
them 22.8 to 34.9 um away, over 12.7 um in y, and the net's routed wire grew
from 42.2 um in the cut database to 84.8 um. The new ``steer_background``
flops' leaf ``clknet_leaf_288_clk_regs`` grew from 29.6 to 47.9 um in the
same way. The clock tree has no limit of its own here, and setup and hold
pass at sign-off with these arrivals. Joining those flops to a nearer leaf,
or keeping them within a few microns of their planned places, should take
that back; neither was tried.

Release run of the hold way
===========================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
``10a66b7``, with an empty ``build/`` and an empty ``HOME``, ran on
2026-12-26 from 09:35 to 12:54 UTC (``runs/release_run_10a66b7.txt``). Its
rebuild of release 1.0 mirrored 33,218 cells in the place stage and 35,616
in the tree stage, and its ECO and hold stages gave the development build's
lines (setup 3.2 to 4.3 ps, 74 buffers; 42 swaps to RVT, hold 8.1 ps). The
ECO stage of release 1.1 then ran as on the development build: the same 59
cells moved off other nets' wires (up to 24.6 um from their planned
places), the same eight rounds (358, 360, 400, 401, 414, 416, 417 and 418
nets; the checker's markers between routed and held nets 42, 13, 2, 1, 1
and 0 in the rounds that it ran), setup 4.3 ps and hold -0.3 ps after the
stage; the slew step moved ``place8557`` to SLVT (``_156043_/A1`` at
324.4 ps by the stage's extraction), and the hold stage swapped 10 cells to
RVT (hold -0.3 to 8.0 ps). The two databases are not bit-identical (their
DEF files differ), as the rebuilds of release 1.0 under them are not.

The ECO configuration with the release bars gave ``SIGNOFF PASS
latur_sc_background: 32 passed; not applicable: antenna, levels``:
``frozen`` 7 of 7, goals 6 of 6 with 231 cells added, 0 moved, 0 removed,
8 resized and 376 nets rerouted (goal at most 400), ``rebuilt`` 3 of 3
against the views of the development build (within 0.2%), setup +4.33 ps at
SS, hold +8.0 ps at FF (8.004), slew 0.2999 ns at SS, IR 1.52% at SS, 0 DRC
markers beyond the stock rules on its 82 windows, LVS and routing clean.
Power and IR at FF passed (112.1 mW, 1.56%), the own checks passed 6 of 6
on the ECO database, and ``make background-handoff`` gathered 30 files.
Release 1.1 is signed off from this run; its Liberty views are now
committed in ``views/background/``. ``runs/background_release_routed.png``
is its database, drawn by ``make background-picture`` in the run's clone.

A first release run of the same commit, from 08:25, had stopped in the ECO
stage of release 1.0, before the ECO of release 1.1 began
(``runs/release_run_10a66b7_stopped.txt``).

``runs/background_hold_routed.png`` is that build's database drawn by
``eco/background/picture.tcl`` (the script of ``make background-picture``),
with the 225 cells whose names hold ``background`` highlighted.
