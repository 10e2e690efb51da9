# Latur-SC

Latur-SC is the oblique-plane scan converter (volume reslicer) of a 3D
ultrasound imaging SoC. It reslices one plane out of a volume held in beam,
elevation and range coordinates: for each output pixel it steps the
Cartesian position, maps it to fractional beam, elevation and range indices
with a reciprocal, two arctangents and a square root, reads the eight
surrounding samples from a tile buffer of eight SRAM banks and interpolates
them trilinearly. Range lines and configuration arrive on a 128-bit
AXI4-Stream and pixels leave on a 32-bit AXI4-Stream. The block `latur_sc` is
hardened flat in ASAP7 at 1.125 GHz (889 ps) with eight `fakeram_256x64`
macros.

![Routed layout](runs/routed.png)

**Release 1.0** is commit `6d79d00`. The release run of 2026-12-25 (02:08
to 03:51 UTC), `make signoff SIGNOFF_ARGS=--release` on a fresh clone of that
commit with an empty `build/` and an empty `HOME`, rebuilt every stage from
synthesis to GDS and the hand-off views, and its `signoff run
signoff/latur_sc.toml -j 12 --release`, with the sign-off command's release
bars, gave `SIGNOFF PASS latur_sc: 31 passed; not applicable: frozen,
antenna, levels`, its figures within the run record (`record`, 17 of 17). In
the same run the power and IR checks passed again at FF, the own checks gave
`checks: 6 passed, 0 failed` (scan shift through all eight chains of the
final netlist, four-state, the two-lane bench, gather latency 4 cycles, SLVT
18.82%, hand-off views) and `make handoff` gathered 30 files
(`runs/release_run.txt`, `runs/release_own_checks.txt`). Every figure below
comes from the release run unless its source says otherwise. The record of
`runs/signoff.csv` comes from the same flow's run with `--record` on a fresh
clone of commit `471dee6` (`runs/signoff_run.txt`, 107 minutes). Commit
`6d79d00` only adds that record to it, and the two builds gave the same
slack, power, IR and areas, with 0.8 um less wire and 2 fewer vias in the
release build. The picture above comes from the `471dee6` run's
database, and the DRC seeds ran on the release build's GDS.

**Release 1.1** adds the background value BG, the value of pixels outside the
volume, which a FULL packet now carries in bits [79:72] of its beat 1. It is
built as a functional ECO on the routed database of release 1.0
(`eco/background/`, `make background`, record `runs/background_eco.rst`),
with its own sign-off configuration `signoff/latur_sc_background.toml`.
**Release 1.1 is commit `10a66b7`**, signed off by its release run of
2026-12-26 (09:35 to 12:54 UTC): `make signoff SIGNOFF_ARGS=--release` on a
fresh clone of that commit with an empty `build/` and an empty `HOME`
rebuilt release 1.0 to GDS and its views, which gave `SIGNOFF PASS
latur_sc: 31 passed; not applicable: frozen, antenna, levels` with the
release bars again, then built the ECO on that rebuild to GDS and its views,
and its configuration with the release bars gave `SIGNOFF PASS
latur_sc_background: 32 passed; not applicable: antenna, levels`, its
figures within the run record (`record` 17 of 17) and every goal met, 376
nets rerouted among them (`runs/release_run_10a66b7.txt`). In the same run
the power and IR checks passed again at FF for both configurations, the own
checks passed 6 of 6 on both databases
(`runs/release_run_10a66b7_own_checks.txt`), and `make handoff` and `make
background-handoff` gathered 30 files each. The commit that records the run
adds only run records, documents and that run's release 1.1 Liberty views
in `views/background/` (the committed ones passed `rebuilt` in the run,
within 0.2% of them). The sign-off DRC check then drew 364 of the 408
windows of its GDS over 19 draws, and the kit's deck through
`scripts/drc_undrawn.py` the other 44, with no marker beyond the stock rules
(`runs/drc_seeds.rst`). The release 1.1 table below gives that run's figures.

