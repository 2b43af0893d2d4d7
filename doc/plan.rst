.. ----------------------------------------------------------------------------
.. plan.rst  Specification, floorplan, clocking and budgets
.. ----------------------------------------------------------------------------

=========================
Cowes-LCC specification
=========================

1. Design
=========

Cowes-LCC proves, for each of the six mirror-replacement views of the SoC,
that the display shows its own camera, live, mirrored as expected and within a
latency bound. Each channel builds a 64 x 32 thumbnail of its camera stream
and of its display readback, searches 2,142 alignment hypotheses between them
by normalized cross-correlation, and reports the best. The top level carries
the streams, compares all six cameras against all six displays to catch
swapped views, keeps adaptive thresholds and latency, and raises the verdicts
and alarms. The process is ASAP7, and the core clock is 1.41 GHz at the slow
corner (SS, 0.63 V, 100 C).

Ports, registers, the report record and the ordering rules are specified in
the Cowes-LCC interface and are not repeated here.

The design is signed off at the two levels in the following table.

========= ================ ============================= ================== ==============
Level     Module           Instances                     Planned cells      Routing
========= ================ ============================= ================== ==============
Partition ``lcc_channel``  ``u_channel0`` to             50,000 at 24 lanes M1 to M5
                           ``u_channel5`` in ``lcc_top``
Top       ``lcc_top``      one                           30,000 own cells   M1 to M7
========= ================ ============================= ================== ==============

M8 and M9 carry power only. The six partitions are one hardened master with
one layout and one set of timing views. A figure given for the partition must
therefore hold in all six placements.

The lane count ``LANES`` is the sizing parameter. It is a parameter of
``lcc_channel`` whose default (12) stands in one include file that the
testbench also reads (``LCC_LANES``), and it is never overridden at an
instance. A cycle takes ``LANES/2`` whole pixels of a 48-pixel region row, so
``LANES`` must divide 96. The legal values are 12, 16, 24 and 32.

2. Data flow
============

2.1 Partition
-------------

Each unit of the partition is one module. The units are listed in the
following table in the order in which data passes through them.

==================== ====================== ===================================================
Unit                 Module                 Function
==================== ====================== ===================================================
Camera builder       ``cam_builder``        Takes luma from the 4:2:2 stream, bins it to the
                                            thumbnail, writes rows into the ring memory, stamps
                                            frames and forms the camera signature
Display builder      ``disp_builder``       Converts RGB888 to luma, bins it, writes the display
                                            memory, forms the display signature and the sums
                                            SyL, SyG and Syy
Decimator            ``thumb_decimator``    Bin sums of luma and gradient with per-bin
                                            reciprocal scaling, shared by both builders
Ring memory          ``ring_memory``        Sixteen ``sram_256x64``, eight camera slots
Display memory       ``disp_memory``        Four ``sram_256x64``, front and back display buffer
Window feeder        ``window_feeder``      Walks the hypotheses and loads the lane operands,
                                            with bank, shift and flip select
MAC lanes            ``mac_lane``           ``LANES`` copies, each accumulating c*e, c and c*c
Lane reduction       ``lane_reduce``        Sums the lanes into Sxy, Sxx, SxL and SxG once a
                                            hypothesis
Score unit           ``score_unit``         Forms num and varx, ranks, keeps best and runner-up
                                            of each flip, quantizes the scores
Search control       ``search_ctrl``        Starts searches, freezes slot map and configuration,
                                            sends the report and loads the verdict register
Ring node            ``ring_node``          Registers on ``clk_ring`` and the crossing into
                                            ``clk_core``
Wrappers             ``sram_256x64``,       The only modules that name kit cells or macros
                     ``clock_gate``,
                     ``sync_cell``,
                     ``reset_sync``
==================== ====================== ===================================================

A feeder read takes eight consecutive 64-bit words (32 pixels) of one row of
one slot from eight of the sixteen ring macros. That covers ``LANES/2`` pixels
at any shift and flip, since 16 pixels at any offset span at most five words.
The display memory gives ``LANES/2`` pixels a cycle from its four macros. The
memory layouts and the collision rule are in the Cowes-LCC interface, section
3.3.

2.2 Top
-------

The units of the top level are listed in the following table.

==================== ========================= ================================================
Unit                 Module                    Function
==================== ========================= ================================================
Stream pipes         ``stream_pipe``           Register slices carrying camera streams east and
                                               readback streams west along the spine
Channel monitor      ``channel_monitor``, six  Captures the report, keeps signatures, threshold,
                                               latency flag and stream timers
