======================
Latur-SC design review
======================

The plan was reviewed before any design work, from the requirements and the
plan alone, in three passes. One pass worked through ordinary operation, one
through limits, errors and mode changes, and one recomputed the budgets. Its
findings are R1 to R16. A second review of the plan later worked five more
cases through it, S1 to S5. Every finding below has a failing case, and the
plan was changed as the fix column says.

The last column names the test or run that covers each finding. Bench runs
are named by their arguments, such as ``case=edges``. A status of "planned" means
that the test or run does not exist yet or has not been run on the design.
A status that names a commit gives the run that showed it.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - Every job paid a full 512-beat tile load. Near the apex of the
       azimuth-range plane, jobs of a few tens of pixels cost 516 cycles each,
       and two lanes reached about 0.57 pixels per lane cycle.
     - serious
     - A reuse flag lets a job read the tile of the job before it, and the job
       generator sends all rectangles of one tile in a row. A range window in
       the tile packet was not taken, because the 8 x 8 x 128 tile is the
       requirement's.
     - ``case=workload`` printing ``pixels_per_lane_cycle`` (at least 0.75),
       and the budget table of the specification
     - passes: 0.968 in ``case=workload`` (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``)
   * - R2
     - The platform's SRAM model ORs a write into the old word and gives an
       unknown output after an idle cycle. The third job, back in the first
       half, reads tile 1 OR tile 3, and a bank output register loaded every
       cycle loses the word that read reuse needs.
     - serious
     - The project's own SRAM model overwrites, and a bank output register
       loads only in the cycle after a read of its bank.
     - ``case=halves`` on the RTL and on both netlists, and the RTL assertion
       on bank output register loads
     - passes on the RTL (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``), and on the
       synthesized and the routed netlist (sign-off gatesim, whole sign-off run of the fresh rebuild of commit ``471dee6``)
   * - R3
     - With the lines of a tile sent one after another, all eight beats of a
       line go to one bank pair, and forced writes reach about 319 a tile
       instead of 128.
     - minor
     - The tile packet interleaves four lines of different beam and elevation
       parity, beat by beat, for about 125 forced write cycles a tile.
     - the forced write probe on ``case=workload`` and ``case=edges``
     - measured: 0 forced write cycles a tile in ``case=workload`` at one lane, 119 and 121 on the overlapped tiles of ``case=edges`` (probe script)
   * - R4
     - With ``m_axis_tready`` low, the running job stops, the next tile fills
       the other half, and the tile after it is written into the half that is
       still being read.
     - serious
     - The first beat of a tile packet waits until its half is released.
     - ``case=halves`` with long output back-pressure, checked bit for bit
     - passes (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``)
   * - R5
     - A job whose pixels all lie outside the volume reads nothing, so a half
       released at its last read is never released. A zero-width job never
       lets the next job start.
     - serious
     - A job ends when its last group issues at stage A. A rectangle of zero
       width or height gives no output beat and still consumes its tile.
     - ``case=edges``, with jobs wholly outside the volume and zero-size
       rectangles between normal jobs
     - passes (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``)
   * - R6
     - With a synchronous reset, ``s_axis_tready`` and ``m_axis_tvalid`` are
       still high from their registers in the first cycle of reset, so a beat
       changes hands and is lost.
     - serious
     - ``rst_n`` is ANDed into both after their registers, and the
       port-to-port path is timed with both port budgets.
     - The reset runs (``reset=mid``, ``reset=held_in``, ``reset=held_out``)
       with the assertion that no handshake completes while ``rst_n`` is low,
       and the path in sign-off timing
     - bench and sign-off timing pass, setup met at SS (whole sign-off run of the fresh rebuild of commit ``471dee6``)
   * - R7
     - A tile of about 800 pixels keeps two lanes busy for only 400 of its 513
       load cycles, and the first load is never hidden, so a short window
       measured 0.74.
     - serious
     - A tile's jobs must hold at least ``LANES`` x 513 pixels to hide the
       next load. The specification derives the budget from the job
       generator, and the workload holds at least 50 jobs.
     - as R1
     - passes, as R1
   * - R8
     - A pixel at range index 127 or beam 63 was inside the volume but needs
       sample 128 or beam 64, so it read as 0 and raised ``m_axis_tuser`` on
       an ordinary job.
     - minor
     - A pixel is inside only when every index is below the axis length minus
       one.
     - ``case=edges`` at indices 62.98, 63.0 and 127.0, and the mapper unit
       test
     - passes (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``, and mapper unit test, commit ``c060117``)
   * - R9
     - Turned by 90 degrees, the macro's 139 signal pins line up on one M4
       track, each M5 strap across the pin edge removes a pin, and the M4
       supply stripes run parallel to the M5 straps.
     - serious
     - The macros stay upright in face-to-face pairs across 14 um pin
       channels, four pairs in a 2 x 2 block at the die centre.
     - Trial floorplan with global routing of the macro nets and no overflow
       in the pin channels, and the floorplan check holding orientations to
       R0 and MY
     - global routing with no overflow (commit ``f048854``), detailed routing with no violation and sign-off routing passing (whole sign-off run of the fresh rebuild of commit ``471dee6``); floorplan check passes
   * - R10
     - Fed at the chip's M8 crossings, the block's own drop could use the
       whole 3%, and the chip's straps add to it.
     - serious
     - The limit stays at 3%. The grid is designed for 2% at the modelled
       feed points, and the integration notes state the split and the M8
       pitch.
     - Sign-off ``ir`` with the sources at the M8 crossings
     - sign-off ``ir`` at the modelled M8 crossings: 1.52% at SS and 1.56% at FF (whole sign-off run of the fresh rebuild of commit ``471dee6`` and its FF run; ``runs/ir_corners.rst``)
   * - R11
     - The macro's 50 ps hold time at every corner leaves each of the 592
       SRAM inputs 22 to 30 ps short at FF, which needs 600 to 1,200 hold
       buffers in the pin channels.
     - minor
     - The SRAM clock pins are clocked about 40 ps early. The read path has
       about 580 ps of slack.
     - Hold at FF in sign-off timing, and the hold buffer count in the run
       record
     - sign-off hold at FF +8.1 ps (whole sign-off run of the fresh rebuild of commit ``471dee6``); 2,797 hold buffers in all at commit ``f048854``
   * - R12
     - Turned macros in rows of four took 4 x 42 + 24 = 192 um, the whole core
       width, and utilization counted over the area left by the macros gave a
       core too narrow for them.
     - minor
     - Utilization is standard cells and macros over the core area. The
       upright 2 x 2 block leaves flanks of about 43 um.
     - Floorplan check computing utilization by that definition
     - passes (floorplan check at placement)
   * - R13
     - The azimuth-range plane needs about 2,000 row strips. With a tile load
       for each it reaches 0.065 pixels per lane cycle, and no rectangle near
       range 27 that fits one tile holds more than about 220 pixels.
     - serious
     - Covered by the reuse of R1. The strips of one tile share one load,
       cost one configuration beat each and issue back to back. Dropping
       pixels owned by another tile was not taken, because the pixel stream
       carries no coordinates.
     - as R1, with the plane's job count and configuration beats in the
       budget table
     - passes, as R1
   * - R14
     - With the loader held only by full queues, a third configuration is
       accepted while two jobs are pending, and about 290 beats of its tile
       land in the half that the running job still reads.
     - serious
     - The first beat of a tile packet waits until its half is released. The
       two configuration slots of the first fix later gave way to the job
       queue of S1, and the half rule alone protects the half.
     - ``case=halves`` with several queued jobs and long output back-pressure
     - passes (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``)
   * - R15
     - At three lanes, the constant-depth plane's tiles (mean about 1,070
       pixels) are bound by the 513-beat load to 0.70 or less, and to 0.665
       with conflicts.
     - serious
     - ``LANES`` is limited to 1 or 2. If the design is then off 50,000
       cells, the planned size is corrected, not padded.
     - Trial synthesis record with the cell count and the ``LANES`` choice,
       and the workload figure
     - done: ``LANES`` is 1, see the trial synthesis record
   * - R16
     - Below range 15, one pixel step crosses more than one beam. At three
       lanes, lanes 0 and 1 and lanes 1 and 2 both conflict, and issuing all
       remaining lanes in the next cycle still conflicts.
     - minor
     - The prefix rule is applied again in every cycle to the lanes that
       remain.
     - ``case=edges`` with pixel steps larger than one beam near the apex,
       the back-end unit test, and the two-lane bench
       (``scripts/two_lane_bench.sh``: the RTL built at ``LANES`` = 2 against
       the model, with every conflict counted and checked each cycle)
     - no lane conflicts at one lane. At two lanes the prefix rule passes the
       back-end unit test, and the two-lane bench passes 11 of 11 runs with
       16,364 conflicting groups (own checks, commit ``471dee6``). The planted
       fault ``two_lane_conflict``, which lets both lanes of a conflicting
       group issue together, makes it fail
   * - S1
     - A tile of about 1,580 pixels sent as 40 strips of 40 pixels. With two
       configuration slots, the next tile's configuration is accepted only
       when the last strip starts, which hides 20 of its 512 load beats, and
       two lanes reach about 0.62.
     - serious
     - A job queue of 32 entries holds the rectangles of one tile ahead of
       the next tile's configuration, so that they cover its 513-cycle load.
     - ``case=workload`` figure, and the budget table
     - passes: 0.968 in ``case=workload`` (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``)
   * - S2
     - The mapper uses x/z, y/z and the distance, which lose the sign of z. A
       pixel at (-2, -1, -40) maps like (2, 1, 40) and shows tissue from the
       other side of the apex, or raises a false ``m_axis_tuser``.
     - serious
     - The inside-volume rule requires z > 0, and the mapper carries the test
       down to its output, so such a pixel is 0 and reads no bank.
     - ``case=edges`` with pixels behind the apex, and the mapper unit test
       with z at or below 0
     - passes (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``, and mapper unit test, commit ``c060117``)
   * - S3
     - A half released when its last job ends during an input gap. A reuse
       RECT arriving next either waits for a tile that never comes, or reads
       a half that the loader may overwrite.
     - serious
     - A half stays owned until a newer configuration without reuse is
       accepted and every job of its tile has issued its last group.
     - ``case=edges`` with an input pause while a job ends and a reuse RECT
       after it, ``case=random`` with input gaps, and the front-end unit test
     - passes: ``case=edges`` pauses the input while a job ends, then sends a reuse RECT (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``)
   * - S4
     - ``rst_n`` alone pulsed while the source sends reuse rectangles. The
       source goes on with a reuse RECT, the block holds no tile, the job
       waits for good and the input stops.
     - serious
     - After reset the block holds no plane and no tile. RECT packets and
       reuse flags then add no job, beats 1 to 3 of a FULL packet cannot
       start a packet, and the block recovers on the next FULL packet and
       tile.
     - ``case=reset_mid.a`` with ``reset=mid`` and ``after=reset_mid.b``,
       whose second part goes on mid-packet and with reuse RECT packets
     - passes (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``)
   * - S5
     - The configuration held no axis lengths, so the inside test used those
       of the reference volume. In a volume of 48 beams, a pixel at beam 47.5
       is taken as inside and blends beam 47 with filler.
     - serious
     - The FULL packet carries NB, NE and NR, and the inside test uses them.
     - ``case=edges`` with a volume of 48 beams
     - passes (sign-off bench, whole sign-off run of the fresh rebuild of commit ``471dee6``)