The ECO routes the nets it touches in scratch sessions that hold every other
wire as fixed special wires (`BG_ROUTE=hold`, the default; attempts 7 and 8
of `runs/background_eco.rst`). Release 1.1 was first cut from the release
run of `0be5276` (2026-12-25), routed in the ECO's own session
(`BG_ROUTE=in_place`), which missed the goal `nets_rerouted` (479 against
at most 400) and was not signed off; that cut and the release runs of
`2a0c917` (stopped by the out-of-memory killer) and `f5a65bf` (480) are in
`runs/runs.rst` and `runs/background_eco.rst`. A first release run of
`10a66b7` on 2026-12-26 (08:25 to 09:27 UTC) stopped in the ECO stage of
release 1.0, before any sign-off: that stage's own check found one pin
0.38 ps over its bar of 310 ps, on a rebuild whose placement had mirrored
one cell more than the others (`runs/release_run_10a66b7_stopped.txt`;
Open, below). The run above is the second, from a new clone, with
nothing changed.

![Release 1.1 layout](runs/background_release_routed.png)

The release 1.1 database of the release run, with the 225 cells whose names
hold `background` highlighted: the ECO's 185 gates and scan link buffers and
40 of its 46 new flops (the other six keep register names without it). Most
lie around the two lower middle SRAM banks (`make background-picture`).

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| Clock, func mode | 889 ps, setup and hold at SS and FF | setup +4.3 ps at SS (+70.5 ps at FF), hold +8.1 ps at FF (+16.9 ps at SS) | sign-off slack |
| Clock, shift mode | 10 ns | setup +3.82 ns at SS, hold +8.1 ps at FF | sign-off slack |
| Hold margin kept for flat chip timing | 8 ps at FF, the flow's own | +8.1 ps, after the hold stage's Vt swaps (`runs/hold_eco.rst`) | sign-off slack |
| Input delay, range-line stream | 330 ps | met, in the SDC from the mean clock arrival | sign-off sdc, slack |
| Output delay, pixel stream | 355 ps | met, in the SDC from the mean clock arrival | sign-off sdc, slack |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 0.2999 ns at SS and 0.2936 ns at FF against 0.32 ns, after the ECO stage (`runs/eco.rst`) | sign-off electrical |
| Clock tree | none set; SRAM clocks about 40 ps early | insertion 328 ps at SS, skew 41.8 ps, clock slew 29.1 ps at TT | sign-off figures `clock_latency_ns`, `clock_skew_ns`, `clock_slew_ps` |
| Gather latency | at most 4 cycles | 4 cycles (netlist count; RTL assertion in every bench run) | `scripts/gather_latency.tcl` |
| SLVT share | at most 25% of cells | 18.82% of the routed cells | `scripts/vt_share.tcl` on the final database |
| Static IR drop at SS | 3% per rail | 1.52% (9.6 mV, VSS), fed at the modelled M8 crossings | sign-off ir (`runs/ir_corners.rst`) |
| Static IR drop at FF | 3% per rail | 1.56% (12.0 mV, VSS) | sign-off ir with `-D power_corner=FF` |
| DRC, LVS, routing | no error beyond a stock block's | 0 DRC beyond the stock rules on 82 windows in the release run, and on 372 of 408 windows over 60 seeds (0 to 43, 48 to 56, 72 to 78) on the release GDS; the other 36 windows by the kit's deck through `scripts/drc_undrawn.py` (not the sign-off check), no marker beyond the stock rules; LVS trace clean; 0 router violations | sign-off drc (seeds in `runs/drc_seeds.rst`), lvs, routing |
| Throughput | at least 0.75 pixels per lane cycle | 0.968 (`LANES` = 1); 0.810 in the workload at two lanes | sign-off bench; `scripts/two_lane_bench.sh` |
| Lane conflicts at `LANES` = 2 | the prefix rule, model's counts | 11 of 11 runs, 16,364 conflicting groups checked | `scripts/two_lane_bench.sh` (own checks, CI) |
| Outline | at most 38,477 um² (frozen at 46% utilization) | 38,476.2 um² (232.092 x 165.78 um) | sign-off goals, placement |
| Utilization | 46% at freeze | 45.96% at the floorplan from the synthesized netlist; 47.66% placed and routed | `make check`, sign-off placement |
| Planned size | about 50,000 cells, corrected to about 100,000 in the specification, section Lane count | 88,762 synthesized, 91,130 placed and routed (`runs/trial_synthesis.rst`) | sign-off size, placement |
| Bench coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off mutants |
| Power | none set | 95.4 mW at SS, 111.9 mW at FF, over the workload traffic | sign-off power |
| Planted faults | each caught | 6 of 6 | sign-off faults |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built (`make views`, `make handoff`); LEF and Liberty at SS and FF committed in `views/`, equal to the rebuilt ones | sign-off rebuilt, `scripts/check_views.py` (`runs/views.rst`) |

