===============================
Latur-SC integration notes
===============================

Latur-SC is the oblique-plane scan converter of the 3D ultrasound SoC. The
chip carries three instances of the hardened block ``latur_sc``, one for each
displayed orthogonal plane. Each instance abuts the volume-interface block on
its south edge. These notes give what you need to place, connect, clock,
power and time the block at the chip level. The ports and their protocol are
specified in the Latur-SC interface specification.

Outline and pins
================

The block is a rectangle with an aspect ratio of 1.4 and its long edge south.
The planned size gave a core of about 192 x 137 um, as the Latur-SC
specification derives in its section Floorplan. The outline was fixed at RTL
freeze from the measured area of the synthesized netlist at 46% utilization:
a die of 232.092 x 165.78 um (614 rows by 4,298 sites) with a core of
227.772 x 161.46 um, set in the floorplan script.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Edge
     - Pins
     - Content
   * - south
     - 172
     - ``s_axis_*`` and ``m_axis_*``, in the volume-interface block's order
   * - west
     - 19
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - north, east
     - none
     -

The south-edge order is the agreed pin list of the interface specification,
section Pins. The 172 pins sit at a pitch of 1.056 um on M5, with their
centres from x = 3.18 um, about 1 um east of the core's west end, to
x = 183.756 um (x from the die's south-west corner), so the east 48 um of the
edge carries none. They line up with the volume-interface block's pins, so
the connection is a short abutted route.

Clocking
========

``clk`` is the only functional clock. It runs at 1.125 GHz (889 ps) in mode
``func`` and at 100 MHz in mode ``shift``. The block's clock tree starts at
the west-edge ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Budget
     - Value
   * - ``s_axis`` inputs and ``rst_n``, input delay
     - 330 ps (37% of the period)
   * - ``s_axis_tready`` and ``m_axis`` outputs, output delay
     - 355 ps (40% of the period)
   * - scan ports in ``shift``, input and output delay
     - 3.0 ns
   * - setup and hold uncertainty
     - 27 ps and 8 ps

The port budgets are counted from the mean arrival of the block's clock at
its registers, so the volume-interface block must be timed against that
arrival. Both budgets are short because the neighbour abuts. The timing views
of the hand-off carry the block's own insertion delay.

The block clocks its SRAM clock pins about 40 ps earlier than its other
registers. The macro's hold time of 50 ps at every corner would otherwise need
one or two hold buffers on each of the 592 SRAM inputs. This skew stays inside
the block and does not change any port timing. The SRAM macro has only a
typical timing view, so every figure that rests on it is an estimate.

Reset
=====

``rst_n`` is synchronous and active low. Drive it from a register on ``clk``,
so that it meets the 330 ps input budget. The block has no reset synchronizer
of its own. Hold it low for at least 8 cycles.

``rst_n`` is ANDed into ``s_axis_tready`` and ``m_axis_tvalid`` after their
registers, so that no beat changes hands during reset. This path from
``rst_n`` to both outputs is timed with the input and the output budget
together.

The volume-interface block is both the source on ``s_axis`` and the
receiver on ``m_axis``. The receiver on ``m_axis`` must drop a job that it
has partly received when the block is reset, and must forget every job sent
before the reset, since the block loses them. Reset it with the block, or
flush it. The source on ``s_axis`` needs no reset: it need not be reset with
Latur-SC, because the block recovers at the next full configuration packet
that brings its own tile.

Scan
====

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Hold
``scan_en`` at 0 in functional operation. In mode ``shift`` it enables the
chains and opens every clock gate of the block. The chains are built from
SDFH flip-flops, whose output is inverted, so the chains invert.

Power
=====

The block's own grid uses M1 rails, M5 and M6 straps and M7 supply pins for
``VDD`` and ``VSS``. M8 and M9 belong to the chip's grid, which feeds the
block where the chip's M8 straps cross the block's M7 pins.

The static IR drop is limited to 3% per rail, and the drops of the block and
the chip add. The limit is therefore shared between the levels.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Parameter
     - Value
   * - Static IR drop, whole path
     - 3% per rail
   * - Block's grid, fed at the M8 crossings
     - 2% per rail
   * - Left for the chip's own straps
     - 1% per rail
   * - Chip M8 strap pitch, ``m8_strap_pitch_um``
     - 21.6 um, assumed until the chip floorplan gives it
   * - Power of each SRAM macro, assumed by the specification
     - 5 mW (40 mW for the eight macros)
   * - Power of each SRAM macro, as the analysis carries it
     - 8.16 mW, the assumed 5 mW on top of 3.16 mW from the macro's typical
       Liberty view over the workload (65.3 mW for the eight)

The block's IR analysis feeds each rail only at the crossings of its M7 pins
with M8 straps at the pitch ``m8_strap_pitch_um``, 7 straps across the core,
which gives 147 feed points a rail. ``scripts/feed_points.tcl`` writes them
from the floorplan into ``signoff/latur_sc.sources.toml``. If the chip's straps are
laid out at a wider pitch, the block's figure no longer holds and the
analysis must be repeated with that pitch.

Fed so, the block's own drop in the sign-off run of the fresh rebuild of
commit ``471dee6`` was 1.52% (9.6 mV, on VSS) at SS and 1.56% (12.0 mV, on
VSS) at FF, over the workload's traffic, within the block's 2% share. The
worst points at both corners are clock buffers beside the macro block's edges
(``runs/ir_corners.rst``). Because the analysis adds the assumed 5 mW a
macro to the macros' own Liberty power, each macro draws 8.16 mW in it, and
these drops are an upper bound on the specification's assumption of 5 mW a
macro.

Routing layers
==============

The block routes its signals on M1 to M7, and its own grid uses M1, M5, M6 and
M7. M8 and M9 belong to the chip's power grid, and the block places nothing on
them.

Release 1.1
===========

Release 1.1 adds the background value BG (Latur-SC specification, section
Configuration packet). It is a functional ECO on the routed database of
release 1.0, so the outline, the pins and their order, the power grid, the
macros and every placed cell of release 1.0 stay where they are, and the
chip's floorplan and routing around the block need no change. If your chip
has already merged release 1.0, replace its GDS, LEF, Liberty, netlist and
SPEF with those of release 1.1. The abstract LEF of release 1.1 is the same
file as that of release 1.0, and the Liberty views differ in the arcs that the
ECO's reroute moved.

The ECO adds 46 scan flops, 139 gates and 46 buffers on the new scan links.
``eco/background/cones.py`` plans them against the routed database: it
matches the patched netlist to the release's by simulation, writes each of
the 64 changed corner registers as one OR gate on the release's own bank
select, gives each new flop the clock leaf of its nearest register and puts
it into a chain, through a buffer for hold, ahead of a register on the same
leaf. Every chain then holds 1,363 flops, six or seven more than in release
1.0, so a chip test program must take the new chain lengths from the final
netlist of release 1.1.

The ECO stage (``eco/background/background.tcl``) legalizes the new cells
alone and moves each new cell whose shapes come within 40 nm of another
net's wire to a nearby site: 59 cells moved, and the new cells lie up to
24.6 um from their planned places. It then routes the 351 touched nets in
scratch sessions that hold every other wire as it is (``BG_ROUTE=hold``, the
default), in rounds that also route each held net that the router's or its
checker's markers name against a routed one; the last of eight rounds routed
418 nets, 67 of them released held nets, and left no marker of the router
and none of its checker between routed and held nets. A slew step then moves
one buffer (``place8557``) to SLVT, and the release's own hold and fill
stages run on the result; the hold stage swaps 10 cells to RVT. No cell of release 1.0 moved or was removed, 8 were resized,
and 376 nets have new wires, against the ECO's goal of at most 400
(sign-off's ``frozen`` and ``goals`` counts). ``make background`` builds it
into ``build/background``, and ``make background-handoff`` gathers the
hand-off set of release 1.1 there, with the same files as above. The run
record is ``runs/background_eco.rst``.

Release 1.1 is commit ``10a66b7``, and it is signed off. Its hand-off set is
the one that the release run of 2026-12-26 (``make signoff
SIGNOFF_ARGS=--release`` on a fresh clone of that commit) gathered, 30 files
with their SHA-1 in ``MANIFEST``, and that run's Liberty views are committed
in ``views/background``. In that run the configuration
``signoff/latur_sc_background.toml`` gave ``SIGNOFF PASS
latur_sc_background`` with the release bars, every goal met, setup +4.33 ps
at SS and hold +8.0 ps at FF (Latur-SC README, section Release 1.1 targets
and results). That run rebuilt release 1.0 before the ECO. Rebuilds of
release 1.0 have differed from one another in the orientation of a few cells
and in some wiring, with the same netlist and, where they ran to the end,
timing within 0.03 ps, so the GDS and SPEF of release 1.1 can differ from
release 1.0's beyond the ECO's cells and nets: take the files of release 1.1
together, not as a patch on release 1.0's.

A stream whose BG fields are all 0 gives the same output on both releases.
Release 1.0 ignores the field, so a source can send BG before the chip moves
to release 1.1.

Hand-off
========

The block is delivered with its routed database, GDS, LEF, Liberty, final
netlist, SPEF and SDC, and with timing, power and IR reports at the slow and
the fast corner. ``make views`` builds the abstract LEF and the two Liberty
views from the final database. ``make handoff``, which ``make signoff`` runs
last, gathers the set into ``build/latur_sc/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Use
   * - ``latur_sc.gds``
     - Final layout, to merge into the chip's GDS. The SRAM cells are empty,
       so the chip streams the macros' own layouts over them.
   * - ``latur_sc.odb``
     - Final routed database, for OpenROAD sessions of the chip, for ECOs and
       for the gather note.
   * - ``latur_sc.v``
     - Final netlist with scan, for flat timing, equivalence and gate-level
       simulation.
   * - ``latur_sc.spef``
     - Extraction of the final database, for flat timing of the chip.
   * - ``latur_sc.lef``
     - Abstract view, for placing and routing the chip around the block.
   * - ``latur_sc_ss.lib``, ``latur_sc_ff.lib``
     - Timing views at SS and FF, each written in a session of its own, for
       the chip's timing with the block as one cell.
   * - ``latur_sc_func.sdc``, ``latur_sc_shift.sdc``
     - The block's constraints of the two modes. They count port budgets
       from the mean clock arrival through a procedure of the sign-off tool.
   * - ``reports/func_SS_resolved.sdc`` and the other ``*_resolved.sdc``
     - The same constraints as the sign-off run resolved them, for each mode
       and corner, with fixed numbers and reference pins, for tools without
       that procedure.
   * - ``reports/func_SS_setup.rpt`` and the other ``*_setup.rpt`` and
       ``*_hold.rpt``
     - Sign-off setup and hold reports of both modes at SS and FF.
   * - ``reports/power_SS.log``, ``reports/power_FF.log``
     - Power over the workload at SS and FF.
   * - ``reports/ir_SS_VDD.log``, ``reports/ir_SS_VSS.log``,
       ``reports/ir_FF_VDD.log``, ``reports/ir_FF_VSS.log``
     - Static IR drop of each rail at SS and FF, fed at the feed points above.
   * - ``reports/signoff_report.json``
     - Verdict, figures and items of the whole sign-off run.
   * - ``reports/signoff_FF_power_report.json``
     - Figures of the sign-off tool's power and IR checks at FF, run on the
       same database and feed points.
   * - ``gather_note.txt``
     - The gather network note, described below.
   * - ``MANIFEST``
     - The SHA-1 of every other file.

The views are also committed under ``views/``, and the sign-off run checks
that they equal the ones just built.

Release 1.0 is commit ``6d79d00``. Its hand-off set is the one that the
release run (``make signoff SIGNOFF_ARGS=--release`` on a fresh clone) gathered,
30 files with their SHA-1 in ``MANIFEST``.

The timing views are written one corner a session. With both corners loaded,
a fast view written from the frozen design before its hold padding read 423 ps of clock-to-output on
``m_axis_tlast`` in place of 255 ps, about the slow corner's figure, which
would hide hold misses at the chip. ``scripts/check_views.py`` fails such a
view (a fast clock-to-output above 0.8 of the slow one on any output), and the
sign-off fault ``views_both_corners`` shows it failing on one.

What the views hold (from the views stage of the clean build of commit
``c1600ce``; figures in ps, SS then FF). The views of commit ``471dee6``
differ from those only where the hold stage made a port's flop RVT: the
clock-to-output of ``m_axis_tdata[14]`` and ``[15]`` rose from 392 to 419 ps
at SS and from 239 to 248 ps at FF, and the setup requirements of
``s_axis_tdata[113]`` to ``[116]`` rose by up to 11 ps at SS. The figures below
hold for both:

- every port's arcs against ``clk`` over the input slew and output load:
  setup and hold at the 142 inputs other than ``clk``, clock-to-output at the
  48 outputs, and the combinational arcs from ``rst_n`` to ``s_axis_tready``
  and ``m_axis_tvalid`` (both are forced low while ``rst_n`` is low);
- the block's clock insertion delay: 294 to 312 (SS) and 199 to 212 (FF) as
  the late clock tree path, 195 to 199 and 120 to 122 as the early one. The
  arcs count from the ``clk`` pin, so they include it;
- hold requirements at the inputs of up to 169 (SS, on ``rst_n``) and 125
  (FF, on ``s_axis_tdata[12]``); the chip must hold each input that long after the clock edge
  at the block's ``clk`` pin, since the block's own tree delays its capture;
- the scan ports, since ``scan_en`` is left free in the views' constraints;
- the outline's area (38,476 um2) and VDD and VSS as supply pins.

What they leave out: drivers, loads, port budgets and clock uncertainty, which
belong to the chip (a driving cell on ``clk`` would add about 25 ps to every
arc); power and leakage tables; and any SRAM corner but its typical one, which
the block derates by 10%, so every figure through the SRAM is an estimate.
The abstract blocks M1 to M7 from the origin to 229.932 x 163.643 um, the
extent of the block's shapes; the 2.16 um strips along the north and east
edges hold nothing of the block.

The block's own margins are thin: +4.3 ps of setup at SS and +8.1 ps of hold
at FF, in both modes, in the sign-off run of the fresh rebuild of commit
``471dee6``. The ECO stage pads the endpoints under 8 ps of hold before it
routes every net again, and the hold stage then swaps cells to RVT on each
path that the reroute left under 8 ps, so that the block keeps that margin.
Timed flat inside a chip, with the chip's clock and wires around it, a
block's internal hold can read several picoseconds worse than it does alone,
so the chip's flat timing must be read for hold inside this block as well as
at its ports; this has not been done.

Gather network note
-------------------

The hand-off set also carries ``gather_note.txt``, a note on the gather
network's wire and its track use by layer in the centre region.
``scripts/gather_note.py`` writes it from the final DEF and the platform
LEFs, and names the DEF with its SHA-1, so you can tell which database it
describes. The script writes no note and fails when the DEF is missing, has
no macro, no gather net or gather nets without wire, or holds a statement
that it cannot parse.

The centre region is the part of the block where the gather network
converges. The eight banks' 512 read bits leave each macro on its pin edge
into the pin channel of its pair, where the bank output registers sit, and
meet the steer stage and the corner registers in the centre band between the
south and the north pairs (Latur-SC specification, section Floorplan). The
region is therefore the centre band across the macro block, 106.84 x
20.64 um from (62.64, 72.24) um, with the four pin channels of 14 x 42 um.
The script draws these boxes from the macro placement in the DEF, and it
takes in a pin channel only if gather wire runs in it. The region holds 3,056
of the gather network's 4,142 cells.

The gather network is every net with a functional pin on a cell under
``u_gather`` (scan and clock pins left out), 4,704 nets, with the 86 nets
that the flow's repeaters split from them. Wire length is the centre-line
length of the routed segments on a layer. Track use on a layer is the wire
inside the region over the region's free track on that layer, which is the
length of the layer's routing tracks inside the region less what the macros'
obstructions and the VDD and VSS wires and vias take. The standard cells' own
M1 shapes are not taken off.

From the fresh rebuild of commit ``471dee6`` (``make signoff`` with an empty
``build/``, the run in ``runs/signoff_run.txt``), by ``make handoff`` on its
``final.def`` (SHA-1 ``7bf3872ff6393be1949e4ab1be53d336c232b8b8``). The
hold stage of that flow changes no wire, and the figures equal those that the
script gave on the signed-off build of ``c1600ce``:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 14 20 20

   * - Layer
     - Gather wire (um)
     - Inside the region (um)
     - Share inside
     - Gather track use
     - All nets' track use
   * - M1
     - 0
     - 0
     - no wire
     - 0.0%
     - 0.0%
   * - M2
     - 5,469
     - 3,446
     - 63.0%
     - 3.4%
     - 20.6%
   * - M3
     - 12,937
     - 8,748
     - 67.6%
     - 7.0%
     - 30.9%
   * - M4
     - 3,634
     - 2,996
     - 82.5%
     - 3.2%
     - 19.1%
   * - M5
     - 1,300
     - 601
     - 46.2%
     - 0.7%
     - 5.5%
   * - M6
     - 1,846
     - 391
     - 21.2%
     - 0.6%
     - 5.5%
   * - M7
     - 0
     - 0
     - no wire
     - 0.0%
     - 0.2%
   * - M1 to M7
     - 25,186
     - 16,182
     - 64.2%
     - 2.5%
     - 13.5%

The gather network takes at most 7% of any layer's free track in the region,
so most of the room there is left. M3 is the busiest layer, at 31% over the
region and 32 to 37% in the pin channels, and M4 reaches 33% in the centre
band. The note gives these figures for each part of the region.
