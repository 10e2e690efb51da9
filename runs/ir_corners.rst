===========================
Static IR drop at SS and FF
===========================

The specification states its targets at SS (0.63 V, 100 C), and hold also at
FF, while the sign-off ``ir`` check had run at the command's default, the
typical corner (1.40%, 9.8 mV, in the run of ``c1600ce``). The ``[power]``
table of ``signoff/latur_sc.toml`` now names its corner through the variable
``power_corner``, SS by default, and ``make signoff`` runs the ``power`` and
``ir`` checks a second time with ``-D power_corner=FF`` and an output folder
of their own (``build/signoff/latur_sc_FF``), on the same database and the
same 147 feed points a rail (``signoff/latur_sc.sources.toml``).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Power (mW)
     - VDD drop
     - VSS drop
   * - ``--only power,ir`` on the signed-off database of ``c1600ce``
     - SS
     - 95.4
     - 1.36% (8.6 mV)
     - 1.52% (9.6 mV)
   * - ``--only power,ir -D power_corner=FF`` on the same database
     - FF
     - 111.9
     - 1.35% (10.4 mV)
     - 1.56% (12.0 mV)
   * - whole sign-off run of the fresh rebuild of ``471dee6``
       (``signoff_run.txt``)
     - SS
     - 95.4
     - 1.36% (8.6 mV)
     - 1.52% (9.6 mV)
   * - its FF run, ``build/signoff/latur_sc_FF``
     - FF
     - 111.9
     - 1.35% (10.4 mV)
     - 1.56% (12.0 mV)

Both rails stay under the 3% limit at both corners, and under the block's 2%
share of it (integration notes, section Power). The leakage at SS is 2.46 mW
against 1.24 mW at the typical corner.

The macros carry 65.3 mW at both corners, most of the power. The sign-off
power check takes each ``fakeram_256x64`` at its Liberty power over the
workload, 3.16 mW (3.03 mW internal, 0.13 mW leakage, from the macro's one
typical view at every corner), and adds the specification's 5 mW a macro on
top (``macro_mw`` of the locked limits). Each macro therefore draws 8.16 mW
in the analysis, 40 mW assumed and 25.3 mW from Liberty for the eight. The
specification assumes 5 mW a macro, so the analysis carries 25.3 mW more than
that assumption, and the drops above are an upper bound on it. With 5 mW a
macro the drop would be lower, most of all next to the macro block, where the
worst points lie. The macro figures rest on a typical-only model, so power
and drop are estimates.

Where the drop is worst
=======================

From ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of both runs of
``471dee6``, the worst pin is the same at both corners on each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst pin
     - Place (um)
     - SS
     - FF
   * - VDD
     - ``clkbuf_5_14_0_clk_regs``
     - (81.05, 120.69), in the pin channel of banks 4 and 5
     - 8.6 mV
     - 10.4 mV
   * - VSS
     - ``clkbuf_3_1_0_clk_regs``
     - (74.47, 29.70), in the row under the south edge of bank 0
     - 9.6 mV
     - 12.0 mV

On VSS at FF the median pin drops 1.4 mV and the 99th percentile 4.4 mV, so
the worst figures are local: large clock buffers where rows are cut short by
the macros, at a corner of the macro block and inside a pin channel, fed only
along their M1 rails from the nearest M5 and M6 straps. The FF run shows the
same places as the SS run, 0.04 points higher. The grid was not changed for
them in this work. Adding straps or rail vias over the pin channels and along
the macro block's edges is the fix at the cause, and needs the floorplan
stage and everything after it run again.