## Release 1.1 targets and results

Figures of the release run of commit `10a66b7` on 2026-12-26 (`build/signoff/latur_sc_background` and its FF run,
`runs/release_run_10a66b7.txt`), beside release 1.0's and those of the first cut of release 1.1 (the release run of
`0be5276`, routed in place, not signed off). The development build of the hold way (the release 1.0 rebuild of the
`0be5276` run) gave the same figures as the release run in every row that both have
(`runs/background_hold_signoff_run.txt`).

| target | limit or goal | release 1.0 | release 1.1, signed off | first cut of release 1.1 (superseded) |
|---|---|---|---|---|
| Setup, func, SS | 889 ps | +4.3 ps | +4.33 ps | +4.3 ps |
| Hold at FF, flow's margin 8 ps | 0, and 8 ps kept | +8.1 ps | +8.0 ps (8.004, after 10 swaps to RVT in the hold stage) | +8.1 ps (after 13 swaps) |
| Shift setup at SS | 10 ns | +3.82 ns | +3.82 ns | +3.82 ns |
| Slew, capacitance | 0.32 ns | 0.2999 ns SS, 0.2936 ns FF | 0.2999 ns SS, 0.2944 ns FF (one driver to SLVT by the ECO's slew step) | 0.2997 ns SS, 0.2948 ns FF |
| Clock tree | none set | 328 ps, skew 41.8 ps, clock slew 29.1 ps | 329 ps, skew 45.8 ps, clock slew 53.9 ps (46 new sinks on existing leaves; Known weaknesses) | 329 ps, skew 42.1 ps, clock slew 33.1 ps |
| Static IR drop at SS and FF | 3% | 1.52%, 1.56% | 1.52% (9.6 mV), 1.56% (12.0 mV), both on VSS | 1.52%, 1.56% |
| DRC, LVS, routing | no error beyond a stock block's | clean; 372 of 408 windows drawn over 60 seeds, the other 36 by `scripts/drc_undrawn.py` | 0 beyond the stock rules on 82 windows in the release run, and on 364 of 408 windows over 19 draws (seed 0 and 18 seeds chosen by a cover of earlier draws); the other 44 by `scripts/drc_undrawn.py` (not the sign-off check), none beyond the stock rules; LVS clean, 0 router violations | 0 beyond the stock rules on 369 of 408 windows over 48 seeds, the other 39 by `scripts/drc_undrawn.py`; LVS clean, 0 router violations |
| Equivalence | netlist against RTL | passes | equiv and rtl pass against the patched RTL | the same |
| Bench, coverage, mutants | 12 runs; 90%; 26 of 30, 14 of 20 | pass; 100%, 99.8%; 29/30, 19/20 | pass with five BG cases; 100%, 99.9%; 29/30, 19/20 | the same |
| Throughput | at least 0.75 | 0.968 | 0.968 | 0.968 |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged, new sinks listed | n/a | passes (7 of 7) | passes |
| Cells added / moved / removed | at most 250 / 0 / 0 (goals, from the plan) | n/a | 231 / 0 / 0 (8 resized by Vt swaps) | 231 / 0 / 0 (3 resized) |
| Nets rerouted | at most 400 (goal, from the plan) | n/a | **376, met** | 479, missed |
| Hand-off views rebuilt | equal, Liberty within 1% | pass | pass against the development build's views (within 0.2%, 0.24 ps); the run's own views are now committed | pass with the views of commit `2a0c917` |
| Power at SS and FF | none set | 95.4 mW, 111.9 mW | 95.5 mW, 112.1 mW | 95.5 mW, 112.1 mW |
| Registers, placed cells | none set | 10,858, 91,130 | 10,904, 91,361 | 10,904, 91,361 |
| Own checks, hand-off set | 6 of 6; 30 files | 6 of 6; 30 | 6 of 6; 30 | 6 of 6; 30 |

## RTL and outline freeze

The RTL and the outline are frozen from commit `71bf7ff` on. The RTL last
changed in commit `9699878`. The outline is 232.092 x 165.78 um (614 rows by
4,298 sites, aspect 1.4, long edge south, core 227.772 x 161.46 um), sized
from the synthesized netlist's 11,284 um² of cells and 5,618 um² of macros at
46% utilization (45.96%), and now set as fixed figures in
`flow/floorplan.tcl`; a floorplan run with the fixed figures wrote a DEF
identical to the one it replaced. Placed and routed, the cells measure
11,745 um² and utilization is 47.66% (sign-off placement, run of commit
`471dee6`). The outline also stands in the locked limits as the goal
`die_area_um2` of at most 38,477 um². After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Since
freeze, the ECO stage has gained hold padding (commit `c1600ce`) and the flow
a hold stage after it (commit `471dee6`), for the reasons in
`runs/hold_eco.rst`; the RTL and the outline did not change.

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the full-size RTL (frozen), the self-checking bench (12 runs) with
coverage and mutants, the two-lane bench of the RTL at `LANES` = 2, the lane
count, the flow to GDS on the frozen outline with the slew and hold ECO and
the hold stage as stages of their own, the routed database, final netlist
and SPEF in `build/latur_sc/final.*`, power and IR at SS and FF, the
hand-off views and set with the gather network note (`make views`,
`make handoff`; integration notes, section "Hand-off"), and every sign-off
check, in the release run of a fresh clone with the release bars, which
passed.

Closed for release 1.1: the change in the specification and the interface
notes, its review (findings B1 to B10 in the design review), the model and
bench patch with five new cases (every release 1.0 case unchanged, since none
sets BG), the RTL patch, the ECO plan and stage, the ECO database with every
sign-off check passing with the release bars in the release run of a fresh
clone of `10a66b7`, the goal `nets_rerouted` among them (376 against at most
400, with the hold way of routing), power and IR at FF, the own checks on
the ECO database (6 of 6, scan shift through the eight chains of 1,363
flops), the views and the hand-off set of release 1.1 (`make
background-handoff`, 30 files), CI with the release 1.1 configuration's
design, bench, coverage and mutants, and the ECO's checks on copied wires
and router reports, each seen to stop on a bad input (`make
background-wire-test`, 9 of 9, `runs/background_wire_test.txt`).

Open:

- A fresh rebuild does not always reach sign-off. The first release run
  of `10a66b7` stopped in the ECO stage of release 1.0 (`FLW-0106`:
  `place8681/A` at 310.38 ps after the stage's routing, against the stage's
  own bar of 310 ps, 10 ps inside the limit), on a rebuild whose place stage
  had mirrored 33,219 cells where every other build mirrored 33,218
  (`runs/release_run_10a66b7_stopped.txt`); a second clone of the same
  commit, run at once, passed. The release 1.0 flow is frozen and was not
  changed; a stage that stops so is run again from a clean clone.
- DRC windows: the sign-off check's own draws reached 372 of the 408
  windows of the release 1.0 GDS over 60 seeds, and 364 of the release 1.1
  GDS over 19 draws (`runs/drc_seeds.rst`), with no marker beyond the stock rules. The
  windows left lie over and between the SRAM banks and at the die's edges,
  with so little signal wire that 108 seeds on the two earlier GDS files
  never drew 35 of them. The windows that no draw reached were checked by
  the kit's own deck through `scripts/drc_undrawn.py`, with no marker
  beyond the stock rules; that stand-in is not the sign-off check.
- The GDS file of the release 1.0 run of `6d79d00` (SHA-1
  `0ca4dce29e20...`), on which its DRC seeds ran, is no longer on the build
  machine: the build folders of the release runs of `6d79d00` and
  `0be5276` were deleted from its cache on 2026-12-26 to make room for the
  release run of release 1.1. On 2026-12-27 the machine's build cache held
  no build folder at all, so no release run's files are on it now, those of
  the signed-off release runs of `6d79d00` and `10a66b7` and the copy of the
  `0be5276` run's hand-off set included. `make signoff` rebuilds both
  releases, though not bit for bit (Known weaknesses).

## Known weaknesses

- Release 1.1: the three background registers of the gather network cannot
  be seen at the ports, so a shorter pipeline passes the bench (design
  review, B10). The ECO keeps the release's thin setup margin (+4.3 ps at
  SS). Routed in place (`BG_ROUTE=in_place`, the first cut), its routing
  step names one pin of release 1.0 (`u_address_stage.last_valid[4]`, SE)
  whose net it routes again; the release run's rebuild routed clean with
  it, but a rebuild whose router stops on another pin would need that pin
  added.
