.. ----------------------------------------------------------------------------
.. outline_reshape.rst  Both outlines from the top's aspect
.. ----------------------------------------------------------------------------

====================================
Both outlines from the top's aspect
====================================

1. Change
=========

The partition was 174.1 x 219.2 µm, as wide as its eight ring columns with
5 µm pin channels, and the top needed 46.2 µm edge strips to reach 1.3:1
(638.1 x 490.3 µm, 312,856 µm²). The strips held no logic and about 1.2
million of the top's 2.5 million fillers. The partition is now sized from
the top's aspect (specification 6.1): its width is the least multiple of
0.432 µm at which the top's edge strips are no wider than a channel. The
outlines of the closure builds are given in the following table.

============================ ============================ ============================
Figure                       Before (part-r-7, top-r-11)  After (part-r-10, top-r-15)
============================ ============================ ============================
Partition                    174.10 x 219.24 µm           185.76 x 205.47 µm
Partition die area           38,169 µm²                   38,168 µm²
Top                          638.06 x 490.32 µm           602.21 x 462.78 µm
Top die area                 312,856 µm²                  278,690 µm²
Aspect ratio                 1.301                        1.301
Edge strips                  46.22 µm                     10.80 µm
Channels                     11.664 µm                    11.664 µm
Keep-out west of centre      92.9 µm                      98.7 µm
Top filler instances         2,505,061                    1,343,009
Top GDS                      319 MB                       229 MB
============================ ============================ ============================

2. Ring columns (part-r-8, part-r-9)
====================================

The partition's spare 11.7 µm of width was tried both ways from the same
netlist at a width of 185.49 µm: spread over the eight pin channels (6.45 µm
each, part-r-8) and packed with 5 µm channels and an 11.4 x 84 µm strip east
of the rows for feeder logic (part-r-9). Specification 6.3 lists the figures.
The packed strip gave the feeder 16 ps more slack on ideal clocks, but its
few registers had only early tree nets near them. Its first clock tree then
hung three ring macros' clock buffers in the strip and clocked them 114 to
138 ps before the register mean:

::

    cts: u_ring_memory.g_macro\[15\].u_sram.u_macro/clk from clknet_leaf_2_clk_core      137.7 ps before the register mean

The SRAM clock buffers now keep out of the rows level with the ring macros
and go to the nearest row with a tree net in reach. The packed build then
read -15.2 ps at global route before repair and +0.5 ps after, where the
spread build read +5.7 ps, and the spread columns are kept.

3. Width off the grid (top-r-12)
================================

At 185.49 µm the middle and east columns stood off the 0.432 µm grid of the
partition origins, and their M3 pins missed the top's tracks. The top's
detailed route stalled with all of its violations in the spine around the
middle partitions' pins:

::

    [INFO DRT-0199]   Number of violations = 1868.
    Short             1568      0     32      0      3      0
    violation type: Fixed Spacing
        bbox = (283.5360, 205.6450) - (283.5540, 205.6730) on Layer M3

The run was stopped. The partition now widens in grid steps (185.76 µm), and
the top's floorplan stops with an error on a partition whose width is off
the grid, as it did on the 185.49 µm view.

4. Bare supply via (top-r-13)
=============================

The next top routed to one violation, which three router calls left:

::

    violation type: Metal Spacing
        srcs: net:VSS
        bbox = (208.8000, 206.8430) - (209.1120, 206.8480) on Layer M5

The top's M5 strap there started inside the lower middle partition, so the
grid stage removed it whole, and its via to M6 in the spine stayed with a
bare M5 pad. The grid stage now removes every supply via whose M5 end
stands on no M5 shape or partition supply pin of its net (7 on this
outline). Run top-r-14 routed clean in one call.

5. Port buffer removed (top-r-14)
=================================

Sign-off of top-r-14 failed one electrical item:

::

    FAIL  electrical   12 of 13 items passed, 2518 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cam_tvalid[1]

Placement had put a buffer on ``cam_tvalid[1]``, which port buffering took
as the port's own, and setup repair in the same stage removed it, so the
port drove an AND3 directly from the repair stage on. The repair stage now
buffers the inputs once more after setup repair. That added six input
buffers at the top and none in the partition, whose DEF came out byte for
byte the same. The run was stopped after its DRC and IR checks began, and
the top was rebuilt from the repair stage as top-r-15.

6. Results
==========

The routed slack of both levels, one corner a session on sign-off's
extraction (``make check-slack``), is given in the following table (ps).

=========== ======================== ======================== ========================
Level       Run                      Setup, slow, clk_core    Hold, fast, clk_core
=========== ======================== ======================== ========================
Partition   part-r-7 (old outline)   +12.9 (sign-off)         +8.1 (sign-off)
Partition   part-r-10                +8.0                     +9.6
Top         top-r-11 (old outline)   +2.2 (sign-off)          +3.4 (sign-off)
Top         top-r-14                 +12.3                    +10.6
Top         top-r-15                 +11.7                    +9.9
=========== ======================== ======================== ========================

The partition's routed repair now reads sign-off's extraction, as the
top's does. On top-r-14 and top-r-15 the swap detector's adders, which
limited the old top at +2.2 ps, are off the worst list. On top-r-15 setup
is limited by the camera port registers
(``pipe[2].u_cam_pipe.slice[0].data[4]``, +11.7 ps), which stand in the
10.8 µm west strip, and hold by scan inputs read in the functional mode
(``u_swap_detector.store[3].bank[0].value[13]``, +9.9 ps). The
partition's feeder path reads +34.9 ps (specification 7.1).

7. Not checked
==============

The packed and spread trials were built once each, so the comparison rests
on one placement of each. The trial builds (part-r-8, part-r-9) were not
signed off.
