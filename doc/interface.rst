==================================
Latur-SC interface specification
==================================

Latur-SC takes range lines and configuration on one 128-bit AXI4-Stream and
sends pixels on one 32-bit AXI4-Stream. It has one clock, one synchronous
reset and the scan ports. It has no register interface of its own. The
configuration rides the input stream and loads the geometry registers and the
job queue, so every register of the block is set by a packet. This document
gives everything that you can see at the ports, and the outcome wherever two
requests meet. The packet layouts, the arithmetic and the bank map are in the
Latur-SC specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable and clock gate test enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs, tied low in the RTL
   * - ``s_axis_tdata``
     - in
     - 128
     - south
     - input beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - south
     - input beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - south
     - input beat accepted
   * - ``s_axis_tuser``
     - in
     - 1
     - south
     - 1 on configuration beats, 0 on tile beats
   * - ``s_axis_tlast``
     - in
     - 1
     - south
     - last beat of a packet
   * - ``m_axis_tdata``
     - out
     - 32
     - south
     - four pixels, the first in bits [7:0]
   * - ``m_axis_tkeep``
     - out
     - 4
     - south
     - valid bytes
   * - ``m_axis_tvalid``
     - out
     - 1
     - south
     - output beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - south
     - output beat accepted
   * - ``m_axis_tlast``
     - out
     - 1
     - south
     - last beat of a job
   * - ``m_axis_tuser``
     - out
     - 1
     - south
     - job error flag, on the last beat of a job

Every input other than ``rst_n`` reaches a register in the same cycle,
through the handshake logic for ``s_axis_tvalid`` and ``m_axis_tready``, and
is timed against the 330 ps input delay. No input other than ``rst_n``
reaches an output in the same cycle. Every output comes straight from a
register, except ``s_axis_tready`` and ``m_axis_tvalid``, which are their
registers ANDed with ``rst_n``. That path
from ``rst_n`` to both outputs is timed against the stream budgets, with 330
ps of input delay on ``rst_n`` and 355 ps of output delay on the two ports.

Pins
====

South edge
----------

The south edge faces the volume-interface block and carries both streams in
that block's pin order. The agreed list, from west to east, is

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Position
     - Pin
   * - 0 to 127
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[127]``
   * - 128
     - ``s_axis_tvalid``
   * - 129
     - ``s_axis_tready``
   * - 130
     - ``s_axis_tuser``
   * - 131
     - ``s_axis_tlast``
   * - 132
     - ``m_axis_tvalid``
   * - 133
     - ``m_axis_tready``
   * - 134
     - ``m_axis_tlast``
   * - 135
     - ``m_axis_tuser``
   * - 136 to 139
     - ``m_axis_tkeep[0]`` to ``m_axis_tkeep[3]``
   * - 140 to 171
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[31]``

The edge carries 172 pins in all.

West edge
---------

The west edge carries ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``, 19 pins in all. Their order along the edge is free. No other
edge carries a pin.

Input stream
============

A beat is transferred at a rising edge of ``clk`` when ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Once you raise ``s_axis_tvalid``, hold the
beat and ``s_axis_tvalid`` until the beat is transferred, as AXI4-Stream
requires. Gaps between beats are allowed anywhere, also inside a packet. All
sixteen bytes of every beat are used.

These conditions stop the input stream:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Beat that waits
   * - ``rst_n`` low, or the internal reset still active
     - any beat
   * - job queue full (32 jobs)
     - a configuration packet
   * - an earlier job that has not issued its last group at stage A, or a
       pixel in the walker or the mappers
     - the header of a FULL packet
   * - the tile's half not yet released
     - the first beat of a tile packet
   * - a write queue of the beat's bank pair full
     - a tile beat
   * - the input register still holding a beat that the logic has not taken
     - any beat

While ``rst_n`` is low, ``s_axis_tready`` is low at once. Each other
condition holds the beat that waits in the block's two-beat input register,
so ``s_axis_tready`` falls after at most one more beat of the stream has been
accepted.

The beats of a discarded packet are accepted as well, so the stream never
stops on a malformed packet.

Geometry registers
==================

