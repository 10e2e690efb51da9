=========================
Trial synthesis and lanes
=========================

The first synthesis of the full RTL set the lane count. Both runs used the
flow's synthesis settings (``flow/config.mk``: slow corner, LVT, RVT and SLVT
cells, the delay-mapping ABC script, ``DFFHQx4`` barred) on the RTL of commit
``ebaf238``, with ``LANES`` given as a top parameter. The tool's own lines from
``synth_stat.txt``:

.. code-block:: text

   LANES = 2:   137849 2.15E+04 cells
                 14147 4.13E+03   DFFHQNx1_ASAP7_75t_L
                Chip area for top module '\latur_sc': 21509.925280
   LANES = 1:    88585  1.6E+04 cells
                 10858 3.17E+03   DFFHQNx1_ASAP7_75t_L
                Chip area for top module '\latur_sc': 15986.904640

Both areas include the eight macros (5,503 um² in the Liberty view).

Diagnosis
=========

One lane of the geometry mapper is about 29,000 cells (unit synthesis of the
mapper alone: 28,836 cells, 2,641 flip-flops), and the interpolator of a lane
about 4,000. The shared part is about 55,000 cells, of which the 32-entry job
queue is about 10,000 and the eight write queues about 6,000. The plan's
estimate of 50,000 cells in all does not hold for this function at any lane
count.

Decision
========

``LANES`` is 1, since it comes nearest the planned 50,000 cells. The planned
size is corrected to about 90,000 synthesized and 100,000 placed cells, which
is also the size ceiling in the sign-off limits. No function was removed. With
one lane there are no lane conflicts, and the bench's workload gives 0.968
pixels per lane cycle (sign-off ``bench`` run of commit ``da15fb3``), where
the same bench and vectors gave 0.810 with two lanes (Verilator run of
commit ``ebaf238``'s RTL with ``LANES = 2``, before the change).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Area with macros (um²)
     - Workload (pixels per lane cycle)
   * - 1
     - 88,585
     - 10,858
     - 15,987
     - 0.968
   * - 2
     - 137,849
     - 14,147
     - 21,510
     - 0.810
