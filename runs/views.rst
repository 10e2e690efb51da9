==============
Hand-off views
==============

Runs of the views stage (``make views``, ``flow/views.tcl``) on the final
database built from commit ``09b12b1`` (the design of the whole sign-off run
in ``signoff_run.txt``), and of the view check and the sign-off groups
``rebuilt`` and ``faults``.

First views
===========

Each view was written in an OpenROAD session of its own, with one corner's
libraries, the final SPEF and ``constraints/latur_sc_views.sdc``. About 40 s
and 1.4 GB a Liberty view, 8 s for the LEF.

Two faults of the writer's output, seen in the first files:

- ``area : 17239.225`` with no semicolon, and the figure is the cells' area,
  not the outline's. OpenSTA read the file; the project's strict parse did not
  (``views: Liberty: attribute area : 17239.225 is_macro_cell has no
  semicolon``).
- VDD and VSS came out as plain input pins with no timing
  (``views: Liberty SS: pin VDD is no port of the RTL``).

Fix: ``flow/timing_view.tcl`` writes the view and then sets the outline's area
(38,476.212 um2) as a complete attribute, turns VDD and VSS into ``pg_pin``
groups and adds voltage maps at the nominal voltage (0.63 V SS, 0.77 V FF).
The files written at one and at two threads were byte-identical.

View check
==========

``scripts/check_views.py build/latur_sc/views``::

    views: build/latur_sc/views, 191 port bits, outline 232.092 x 165.780 um
    views: clock tree path SS 312.3 ps, FF 210.4 ps
    views: fastest clock-to-output SS 379.0 ps, FF 225.1 ps, FF/SS 0.588 to 0.628
    VIEWS PASS

Both corners loaded
===================

A fast view written in one session with both corners loaded
(``tests/faults/views_both_corners.tcl``) gave clock-to-output figures of
0.995 to 0.997 of the slow view's (``m_axis_tlast`` 423 ps where the
single-corner fast view has 255 ps), a nominal voltage of 0.63 V, and an
unchanged clock tree path. The first form of the check compared each output's
fast figure only against the slow one and let it through (377.0 ps against
379.0 ps); the voltage test alone caught it. The check now fails any output
whose fast clock-to-output is over 0.8 of the slow one (48 findings on that
view), and the fault is in the sign-off configuration.

Other bad inputs that the check failed: a LEF without the ``clk`` pin
(``views: LEF: port clk has no pin``), and the writer's raw area line.

Sign-off groups
===============

``signoff run signoff/latur_sc.toml --only rebuilt,faults -j 3``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 162 s

with ``views_both_corners``: the command exited with 1 and printed 'is over
0.8 of SS'.

``make handoff``, pointed at the whole sign-off run of ``09b12b1``, gathered
24 files (451 MB) and their SHA-1 list; pointed at a folder without the run,
it stopped at the first missing report.

Whole run
=========

``make signoff`` on a fresh clone of ``5e33e55`` built the views from its own
final database, and its whole sign-off run gave ``PASS rebuilt 3 of 3 items
passed`` and ``PASS faults 5 of 5 items passed`` (``signoff_run.txt``). Its
LEF equalled the committed one byte for byte; its Liberty views differed from
the committed ones in the fifth decimal of 52 (SS) and 29 (FF) table lines, within the check's
tolerance.