A FULL packet loads the geometry registers below, and they keep their values
until the next FULL packet. A malformed FULL packet leaves no valid plane, and
RECT packets are then discarded until a FULL packet is accepted whole. A FULL
packet that arrives while a tile is awaited is discarded at its first beat,
whatever its later beats hold, and the plane stays as it was. The
bit positions of the fields are given in the Latur-SC specification, section
Configuration packet.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Register
     - Bits
     - Content
   * - origin x, y, z
     - 24 each
     - position of column 0, row 0
   * - U x, y, z
     - 24 each
     - step from one column to the next
   * - V x, y, z
     - 24 each
     - step from one row to the next
   * - ``beam_scale``, ``elev_scale``
     - 16 each
     - BS and ES, u7.9
   * - ``range_scale``
     - 16
     - RS, u4.12
   * - ``beam_offset``, ``elev_offset``, ``range_offset``
     - 16 each
     - BO, EO and RO, s9.6
   * - ``beam_count``, ``elev_count``, ``range_count``
     - 8 each
     - NB, NE and NR
   * - ``background``
     - 8
     - BG, the value of every pixel outside the volume, 0 after reset

Release 1.0 ignores BG (bits [79:72] of beat 1, reserved there) and gives 0
for every pixel outside the volume. The ``background`` register is loaded
from beat 1 under the same condition as origin, NB, BS and BO, that is, only
by a FULL packet whose header was accepted after the header hold. A FULL
packet that is discarded at once, for example while a tile is awaited, never
loads it. A FULL packet that fails later, on a wrong tag or a misplaced
``s_axis_tlast``, may have loaded it, but then no plane is valid and no job
runs until the next FULL packet loads it again. Unlike the other geometry
registers, ``background`` is reset to 0. Because no job runs after reset
before a FULL packet has loaded the value again, the reset value never
reaches a pixel, and only a look at the register can show it.

Every configuration packet that is not discarded adds one job record with the
header's C0, R0, W, H, reuse, and TB and TE (or those of the reused tile). A
FULL packet with reuse set while no tile is held loads the plane and adds no
job. The job queue holds 32 records. Beyond them, a few more configuration
packets are accepted before ``s_axis_tready`` falls (the jobs being started
and the beats in the input register), and their number is free. Reset clears
the plane, the tile and the queue, so after reset no job is added until a
FULL packet has loaded a plane and a configuration without reuse has brought
a tile.

Output stream
=============

A beat is transferred at a rising edge of ``clk`` when ``m_axis_tvalid`` and
``m_axis_tready`` are both high. While ``m_axis_tvalid`` is high and
``m_axis_tready`` is low, the block holds ``m_axis_tdata``, ``m_axis_tkeep``,
``m_axis_tlast``, ``m_axis_tuser`` and ``m_axis_tvalid`` unchanged. Only a
reset lowers ``m_axis_tvalid`` before a transfer. You may hold
``m_axis_tready`` low for any number of cycles.

Jobs leave in the order in which their configuration packets were accepted,
and each job's pixels in raster order of its rectangle. The beat format and
the rules for ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser`` are in
the Latur-SC specification, section Output stream. The latency from an input
beat to an output beat is not specified, and neither is the spacing of the
output beats.

Where requests meet
===================

