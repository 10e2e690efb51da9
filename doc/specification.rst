======================
Latur-SC specification
======================

Design
======

Latur-SC is the oblique-plane scan converter of a 3D ultrasound imaging SoC.
It reslices one plane out of a volume held in beam, elevation and range
coordinates. A plane is described by an origin and two step vectors in
Cartesian space. For every output pixel the block finds the Cartesian
position, maps it to fractional beam, elevation and range indices, reads the
eight surrounding samples from a tile buffer and interpolates them
trilinearly. The chip carries three instances, one for each displayed
orthogonal plane, and this document covers one of them.

The block is hardened as one flat ASAP7 partition with about 50,000 placed
cells and eight ``fakeram_256x64`` SRAM macros. It runs on a single clock at
1.125 GHz (889 ps). Range lines and configuration arrive on a 128-bit
AXI4-Stream, and pixels leave on a 32-bit AXI4-Stream. The ports, the pin
list and the handshake rules are given in the Latur-SC interface
specification.

The main names are listed below. Test scripts, constraints and the sign-off
configuration use them as they stand.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Level, top module
     - ``latur_sc``
   * - Sign-off configuration
     - ``signoff/latur_sc.toml``
   * - Clock (port and SDC clock)
     - ``clk``
   * - Reset
     - ``rst_n``, synchronous, active low
   * - Modes
     - ``func`` (889 ps) and ``shift`` (scan shift, 10 ns)
   * - Lane count
     - parameter ``LANES``, allowed 1 or 2, set to 1 (see Lane count)
   * - Throughput figure
     - ``FIGURE pixels_per_lane_cycle X.XXX``, read by sign-off as
       ``bench_pixels_per_lane_cycle``

Data flow
---------

Work arrives as jobs. A job is one rectangle of output pixels of one plane,
read from one tile of 8 beams by 8 elevations by 128 samples. The plane walker
produces the Cartesian position of each pixel of the job in raster order. At
most one group of ``LANES`` consecutive pixels enters the pipeline each cycle,
and lane k of a group takes the k-th pixel of the group. A group can hold the end of
one row and the start of the next, but never pixels of two jobs. The
geometry mapper of each
lane turns the position into beam, elevation and range indices with 6-bit
fractions. The address stage finds the banks and words of the eight corners,
resolves bank conflicts and stalls the pipeline when it has to. The gather
network reads the banks and steers the corner samples to each lane. The
trilinear interpolator of each lane blends them, and the output packer packs
four pixels a beat.

Meanwhile the tile loader writes the next tile into the free half of the
tile buffer through one write queue per bank. The two halves let a tile load
while the previous tile is read.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 58

   * - Stage
     - Unit
     - Cycles
     - Work
   * - W
     - plane walker
     - 2
     - steps the position by the step vectors, by addition only
   * - M
     - geometry mapper, one per lane
     - about 18
     - reciprocal of depth, two ratios and arctangents, square root of the
       squared distance, indices, inside-volume and in-tile tests
   * - A
     - address stage
     - 1
     - corner banks and words, read reuse, conflicts, forced writes,
       credits, stall, bank address registers, background value
   * - G
     - gather network
     - 4
     - SRAM read, bank output registers, steer stage, corner registers
   * - I
     - trilinear interpolator, one per lane
     - 3
     - range, elevation and beam interpolation, one rounding
   * - O
     - output packer
     - 2
     - pixel queue, packing four pixels a beat, ``m_axis`` register

The mapper's exact depth is the RTL's choice and does not change any result.
The gather network's latency is fixed at four cycles. The bank address
registers load at edge 0. The SRAM reads at edge 1, the bank output
registers take its 512 bits at edge 2, the steer stage takes the two candidate
bytes of each bank for each lane at edge 3, and the interpolator's corner
registers take the eight corner samples of each lane at edge 4.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - Clock
     - 889 ps in ``func``, 10 ns in ``shift``
   * - Setup and hold uncertainty
     - 27 ps and 8 ps
   * - Corners
     - SS at 0.63 V and 100 C with 5% OCV, and hold also at FF
   * - Input delay on ``s_axis``
     - 330 ps
   * - Output delay on ``m_axis``
     - 355 ps
   * - Gather latency
     - at most 4 cycles (the design uses exactly 4)
   * - SLVT cells
     - at most 25% of all cells
   * - Static IR drop
     - 3% per rail, with 5 mW assumed for each SRAM macro
   * - Utilization at RTL freeze
     - 46%, standard cells and macros over the core area
   * - Average throughput on the reference plane set
     - at least 0.75 pixels per cycle per lane

Every output pixel must match the reference model bit for bit. The reference
model is ``model/latur_sc_model.py``.

The sign-off run checks the function, timing, layout and power, and reads
the throughput figure from the workload run. The project's own scripts measure utilization, the SLVT share, gather latency,
clock skew and insertion delay, pin order and sides, and the scan chains.

Stream protocol
===============

A job is a configuration packet, followed by a tile packet unless the job
reuses the tile of the job before it. Configuration beats have
``s_axis_tuser`` high, and tile beats have it low. The value on the first
beat of a packet decides its kind, and every later beat up to and including
the one with ``s_axis_tlast`` belongs to the same packet.

Configuration packet
--------------------