Swap detector        ``swap_detector``         Compares each display signature with all six
                                               camera signatures
Alarm unit           ``alarm_unit``            Combines verdicts, flags and the stale override
                                               into the output registers
Ring node            ``ring_node``             The top's own registers, first node on the ring
==================== ========================= ================================================

Their function is specified in the Cowes-LCC interface, sections 3.8 to 3.10.

3. Arithmetic
=============

3.1 Exactness
-------------

Every step from the thumbnail to the score is integer arithmetic. The only
roundings are those that the interface states for display luma (section 2.4),
thumbnail scaling (section 3.1) and signatures (section 3.7). Each register is
wide enough for the largest value that 8-bit samples can produce. A model that
uses unbounded integers with the interface formulas is therefore bit-exact
against the RTL. The widths below are derived for that purpose.

3.2 Thumbnails
--------------

A bin holds at most 64 x 128 pixels (``W`` = 4094, ``H`` = 4095). A bin sum
``S`` therefore needs 21 bits, and ``S * R`` with the 16-bit reciprocal needs
37. Display luma (interface, section 2.4) stays within 0 to 255 because the
weights sum to 256.

The per-bin reciprocals exist because a frame height rarely divides by 32. At
1,080 lines the row bins hold 34 lines (24 bins) or 33 lines (8 bins). One
reciprocal for the mean bin (1,012.5 pixels) would turn a uniform level of 200
into about 201 and 195, a row pattern of variance 6.75 that is the same in
camera and display. Two blank images would then correlate with q = 255. With
the reset reciprocals (66, 64, 64, 62) both bin sizes give 199.

3.3 Search sums
---------------

The sums of one hypothesis and their widths are given in the following
table, with ``n`` = 1,152 samples of each kind and 8-bit samples ``c``
(camera) and ``e`` (display). The rules that define them are in the
interface, section 3.5.

==================== ========= ================================================================
Quantity             Bits      Bound
==================== ========= ================================================================
Lane c*e, c*c sums   24        192 samples of at most 65,025 (12 lanes, the longest lane run)
Lane c sum           16        192 x 255
SxL, SxG, SyL, SyG   19        1,152 x 255 = 293,760
Sxy, Sxx, Syy        28        2,304 x 65,025 = 149,817,600
num                  39 signed ``1152*Sxy`` reaches 1.73e11 and each subtracted product as much
varx, vary           36        ``n^2`` times the summed luma and gradient variances,
                               at most 1,152^2 x 2 x 255^2/4 = 4.31e10
num^2                71        at most ``varx*vary`` (Cauchy-Schwarz), below 2^71
varx*vary            71        as num^2
Cross product        107       num^2 x varx, bound 8.03e31 (106 bits), held as 71 + 36 bits
==================== ========= ================================================================

The final value of num is bounded by ``sqrt(varx*vary)`` and fits 37 bits.
The 39-bit width is for the partial sums, which are not bounded that way. A
register for num^2 built from a 36-bit magnitude is 72 bits, one more than
the bound needs. The factor 1,152 is 2^10 + 2^7 and costs two adds.

Luma and gradient are centered separately because their means differ about
tenfold. A flat camera region gives varx = 0.

3.4 Ranking
-----------

Hypotheses are compared by cross-multiplication of ``num^2`` and ``varx``,
without division (interface, section 3.5). The search visits delays downward
and flip, dy and dx upward, so the tie rule (lower delay, then lower flip, dy
and dx) reduces to this: a new hypothesis that ties replaces the kept one
only when its delay is lower.

For each flip the score unit keeps a best ``B`` and a runner-up ``U`` whose
delay differs from that of ``B``. Because the delays are visited in blocks, a
new hypothesis ``h`` at delay ``d`` updates them as in the following table,
where "beats" includes the tie rule.

=============================== ================= ============================================
Case                            ``d`` equals      Update
                                delay of ``B``
=============================== ================= ============================================
``h`` beats ``B``               no                ``U`` becomes ``B``, ``B`` becomes ``h``
``h`` beats ``B``               yes               ``B`` becomes ``h``, ``U`` is kept
``h`` loses, beats ``U``        no                ``U`` becomes ``h``
``h`` loses, beats ``U``        yes               no change
otherwise                       either            no change
=============================== ================= ============================================

The score unit keeps num, num^2 and varx of each ``B`` and ``U``. The varx of
each flip's best is kept for the variance floor (section 10).

3.5 Quantization
----------------