- The hold way of the release 1.1 ECO (the default): it moved 59 new cells
  up to 24.6 um from their planned places, so as to keep the new scan
  flops' M2 off other nets' wires, and its 8 rounds took 55 minutes. The
  router does not hold its routes to corner spacing against the held
  special wires, so each round ends with the router's checker on the whole
  die; that checker's markers among routed nets alone (17 to 25 a round)
  and its 708 markers among the release's own nets are not acted on, and
  sign-off's `routing` check passed with them. Moving the eight new
  `u_gather/bank_background` flops up to 34.9 um from their clock leaf's
  driver doubled that leaf's wire (42.2 to 84.8 um) and raised the clock
  slew at TT from 33.1 to 53.9 ps and the skew from 42.1 to 45.8 ps (no
  limit is set; `runs/background_eco.rst`). The wire copy's branches for
  junctions, shorts, virtual wires, block vias, instance pins and ports are
  not exercised, since the router writes none of them. The way has run on
  two builds, the development build and the release run, with the same
  rounds and figures. The first way (`BG_ROUTE=in_place`) has not been run
  to its end since its code moved into a branch of `background.tcl`: a run
  at three threads beside the release run was ended by the out-of-memory
  killer at 29 GB in its detailed routing.
- Release runs of the same flow are not bit-identical. The placed databases
  of the release runs of `6d79d00`, `0be5276`, `2a0c917` and `f5a65bf` were
  identical; in the tree stage the logs agree line for line up to the
  mirroring step after the last legalisation (`optimize_mirroring`), which
  starts from the same HPWL (346,986.0 um) in every run and mirrored
  35,615, 35,617, 35,616 and 35,616 cells in the runs of `6d79d00`,
  `0be5276`, `2a0c917` and `f5a65bf`. In the public OpenROAD source read here (`OptMirror.cpp`, not
  necessarily the installed build's), that step sorts nets by HPWL from a
  hash map keyed by their addresses, so nets of equal HPWL come in an order
  that can change from run to run; running the step again on a finished
  tree database gave the same 5,741 mirrors in five processes, with and
  without address randomisation, so the cause is likely but not shown. The
  wiring, the SPEF and the views follow, with timing equal to 0.03 ps. The
  release 1.0 views stayed within the `rebuilt` check's 1% in every run;
  the release 1.1 views of the development build did not (up to 3.9% on
  one input constraint), those of the `0be5276` run did in the `f5a65bf`
  run, and those of the development build of the hold way did in the
  release run of `10a66b7` (within 0.2%), so a later fresh rebuild can
  still fail `rebuilt` for release 1.1. On 2026-12-26 the place stage's
  mirroring varied too: 33,219 cells in the first release run of
  `10a66b7` against 33,218 in every other build, and that run's routed
  design had WNS -1.5 ps before the ECO stage where the others had
  +3.2 ps, and stopped there (Open). Run six times, three with address
  randomisation off (`setarch -R`), the mirroring step on one tree-stage
  database saved just before it mirrored 35,616 cells each time; the
  variation is likely set inside the stage's own session, after its
  multi-threaded steps, which is not shown. The base flow is frozen and
  was not changed.

- Two drawn mutants survive: a propagate bit of the depth magnitude adder
  (`latur_sc_prefix_adder.sv`, for a positive depth its inputs make every
  generate bit 0) and the even-bank full test in `wr_ready`
  (`latur_sc_tile_buffer.sv`, a full queue is always popped by a forced write
  in the same cycle). No test could make either change an output, and the
  sign-off tool's proof did not settle them within its time.
- The workload shows no forced write cycles at one lane; forced writes are
  exercised by `case=edges` (302 cycles) and the back-end unit test.
- The SRAM clock pins land between 4 and 61 ps before the flops' mean
  arrival, not a steady 40 ps; hold at FF passes with +8.1 ps.
- The sign-off DRC check drew 372 of the die's 408 windows of the release
  1.0 GDS over 60 seeds, and 364 of the release 1.1 GDS over 19 draws; the
  other windows (36 and 44) had only the kit's deck through an own script
  (`runs/drc_seeds.rst`).
- The setup margin is small (+4.3 ps at SS). The route stage repairs nothing
  after global routing. The ECO stage pads the endpoints under 8 ps of hold
  before it routes every net again, which takes up to about 3 ps back, and
  the hold stage then swaps 42 scan flops to RVT to bring every endpoint back
  to 8 ps. Buffers routed in place among the kept wires stopped the detailed
  router (DRT-1231) and were given up (`runs/hold_eco.rst`). Flat timing
  inside a chip can take a few picoseconds of hold from a block, so a chip
  that takes more than 8.1 ps needs its own repair; the chip has not been
  timed flat.
- The hold stage's swaps reach two ports: the clock-to-output of
  `m_axis_tdata[14]` and `[15]` rose by 27 ps at SS in the views, and the
  setup requirements of `s_axis_tdata[113]` to `[116]` by up to 11 ps.
- The worst static drop at SS and FF lies at large clock buffers beside the
  macro block (in the pin channel of banks 4 and 5, and under bank 0), a
  local peak of 12.0 mV against a median of 1.4 mV at FF; the grid was not
  strengthened there (`runs/ir_corners.rst`).
- The two-lane RTL passes its bench but was not synthesized, placed or
  timed; the block is built at one lane.
- The ECO stage routes every net again in the route stage's guides, since a
  new session's detailed router routes every guided net over any wires it
  finds; it takes about 27 minutes at 12 threads.
- Two builds of the same design, one made stage by stage and one from an
  empty `build/`, gave DEFs that differ in the orientation of 3 cells and in
  391 lines of wiring (2 um of wire in all); setup, hold and every other
  sign-off figure were equal, and the Liberty views differ by at most
  0.00001 ps.

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants, then synthesis, floorplan and global placement, `signoff --early`, the floorplan check and the own checks (the two-lane bench among them) |
| `make place` | synthesis, floorplan, scan flops, grid, global placement and scan chains into `build/latur_sc/` |
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff run`, its power and IR checks again at FF, the own checks and the hand-off set, for release 1.0 and then for the release 1.1 ECO (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars) |
| `make background` | release 1.1: the patched sources, their synthesis, the ECO plan and stage on the release 1.0 database, the hold and fill stages and the GDS, into `build/background/` |
| `make background-handoff` | the views and hand-off set of release 1.1 from the ECO database and its sign-off runs |
| `make background BG_ROUTE=in_place` | the ECO routed the first way, among the kept wires in the ECO's own session, which built the first cut of release 1.1 in the release run of `0be5276`; the default, `hold`, which built the signed-off release 1.1, moves new cells off other nets' wires and routes the touched nets in scratch sessions that hold every other wire (`runs/background_eco.rst`, attempts 7 and 8) |
| `make background-wire-test` | the ECO's checks on copied wires and router reports, each on a good and a bad input, on the routed release 1.0 database |
| `make eco` | the slew and hold ECO on the routed design (`flow/eco.tcl`), before fill |
| `make hold` | the hold stage after the ECO: Vt swaps on the paths still under 8 ps of hold (`flow/hold.tcl`) |
| `make views` | the abstract LEF and the SS and FF Liberty views of the final database, one corner a session, into `build/latur_sc/views/` |
| `make handoff` | GDS, database, netlist, SPEF, views and SDC, with the last sign-off run's timing, power and IR reports at SS and FF and the gather note, into `build/latur_sc/handoff/` with a SHA-1 list |
| `scripts/two_lane_bench.sh` | builds the RTL at `LANES` = 2 with Verilator and runs the two-lane cases against the model (about 2 minutes) |
| `make background-picture` | the picture of the release 1.1 database with its ECO cells highlighted, into `build/background/routed.png` |
| `scripts/drc_seeds.sh` | runs a range of `signoff run CONFIG --only drc --seed N`, each into its own folder, and tallies their windows |
| `scripts/drc_windows.py` | counts the distinct DRC windows that several `signoff run --only drc --seed N` runs drew, and lists the undrawn ones |
| `scripts/drc_undrawn.py` | runs the kit's KLayout deck on the undrawn windows, cut from a GDS; an own stand-in, not the sign-off check |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases/` |
| `python3 model/gen_two_lane_cases.py` | regenerates the two-lane cases and their run list in `tests/cases/` |
| `python3 model/budget.py` | prints the throughput budget of the reference plane set |

`build/` is a scratch folder (a link to a cache folder on the development
machines) and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macro and the clock gate |
| `model/` | reference model, reference plane set, job generator, vector and table generators |
| `tb/`, `tests/` | top-level bench and probe, unit benches, generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes, and for the timing views |
| `views/` | hand-off views (generated by `make views`, committed); `views/background/` for release 1.1 |
| `flow/` | synthesis settings and the Tcl stages from floorplan on |
| `eco/background/` | release 1.1: RTL and verification patches, the release 1.1 design file, the cone planner, the ECO stage (`background.tcl`) with its scratch routing and check sessions (`hold_route.tcl`, `check_route.tcl`), wire procedures and their test (`wires.tcl`, `test_wires.tcl`) and the slew step (`slew.tcl`) |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
