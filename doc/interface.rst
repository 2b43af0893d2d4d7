.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers, report record and ordering rules
.. ----------------------------------------------------------------------------

=========================
Cowes-LCC interface
=========================

1. Levels and clocks
====================

Cowes-LCC has one top level, ``lcc_top``, holding six copies of the channel
partition ``lcc_channel`` (``u_channel0`` to ``u_channel5``). Channel ``i`` of
every packed top-level vector is bit ``i``, or field ``i`` of a bus
(``cam_tdata[32*i+31:32*i]``, ``disp_tdata[48*i+47:48*i]``).

Both levels use the clocks and resets in the following table.

============== ====== ======================================================
Port           Kind   Description
============== ====== ======================================================
``clk_core``   clock  Core clock, 1.41 GHz (0.709 ns) in functional mode
``clk_ring``   clock  Register ring clock, 200 MHz, asynchronous to core
``rst_core_n`` reset  Core reset, active low, asynchronous assertion
``rst_ring_n`` reset  Ring reset, active low, asynchronous assertion
============== ====== ======================================================

Each level passes each reset through its own ``reset_sync``: asynchronous
assertion, a two-stage synchronous release, and two further plain stages that
drive every synchronous reset of the domain. A reset therefore reaches all
registers of a domain on one clock edge, two cycles after the synchronizer
has seen it. Every other flip-flop has a synchronous reset or none.

Each reset must be held low for at least 8 ``clk_ring`` cycles (40 ns). That
covers the four stages of both synchronizers in the slower domain and every
handshake of the configuration crossing (section 5).

2. Ports
========

2.1 Top level
-------------

The ports of ``lcc_top`` are listed in the following table. Budgets count
from the mean clock arrival at the port registers, with a minimum delay of 0.

===================== ===== ====== ========== ================================
Port                  Dir   Width  Edge       Budget (func mode)
===================== ===== ====== ========== ================================
``cam_tdata``         in    192    west       390 ps
``cam_tvalid``        in    6      west       390 ps
``cam_tlast``         in    6      west       390 ps
``cam_tuser``         in    6      west       390 ps
``cam_tready``        out   6      west       390 ps
``disp_tdata``        in    288    east       320 ps
``disp_tvalid``       in    6      east       320 ps
``disp_tlast``        in    6      east       320 ps
``disp_tuser``        in    6      east       320 ps
``disp_tready``       out   6      east       320 ps
``verdict_valid``     out   6      north      355 ps
``verdict_match``     out   6      north      355 ps
``verdict_live``      out   6      north      355 ps
``verdict_mirror``    out   6      north      355 ps
``alarm_swap``        out   6      north      355 ps
``alarm_latency``     out   6      north      355 ps
``alarm_score``       out   6      north      355 ps
``alarm_any``         out   1      north      355 ps
``ring_in_data``      in    8      south      2.0 ns
``ring_in_valid``     in    1      south      2.0 ns
``ring_out_data``     out   8      south      2.0 ns
``ring_out_valid``    out   1      south      2.0 ns
``scan_in``           in    9      south      shift mode only, 2.0 ns
``scan_out``          out   9      south      shift mode only, 2.0 ns
``scan_en``           in    1      south      held 0 in func, 1 in shift
``test_mode``         in    1      south      held 0 in func, 1 in shift
===================== ===== ====== ========== ================================

2.2 Partition
-------------

``lcc_channel`` has the same clock, reset, stream, ring and scan ports for its
single channel (``cam_tdata[31:0]``, ``disp_tdata[47:0]``, one bit for each
flag), and the ports in the following table toward the channel monitor.

===================== ===== ====== =============================================
Port                  Dir   Width  Description
===================== ===== ====== =============================================
``verdict_valid``     out   1      A verdict has been loaded since core reset
``verdict_match``     out   1      Verdict register, match bit
``verdict_live``      out   1      Verdict register, live bit
``verdict_mirror``    out   1      Verdict register, mirror bit
``rpt_data``          out   32     Report record beat (section 4)
``rpt_valid``         out   1      Report beat valid
``thresh_q``          in    8      Adaptive threshold from the channel monitor
===================== ===== ====== =============================================

All partition ports face the spine. The partition's port budgets are derived
from the top floorplan in the specification and stand in its sign-off
configuration.

2.3 Camera stream
-----------------

The camera stream is AXI4-Stream from the ISP's luma tap, YCbCr 4:2:2, two
pixels a beat. The beat format is given in the following table.

============ ==========================================
Bits         Content
============ ==========================================
``[7:0]``    Y of the even (earlier) pixel
``[15:8]``   Cb
``[23:16]``  Y of the odd (later) pixel
``[31:24]``  Cr
============ ==========================================