A score ``q = min(255, floor(256*num^2 / (varx*vary)))`` for num > 0, and 0
otherwise (interface, section 3.6). It is found by successive approximation:
for bit k from 7 down to 0, the trial ``t = q | 2^k`` is kept when
``256*num^2 >= t*varx*vary``. Both sides have 79 bits. The result is the
largest ``q`` in 0 to 255 that meets the test, which equals the clamped floor.
Since num > 0 implies varx > 0 and vary > 0, no division by zero can arise.
vary is fixed for a search and is formed once from the display sums.

4. Throughput
=============

A lane takes one sample a cycle and a hypothesis has 2,304 samples. One
hypothesis therefore takes ``2304/LANES`` cycles. The full search is
17 x 9 x 2 x 7 = 2,142 hypotheses. The overhead for reduction, scoring, delay
changes and collisions may add at most 5%. The legal lane counts give the figures in
the following table.

======= ============= ================ ================ ================= ===========
LANES   Cycles a      Search cycles    With 5%          Search time       Pixels a
        hypothesis                     overhead         at 1.41 GHz       cycle
======= ============= ================ ================ ================= ===========
12      192           411,264          431,827          292 µs            6
16      144           308,448          323,870          219 µs            8
24      96            205,632          215,914          146 µs            12
32      72            154,224          161,935          109 µs            16
======= ============= ================ ================ ================= ===========

The display controller acts on the verdict in the vertical blanking of a
120 Hz display, taken as 45 of 1,125 lines. A line lasts
8.33 ms / 1,125 = 7.41 µs, and the blanking of 45 lines is 333 µs, or
470,000 core cycles. Every legal lane count fits with its overhead. Measured over a search, the product
of cycles and lanes may not exceed 2,142 x 2,304 x 1.05 = 5,181,926.

The score unit must accept one hypothesis every 72 cycles, the rate at 32
lanes, and it must not hold back the lanes. Counting multiplier-operand
bits a hypothesis gives the following: SxL*SyL, SxG*SyG, SxL^2 and SxG^2
(4 x 19), num^2 (36), and up to four cross products against the best and
runner-up of its flip (4 x 36), 256 bits in all. At one bit a cycle a search
would take 2,142 x 256 = 548,352 cycles, past the blanking at any lane count.
A hypothesis every 72 cycles needs 256 / 72 = 3.6 bits a cycle. The multiplier
must therefore retire at least 4 bits a cycle, which takes 65 cycles a
hypothesis with each product rounded up to whole steps.

Camera writes win over feeder reads (interface, section 3.3). A camera frame
writes 512 words. At 60 frames a second a 146 µs search meets about 5 of them,
and collisions add a few cycles a search.

5. Clocks, modes and resets
===========================

5.1 Clocks and modes
--------------------

The clocks are given in the following table.

============= ================== ================== ======================================
Clock         Functional mode    Scan shift mode    Domain
============= ================== ================== ======================================
``clk_core``  0.709 ns           5.0 ns             builders, search, top logic
``clk_ring``  5.0 ns             5.0 ns             ring nodes, asynchronous to the core
============= ================== ================== ======================================

Uncertainty is 21 ps for setup and 8 ps for hold on both clocks in both
modes. Variation is a 5% derate, early and late, on cells and nets. Because
the SRAM has a typical view only, its delays are derated by 10% either way.

The modes are set by two ports, as in the following table.

======== =========== ============= ===============================================
Mode     ``scan_en`` ``test_mode`` Timed paths
======== =========== ============= ===============================================
func     0           0             all functional paths at 1.41 GHz
shift    1           1             scan chains and ports at 200 MHz
======== =========== ============= ===============================================

5.2 Resets
----------

Each domain of each level has one ``reset_sync``. It asserts asynchronously,
releases through two synchronizing stages, and drives every synchronous reset
of its domain from two further plain stages, so that all registers of a
domain enter and leave reset on the same edge (interface, section 1).

Each reset must be held low for at least 8 ``clk_ring`` cycles (40 ns). The
length is the sum of three delays, each counted in cycles of the slower
clock:

- 2 cycles until the plain stages of ``reset_sync`` assert the synchronous
  reset at the registers,
- 3 cycles for a request toggle in flight to pass a two-stage ``sync_cell``
  and be acted on,
- 3 cycles for the returned toggle to pass back and be acted on.

Any transfer that was in flight at assertion has then completed or been
abandoned on both sides. Counting the core's stages at the ring period is a
bound, because the core clock is faster in both modes.

The effect of each reset is given in the following table.