A configuration packet has one of two forms, chosen by the tag in bits
[127:120] of its first beat.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Tag
     - Beats
     - Effect
   * - ``8'hC0``
     - 4
     - FULL: replaces the plane (origin, step vectors, scales, offsets and
       axis lengths) and adds one job
   * - ``8'hCA``
     - 1
     - RECT: adds one job on the current plane

``s_axis_tlast`` is high on the last beat and on no other. Every packet starts
with the header beat below. Reserved bits are ignored.

.. list-table:: Header beat (beat 0)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [127:120]
     - tag
     - ``8'hC0`` or ``8'hCA``
   * - [119:113]
     - reserved
     -
   * - [112]
     - reuse
     - 1 when the job reuses the most recent tile and no tile packet follows
   * - [111:80]
     - reserved
     -
   * - [79:72]
     - TE
     - first elevation of the tile, unsigned
   * - [71:64]
     - TB
     - first beam of the tile, unsigned
   * - [63:48]
     - H
     - rectangle height in rows, unsigned
   * - [47:32]
     - W
     - rectangle width in columns, unsigned
   * - [31:16]
     - R0
     - first row, unsigned
   * - [15:0]
     - C0
     - first column, unsigned

A job with reuse set takes TB and TE from the tile it reuses, and the header's
TB and TE are ignored.

Beats 1 to 3 of a FULL packet carry the plane. Each starts with its own tag
in bits [127:120]. Bits [79:72] of beat 1 carry the background value BG, and
those of beats 2 and 3 are reserved.

.. list-table:: FULL packet, beats 1 to 3
   :header-rows: 1
   :widths: 8 10 10 13 13 10 12 12 12

   * - Beat
     - [127:120]
     - [119:112]
     - [111:96]
     - [95:80]
     - [79:72]
     - [71:48]
     - [47:24]
     - [23:0]
   * - 1
     - ``8'hC1``
     - NB
     - BS
     - BO
     - BG
     - origin z
     - origin y
     - origin x
   * - 2
     - ``8'hC2``
     - NE
     - ES
     - EO
     - reserved
     - U z
     - U y
     - U x
   * - 3
     - ``8'hC3``
     - NR
     - RS
     - RO
     - reserved
     - V z
     - V y
     - V x

.. list-table:: Plane fields
   :header-rows: 1
   :widths: 20 30 50

   * - Field
     - Format
     - Meaning
   * - origin, U, V
     - 24-bit two's complement, 12 fraction bits
     - position of column 0, row 0, and the steps from one column to the
       next (U) and from one row to the next (V), in range-sample pitches
   * - NB, NE, NR
     - 8-bit unsigned
     - beam, elevation and range axis lengths of the volume, NR at most 128
   * - BS, ES
     - u7.9
     - beam and elevation index per radian
   * - RS
     - u4.12
     - range index per unit of distance
   * - BO, EO, RO
     - s9.6
     - index offsets, added after scaling
   * - BG
     - 8-bit unsigned
     - background value, the output of every pixel of the plane that lies
       outside the volume

BG was a reserved field in release 1.0, which ignores it and gives 0 for
every pixel outside the volume. A stream whose BG fields are all 0 gives the
same output on both releases.

Tile packet
-----------

A tile packet has exactly 512 beats, with ``s_axis_tlast`` on beat 511
(counting from 0). It holds 64 range lines (8 beams by 8 elevations) of 128
eight-bit samples, eight beats a line. Beam b and elevation e below are
relative to the tile origin (0 to 7).

The lines are interleaved so that consecutive beats write different bank
pairs. The lines come in sixteen groups of four, and the four lines of a
group differ only in {beam parity, elevation parity}. A group sends beat 0 of
its four lines, then beat 1 of each, and so on. For beat n (0 to 511):

.. code-block:: text

   g = n >> 5               group, 0 to 15
   k = (n >> 2) & 7         beat of the line, 0 to 7
   q = n & 3                line within the group
   b = {g[3:2], q[1]}       beam
   e = {g[1:0], q[0]}       elevation

The beat carries samples 16k to 16k + 15 of line (b, e), sample 16k + j in
bits [8j+7:8j]. The low 64 bits are range word 2k and the high 64 bits are
range word 2k + 1.

Output stream
-------------

Each job's pixels leave in raster order of its rectangle, row R0 first, and
within a row from column C0 to C0 + W - 1. Four pixels make a beat, the first
pixel in bits [7:0]. A beat never holds pixels of two jobs. Jobs leave in the
order in which their configuration packets were accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Value
   * - ``m_axis_tdata``
     - four pixels, bytes that ``m_axis_tkeep`` marks invalid are 0
   * - ``m_axis_tkeep``
     - ``4'b1111``, except on a job's last beat, where it marks the valid
       bytes from the low byte up (W x H mod 4 = 1, 2, 3 gives ``4'b0001``,
       ``4'b0011``, ``4'b0111``)
   * - ``m_axis_tlast``
     - high on the job's last beat only
   * - ``m_axis_tuser``
     - high on the job's last beat when a pixel of the job lay inside the
       volume but outside the job's tile, or the job's tile is in error, and
       low on every other beat

A job of W x H pixels gives ceil(W x H / 4) beats. A job with W = 0 or H = 0
gives none.

Jobs and tiles
==============

Job queue
---------