``tuser`` marks the first beat of a frame and ``tlast`` the last beat of each
line. Chroma is not used. ``cam_tready`` is 1 whenever the core domain behind
the port is out of reset, and 0 while it is in reset. A beat is taken when
``tvalid`` and ``tready`` are both 1. The top's stream pipes are register
slices of fixed latency, and beats in flight when a core reset is asserted are
dropped with the frame in progress. At the top ports, ``tready`` falls within
3 core cycles after ``rst_core_n`` falls and rises within 10 core cycles after
it rises, with the channel's stream pipe depth included. A beat taken while
``tready`` is still high after ``rst_core_n`` has fallen is dropped.

2.4 Display readback stream
---------------------------

The readback stream is AXI4-Stream from the display controller, two RGB888
pixels a beat, with ``tuser`` and ``tlast`` as for the camera.

============ ==========================================
Bits         Content
============ ==========================================
``[7:0]``    B of the even (earlier) pixel
``[15:8]``   G of the even pixel
``[23:16]``  R of the even pixel
``[31:24]``  B of the odd (later) pixel
``[39:32]``  G of the odd pixel
``[47:40]``  R of the odd pixel
============ ==========================================

Display luma is ``Y = (54*R + 183*G + 19*B) >> 8`` (BT.709 weights, truncated).

2.5 Verdicts and alarms
-----------------------

All verdict and alarm outputs are levels. The top drives them from output
registers at the north edge, so they change only on ``clk_core`` edges.

================== ============================================================
Output             Meaning for channel ``i``
================== ============================================================
``verdict_valid``  A verdict has been loaded since the last core reset
``verdict_match``  The display matched its camera above the threshold
``verdict_live``   The display shows a recent camera frame (section 3.6)
``verdict_mirror`` The display is mirrored as the channel expects
``alarm_swap``     The display is nearer another channel's camera (3.8)
``alarm_latency``  Latency over the bound, or a stream has stopped (3.9)
``alarm_score``    The last search did not match
``alarm_any``      OR of every ``alarm_*`` bit of every channel
================== ============================================================

3. Function
===========

3.1 Thumbnails
--------------

Each builder (camera and display) reduces its stream to a thumbnail of
64 x 32 pixels, each holding an 8-bit luma and an 8-bit gradient. Input pixel
``(x, y)`` of a frame of ``W`` x ``H`` pixels falls in column bin
``bx = floor(64*x/W)`` and row bin ``by = floor(32*y/H)``. The gradient of a
pixel is ``|Y(x) - Y(x-1)|`` within its line, and 0 for ``x = 0``.

A bin holds ``cw(bx) * rh(by)`` pixels, the pixels that the mapping above
puts in it: ``cw(b) = ceil((b+1)*W/64) - ceil(b*W/64)`` and
``rh(b) = ceil((b+1)*H/32) - ceil(b*H/32)``. A column bin is long when
``cw(b) > floor(W/64)`` and a row bin is long when ``rh(b) > floor(H/32)``.
Each thumbnail value is

``v = min(255, (S * R + 2^(k-1)) >> k)``, with ``k = 16 + recip_shift``,

where ``S`` is the bin's sum of luma (or of gradient), ``R`` is the
reciprocal register selected by the bin's row and column length
(``RECIP_SS``, ``RECIP_SL``, ``RECIP_LS``, ``RECIP_LL``, row first) and
``recip_shift`` is the field in ``[15:12]`` of the builder's height register.
Software takes ``k`` as the largest value up to 31 for which
``round(2^k / n_SS)`` is at most 65535, where ``n_SS`` is the pixel count of a
short-row, short-column bin, and writes ``R = min(65535, round(2^k / n))`` for
each of the four pixel counts ``n``. Every bin is then scaled by its own pixel
count closely enough that a uniform input of any luma gives a uniform
thumbnail of that luma, for every legal frame size. A single scale of 2^16
would not do: at 1,080 lines it leaves bins of 33 and 34 lines one step apart,
and two blank images then correlate fully.

``W`` must be even, from 64 to 4094, and ``H`` from 32 to 4095. A width below
64 is taken as 64 and an odd width is rounded down, and a height below 32 is
taken as 32. The builder takes ``W``, ``H``, the shift and the reciprocals from
its configuration at each start of frame, so a write during a frame acts from
the next frame.

3.2 Stream errors
-----------------

The builders handle broken framing as in the following table. Each counter is
8 bits and saturates at 255. All counters clear on core reset.

=============================== ===============================================
Event                           Action
=============================== ===============================================
``tuser`` before the frame ends Frame restarts at this beat, ``early_sof``
                                counts