================== ===========================================================================
Reset              Effect
================== ===========================================================================
Core alone         Frames and the search in progress are dropped and all slots become
                   invalid. Timebase, counters, verdicts and stream timers clear,
                   thresholds restart from ``THR_INIT``, and ``tready`` is 0 until the
                   reset ends. The ring registers are kept, and the core copy is reloaded
                   from them 3 core cycles after the reset ends.
Ring alone         Ring nodes drop every byte and drive ``valid`` low. The ring registers
                   return to their reset values, and the ring side forces a transfer in its
                   first cycle out of reset. The core takes those values for the next
                   frame and search. Searches and frames in progress go on.
Both together      All registers take their reset values. The forced transfer after the
                   ring reset gives the core the reset configuration.
================== ===========================================================================

No port accepts a transfer while the logic behind it is in reset.

5.3 Crossings
-------------

Configuration crosses from ``clk_ring`` to ``clk_core`` as a held bundle
qualified by a toggle, and status crosses back the same way (interface,
section 5.2). All paths between the clocks are bounded at one core period
(709 ps) and have no hold check. The core loads the bundle no earlier than
two core edges after the toggle changes, and the bound brings every bundle bit
to its load register within one core period of that change. No load can
therefore see a bit in transition. The raw resets are bounded the same way into their
synchronizers.

6. Floorplan
============

6.1 Partition
-------------

The partition's area is derived from its macros and cells, and its width
from the top's outline (section 6.2). Utilization is counted over the core
area with macros included, as the floorplan command computes it:

- 20 macros of 16.72 x 42 µm, 702 µm² each, give 14,045 µm²,
- synthesis at 12 lanes gives 9,512.5 µm² of cells,
- at 62% the core is (14,045 + 9,512.5) / 0.62 = 37,996 µm².

The top holds three columns of partitions of width W and two rows of height
H around a spine of height s, with a channel of width c between columns and
an edge strip of width e at each side. It is 1.3:1 when
3W + 2c + 2e = 1.3 (2H + s). With e = c = 11.664 µm, s = 51.84 µm and
H = 37,996 / W + 0.54 µm (the core stands one row in from the north and
south edges), W is 185.2 µm. The partition's width must be a multiple of
0.432 µm, the grid of the partition origins at the top, so that the pins of
every column meet the top's M3 tracks. The floorplan script starts a few
grid steps below 185.2 µm and widens the partition step by step until the
top's edge strips, snapped as the top snaps them, are no wider than a
channel. The outline is 185.328 x 205.740 µm, 38,129 µm² of die against the
goal of 38,600 µm², and the top's strips are 11.664 µm. The aspect
ratio, the channel and the spine are settings shared by both levels, so a
change to any of them or to the cell area moves both outlines together.

The width is 12 µm more than a row of eight ring macros with 5 µm pin
channels (173.8 µm). Two uses of that width were placed and routed, spread
columns with wider pin channels and packed columns with 5 µm channels and a
free strip of about 11.5 x 84 µm east of the rows for feeder logic. The
spread columns are kept (section 6.3), with pin channels of 6.5 µm.

The arrangement, described for R0 with the spine along the south edge, is as
follows.

- The sixteen ring macros stand in two rows of eight along the north edge,
  all R0, with their pins on the left edge facing a 6.5 µm channel.
- The feeder lies directly under the macro rows, the lanes and the reduction
  in the middle, and the score unit and search control toward the south.
- The four display macros stand two on each side of the lane area, the west
  pair MY and the east pair R0, so that their pins face the lanes.
- The builders lie along the south edge next to their stream pins.
- All pins are on the south edge, which faces the spine. Camera pins lie
  toward the west end and readback pins toward the east end, with the
  verdict, report, threshold, clock, reset, ring and scan pins between them.

The routed partition departs from this outline in a few details that routing
called for (runs part-r-3 to part-r-5):

- the two ring macro rows stand 3.0 µm apart, because a narrower gap left a
  short on the shared write-data wires at the north edge,
- the core sits one row in from the north and south edges, so that no supply
  shape reaches past the outline,
- the signal pins are 0.096 µm long, so that the top's router can reach the
  pins of the mirrored lower row, and the abstract keeps 1 µm of real shapes
  at its edge,
- the SRAM clock pins leave the clock net before the tree is built and join
  the register tree through a buffer each in the nearest row, so that the
  macros see their clock 10 to 45 ps before the register mean (measured on
  estimated wires), within the 50 ps of section 7.

6.2 Top
-------

The partitions stand in three columns and two rows around a horizontal spine
that holds the top logic and carries the top-level streams. The upper row is
placed R0 and the lower row MX, so that the pins of all partitions face the
spine. Their positions and the ring order are given in the following table.