Every accepted configuration packet that is not discarded adds one job record
to a job queue of 32 entries, except a FULL packet with reuse set while no
tile is held, which loads the plane and adds no job. The queue is sized so that the rectangles of one
tile, queued ahead of the next tile's configuration, cover the 513-cycle load
of the next tile. While the queue is full, the next configuration packet is
held in the input register. Beyond the 32 records, a few more configuration
packets are accepted before ``s_axis_tready`` falls (the job whose first
position is being computed, the job ready to start, and the beats in the
input register), and their number is free. Which beat of a FULL packet waits
is free.

A FULL packet changes the geometry registers that every lane uses, so its
header beat is also held in the input register until every earlier job has
issued its last group at stage A and the walker and mappers hold no pixel. The first job of a plane
therefore starts after a short gap.

Pixels of earlier jobs may still be in the address stage's issue registers,
the gather network, the interpolators or the pixel queue when the FULL packet
is accepted. The background register is loaded only by beat 1 of a FULL
packet whose header passed this hold, so no group of an earlier job is then
at or before stage A. An issue register takes the background value in every
cycle, and the gather network carries it beside the groups to the corner
registers, where a pixel outside the volume gets the value and a pixel inside
the volume but outside the tile gets 0. A FULL packet therefore never changes
a pixel of an earlier plane, however long the output stream is held.

Tiles and halves
----------------

Each half of the tile buffer holds one tile. The tiles of non-reuse jobs are
numbered from 0 after reset, and tile n goes into half n mod 2. A job with
reuse set reads the half of the most recent tile.

A half is owned from the moment its tile's first beat is accepted until it is
released. A half is released when both of these hold:

* a newer configuration without reuse has been accepted, so no later job can
  refer to the tile again, and
* every job of the tile has issued its last group at stage A.

The first beat of a tile packet is held in the input register until its half
has been released. A tile is therefore never written into a half that a job
still reads, and the half is never freed while a job that reuses it may still
arrive.

Job start and end
-----------------

A job starts when its tile is complete, its first position has been
computed and the previous job has issued its last group at stage A. A tile is
complete when all its beats have been accepted and no word of its half is
left in the write queues. Jobs that reuse a tile find it complete already.
The next job's first position takes 9 cycles to compute and is computed while
the current job runs, so back-to-back jobs issue without a bubble when each
has at least 9 groups. A job of fewer groups, W = 0 or H = 0 included, still
takes 9 cycles.

The pixel at column c and row r of the plane has the position

.. code-block:: text

   P(c, r) = origin + c * U + r * V      (modulo 2^24, each coordinate)

exactly, where c and r are the unsigned column and row numbers. The walker
reaches it by addition alone and gives the same bits.

A job ends when its last group issues at stage A, whether or not that group
reads a bank. A last group that issues over several cycles ends the job when
the lane that holds the job's last pixel issues, which is its last lane. The last group of a job can be partial, and groups never span
two jobs. A job with W = 0 or H = 0 issues no group and ends as soon as it
starts. Its tile, if it brings one, is still loaded and consumed.

Geometry mapping
================

Every operation below is on integers. A right shift of a signed value is
arithmetic (rounds toward minus infinity), and a right shift of an unsigned
value is logical. No other rounding is made.

Positions and signs
-------------------

The mapper takes the position X, Y, Z of a pixel, each 24-bit two's complement
with value X / 4096.

.. code-block:: text

   ax = |X|, ay = |Y|, az = |Z|         24-bit unsigned
   sx, sy = sign bits of X and Y
   near = ax < 2^22 and ay < 2^22 and az < 2^22
   zpos = Z > 0

The results of the steps below are used only when ``zpos`` and ``near`` both
hold.

Reciprocal of depth
-------------------

One table look-up and one Newton step give y1, with y1 / 2^18 close to 1 / m.

.. code-block:: text

   p   = floor(log2(az))                0 to 21
   MZ  = az << (22 - p)                 23 bits, bit 22 set, m = MZ / 2^22
   i   = MZ[21:15]
   y0  = RECIP_SEED[i]                  u0.16
   m17 = MZ >> 6                        17 bits
   e18 = (m17 * y0) >> 15
   d   = 2^18 - e18                     18 bits
   y1  = (y0 * d) >> 15                 18 bits

Ratios and arctangents
----------------------

.. code-block:: text

   TX    = (ax * y1) >> (p + 2)         TX / 2^16 = |x / z|
   overx = TX >= 2^17
   i     = TX[16:10]
   f     = TX[9:0]
   A     = ATAN_BASE[i] + ((ATAN_DELTA[i] * f) >> 10)     17 bits
   angle_x = sx ? -A : A                18-bit signed, radians x 2^16

TY, ``overy`` and ``angle_y`` follow in the same way from ay and sy.

Range by square root
--------------------

.. code-block:: text

   qx = ax >> 4, qy = ay >> 4, qz = az >> 4     18 bits each
   S  = qx^2 + qy^2 + qz^2                      38 bits, S / 2^16 = x^2 + y^2 + z^2

When S is 0, r1 = 0 and k = 0. Otherwise one table look-up and one Newton
step give r1.