Review of release 1.1
=====================

The background value of release 1.1 changes the architecture, so the changed
specification and interface notes were reviewed in the same way, from the
requirements and those two documents alone. The review worked the plane change
in flight, reset in mid-traffic, the scan and clock gating of the new
registers and the timing of the output path through the plan. Its findings are
B1 to B9, and B10 came from writing the bench. The review also worked these
cases and found no fault: a FULL packet with a new BG while the output stream
is held, back-to-back FULL packets after a job with W = 0, a FULL packet with
reuse set and no tile, malformed FULL packets after a good one, RECT jobs
after a FULL packet, a FULL packet offered in the first cycle after reset, BG
on an errored tile, padding bytes on a job's last beat, and the output path,
whose registers and 355 ps budget the change does not touch.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - B1
     - The interface draft loaded ``background`` from beat 1 of every FULL
       packet. A FULL packet that arrives while a tile is awaited is
       discarded at once, so the job waiting for its tile would take the
       discarded packet's BG for its outside pixels.
     - serious
     - ``background`` loads under the same condition as the other beat 1
       fields, only in a FULL packet whose header passed the hold. The
       configuration decoder loads it in its plane state, which a packet
       discarded at once never reaches.
     - ``case=malformed`` with ``then=background_values``, whose FULL packet with a new BG arrives while a tile is awaited and must leave the waiting job's BG
     - passes (sign-off run of the ECO database built from the release 1.0 build, ``signoff/latur_sc_background.toml``, bench)
   * - B2
     - The Job queue section said that a pixel that reads no bank takes the
       background value. A pixel inside the volume but outside its tile reads
       no bank either, and must give 0.
     - serious
     - The sentence now names the two cases, and a flag of its own marks a
       pixel outside the volume in every stage up to the corner registers.
     - ``case=random`` with ``then=background_values``: jobs with interpolated, outside and off-tile pixels and BG of 0xFF, 0xA5 and others, also on tiles in error
     - passes (sign-off run of the ECO database built from the release 1.0 build, ``signoff/latur_sc_background.toml``, bench)
   * - B3
     - The documents counted five new registers of 8 bits but named no
       clock, gate, reset or chain for them, so neither the ECO nor the
       checks could be held to a list.
     - minor
     - A table in section Clocks, scan and clock gating gives every new
       register, its load, its reset and that none is behind a clock gate.
     - ECO sign-off, ``frozen`` with the 46 new registers named, and the
       scan shift simulation of the ECO's netlist
     - passes (sign-off run of the ECO database built from the release 1.0 build, ``signoff/latur_sc_background.toml``, frozen in a rerun with the fill exceptions removed; scan shift of the ECO netlist, own checks)
   * - B4
     - No document described how the change is built into the release 1.0
       layout: placement, clock leaves, chain positions and hold.
     - minor
     - The integration notes describe the ECO, and its run record gives the
       cells, chains and figures.
     - ECO sign-off configuration ``signoff/latur_sc_background.toml``
     - passes: ``SIGNOFF PASS latur_sc_background`` with the release bars in the release run of commit ``10a66b7``, every goal met, with 231 cells added, 0 moved, 0 removed and 376 nets rerouted against at most 400
   * - B5
     - The reset value of ``background`` is 0, but no job runs after reset
       before a FULL packet loads it again, so no port can show it.
     - minor
     - The documents say so, and an assertion in the configuration decoder
       checks the register in the cycle after every reset edge.
     - ``background_reset_check`` in every bench run with a reset
     - passes (sign-off run of the ECO database built from the release 1.0 build, ``signoff/latur_sc_background.toml``, bench); a lost reset of the register fails three reset runs through this assertion alone
   * - B6
     - Loading the issue register only when a group issues would put it on
       the same-cycle stall net, the design's critical control net.
     - minor
     - The issue register loads every cycle. That is safe because
       ``background`` changes only when no group of an earlier plane is at
       or before stage A.
     - ECO setup at SS
     - passes: setup +4.3 ps at SS (sign-off run of the ECO database built from the release 1.0 build, ``signoff/latur_sc_background.toml``)
   * - B7
     - The path from ``rst_n`` to ``s_axis_tready`` and ``m_axis_tvalid``
       had no stated budget, and the interface said that every input is
       registered.
     - minor
     - The path was already timed with 330 ps of input delay on ``rst_n``
       and the stream's 355 ps of output delay. The interface now states it
       and names ``rst_n`` as the only input that reaches an output in the
       same cycle.
     - sign-off port budgets of both releases
     - passes (sign-off slack of release 1.0, and sign-off run of the ECO database built from the release 1.0 build, ``signoff/latur_sc_background.toml``)
   * - B8
     - At two lanes, a last group that issues over two cycles might count as
       issued when its first part issues, and its later lane would take the
       new BG.
     - minor
     - No fix needed. A job ends when the lane that holds its last pixel
       issues, and lanes issue as a prefix, so every lane of the group has
       issued by then.
     - two-lane bench (``scripts/two_lane_bench.sh``) on the patched RTL
     - passes: 11 of 11 runs on the patched RTL (own checks of the ECO database)
   * - B9
     - Wording: a FULL packet with reuse set and no tile is not discarded yet
       adds no job, and the reset table listed a register that data
       registers are said not to be.
     - minor
     - Wording fixed in the documents.
     - none needed
     - done
   * - B10
     - Found while the release 1.1 bench was written. Beat 1 of a FULL
       packet reaches ``background`` at the earliest three edges after the
       old plane's last group issues, so one register anywhere between
       ``background`` and the corner registers gives the right output. A
       gather network without its three background registers passes every
       bench run, and no port can show their depth.
     - minor
     - None in the design. The three registers carry the value beside the
       group, so that the rule does not rest on the number of cycles that
       the header hold happens to leave. Their depth is listed as a
       weakness that the bench cannot show.
     - bench runs with a removed pipeline, which fail only when the path is
       combinational (``case=...`` with ``then=background_flight``)
     - listed

The reviews also asked how the requirements' "coordinate order" of the pixels
is meant. It is raster order within each job's rectangle, as the
specification states.