============== ============ ============ ===================================
Instance       Row          Column       Orientation
============== ============ ============ ===================================
``u_channel0`` upper        west         R0
``u_channel1`` upper        middle       R0
``u_channel2`` upper        east         R0
``u_channel3`` lower        east         MX
``u_channel4`` lower        middle       MX
``u_channel5`` lower        west         MX
============== ============ ============ ===================================

The ring and scan order (channel 0 to 5) then runs from one neighbour to the
next. The die size follows from the partitions (section 6.1):

- height 2 x 205.740 + 51.84 µm of spine = 463.32 µm,
- width 3 x 185.328 + 2 x 11.664 µm of channel + 2 x 11.664 µm of edge
  strip = 602.64 µm,
- aspect ratio 602.64 / 463.32 = 1.301, and 279,215 µm² of die against the
  goal of 284,000 µm².

The spine height is set by the keep-out (45 µm) with a margin above and
below, snapped to the macro grid. The edge strips at the west and east ends
are no wider than a channel, and hold the camera and readback port
registers and their buffers. An earlier outline (runs part-r-7 and top-r-11) had a
partition of 174.1 x 219.2 µm, whose height forced strips of 46.2 µm to
reach 1.3:1 (638.1 x 490.3 µm). Those strips held no logic, and about
46,000 µm² of filler.

The 30,000 cells of the top, estimated at 4,200 µm², fill about 9% of the
spine, the channels and the edge strips (47,700 µm² outside the partitions
and the keep-out), which leaves room for the stream pipes and repeaters. Channels
between columns are at most 12 µm wide.

The 45 x 45 µm keep-out of the process and thermal monitor stands in the
spine across the channel between the west and middle columns, about 99 µm
west of the die center. It has a placement blockage and routing blockages on
M1 to M5. East-west wires cross it on M6 alone, because M7 is vertical. The
crossing wires are counted as follows:

- camera streams to the four partitions east of it, 4 x 36 = 144,
- readback streams to the two west partitions, 2 x 52 = 104,
- report, verdict and threshold wires of the two west partitions to their
  channel monitors in the middle of the spine, 2 x 45 = 90.

That is 338 wires against 45 / 0.064 = 703 M6 tracks, about half. The ring
and scan hops to ``u_channel0`` run over the partitions instead.

The ports stand on the edges that the interface gives them (section 2.1).
Camera ports enter at the west end of the spine and readback ports at its
east end. The verdict and alarm output registers stand in the upper channels
near the north edge, and the ring, test, clock and reset ports enter through
the lower channels.

6.3 Ring columns
----------------

The two uses of the partition's spare width were built through routing from
the same netlist (runs part-r-8 and part-r-9 in the run table), at a width
of 185.49 µm, before the width was held to the 0.432 µm grid. The feeder
figures are the worst slack from a ring macro to a lane operand register at
the slow corner, and the overflow counts the global router's gcell edges over
capacity before and after the repair at global route. The figures are listed
in the following table.

========================================== ================== ==================
Figure                                     Spread (part-r-8)  Packed (part-r-9)
========================================== ================== ==================
Pin channels                               6.45 µm            5.04 µm, 11.4 µm strip
Feeder, placed, ideal clocks               +13.4 ps           +29.9 ps
Feeder, clock tree built, placement wires  +20.4 ps           +5.4 ps
Worst setup at global route, before repair +5.7 ps            -15.2 ps
Worst setup at global route, after repair  +5.7 ps            +0.5 ps
Edges over capacity, before and after      14 and 19          4 and 9
Routed setup and hold, sign-off extraction +9.9 and +8.5 ps   +8.1 and +9.9 ps
Feeder, routed                             +29.4 ps           +28.7 ps
========================================== ================== ==================

The packed columns gave the feeder 16 ps more slack on ideal clocks, but the
clock tree took it back. The free strip holds few registers, so its tree nets
are few and early, and its cells pull the score unit's paths east (the worst
ends at global route were ``u_score_unit.wide_stored``). The overflow of
both is one track at scattered gcells and left no router violation. The
spread columns are kept for the better slack from the clock tree on.

7. Timing budgets
=================

7.1 Feeder path
---------------

