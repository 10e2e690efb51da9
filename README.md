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

The design is **not signed off**. It is routed to GDS, and the sign-off
checks, run by groups on the routed design, pass except the slew limit on six
pins at the fast corner. A whole sign-off run in one command, with the project
checks, has not been made yet. Routed figures come from `make gds` and
`signoff run --only timing|layout|decks|logic|gatesim` on commit `f048854`;
function figures from `signoff run --only lock,design,bench,coverage,mutants`
on commit `f6d23b2`, whose RTL is the same. The records are in `runs/`.

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| Clock, func mode | 889 ps, setup and hold at SS and FF | setup +3.2 ps at SS, hold +1.7 ps at FF | sign-off slack |
| Clock, shift mode | 10 ns | setup +3.82 ns, hold +1.7 ps | sign-off slack |
| Input delay, range-line stream | 330 ps | met, in the SDC from the mean clock arrival | sign-off sdc, slack |
| Output delay, pixel stream | 355 ps | met, in the SDC from the mean clock arrival | sign-off sdc, slack |
| Slew, capacitance, fanout | Liberty and SDC limits | **6 pins over the 0.32 ns slew limit at FF** (worst 0.3212 ns) | sign-off electrical |
| Gather latency | at most 4 cycles | 4 cycles (netlist count; RTL assertion in every bench run) | `scripts/gather_latency.tcl` |
| SLVT share | at most 25% of cells | 18.8% after the clock tree | flow report, `scripts/vt_share.tcl` |
| Static IR drop | 3% per rail | 1.40% (9.8 mV), fed at the modelled M8 crossings | sign-off ir |
| DRC, LVS | no error beyond a stock block's | 0, clean | sign-off drc, lvs |
| Throughput | at least 0.75 pixels per lane cycle | 0.968 (`LANES` = 1) | sign-off bench |
| Utilization at freeze | 46% | 45.96% at the floorplan (outline 232.09 x 165.78 um, not yet declared frozen) | `make check` |
| Planned size | about 50,000 cells | 88,762 synthesized, 91,056 placed and routed (planned size corrected, see `runs/trial_synthesis.rst`) | sign-off size, placement |
| Bench coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the full-size RTL, the self-checking bench (12 runs) with coverage and
mutants, the lane count, the flow to GDS on the designed floorplan, and the
sign-off checks named above. The gather network's wire note is in
`runs/route.rst`.

Open, each in `signoff/pending`: the six slew misses at FF (an ECO on the
routed database), one whole sign-off run with the project checks and its
record, and RTL and outline freeze.

## Known weaknesses

- Two drawn mutants survive: a propagate bit of the depth magnitude adder
  (`latur_sc_prefix_adder.sv`, for a positive depth its inputs make every
  generate bit 0) and the even-bank full test in `wr_ready`
  (`latur_sc_tile_buffer.sv`, a full queue is always popped by a forced write
  in the same cycle). No test could make either change an output, and the
  sign-off tool's proof did not settle them within its time.
- The workload shows no forced write cycles at one lane; forced writes are
  exercised by `case=edges` (302 cycles) and the back-end unit test.
- The SRAM clock pins land between 4 and 61 ps before the flops' mean
  arrival, not a steady 40 ps; hold at FF passes with +1.7 ps.
- Setup and hold margins are small (+3.2 ps and +1.7 ps), and the route stage
  repairs nothing after global routing.

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants, then synthesis, floorplan and global placement, `signoff --early` and the floorplan check |
| `make place` | synthesis, floorplan, scan flops, grid, global placement and scan chains into `build/latur_sc/` |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run` and the own checks |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases/` |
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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan on |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