The table below gives the outcome wherever two requests meet on one bank,
address or half, or on a port. The pixel values and their order never depend
on the timing of either stream. Only the cycle in which a pixel leaves does.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two lanes of a group need the same word of one bank
     - One read serves both. No cycle is lost.
   * - two lanes of a group need different words of one bank
     - The later lane and every lane after it wait for the next cycle, where
       the rule is applied again to them. Order and values are unchanged.
   * - a lane needs the word held by read reuse while another lane of the
       group needs a different word of the same bank
     - This is a conflict like any other, and the later lane waits.
   * - a lane whose pixel is outside the volume or outside its tile
     - It reads no bank, so it takes part in no conflict and never waits for
       a bank.
   * - a lane read and a queued write on one bank
     - The read goes first. The write waits for a cycle in which the bank is
       not read. They never meet on one word, because writes go only to a
       half that no started job reads.
   * - a lane read and a forced write on one bank
     - The write goes first, and the lane and every lane after it wait for
       the next cycle. A lane whose word is held by read reuse does not
       wait.
   * - two banks of one pair written by one tile beat
     - Both words are pushed in the same cycle at one address, one per bank.
       The beat waits when either queue is full.
   * - a tile's first beat while a job still reads its half
     - The beat is held in the input register until every job of the old
       tile has issued its last group and a newer configuration without reuse
       has been accepted. The tile then overwrites the half.
   * - a tile write while the other half is read
     - Both go on. Writes fill the cycles in which a bank is not read.
   * - a job that reuses the tile, arriving after the previous job has ended
       and the input was idle
     - The half is still owned, because no newer configuration without reuse
       was accepted. The job reads the tile as it stands.
   * - back-to-back jobs on one half
     - Read reuse is off for the first group of each job, so no word of the
       earlier job is reused.
   * - back-to-back jobs on different halves
     - The groups of the two jobs issue in order, and a group never holds
       pixels of two jobs. The next job's first position takes 9 cycles to
       compute, so the jobs issue without a bubble when each has at least 9
       groups. A job of fewer groups, W = 0 or H = 0 included, still takes 9
       cycles.
   * - ``m_axis_tready`` low for a long time
     - Issue stops at stage A when the pixel queue has no room, and no pixel
       is lost. The input goes on until a write queue, a half or the job
       queue is full, and then ``s_axis_tready`` falls.
   * - gaps on ``s_axis``
     - Started jobs go on. A job waits for its tile to be complete.
   * - a FULL packet while earlier jobs run
     - Its header waits in the input register until every earlier job has
       issued its last group and the walker and mappers are empty. Earlier
       jobs use the old plane.
   * - a FULL packet with a new BG while pixels of the old plane are in the
       issue registers, the gather network, the interpolators or the pixel
       queue
     - Those pixels keep the old plane's BG. The new value reaches only the
       groups that issue after the packet, which all belong to its jobs.
   * - a FULL packet with a new BG while the output stream is held
     - As above. The pixel queue holds finished pixels, so the held pixels
       keep their values.
   * - a FULL packet with a new BG while a tile is awaited
     - The packet is discarded at once and ``background`` keeps the value of
       the plane whose job awaits the tile.
   * - a configuration packet while the job queue is full
     - It waits in the input register until a job record leaves the queue.

Reset
=====

Hold ``rst_n`` low for at least 8 rising edges of ``clk``. A shorter pulse keeps
both streams blocked while ``rst_n`` is low, but its effect on the rest of the
block is not specified. The Latur-SC specification, section Reset, lists the
state that reset leaves.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - any cycle with ``rst_n`` low, the first included
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low, and no beat is
       transferred on either stream.
   * - input beat offered and not yet accepted when reset starts
     - It is not accepted during reset. If you still offer it afterwards, it
       is taken as the first beat of a packet.
   * - input packet partly accepted when reset starts
     - Its remaining beats are taken as a new packet after reset and
       discarded by the malformed-packet rules. A tile beat is discarded
       because no job awaits a tile. A FULL packet's beat 1, 2 or 3 has a tag
       that no packet starts with.
   * - reuse RECT packets of the interrupted tile after reset
     - Discarded, because no plane and no tile are held. A FULL packet with
       reuse set loads the plane but adds no job.
   * - first job after reset
     - The job of the first configuration without reuse that comes with or
       after a FULL packet, with its tile in half 0. In the usual case this is
       the FULL packet's own job.
   * - output beat offered and not yet accepted when reset starts
     - It is dropped, and ``m_axis_tvalid`` is low from the first cycle of
       reset.
   * - tile partly written when reset starts
     - Its queued words are dropped and both halves are free. The tile is
       lost, and so are the jobs that were waiting or running.
   * - job partly sent on ``m_axis`` when reset starts
     - It is cut off without ``m_axis_tlast``. Its remaining pixels never
       leave.
   * - FULL packet accepted in the first cycles after reset
     - Its BG applies to its own jobs. Pixels outside the volume of any job
       before it would have taken 0, but reset leaves no such job.
   * - input beat offered in the first cycle after ``rst_n`` rises
     - ``s_axis_tready`` rises within 4 cycles after ``rst_n`` rises, and
       the beat is then accepted as the first beat of a packet.

The block has one clock and one reset, so a reset always clears all of it.
The receiver on ``m_axis`` must drop a job that it has partly received when
the block is reset, and must forget every job sent before the reset, since
the block loses them. Reset it with the block, or flush it. The source on
``s_axis`` needs no reset: it need not be reset with the block and may go on
mid-packet, and the rules above let the block recover on the next FULL packet
and tile without any help from it.

Scan
====

In mode ``func``, ``scan_en`` is held at 0. In mode ``shift``, ``scan_en`` is 1,
every clock gate is open, and eight chains shift from ``scan_in[i]`` to
``scan_out[i]`` at 100 MHz. The chains are built from SDFH flip-flops, whose
output is inverted, so a chain inverts its data at every stage.