Pixel beyond ``W`` in a line    Discarded, ``long_line`` counts once per line
``tlast`` before ``W`` pixels   Line ends, missing pixels add nothing to their
                                bins, ``short_line`` counts
Beat after the frame's last     Discarded until the next ``tuser``,
line, before a ``tuser``        ``extra_line`` counts once per line
Beat with no frame started      Discarded as above (after reset, before the
                                first ``tuser``)
=============================== ===============================================

A frame ends with the ``tlast`` of line ``H-1``. A lost ``tlast`` makes the
following line part of the current one: its pixels are beyond ``W`` and are
discarded, so the bin row counts one line fewer. ``long_line`` counts at the
first pixel beyond ``W``, and ``extra_line`` at each ``tlast`` outside a
frame, before the first ``tuser`` too. Rows already written for a frame that
restarts stay written, and the restarted frame writes from row 0 again.

A short line that ends a bin row leaves the bins it did not reach to be
completed after its ``tlast``, two a cycle. With ``b`` the first column bin
that holds no pixel of the line, this takes ``ceil((64 - b) / 2)`` cycles after
the ``tlast`` beat is taken, and none when ``b = 64``. Every beat taken in that
window must belong to a line that starts a bin row and does not end it, in
this frame or in a new one that its ``tuser`` starts. Any other beat abandons
the frame: that beat and the rest of the frame are discarded until the next
``tuser``, ``extra_line`` counts their lines, and the frame never completes.
The next ``tuser`` starts a new frame and does not count ``early_sof``.
When the short line is the last line of its frame, the frame completes, and
beats before the next ``tuser`` are discarded as extra lines in the usual way.
From 64 lines up, a single short line among full lines is always kept. Below
64 lines, the line after a short line that ends a bin row must start at least
``ceil((64 - b) / 2) + 1`` cycles after its ``tlast``.

3.3 Memories
------------

The camera ring holds eight thumbnail slots. Each 64-pixel thumbnail row is
striped over sixteen ``sram_256x64`` macros, four pixels (64 bits) each, and
slot ``s``, row ``r`` is address ``32*s + r`` in every macro. Pixel ``p`` of a
row is in macro ``p/4``, bits ``[16*(p%4)+15 : 16*(p%4)]``, with luma in the
low byte. The display memory stripes a row of word ``w`` (pixels
``4w..4w+3``) into macro ``w%4`` at address ``128*b + 4*r + w/4`` for buffer
``b``.

A builder writes one 64-bit word into one macro a cycle. When a camera write
and a feeder read meet on one macro in one cycle, the write proceeds, the read
of that cycle is dropped, and the feeder repeats it in the next cycle while
the lanes accumulate nothing. The result of a search does not depend on such
collisions, only its length. Every feeder read of the display memory takes
all four display macros, so any display write, to either buffer, costs the
feeder one cycle.

3.4 Slots and search start
--------------------------

A camera frame is stamped with the timebase (a 32-bit count of core cycles,
cleared by core reset) at its start of frame. It is bound to a slot when its
first thumbnail row is written: the slot after the newest completed one. If
the running search still has to read that slot, the frame is dropped and
``cam_drop`` counts. When the last row is written the slot becomes valid and
newest, with its timestamp.

Each completed display thumbnail starts a search when ``CTRL.enable`` is 1 and
no search runs. One that completes during a search waits in the back buffer
and is searched next. A further one that completes while a thumbnail already
waits is dropped, and ``disp_drop`` counts. Display frames are stamped at
their start of frame like camera frames.

A search runs, and ``STATUS`` busy is 1, from its start until its verdict
register loads. A display frame is dropped when, at its first row write, a
search runs and a thumbnail already waits; ``disp_drop`` counts when that
frame completes.
``cam_drop`` counts at the first row write, and a restarted frame is decided
and counted again. While ``CTRL.enable`` is 0 a completed display thumbnail
neither starts a search nor waits, and a waiting thumbnail is discarded if
``enable`` is 0 when the running search ends. After a core reset the newest
slot is 0 and no slot is valid, so the first camera frame is bound to slot 1.

Each of these events follows the top ports at a fixed distance. The
thumbnail word that a beat completes is written ``p + 8`` core cycles after
the beat is taken for a camera stream, and ``p + 10`` for a readback stream,
with ``p`` the depth of the stream's pipe at the top (1 to 3, section 3.9).
A frame is therefore bound at its first word and completes ``p + 8``
(``p + 10``) cycles after its last beat. A search on a new thumbnail starts
on the edge that writes the thumbnail's last word, and a search on a waiting
thumbnail on the edge after the verdict register loads.