.. code-block:: text

   L    = floor(log2(S))
   k    = L >> 1                                0 to 18
   MS   = S << (38 - 2k)                        40 bits, in [2^38, 2^40)
   j    = MS[39:33]                             32 to 127
   m18  = MS >> 22
   res  = (m18 << 16) - SQRT_SEED[j]^2          signed
   corr = (res * SQRT_HALF_RECIP[j]) >>> 30
   r1   = (SQRT_SEED[j] << 2) + corr            19 bits

The distance is r1 / 2^18 x 2^(k - 8).

Indices
-------

The indices carry 6 fraction bits.

.. code-block:: text

   BI = ((angle_x * BS) >>> 19) + BO
   EI = ((angle_y * ES) >>> 19) + EO
   RI = ((r1 * RS) >> (32 - k)) + RO

Inside the volume
-----------------

A pixel is inside the volume when all of these hold:

.. code-block:: text

   zpos and near and not overx and not overy
   0 <= BI < (NB - 1) * 64
   0 <= EI < (NE - 1) * 64
   0 <= RI < (NR - 1) * 64

NB, NE and NR are the axis lengths of the current plane's FULL packet, taken
as unsigned. With a length below 2, no pixel is inside. The upper bounds keep
the far corner of the pixel's cell inside the volume, so a pixel at index
62.98 of a 64-beam axis is inside and one at 63.0 is not. The test on Z keeps
a pixel behind the apex from showing the mirrored point in front of it,
because the ratios and the distance alone do not carry the sign of z.

The cell and the fractions are

.. code-block:: text

   b = BI >> 6, fb = BI[5:0]
   e = EI >> 6, fe = EI[5:0]
   r = RI >> 6, fr = RI[5:0]

A pixel inside the volume is in the job's tile when 0 <= b - TB <= 6 and
0 <= e - TE <= 6. The range is always in the tile, because every tile holds
the whole range line.

The outputs of the pixels that read no bank are given below. Such a pixel
takes the background value BG of its job's plane when it lies outside the
volume, whether or not the job's tile is in error, and 0 when it lies inside
the volume but outside the tile.

.. list-table::
   :header-rows: 1
   :widths: 35 15 20 30

   * - Pixel
     - Output
     - Bank reads
     - ``m_axis_tuser``
   * - inside the volume and in the tile
     - interpolated
     - its corners
     - unchanged
   * - outside the volume
     - BG of the job's plane
     - none
     - unchanged
   * - inside the volume, not in the tile
     - 0
     - none
     - set on the job's last beat

Tables
------

``model/tables.py`` generates the tables and writes them into the RTL's ROM
modules, so that the model and the RTL read the same values. Do not edit the
ROM modules by hand. The contents follow from these formulas, where
round(v) = floor(v + 0.5).

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 50

   * - Table
     - Index
     - Bits
     - Entry
   * - RECIP_SEED
     - i = 0 to 127
     - 16
     - round(2^16 / (1 + (i + 0.5) / 128))
   * - ATAN_BASE
     - i = 0 to 127
     - 17
     - round(atan(i / 64) x 2^16)
   * - ATAN_DELTA
     - i = 0 to 127
     - 11
     - round(atan((i + 1) / 64) x 2^16) - ATAN_BASE[i]
   * - SQRT_SEED
     - j = 32 to 127
     - 17
     - round(sqrt((j + 0.5) / 32) x 2^16)
   * - SQRT_HALF_RECIP
     - j = 32 to 127
     - 16
     - round(2^32 / (2 x SQRT_SEED[j]))

Since TX is below 2^17 whenever its result is used, the arctangent index never
exceeds 127.

Interpolation
=============

The eight corners of a pixel inside its tile are

.. code-block:: text

   s[db][de][dr] = sample at beam b - TB + db, elevation e - TE + de,
                   range r + dr, of the job's tile     (db, de, dr = 0 or 1)

The interpolator blends them in full precision and rounds once.

.. code-block:: text

   v[db][de] = s[db][de][0] * (64 - fr) + s[db][de][1] * fr     14 bits
   w[db]     = v[db][0] * (64 - fe) + v[db][1] * fe             20 bits
   u         = w[0] * (64 - fb) + w[1] * fb                     26 bits
   pixel     = (u + 2^17) >> 18                                 8 bits

The final step rounds half up, and the result never exceeds 255.

Tile buffer
===========

The tile buffer is eight ``fakeram_256x64`` macros, one bank each, behind
the wrapper ``latur_sc_sram``. Each word holds eight samples of one range
line, sample s[2:0] of the word in bits [8 s[2:0] + 7 : 8 s[2:0]].

Bank map
--------

Sample s of line (b, e) in half h lies at

.. code-block:: text

   range word = s[6:3]
   bank       = {b[0], e[0], s[3]}
   address    = {h, b[2:1], e[2:1], s[6:4]}
   byte       = s[2:0]

Each half holds 128 words of every bank. The eight corners of a cell always
fall in eight different banks. A cell with r[2:0] below 7 takes both range
corners from one word, so it needs four banks. A cell with r[2:0] = 7 crosses
a range-word boundary and needs all eight.

Tile beat n of the packet writes the two banks {b[0], e[0], 0} and
{b[0], e[0], 1} at the address {h, b[2:1], e[2:1], k}, the low 64 bits into
the first and the high 64 bits into the second.

SRAM model
----------