The feeder path runs in one cycle from the macro clock to the lane operand
register, bank and flip select included. The plan's first budget gave it
175 ps of select logic and 115 ps of repeated wire over about 195 µm, and
left 96 ps. The built path has six stages of select logic and a short
wire, because the select tree is placed between the macros and the lanes.
Its figures at the slow corner, from the worst feeder path of run part-r-10
(routed, sign-off's extraction), are given in the following table.

============================================================ ==========
Item                                                         ps
============================================================ ==========
Macro clock to read data, 218 ps typical with 10% derate     240
Select and flip, four AO32, an AO222 and an OR3 stage        373
Wire, all stages together                                    14
Setup of the scan flip-flop (SDFHx1)                         17
Setup uncertainty                                            21
Capture clock earlier than the macro's, less reconvergence   8
Total                                                        673
Left of the 709 ps period                                    35
============================================================ ==========

The select logic is therefore budgeted at 380 ps and its wire at 20 ps,
with the macro clock within 15 ps of the capture register's. On the packed
and spread trial floorplans (section 6.3) the same path spent 358 ps in
logic and 31 ps in wire, with a repeater on the far macro's read data.
The macro figure rests on a typical-only view and is an estimate. The macro
clock pins may be clocked up to 50 ps early (section 6.1), which adds margin
to the read path and to the macro's 50 ps hold requirement on its inputs.

7.2 Verdict path
----------------

A partition's verdict register reaches the alarm output register in three
core cycles of the five allowed: capture in the spine next to the partition,
combine with the stale override, and the output register in an upper channel
(interface, section 3.10). The longest of these is the last, from the middle
of the spine to the north edge through an upper channel, about 95 µm across
and 220 µm up. At about 0.6 ps/µm of repeated M6 and M7 wire that is about
190 ps, plus about 90 ps of clock to output, 33 ps setup and 21 ps
uncertainty, well within the period. The capture register of an outer
partition is up to 200 µm from the combine register, about 120 ps of wire.

7.3 Top ports
-------------

The top-level port budgets are given in the interface (section 2.1). Each
input is captured by a register near its port and each output leaves from one.
At the west edge 709 - 390 - 21 - 33 = 265 ps remain for the camera port
buffer and wire to the first register, and at the east edge 335 ps for the
readback. The outputs at the north edge have 709 - 355 - 21 = 333 ps from the
clock to the port. Camera streams take a second register before the far column
and readback streams mirror this from the east.

7.4 Partition ports
-------------------

Each partition port is timed against a register in the spine next to it.
Its budget is the part of the cycle that the top spends on the other side of
that register. The longest wire from a spine register to a partition pin is
about 120 µm (90 µm along the edge and 25 µm across the spine), 71 ps of
repeated M4 and M5 at 0.59 ps/µm. The budgets are derived in the following
table.

============================================================ ========= =========
Top's share                                                  Inputs    Outputs
============================================================ ========= =========
Spine register (SDFHx1), clock to output at SS               95
Setup of the spine register (SDFHx1) at SS                             33
Wire from the register to the farthest pin                   71        71
Register skew between the levels                             30        30
5% late derate                                               8         4
Sum                                                          204       138
Budget                                                       205       140
============================================================ ========= =========

The inputs are the stream data and flags and ``thresh_q``, and the outputs
are ``tready``, the verdict bits and the report. The scan and test ports take
the same budgets in functional mode. The partition keeps
709 - 205 - 21 = 483 ps from an input pin to its first register, and must
bring an output to its pin within 709 - 140 - 21 = 548 ps of the clock.

Ring ports on ``clk_ring``, and every port in shift mode, hop from partition
to partition at 5 ns. Each side keeps 2.0 ns inside its partition and the
wire between them gets 1.0 ns, so these ports have 3.0 ns outside the
partition. The budgets stand in the partition's constraints and its sign-off
configuration, and flat timing across both levels checks the real paths.

8. Power and IR drop
====================

Each SRAM counts 1.5 mW at full load, 180 mW for all 120 macros. The logic is
estimated at 200 to 300 mW. The total of 380 to 480 mW over the 0.251 mm² die
is 1.5 to 1.9 W/mm². A partition takes 30 mW in its macros and, by its share
of the cells (50,000 of 330,000), 30 to 45 mW in its logic. These figures are
estimates until power is computed on the workload run.

The static drop is limited to 3% on each rail, shared as 1.0% inside a
partition and 2.0% in the top grid, because the drops add from bump to cell.
Partitions carry M2 rails and M4 and M5 straps, with supply pins on M5. The
top has a mesh on M8 and M9 and straps on M6 and M7 down to the partition
pins and its own rows.

The top is fed from the bumps of the SoC, assumed as follows.

- Each rail has bumps on a 50 µm grid, VDD at (25 + 50i, 25 + 50j) µm and VSS
  at (50 + 50i, 50 + 50j) µm from the die origin, inside the die.
- Each bump is modelled as source points on the M9 straps of its rail under a
  16 x 16 µm pad centered on it.

The M9 straps of each rail run under the pad centers of that rail, and each
pad covers at least one strap. The sign-off configuration names these points.

The partitions draw about 3.3 W/mm², twice the die's average, so the mesh has
five 1.6 µm straps of each rail in every 50 µm bump pitch, on M8 and on M9,
with the rails in turn 5 µm apart. The top's drop analysis feeds a block's
current into the centre of each of its supply pin shapes. The partition's
abstract therefore lists each M5 supply strap as abutting pieces of about
2.7 µm, which cover the same metal. The analysis then spreads the current
along the straps, as the partition's own grid draws it. With whole straps,
it fed each partition at sixteen points in a row across its middle, and
read 16.9% of drop there (run ms-2).

9. Scan and clock gating
========================

In shift mode every flip-flop except those of the reset synchronizers is on
a scan chain. Each partition has eight core chains on ``clk_core`` and one
ring chain on ``clk_ring`` (``scan_in[8:0]``, ``scan_out[8:0]``, chain 8 the
ring chain), stitched by location after placement and balanced in length.
Chain k of the top runs through its own segment and then through
``u_channel0`` to ``u_channel5`` in order, from ``scan_in[k]`` to
``scan_out[k]``.

Clock gates are ``clock_gate`` wrappers. Their test enable is 1 in shift mode,
so every gated register shifts.

10. Variance floor
==================

A match must not count when the camera region is nearly flat, because a
capped lens facing a blank display can score high. The variance floor that
the Cowes-LCC interface specifies in section 3.6 clears such a match. It
lies in the partition, so it holds in all six placements.

The floor ``F`` is ``SNAP_SPARE0``, and the match is cleared when the
winner's varx is below ``F * 2^20``. With 1,152 samples of each kind,

``varx = 1152*Sxx - SxL^2 - SxG^2 = 1152^2 * (sL^2 + sG^2)``,

where ``sL^2`` and ``sG^2`` are the per-sample variances of the camera
region's luma and gradient samples. Since 2^20 / 1152^2 = 0.790, one unit
of ``SPARE0`` stands for 0.790 of summed per-sample variance, and the full
scale of 65,535 for about 51,800. varx is at most 4.31e10 (section 3.3), so
its bits ``[35:20]`` never exceed 41,148 and a larger floor clears every
match. A varx equal to ``F * 2^20`` keeps the match. ``F`` = 0 clears none,
so at the reset value of ``SPARE0`` every output is exactly that of a
design without the floor. ``F`` is frozen with the snapshot, so a new floor acts from
the next search that starts after its write reaches the core.

The top takes no part in it. A cleared result reports ``match`` 0, so the channel
monitor, which updates the threshold average only from results with
``match``, ``mirror`` and ``live`` all 1, leaves the average alone as for
any other failing result. The result also raises ``alarm_score``, and the
``not match`` term of the swap rule holds for it.

The score unit keeps a copy of ``SNAP_SPARE0`` (``floor_held``, loaded on
every edge, which equals the snapshot from the edge after it loads),
compares bits ``[35:20]`` of each flip's best varx with it, and the winner
flag picks one of the two results into the register ``region_flat``, which
loads on every edge. The winner flag and
both best values hold from the edge that enters the score unit's done state
until the next search, ``done`` rises one edge after that edge, and the
result registers load one edge later still, so they read the winner's
compare through ``region_flat`` on a one-cycle path. Search control clears
match with it. Each compare is built from nibble compares, because the
floor register stands in search control across the partition and a plain
16-bit compare maps to a ripple too slow for the cycle.

The floor takes ``region_flat``, the 16 bits of ``floor_held`` and about a
hundred gates near the score unit, and its registers are in the scan chains
like every other register.

11. Verification
================

11.1 Testbench
--------------

The testbench is the self-checking top-level bench, written from the
interface and this specification. Its expected results come from the
bit-exact reference model, through the generated cases described in the
Cowes-LCC generated cases. The partition is signed off through the same
bench, tested where it stands (``instance`` ``dut.u_channel0``), because its
reports, thresholds and swap results only have meaning together with the
channel monitor and the swap detector. All six copies are exercised at once.

The bench has thirteen runs, listed in the following table. The runs that
play generated cases name them. Sign-off allows twelve, so its list joins
``monitor`` and ``reset_search`` into one run.

==================== ===============================================================
Run                  Content
==================== ===============================================================
``workload``         Case ``r5_workload``: full searches on six channels,
                     throughput figures, activity for power
``scores``           Cases ``r1_scores``, ``r7_black``, ``single_delay``,
                     ``rgb_display`` and ``faint_scores``
``delays``           Cases ``r2_static_flip`` and ``r3_overlap``
``swap``             Cases ``r4_swap_pan``, ``busy_cameras`` (camera frames
                     arriving during searches, uneven frame heights) and
                     ``swap_resend`` (results that end a few cycles after
                     their signature bursts, with the same and with changed
                     signatures)
``framing``          Cases ``r9_framing`` and ``uniform_lines``, with three
                     channels stopping to show the stale override
``monitor``          Cases ``wrong_view`` and ``swap_cam_end`` (a camera frame
                     ending at each offset across the signature burst)
``reset_search``     Case ``r8_reset``
``ring``             Reset values, access at each hop, read-only and unmapped
                     addresses, hop counts, cut frames, a write during a search
``reset_domains``    Each reset alone in mid-traffic and both together, after even
                     and odd write counts, with an access in the first cycle after
                     each reset
``reset_sweep``      Each reset, and both, asserted in each core cycle of a
                     configuration transfer, and a ring reset held across a
                     display completion with ``CTRL.enable`` at 0
``reset_random``     Resets at the minimum length from a random start state,
                     with ``SPARE0`` written to 0 before the clean search
                     because a core reset keeps the random floor of its traffic
``floor``            Cases ``floor_flat`` and ``floor_equal``
``floor_write``      Case ``floor_write``
==================== ===============================================================

The variance floor cases set a floor of 40 unless a value is given. A floor
of 40 is about 32 of summed per-sample variance, between a capped lens
(about 8) and a fogged view (about 73). Their content is given in the
following table.

=============== ================ ==============================================
Run             Case             Content
=============== ================ ==============================================
``floor``       ``floor_flat``   After a round that matches on every channel
                                 at floor 0, lens caps facing their own nearly
                                 blank displays score 255 and are cleared. With
                                 moving noise live and mirror then fall to 0,
                                 and with still frames ``delay_det`` is 0 and
                                 live keeps 1. A fogged view and a full-contrast
                                 view are kept. A faint block pattern that its
                                 display stretches is cleared and raises swap
                                 against the camera that shows the blocks. A
                                 lens cap with ``SPARE0`` at 0 and ``SPARE1`` at
                                 0xFFFF is kept. Cleared results leave the
                                 thresholds alone.
``floor``       ``floor_equal``  One hypothesis a channel. A two-tone frame
                                 whose varx is exactly 81 x 2^20 is kept at
                                 floor 81 and cleared at 82. A noise frame is
                                 kept at its ``varx[35:20]`` and cleared one
                                 above. A full scene is cleared at 0x8000 and
                                 kept at its own ``varx[35:20]`` (4,917).
``floor_write`` ``floor_write``  A floor written during a search acts from the
                                 next search, also for a display that already
                                 waits, and a floor set back to 0 during a
                                 cleared search lets the next search match.
                                 ``SNAP_SPARE0`` is read after every search.
=============== ================ ==============================================

The floors of ``reset_domains`` (0x1111 and 0x2222) stay below
``varx[35:20]`` of its noise images (about 11,200), so its matches stand.

11.2 Throughput figures
-----------------------

The workload run prints ``FIGURE search_cycles N`` and ``FIGURE lanes N``,
which become ``bench_search_cycles`` and ``bench_lanes`` in sign-off. The lane
count is ``LCC_LANES`` as read from the include file. The bench sees only the
top-level ports. It counts core clock edges from the edge that takes the last
beat of a display frame at the top port to the edge on which the verdict and
alarm outputs of that channel take the result of its search. The count covers
the stream pipe, the last thumbnail row, the search, the 8-cycle verdict
delay and the 3-cycle output path, and is therefore an upper bound on the
search. The figure is the longest count of the run, which is a full search at
the reset extents. The limits are 470,000 for ``bench_search_cycles`` and
5,181,926 for its product with ``bench_lanes`` (section 4).

11.3 Other checks
-----------------

The project runs the following checks of its own beside sign-off:

- a scan shift simulation through every chain of both levels,
- a four-state simulation in which no control output is unknown after reset,
- flat timing with extracted parasitics across both levels,
- a check of the placed design and the flow settings against sections 6 and
  9 (utilization, keep-out, pin sides, macro orientation, chains, routing
  layers).