At its start a search freezes the slot map (newest slot and valid bits), the
slot timestamps, and a snapshot of ``CTRL``, ``EXTENT``, ``MARGIN``,
``SPARE0`` and ``SPARE1``. Configuration writes during a search act from the
next search. Delay ``d`` refers to slot ``(newest - d) mod 8``.

3.5 Search and ranking
----------------------

A hypothesis is a frame delay ``d``, a flip ``f``, and shifts ``dy`` and
``dx``. The search visits, in this order,

- ``d`` from ``EXTENT.delay_max`` down to 0, skipping delays whose slot is not
  valid,
- ``f`` = 0 then 1, each only if its bit of ``EXTENT.flip_mask`` is 1,
- ``dy`` from ``-EXTENT.dy_max`` to ``+EXTENT.dy_max``,
- ``dx`` from ``-EXTENT.dx_max`` to ``+EXTENT.dx_max``.

An extent written above its range is taken at the limit (dx 8, dy 4, delay
6), and ``SNAP_EXTENT`` keeps the value as written.

The region is display columns 8 to 55 and rows 4 to 27. Display pixel
``(x, y)`` of the region is paired with camera pixel ``(x + dx, y + dy)`` when
``f = 0`` and ``(63 - x + dx, y + dy)`` when ``f = 1``. Lanes ``0`` to
``LANES/2 - 1`` take luma and the other lanes gradient, so the sums run over
2,304 samples. With ``c`` the camera sample and ``e`` the display sample,

- ``Sxy = sum(c*e)``, ``Sxx = sum(c*c)`` over all 2,304 samples,
- ``SxL``, ``SyL`` the sums of ``c`` and ``e`` over the 1,152 luma samples,
- ``SxG``, ``SyG`` the same over the gradient samples,
- ``Syy = sum(e*e)`` over all samples,
- ``num = 1152*Sxy - SxL*SyL - SxG*SyG``,
- ``varx = 1152*Sxx - SxL*SxL - SxG*SxG``,
- ``vary = 1152*Syy - SyL*SyL - SyG*SyG``.

Hypothesis ``a`` beats ``b`` when ``num_a > 0`` and either ``num_b <= 0`` or
``num_a^2 * varx_b > num_b^2 * varx_a``. When neither beats the other, the
one with the lower delay wins, then the lower flip, ``dy`` and ``dx``.

For each flip the score unit keeps the best hypothesis and the runner-up,
which is the best hypothesis whose delay differs from that best's. The winner
is the better of the two flips' bests. A missing hypothesis (a flip that was
not searched, or a runner-up when only one delay was valid) loses to every
hypothesis and scores 0.

3.6 Scores and verdict
----------------------

The score of a hypothesis is ``q = min(255, floor(256 * num^2 / (varx *
vary)))`` when ``num > 0``, and 0 otherwise. This covers a flat camera region
(``varx = 0``) and a black display (``vary = 0``). At the end of a search the
partition computes

- ``q_win``, the winner's score, and ``q_other``, the other flip's best,
- ``q_run``, the score of the winner's runner-up,
- the mirror margin ``mm = q_win - q_other`` and delay margin
  ``dm = q_win - q_run``,
- ``delay_det = (dm >= MARGIN.delay)`` and ``mirror_det = (mm >=
  MARGIN.mirror)``,
- ``match = (q_win > 0) and (q_win >= thresh_q) and not flat``, with
  ``thresh_q`` sampled at the end of the search and ``flat`` from the
  variance floor below,
- ``mirror``: when ``mirror_det``, ``match and (f_win == CTRL.flip_expect)``,
  else its last value,
- ``live``: when ``delay_det``, ``match``, else its last value,
- ``latency = ts_display - ts_camera(winner slot)`` modulo 2^32.

The variance floor ``F`` is ``SNAP_SPARE0``, the value of ``SPARE0`` frozen
with the rest of the snapshot at the start of the search, so a write of
``SPARE0`` during a search acts from the next search. With ``varx_win`` the
36-bit varx (section 3.5) of the winning hypothesis, the one whose score is
``q_win``, the region is flat when ``varx_win < F * 2^20``, that is when
``varx_win[35:20] < F``. A region with ``varx_win`` equal to ``F * 2^20`` is
not flat. A flat region clears ``match``, and ``live`` and ``mirror`` then
follow the rules above with that ``match``. Scores, margins, winner fields,
latency, timestamps and signatures are reported as without the floor.
``F`` = 0 never makes a region flat, so with ``SPARE0`` = 0 every output is
that of a design without the floor.