The platform's simulation model of ``fakeram_256x64`` ORs a write into the
old word. The project's own model, ``sim/fakeram_256x64.v``, overwrites, and
the benches and the sign-off simulations use it. Both models give an unknown
``rd_out`` after a cycle with the enable low and the old word after a write.
A bank output register therefore loads only in the cycle after a read of its
bank.

Address stage
=============

The address stage works on one group each cycle. It decides in that cycle
which lanes issue, and the stall acts in the same cycle.

Bank requests and read reuse
----------------------------

A lane with a pixel inside its tile requests the banks of its corners. Other
lanes request no bank. Each bank keeps the address of its last read. When
every issuing lane that needs a bank needs the word at that address, the bank
is not read and its output register is used as it stands. The last read
addresses are not used for the first group of a job, and they restart from
that group's reads, because the next tile in the same half has the same
addresses.

Conflicts
---------

Two lanes that need the same word of a bank share one read. Two lanes that
need different words of one bank conflict. The group then issues its longest
prefix of lanes in which no two lanes conflict and no lane needs a read of a
bank under a forced write. The remaining lanes wait, and the rule
is applied again in the next cycle to the lanes that remain. Pixel order is
kept.

Write queues and forced writes
------------------------------

Each bank has a write queue of four words, each with its address and 64 bits
of data. A beat of a tile packet pushes one word into each bank of its pair.
A tile beat is held in the input register while a queue that it needs is
full.

Reads win over writes. A queued word is written in any cycle in which its bank
is not read. When a bank's queue is full, the next cycle is a forced write for
that bank and for every other bank with a queued word. A lane that needs a
read of one of those banks then waits. A lane whose word is held by read
reuse needs no bank access and does not wait.

A write only goes to a half that no started job reads, so a read and a queued
write never meet on one word.

Stall and skid buffer
---------------------

The stall holds the mapper output registers of every lane in the cycle of
detection, and the bank address registers take their next address from the
same decision: the read address of each bank that the issued lanes need, else
the address of the bank's queued write word. The mapper's inner stages and the walker
advance on a registered copy of the stall, one cycle later. A two-entry skid
buffer at each mapper output takes the group in flight. This keeps the
same-cycle stall down to a few hundred registers.

Credits
-------

The output packer has a pixel queue of 32 pixels. A group issues at stage A
only when the queue has room for a whole group and for every pixel already
issued and not yet in the queue. ``m_axis_tready`` low therefore stops issue
at stage A before any pixel could be lost, and the stall spreads back from
there.

Malformed packets
=================

The block never stops on a malformed packet. It drops what it cannot use and
goes on with the next packet. A discarded packet is consumed through the beat
that carries ``s_axis_tlast``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - configuration with an unknown tag on its first beat
     - discarded, the plane is unchanged
   * - FULL packet with a wrong tag on beat 1, 2 or 3
     - discarded, no valid plane is left
   * - configuration with ``s_axis_tlast`` on a beat other than its last
     - ends at that beat and is discarded, and a FULL packet leaves no valid
       plane
   * - configuration without ``s_axis_tlast`` on its last beat
     - discarded through the next beat with ``s_axis_tlast``, and a FULL
       packet leaves no valid plane
   * - RECT when no valid plane is held
     - discarded
   * - RECT with reuse set when no valid tile is held
     - discarded
   * - FULL packet with reuse set when no valid tile is held
     - the plane is loaded, and no job is added
   * - configuration while a tile packet is awaited
     - discarded at once without waiting, whatever its later beats hold. The
       plane stays as it was, and the tile is still awaited.
   * - tile packet that no job awaits
     - discarded
   * - tile packet with ``s_axis_tlast`` before beat 511
     - the tile is complete at that beat and in error
   * - tile packet without ``s_axis_tlast`` on beat 511
     - the tile is complete at beat 511 and in error, and the beats after it
       are discarded through the next ``s_axis_tlast``
   * - rectangle with W = 0 or H = 0
     - not malformed, a job without output, and its tile is consumed

A discarded packet adds no job and leaves the job queue and the tiles as they
were. A job whose tile is in error raises
``m_axis_tuser`` on its last beat, and so does every job that reuses that
tile. The words of a short tile that were not written keep their earlier
contents, which are those of the tile two before it in the same half, or
unknown after power-up. Such a job's pixels are defined only when that earlier
tile is known.

A configuration packet can never be mistaken for another, because its beats
1 to 3 carry tags that are not valid first-beat tags.

Reset
=====

The block has one clock and one reset. ``rst_n`` is synchronous and active
low. It is registered once or twice before it drives the internal reset of
every control register. The internal reset also opens every clock gate, so
that gated registers see it.

Hold ``rst_n`` low for at least 8 consecutive rising edges of ``clk``. This
covers the reset pipeline of up to two registers, the clock gate opening one
edge later, and one reset edge at every register, with margin.

In every cycle in which ``rst_n`` is low, ``s_axis_tready`` and
``m_axis_tvalid`` are low, from the first cycle on, because ``rst_n`` is ANDed
into both after their registers. No transfer completes on either stream
during reset. After reset the block is in this state:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - plane
     - none valid
   * - background value
     - 0, which no pixel shows, because a FULL packet loads the value again
       before any job runs
   * - tile
     - none valid, the next tile goes into half 0
   * - halves
     - both free
   * - job queue, write queues, pixel queue
     - empty
   * - walker, mappers, gather, interpolators
     - no valid pixel
   * - read reuse
     - cleared
   * - input stream
     - at the start of a packet
   * - output stream
     - at the start of a job

