.. ----------------------------------------------------------------------------
.. swap_repair.rst  Both levels laid out from the repaired RTL
.. ----------------------------------------------------------------------------

==========================================
Both levels laid out from the repaired RTL
==========================================

1. Change
=========

Release 1.0 gave wrong ``alarm_swap`` levels from legal input in two ways.
The swap detector wrote each signature burst into its table word by word
while the pair sequencer read the table every cycle, so a row could take a
half-written signature, or the display signature of one burst for
``D(i,i)`` and of the next for ``D(i,j)``. The search control sent the
camera beats of a signature burst from the kept camera signature as each
beat went out, so a camera frame completing during the burst tore it. The
cases ``swap_resend`` and ``swap_cam_end`` fail on the RTL of release 1.0
with the variance floor merged (commit 07568d6) and pass on the repair
(commit 8f1edec):

::

    swap_resend: command 22: alarm_swap is 100111, expected 000111 on channels 111111
    swap_cam_end: command 46: alarm_swap is 001100, expected 000000 on channels 111111

The detector now stages each channel's words and sums and takes the whole
signature, both sums and the flip with the last word, and a row takes its
display signature once. The search control sends a copy of the camera
signature taken as the burst starts. The variance floor, an ECO on the
routed partition in release 1.0, is part of the RTL, so both levels were
laid out again from their sources rather than patched. The synthesized
netlists are given in the following table.

============================ ==================== ====================
Figure                       Partition            Top
============================ ==================== ====================
Cells                        59,840               19,349
Flip-flops                   15,293               7,969
Cell area at floorplan       9,512.5 µm²          3,487.9 µm²
============================ ==================== ====================

The top gained 1,887 flip-flops, the staged words (1,344), sums and flips
of the six channels. The partition's cell area came out 0.4% under the
specification's estimate, so its floorplan took a width one 0.432 µm step
narrower, and the top's edge strips widened to a channel.

2. Runs
=======

Four runs were needed, given in the following table. Slack is that of
``make check-slack`` (one corner a session, as sign-off reads it) where
it was read, and otherwise that of the final stage.

========= =========================== ========== ========== ======== =======================
Run       Change                      Setup ps   Hold ps    DRC      Outcome
========= =========================== ========== ========== ======== =======================
part-r-11 RTL 8f1edec                 +5.32      +9.48      0        closed
top-r-16  with part-r-11              -7.35      +6.80      0        scan_out[7] misses
part-r-12 scan_out budget 380 ps      +5.73      +9.63      0        closed (final stage)
top-r-17  with part-r-12              not read   not read   2        route stops
part-r-13 pin edge band               +9.62      +9.19      0        closed
top-r-18  with part-r-13              +7.70      +2.84      0        closed
========= =========================== ========== ========== ======== =======================

2.1 Scan output budget (top-r-16)
---------------------------------

The top's only violation ran from ``u_channel5/scan_out[7]`` to the port
``scan_out[7]``, which has 200 ps of output budget in ``func``:

::

     275.5 ^ u_channel5/clk_core (lcc_channel)
     970.3 v u_channel5/scan_out[7] (lcc_channel)
    1084.3 v scan_out[7] (out)
    1076.9   data required time
      -7.4   slack (VIOLATED)

Inside the partition the path started at ``u_disp_builder.beat_rgb[43]``
(an ``SDFHx1``) and ran 345 ps through two ``INVx1`` and a ``BUFx2`` to
the pin, because the partition's 140 ps budget left it 188.6 ps of slack.
The top's budget must also pay for the 114 ps of repeaters from
``u_channel5`` to the port and for the skew between the partition's
registers and the top's (in top-r-16 the partition's mean arrival lay about
45 ps after the top's). The partition now gives its scan outputs 380 ps,
which leaves 308 ps after its mean arrival, and top-r-18 met every port.

2.2 Pin edge band (top-r-17)
----------------------------

With part-r-12 the top's router left two end-of-line faults after its last
call, at ``disp_tdata[47]`` of ``u_channel0`` and ``u_channel1``:

::

    violation type: Lef58SpacingEndOfLine
        srcs: net:net1222 inst:u_channel0
        bbox = (186.5390, 257.6760) - (186.5700, 257.6830) on Layer M3

The partition's router had turned that pin's wire along M3 at 0.103 µm,
7 nm above the pin's end (0.096 µm), and the abstract held the turn as an
obstruction, which the top's router checked against the pin. The
partition's floorplan now obstructs M3 in a band 0.2 µm deep along the pin
edge, outside a column 54 nm either side of each pin, and the hand-off
stage drops the band before it writes the abstract. In part-r-13 the wire
rises to 0.235 µm before it turns, and top-r-18 routed with no violation.
The band changed the partition's routing near its pins only, and its
setup rose from +5.73 ps to +9.62 ps.

3. Outlines
===========

The outlines of the new builds are given in the following table, beside
those of release 1.0.

============================ ============================ ============================
Figure                       Release 1.0 (part-r-10,      Repaired RTL (part-r-13,
                             top-r-15)                    top-r-18)
============================ ============================ ============================
Partition                    185.76 x 205.47 µm           185.328 x 205.740 µm
Partition die area           38,168 µm²                   38,129 µm²
Top                          602.21 x 462.78 µm           602.640 x 463.320 µm
Top die area                 278,690 µm²                  279,215 µm²
Edge strips                  10.80 µm                     11.664 µm
Channels                     11.664 µm                    11.664 µm
============================ ============================ ============================

The bump points of the top's sign-off configuration still match those that
the grid stage writes from the new outline (``make check_bumps``). The
sign-off of both builds is run ms-5, recorded in the run record Whole
sign-off runs of both levels, section 13.