A search with no valid slot, or with every extent narrowed to nothing, ends
with ``no_result``, all scores 0 and ``match`` 0 whatever the floor. The
verdict register (``valid``, ``match``, ``live``, ``mirror``) loads exactly 8
core cycles after the last beat of the result burst (section 4), and the next
search starts only after that load. The last values of ``live`` and
``mirror`` clear on core reset. ``thresh_q`` is sampled in the cycle in which the score unit finishes.

With ``no_result``, ``delay_det`` and ``mirror_det`` are 0, so ``live`` and
``mirror`` keep their values. The winner fields, the latency and the camera
timestamp are then 0, and the display timestamp is still reported. The camera
timestamp of a hypothesis is taken when it becomes its flip's best, so a slot
refilled later in the same search does not change the reported latency.

3.7 Signatures
--------------

A signature is a 4 x 4 grid of block means of luma over the region. Block
``k = 4*i + j`` covers thumbnail rows ``4+6i`` to ``9+6i`` and columns
``8+12j`` to ``19+12j``, and its value is ``(B * 57) >> 12`` for the block's
luma sum ``B`` (72 pixels). The camera signature is that of the newest
completed camera thumbnail kept in a slot, and all zero while no slot is
valid. The display signature is that of the display thumbnail just completed.

3.8 Channel monitor and swap detector
-------------------------------------

The channel monitor of channel ``i`` keeps its threshold as an 11-bit
average ``acc``, loaded with ``8 * THR_INIT`` at core reset. A result burst
whose ``match``, ``mirror`` and ``live`` flags are all 1 updates
``acc = acc - (acc >> 3) + q_win``. Any other result leaves ``acc`` alone, so
a failing view never teaches the threshold. The threshold sent to the
partition is ``thresh_q = clamp((acc >> 3) - THR_MARGIN, THR_LO, THR_HI)``,
where a negative difference gives ``THR_LO``. Until the first passing result
after a core reset, ``acc`` follows ``8 * THR_INIT``, so a write of
``THR_INIT`` acts at once. When ``THR_LO`` exceeds ``THR_HI``, ``THR_LO``
wins.