SRAM contents and data registers are not reset, except the background value,
which is reset to 0. A job that was partly sent on
``m_axis`` is cut off without ``m_axis_tlast``. The first beat accepted after
reset is taken as the first beat of a packet. A job after reset needs a plane
from a FULL packet and a tile brought by a configuration without reuse, both
accepted after the reset. Until then, configurations are discarded by the
rules above, and so are the remaining beats of an interrupted packet. In the
usual case, the first job after reset is that of the next FULL packet without
reuse.

Clocks, scan and clock gating
=============================

``clk`` is the only functional clock, and configuration rides the data stream.
Scan shift runs at 100 MHz in mode ``shift``.

Every lane (its mapper and interpolator) and the tile loader sit behind an
integrated clock gate ``ICGx1_ASAP7_75t_R`` in the wrapper
``latur_sc_clock_gate``. Its test enable is ``scan_en``, and its enable is
forced on during reset.

The background value adds the registers below. None of them is behind a
clock gate, and each is a scan flop on one of the chains.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Register
     - Bits
     - Loaded
     - Reset
   * - ``background``, configuration decoder
     - 8
     - from beat 1 of an accepted FULL packet
     - to 0
   * - ``issue_background``, address stage
     - 8
     - every cycle, at edge 0
     - none
   * - ``read_background``, ``bank_background``, ``steer_background``,
       gather network
     - 8 each
     - every cycle, at edges 1, 2 and 3
     - none
   * - outside flag of each lane, in the skid, group and issue registers of
       the address stage and in the gather network's lane registers
     - 1 each
     - with the lane's other fields
     - none

The corner registers keep their place. Each takes the bank byte of a pixel in
its tile, BG for a pixel outside the volume and 0 otherwise.

Full scan uses SDFH flip-flops. Their output is inverted, so the chains
invert. The flow stitches them by location into eight balanced chains from
``scan_in[7:0]`` to ``scan_out[7:0]``. In the RTL, ``scan_out`` is tied low so
that the RTL, the netlist and the LEF have the same ports.

The macro's 50 ps hold time at every corner, with derates and uncertainty,
would need one or two hold buffers on each of the 592 SRAM input pins. The
clock tree therefore clocks the SRAM clock pins about 40 ps early. The read
path has about 580 ps of slack to give. Both figures are estimates, because
the macro has only a typical timing view.

Floorplan
=========

Outline
-------

The outline is a rectangle with an aspect ratio of 1.4 and its long edge
south, facing the volume-interface block. Utilization is the area of the
standard cells and the macros over the core area. The planned size gives

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Estimate
   * - Standard cells
     - 50,000 x 0.13 um² = 6,500 um²
   * - Macros
     - 8 x 16.72 um x 42.0 um = 5,618 um²
   * - Core at 46% utilization
     - 12,118 um² / 0.46 = 26,300 um²
   * - Core outline at 1.4:1
     - sqrt(26,300 x 1.4) = 192 um wide, 137 um tall

The outline is fixed at RTL freeze from the measured area and stays fixed from
then on.

Macro placement
---------------

The macros stay upright (R0 and MY). Turned by 90 degrees, their pins would
line up on one M4 track and their M4 supply stripes would run parallel to the
M5 straps. They form face-to-face pairs, an MY macro with its pins facing east
and an R0 macro with its pins facing west, across a vertical pin channel of
about 14 um. The two banks of a pair differ only in range-word parity, so one
tile beat writes one channel.

Four pairs sit in a 2 x 2 block at the die centre, with a horizontal centre
band of about 20 um between the south and north pairs. A pair is
16.72 + 14 + 16.72 = 47.4 um wide, so two pairs side by side, with a gap of
about 10 um, take about 105 um. Two macros and the centre band take
2 x 42 + 20 = 104 um in height. This leaves flanks of about
(192 - 105) / 2 = 43 um on each side.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - pin channels
     - bank output registers of the two banks, write data and address
       registers
   * - centre band
     - steer stage, corner registers, conflict logic, bank address
       registers, where the 512 read bits converge, and the interpolators at
       its east end
   * - south band
     - input register, configuration decoder and tile loader under the
       input data pins, output packer under the output pins
   * - east and west flanks
     - one lane's mapper each
   * - north of the macro block
     - plane walker

The write bus enters the south pin channels from their open ends. The gather
network's cells and nets carry the prefix ``u_gather``, so that a script can
find them in the routed database.

Power grid and routing layers
-----------------------------

The block's own grid uses M1 rails, M5 and M6 straps and M7 supply pins. The
M5 straps over a macro cross its horizontal M4 stripes away from the pin
channels. Signals route on M1 to M7. M8 and M9 belong to the chip's grid.

The static drop limit of 3% per rail covers both levels. The block's grid is
designed for 2% when it is fed where the chip's M8 straps cross the M7 pins,
and 1% remains for the chip's straps. The Latur-SC integration notes state the
assumed M8 pitch.

Throughput
==========