For the swap detector each signature is made zero-mean at 16 times scale:
``s'_k = 16*s_k - sum(s)``. For channels ``i`` and ``j``,
``D(i,j) = sum over k of |d'_i(k) - c'_j(m(k))|``, where ``d`` is the last
display signature of channel ``i``, ``c`` the last camera signature reported
by channel ``j``, and ``m`` mirrors block columns (``j' = 3 - j``) when the
``flip_expect`` bit in channel ``i``'s signature burst is 1. The detector
recomputes every ``D(i,j)`` at least once every 64 core cycles. At each
result burst of channel ``i`` the monitor sets

``swap = not match and (D(i,j) + SWAP_MARGIN < D(i,i) for some j != i)``,

from signatures received at least 64 cycles before the burst's last beat, and
may use one received later. The detector takes both signatures of a burst
into its table together with the burst's last beat, and the distances of
display ``i`` that one decision compares are all taken with the same display
signature. A pair ``(i, j)`` is compared only once both channels have sent a
complete signature burst since core reset, so a channel flags no swap before
its own first signature burst.

A result whose match the variance floor cleared (section 3.6) reports
``match`` 0. It therefore leaves ``acc`` alone like any other failing result,
and the ``not match`` term of the swap rule holds for it.

3.9 Latency and stopped streams
-------------------------------

At each result burst with ``delay_det`` set, the monitor sets its latency flag
to ``latency > 4096 * LAT_BOUND``. With ``delay_det`` clear the flag keeps its
value. Each channel has two stream timers, one for the camera and one for the
readback stream, counting in units of 65,536 core cycles and restarted by each
start of frame that the top's stream pipe accepts. A timer that reaches
``STALE_LIMIT`` stops there and marks the channel stale. A raised limit lets
a stopped timer count on from where it stopped. The timers count core cycles
exactly, with no shared prescaler, so a channel goes stale
``65536 * STALE_LIMIT`` cycles after its last start of frame. At the top
ports a channel's outputs show stale ``65536 * STALE_LIMIT + 7 + p`` core
cycles after the last ``tuser`` beat of the stopped stream, and a new
``tuser`` clears it ``6 + p`` cycles after it is taken, with ``p`` the depth
of that stream's pipe (1 to 3). A ``tuser`` at most
``65536 * STALE_LIMIT + 1`` cycles after the one before therefore keeps the
channel from going stale. ``STALE_LIMIT`` = 0 makes every channel stale at
once, and a stream that never starts goes stale after the limit. Stale does not force
``verdict_mirror``. While a channel is
stale, ``verdict_match`` and ``verdict_live`` are forced to 0 and
``alarm_latency`` to 1, whatever the searches report. The timers clear on core
reset. A camera frame is stamped with the timebase 2 core cycles after its
``tuser`` beat is taken at the partition port, and a display frame 4 cycles
after, so a measured latency carries a constant 2 cycles besides the
difference of the top's stream pipes. Those pipes are 1, 2 or 3 registers deep
by column (camera from the west, readback from the east), so the two streams
of one channel differ by at most 2 cycles.

3.10 Outputs
------------

The verdict bits travel from the partition's verdict register to the north
edge in three core cycles: a capture register in the spine, a combine
register that applies the stale override, and the output register. The alarm
bits for channel ``i`` are ``swap``, ``latency or stale`` and ``score = valid
and not match`` from the channel monitor (the reported ``match``, not the
one forced by the stale override), registered with the verdict bits of
the same frame. Because the verdict register loads 8 cycles after the result
burst, and the monitor's flags settle within 4 cycles of the burst's last
beat, every output of a frame changes on the same clock edge.

4. Report record
================

A partition sends two kinds of burst on ``rpt_data`` with ``rpt_valid`` high
on consecutive cycles. Bursts never interleave: one that becomes ready while
another is sent waits for it to end. Beat 0 of each burst is a header with the
burst type in ``[31:28]`` and the low 8 bits of the search count in
``[23:16]``.

The signature burst (type ``0xA``) is sent when a display thumbnail completes,
also when that thumbnail is dropped or ``CTRL.enable`` is 0. Its search count
and ``flip_expect`` are those at completion, and its camera signature is the
one kept as the burst starts, so that a camera frame completing while the
burst is sent reaches the next burst.

====== ========================================================================
Beat   Content
====== ========================================================================
0      ``[31:28]`` = 0xA, ``[23:16]`` search count, ``[0]`` ``CTRL.flip_expect``
1-4    Display signature, beat ``1+n`` holds blocks ``4n`` (``[7:0]``) to
       ``4n+3`` (``[31:24]``)
5-8    Camera signature, beat ``5+n`` holds blocks ``4n`` to ``4n+3``
====== ========================================================================

The result burst (type ``0xB``) is sent when a search ends.

====== ========================================================================
Beat   Content
====== ========================================================================
0      ``[31:28]`` = 0xB, ``[23:16]`` search count, ``[0]`` match, ``[1]``
       live, ``[2]`` mirror, ``[3]`` delay_det, ``[4]`` mirror_det, ``[5]``
       no_result
1      ``[2:0]`` winner delay, ``[3]`` flip, ``[7:4]`` dy, ``[12:8]`` dx
       (two's complement), ``[23:16]`` q_win, ``[31:24]`` q_run
2      ``[7:0]`` q_other, ``[15:8]`` thresh_q used, ``[23:16]`` mm,
       ``[31:24]`` dm
3      latency
4      display frame timestamp
5      camera timestamp of the winner's slot
====== ========================================================================

The search count is the number of searches started since core reset, before
this one; it wraps at 256 in the header. A cycle with ``rpt_valid`` low ends a
burst. The channel monitor drops a burst cut short from that beat on and
skips a header of unknown type until ``rpt_valid`` falls. A signature burst
cut short therefore leaves the swap detector's table as it was.

5. Register ring
================

5.1 Frames
----------

The ring is a daisy chain of nodes on ``clk_ring``: ``ring_in`` of the top,
the top's own node, ``u_channel0`` to ``u_channel5``, then ``ring_out``. Each
node passes every byte on with one cycle of latency. A frame is four bytes on
four consecutive cycles with ``valid`` high, in this order: hop count,
command, data low byte, data high byte. The command holds the write bit in
``[7]`` and the register address in ``[6:0]``. A cycle with ``valid`` low ends
a frame. The bytes of a frame cut short pass on as those of a whole frame,
and a write cut short stores nothing.

A node acts on a frame whose hop count is 0 and passes it on with hop count
0xFF. A write stores the data when the fourth byte arrives. A read replaces
the two data bytes with the register's value as they pass. A frame with hop
count 0xFF passes unchanged, and any other hop count passes decremented. The
top's node is hop 0 and channel ``i`` is hop ``i+1``. A write to a read-only
or unmapped address has no effect and a read of an unmapped address returns 0.

While its ring domain is in reset a node drops every byte it receives and
drives ``valid`` low. ``ring_out_data`` is 0 whenever ``ring_out_valid`` is
low. Bytes with ``valid`` held high run as back-to-back frames of four, and a
node that leaves reset inside a frame passes the rest of it unchanged. A frame that reaches a node in reset is lost, and the
host sees no response.

5.2 Crossing into the core
--------------------------

The read-write registers of a node are held on ``clk_ring`` and copied to a
core copy as one bundle. When a register has been written and no transfer is
in flight, the ring side copies all registers into the bundle and flips a
request toggle. The core side sees the toggle through a two-stage
``sync_cell``, loads the bundle and returns the toggle through another
``sync_cell``. The bundle is stable from the flip until the return is seen, so
a load never takes a mixed value. Status crosses back the same way and is
refreshed whenever no status transfer is in flight.

After its own reset each side forces one transfer. The ring side flips its
toggle in its first cycle out of reset. The core side holds its returned
toggle opposite the request during its reset, so its synchronizer has settled
by the time the reset ends, and it loads the bundle in its first cycle out of
reset. The ring side's copy of the status reads 0 after a ring reset until
the first status transfer, and after a core reset alone it shows the old
status for a few cycles. A
reset of either domain alone therefore leaves both copies equal, whatever the
number of earlier writes. A core reset alone keeps the ring registers, and a
ring reset alone returns them to their reset values, which the core takes
through the normal crossing. A write whose transfer is still in flight when
the core's reset ends reaches the core a few cycles later. No search can start
in that time, because it needs a completed display thumbnail.

5.3 Partition registers
-----------------------

The partition's registers are listed in the following table. All are 16 bits.

========= ================== ====== ========= =================================================
Address   Name               Access Reset     Fields
========= ================== ====== ========= =================================================
0x00      ``ID``             RO     0x1CC0    Partition identifier
0x01      ``CTRL``           RW     0x0001    ``[0]`` enable, ``[1]`` flip_expect
0x02      ``CAM_WIDTH``      RW     1920      ``[11:0]`` camera pixels a line, even, 64 to 4094
0x03      ``CAM_HEIGHT``     RW     0x9438    ``[11:0]`` lines a frame (32 to 4095),
                                              ``[15:12]`` recip_shift (1080 lines, k = 25)
0x04      ``DISP_WIDTH``     RW     1920      Display pixels a line
0x05      ``DISP_HEIGHT``    RW     0x9438    Display lines and recip_shift, as ``CAM_HEIGHT``
0x06      ``CAM_RECIP_SS``   RW     33893     Short row, short column bins (990 pixels)
0x07      ``CAM_RECIP_SL``   RW     32800     Short row, long column bins (1,023 pixels)
0x08      ``CAM_RECIP_LS``   RW     32897     Long row, short column bins (1,020 pixels)
0x09      ``CAM_RECIP_LL``   RW     31835     Long row, long column bins (1,054 pixels)
0x0A-0x0D ``DISP_RECIP_*``   RW     as        above  Display reciprocals, same order
0x0E      ``EXTENT``         RW     0x1E48    ``[3:0]`` dx_max (0-8), ``[6:4]`` dy_max (0-4),
                                              ``[10:8]`` delay_max (0-6), ``[12:11]`` flip_mask
0x0F      ``MARGIN``         RW     0x0810    ``[7:0]`` mirror margin, ``[15:8]`` delay margin
0x10      ``SPARE0``         RW     0x0000    Variance floor ``F`` (section 3.6)
0x11      ``SPARE1``         RW     0x0000    Spare, carried to the core and the snapshot
0x20      ``STATUS``         RO     0x0000    ``[0]`` busy, ``[1]`` valid, ``[2]`` match, ``[3]`` live,
                                              ``[4]`` mirror, ``[5]`` delay_det, ``[6]`` mirror_det,
                                              ``[7]`` no_result, ``[10:8]`` newest slot,
                                              ``[11]`` display thumbnail waiting
0x21      ``RESULT``         RO     0x0000    As ``[15:0]`` of result beat 1
0x22      ``SCORE``          RO     0x0000    ``[7:0]`` q_win, ``[15:8]`` q_run
0x23      ``SCORE2``         RO     0x0000    ``[7:0]`` q_other, ``[15:8]`` thresh_q used
0x24      ``LAT_LO``         RO     0x0000    Latency ``[15:0]``
0x25      ``LAT_HI``         RO     0x0000    Latency ``[31:16]``
0x26      ``CAM_EV0``        RO     0x0000    ``[7:0]`` early_sof, ``[15:8]`` long_line
0x27      ``CAM_EV1``        RO     0x0000    ``[7:0]`` short_line, ``[15:8]`` extra_line
0x28      ``DISP_EV0``       RO     0x0000    Display counters, as ``CAM_EV0``
0x29      ``DISP_EV1``       RO     0x0000    Display counters, as ``CAM_EV1``
0x2A      ``DROPS``          RO     0x0000    ``[7:0]`` cam_drop, ``[15:8]`` disp_drop
0x2B      ``SEARCHES``       RO     0x0000    Searches started since core reset, wrapping
0x2C      ``SNAP_CTRL``      RO     0x0000    ``CTRL`` as frozen by the last search
0x2D      ``SNAP_EXTENT``    RO     0x0000    ``EXTENT`` as frozen by the last search
0x2E      ``SNAP_MARGIN``    RO     0x0000    ``MARGIN`` as frozen by the last search
0x2F      ``SNAP_SPARE0``    RO     0x0000    Variance floor as frozen by the last search
0x30      ``SNAP_SPARE1``    RO     0x0000    ``SPARE1`` as frozen by the last search
========= ================== ====== ========= =================================================

``SPARE0`` and ``SNAP_SPARE0`` keep the names of the spare register whose
place the variance floor took.

Every read-write register stores all 16 bits. Bits outside the fields in the
table read back as written and have no effect, and unused bits of read-only
registers read 0. Status reaches the ring side within 100 core cycles of a
change. ``STATUS`` bits ``[4:2]`` come from the verdict register and bits ``[7:5]``
from the last result. The ``DROPS`` counters saturate at 255. The reset values of the reciprocals and shifts suit 1920 x 1080 (30 columns
and 33 or 34 lines a bin, k = 25). An extent narrowed below the reset value
shortens the search by 2304/LANES cycles for each hypothesis left out.

5.4 Top registers
-----------------

The top's own registers (hop 0) are listed in the following table.

========= ================== ====== ========= =================================================
Address   Name               Access Reset     Fields
========= ================== ====== ========= =================================================
0x00      ``ID``             RO     0x1CC1    Top identifier
0x01      ``THR_INIT``       RW     0x0080    ``[7:0]`` starting threshold average
0x02      ``THR_MARGIN``     RW     0x0020    ``[7:0]`` margin below the average
0x03      ``THR_LIMITS``     RW     0xC040    ``[7:0]`` THR_LO, ``[15:8]`` THR_HI
0x04      ``SWAP_MARGIN``    RW     0x0100    Swap margin in signature units (16x scale)
0x05      ``LAT_BOUND``      RW     0x8678    Latency bound in units of 4,096 cycles (100 ms)
0x06      ``STALE_LIMIT``    RW     0x0434    Stream timeout in units of 65,536 cycles (50 ms)
0x07      ``SPARE0``         RW     0x0000    Spare
0x08      ``SPARE1``         RW     0x0000    Spare
0x20      ``ALARMS``         RO     0x0000    ``[5:0]`` swap, ``[13:8]`` latency flag
0x21      ``STALE``          RO     0x0000    ``[5:0]`` score flag, ``[13:8]`` stale
0x22-0x27 ``THRESH0-5``      RO     0x0000    ``[7:0]`` thresh_q, ``[15:8]`` last q_win of channel 0 to 5
========= ================== ====== ========= =================================================

6. Ordering and collisions
==========================

The following table gives the outcome wherever two requests can meet on one
address or resource.

===================================== ==========================================================
Case                                  Outcome
===================================== ==========================================================
Camera write and feeder read, one     The write proceeds, the read repeats next cycle and the
macro, one cycle                      lanes idle for one cycle. The search result is unchanged.
Camera frame arrives during a search  Bound to the next slot at its first row write. Dropped and
                                      counted only if the search still has to read that slot.
Display thumbnail completes during    Waits in the back buffer and is searched next. A further
a search                              one completes while one waits: dropped and counted.
Configuration write during a search   Acts from the next search (snapshot). Builder registers
                                      act from the next start of frame.
Ring frame reaches a node in reset    Lost. The node drives no valid until its reset ends.
Ring write and status refresh         Independent: status is read-only and never written.
Six result bursts in one cycle        Each channel has its own monitor and report port. The
                                      shared swap detector's table is at most 64 cycles old,
                                      so all six flags are ready before their verdicts load.
Signature and result bursts ready     The one that is not being sent waits, the order is
together                              signature first when both become ready in one cycle.
Early ``tuser``                       The frame restarts at that beat (section 3.2).
Missing ``tuser``                     Beats are discarded until the next ``tuser``.
Missing ``tlast``                     The following line's pixels are discarded as beyond ``W``.
Reset of one domain during traffic    Core: frames and search in progress are dropped, the
                                      ring registers are kept. Ring: registers return to
                                      reset values and reach the core by the crossing.
===================================== ==========================================================