Peak throughput is ``LANES`` pixels a cycle. The losses are lane conflicts,
forced write cycles, tiles whose pixels take fewer cycles than the next
tile's load, and jobs of fewer than 9 groups, each of which takes 9 cycles
(section Job start and end). The tables of section Budget leave that last
loss out. In the workload run the measured figures equal their bounds:
0.968 pixels per lane cycle at one lane (sign-off bench) and 0.810 at two
lanes (``scripts/two_lane_bench.sh``), both in the release run of commit
``10a66b7``.

With the interleaved line order and four-word queues, about 125
forced write cycles a tile are expected when the lanes stay in one range-word
parity, and fewer with read reuse.

A tile costs at least 513 input beats with its configuration. Its jobs
together must therefore hold at least ``LANES`` x 513 pixels to hide the next
load, and the first load of a stream is never hidden. The constant-depth plane
at mid range has the smallest tiles, about a thousand pixels each, so three
lanes would be bound by the load below 0.75 pixels per lane cycle. ``LANES``
is limited to 1 or 2 for this reason.

Lane count
----------

The lane count sets the size of the block. Trial synthesis of the full RTL at
the slow corner gave 137,849 cells at two lanes and 88,585 cells at one lane,
of which 10,858 are flip-flops. One lane comes nearest the planned 50,000
cells, so ``LANES`` is 1. A mapper is about 29,000 cells and the job queue
about 10,000, so the planned size of 50,000 cells does not hold for this
function. The corrected planned size is about 90,000 synthesized cells and
100,000 placed cells. With one lane there are no lane conflicts, and the
throughput loss comes from tile loads and forced writes alone.

Reference plane set
-------------------

The reference plane set is fixed here and is not changed after RTL freeze.
``model/reference_set.py`` builds it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Volume
     - 64 beams x 64 elevations x 128 samples over a 60 x 60 degree sector,
       range 0 at the apex
   * - Position unit
     - one range-sample pitch
   * - Beam and elevation index
     - 0 at -30 degrees and 63 at +30 degrees, BS = ES =
       round(63 / (pi / 3) x 512), BO = EO = 31.5 x 64
   * - Range index
     - RS = 4096, RO = 0
   * - Pixel pitch
     - one quarter of the range-sample pitch (U and V of length 0.25)
   * - Tiles
     - TB and TE at multiples of 7, so every cell lies in one tile

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 22 12

   * - Plane
     - Origin
     - U
     - V
     - Pixels
   * - azimuth-range (y = 0)
     - (-64, 0, 0)
     - (0.25, 0, 0)
     - (0, 0, 0.25)
     - 512 x 512
   * - elevation-range (x = 0)
     - (0, -64, 0)
     - (0, 0.25, 0)
     - (0, 0, 0.25)
     - 512 x 512
   * - constant depth (z = 64)
     - (-37, -37, 64)
     - (0.25, 0, 0)
     - (0, 0.25, 0)
     - 296 x 296
   * - tilted 30 degrees about the x axis
     - (-56, -32 c, 64 - 32 s)
     - (0.25, 0, 0)
     - (0, 0.25 c, 0.25 s)
     - 448 x 384
   * - tilted 30 degrees about the y axis
     - (-32 c, -56, 64 - 32 s)
     - (0.25 c, 0, 0.25 s)
     - (0, 0.25, 0)
     - 384 x 448

Positions are in range-sample pitches, with c = cos 30 degrees and
s = sin 30 degrees, and each component is rounded to the nearest 1/4096. The
samples of the reference volume are range bands and a bright sphere under
pseudo-random noise, so that a wrong corner shows in the pixel.

The job generator cuts each plane into rectangles that never overlap, so each
displayed pixel is written once. It sends all rectangles of one tile in a
row. The first is FULL (for the first job of a plane) or RECT without reuse,
followed by the tile packet, and the rest are RECT with reuse.

Measurement
-----------

``pixels_per_lane_cycle`` is the count of all output pixels, divided by
``LANES``, divided by the cycles from the first input beat to the last output
beat. The input is offered every cycle and ``m_axis_tready`` is held high. It
must reach 0.75. The workload run may render a stated window of each plane,
at the same pitch and with at least 50 jobs in all.

Budget
------

The tables below are printed by ``model/budget.py`` from the job generator.
They bound each plane's throughput by the tile loads, with the input offered
every cycle and the output never held. The schedule behind them follows the
job queue, half and FULL packet rules above, with estimated pipeline
latencies. The bench windows are the parts of the planes that the workload
run renders, all in one stream. The tables with lane conflicts add the cycles
that the longest conflict-free prefix rule loses. No table counts forced
writes, so the margin over 0.75 that remains at two lanes must cover them.

.. table:: Full reference planes

   +-------------------+---------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | Plane             | Window              | Tiles | Jobs | Pixels | Pixels a tile (min / mean / max) | Configuration beats | Bound, 1 lane | Bound, 2 lanes | Bound, 3 lanes |
   +===================+=====================+=======+======+========+==================================+=====================+===============+================+================+
   | azimuth_range     | 512 x 512 at (0, 0) | 9     | 1651 | 262144 | 16034 / 29127 / 71821            | 1654                | 0.998         | 0.994          | 0.989          |
   +-------------------+---------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | elevation_range   | 512 x 512 at (0, 0) | 9     | 1651 | 262144 | 16034 / 29127 / 71821            | 1654                | 0.998         | 0.994          | 0.989          |
   +-------------------+---------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | constant_depth    | 296 x 296 at (0, 0) | 81    | 82   | 87616  | 841 / 1082 / 1702                | 85                  | 0.994         | 0.957          | 0.693          |
   +-------------------+---------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | oblique_elevation | 448 x 384 at (0, 0) | 81    | 762  | 172032 | 598 / 2124 / 5867                | 765                 | 0.997         | 0.949          | 0.854          |
   +-------------------+---------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | oblique_azimuth   | 384 x 448 at (0, 0) | 81    | 827  | 172032 | 598 / 2124 / 14211               | 830                 | 0.997         | 0.945          | 0.841          |
   +-------------------+---------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+

.. table:: Bench windows

   +-------------------+-------------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | Plane             | Window                  | Tiles | Jobs | Pixels | Pixels a tile (min / mean / max) | Configuration beats | Bound, 1 lane | Bound, 2 lanes | Bound, 3 lanes |
   +===================+=========================+=======+======+========+==================================+=====================+===============+================+================+
   | azimuth_range     | 448 x 40 at (32, 344)   | 9     | 143  | 17920  | 1698 / 1991 / 2707               | 146                 | 0.970         | 0.940          | 0.910          |
   +-------------------+-------------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | elevation_range   | 288 x 40 at (112, 200)  | 9     | 147  | 11520  | 1020 / 1280 / 1991               | 150                 | 0.954         | 0.905          | 0.690          |
   +-------------------+-------------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | constant_depth    | 156 x 122 at (38, 72)   | 20    | 20   | 19032  | 841 / 952 / 1054                 | 23                  | 0.972         | 0.873          | 0.597          |
   +-------------------+-------------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | oblique_elevation | 150 x 112 at (148, 186) | 10    | 59   | 16800  | 1021 / 1680 / 2415               | 62                  | 0.968         | 0.936          | 0.850          |
   +-------------------+-------------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+
   | oblique_azimuth   | 112 x 150 at (186, 148) | 10    | 62   | 16800  | 1021 / 1680 / 2415               | 65                  | 0.968         | 0.935          | 0.849          |
   +-------------------+-------------------------+-------+------+--------+----------------------------------+---------------------+---------------+----------------+----------------+

.. table:: Workload run (all windows in one stream, 431 jobs, 82072 pixels)

   +-------+--------+-------+
   | Lanes | Cycles | Bound |
   +=======+========+=======+
   | 1     | 84787  | 0.968 |
   +-------+--------+-------+
   | 2     | 44712  | 0.918 |
   +-------+--------+-------+
   | 3     | 35896  | 0.762 |
   +-------+--------+-------+

.. table:: Bench windows with lane conflicts

   +-------------------+-------------------------+--------------------------+-------------------------------+--------------------------+-------------------------------+
   | Plane             | Window                  | Conflict cycles, 2 lanes | Bound with conflicts, 2 lanes | Conflict cycles, 3 lanes | Bound with conflicts, 3 lanes |
   +===================+=========================+==========================+===============================+==========================+===============================+
   | azimuth_range     | 448 x 40 at (32, 344)   | 1144 (12.7%)             | 0.840                         | 1507 (25.1%)             | 0.740                         |
   +-------------------+-------------------------+--------------------------+-------------------------------+--------------------------+-------------------------------+
   | elevation_range   | 288 x 40 at (112, 200)  | 1060 (18.3%)             | 0.780                         | 1586 (41.0%)             | 0.637                         |
   +-------------------+-------------------------+--------------------------+-------------------------------+--------------------------+-------------------------------+
   | constant_depth    | 156 x 122 at (38, 72)   | 2066 (21.7%)             | 0.783                         | 2828 (44.5%)             | 0.588                         |
   +-------------------+-------------------------+--------------------------+-------------------------------+--------------------------+-------------------------------+
   | oblique_elevation | 150 x 112 at (148, 186) | 1585 (18.9%)             | 0.797                         | 2110 (37.6%)             | 0.673                         |
   +-------------------+-------------------------+--------------------------+-------------------------------+--------------------------+-------------------------------+
   | oblique_azimuth   | 112 x 150 at (186, 148) | 970 (11.5%)              | 0.845                         | 1569 (27.9%)             | 0.713                         |
   +-------------------+-------------------------+--------------------------+-------------------------------+--------------------------+-------------------------------+

.. table:: Workload run with lane conflicts

   +-------+-----------------+--------+-------+
   | Lanes | Conflict cycles | Cycles | Bound |
   +=======+=================+========+=======+
   | 1     | 0               | 84787  | 0.968 |
   +-------+-----------------+--------+-------+
   | 2     | 6825            | 50659  | 0.810 |
   +-------+-----------------+--------+-------+
   | 3     | 9600            | 41010  | 0.667 |
   +-------+-----------------+--------+-------+

.. list-table:: Tiles of the full planes with fewer than LANES x 513 pixels
   :header-rows: 1

   * - Plane
     - 1 lane
     - 2 lanes
     - 3 lanes
   * - azimuth_range
     - 0
     - 0
     - 0
   * - elevation_range
     - 0
     - 0
     - 0
   * - constant_depth
     - 0
     - 29
     - 80
   * - oblique_elevation
     - 0
     - 29
     - 42
   * - oblique_azimuth
     - 0
     - 31
     - 48
