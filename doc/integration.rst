.. ----------------------------------------------------------------------------
.. integration.rst  Placing and timing the partition and the top
.. ----------------------------------------------------------------------------

============================
Cowes-LCC integration notes
============================

1. Design
=========

Cowes-LCC is built in two levels. The channel partition ``lcc_channel``
(185.328 x 205.740 µm, 38,129 µm², routed on M1 to M5) is hardened once and
placed six times in ``lcc_top`` (602.640 x 463.320 µm, 279,215 µm², 1.301:1,
routed on M1 to M7, power on M8 and M9). The six placements share one
master, so a figure given for the partition holds in all of them. The
partition contains the variance floor of the Cowes-LCC interface, section
3.6, whose 17 registers are on the scan chains with all the others.

The placements in the routed top are given in the following table (origins
in µm from the die origin, as the top's DEF gives them).

============== ====== ====== ================== ===========
Instance       Row    Column Origin             Orientation
============== ====== ====== ================== ===========
``u_channel0`` upper  west   (11.664, 257.580)  R0
``u_channel1`` upper  middle (208.656, 257.580) R0
``u_channel2`` upper  east   (405.648, 257.580) R0
``u_channel3`` lower  east   (405.648, 0)       MX
``u_channel4`` lower  middle (208.656, 0)       MX
``u_channel5`` lower  west   (11.664, 0)        MX
============== ====== ====== ================== ===========

The pins of every partition face the spine (51.840 µm high), which holds
the top's logic (Cowes-LCC specification, section 6.2). The two channels
between the columns and the edge strips at the west and east ends are each
11.664 µm wide.

The layouts are part-r-13 (partition) and top-r-18 (top), built by the flow
from the RTL in one run, the top with the partition's routed views. Run
ms-5, a whole ``make signoff`` of commit 80f98fc from a clean clone,
rebuilt both layouts and gave SIGNOFF PASS on both levels (partition 27
checks, top 28, the levels check included), and every own check passed.
Its final DEFs, netlists, GDS, views and constraints are byte-identical to
those of part-r-13 and top-r-18, and its extractions differ from theirs in
the date line alone. Figures read from the layouts and views name
part-r-13 or top-r-18, and figures from sign-off and the project's own
checks name ms-5. Run ms-6, the same target at commit 71eca4f from a clone
beside the project checkout, repeated it with the lock check applied, the
same layouts and equal figures.

2. Port budgets
===============

2.1 Budgets
-----------

Each partition port is timed against a register in the spine next to it,
and its budget is the part of the core period that the top spends on its
own side of the pin. The Cowes-LCC specification, section 7.4, derives the
budgets at the slow corner from the farthest pin, about 120 µm of repeated
M4 and M5 from its spine register, as 205 ps for an input and 140 ps for an
output. The partition keeps 709 - 205 - 21 = 483 ps from an input pin to
its first register and must bring an output to its pin within 709 - 140 -
21 = 548 ps, both counted from the mean clock arrival at its registers,
with a minimum delay of 0.

The core scan outputs have 380 ps instead. In ``func`` the scan outputs of
``u_channel5`` drive the top's ``scan_out`` ports, which the top's
constraints hold to 200 ps. That leaves 709 - 200 - 21 = 488 ps after the
top's mean clock arrival for the partition's register, its path to the pin
and about 115 ps of repeated wire through the lower west channel. The
partition is given 308 ps from its own mean arrival, and the top keeps
709 - 308 - 21 = 380 ps. In ms-5 the registers of ``u_channel5`` are
clocked 17.7 ps before the top's own at the slow corner (section 4.3), so
about 80 ps of the 488 ps are left over.

Ring ports, and every port in scan shift, hop between partitions at 5 ns,
with 2.0 ns on each side and 1.0 ns for the wire, so these ports have
3.0 ns outside. The budgets by pin group are given in the following table.

=============== ============================================ ===== ======== ========= =========
Group           Ports                                        Dir   Clock    func      shift
=============== ============================================ ===== ======== ========= =========
Camera stream   ``cam_tdata[31:0]``, valid, last, user       in    clk_core 205 ps    3.0 ns
Readback stream ``disp_tdata[47:0]``, valid, last, user      in    clk_core 205 ps    3.0 ns
Threshold       ``thresh_q[7:0]``                            in    clk_core 205 ps    3.0 ns
Ready           ``cam_tready``, ``disp_tready``              out   clk_core 140 ps    3.0 ns
Verdict         ``verdict_*`` (4)                            out   clk_core 140 ps    3.0 ns
Report          ``rpt_data[31:0]``, ``rpt_valid``            out   clk_core 140 ps    3.0 ns
Core scan in    ``scan_in[7:0]``                             in    clk_core 205 ps    3.0 ns
Core scan out   ``scan_out[7:0]``                            out   clk_core 380 ps    3.0 ns
Ring            ``ring_in_*``, ``ring_out_*``                both  clk_ring 3.0 ns    3.0 ns
Ring scan       ``scan_in[8]``, ``scan_out[8]``              both  clk_ring 3.0 ns    3.0 ns
Test            ``scan_en``, ``test_mode``                   in    none     held 0    held 1
Resets          ``rst_core_n``, ``rst_ring_n``               in    none     section 5 section 5
=============== ============================================ ===== ======== ========= =========

2.2 Measured at sign-off
------------------------

Sign-off's tables give the worst path at every end with its start point.
An input group takes the ends whose worst path starts at one of its ports,
and an output group its ports. Worst is the least slack of the group and
typical the median over its ends, with setup at the slow corner and hold at
the fast corner in ``func``. The readings of ms-5 are given in the
following table (ps).

=============== ====== ======== ========= ========= ======= =======
Group           Budget Ends,    Setup     Setup     Hold    Hold
                       setup    worst     typical   worst   typical
                       and hold
=============== ====== ======== ========= ========= ======= =======
Camera stream   205 ps 21, 22   +231.4    +259.1    +17.8   +23.8
Readback stream 205 ps 60, 60   +202.5    +244.5    +22.4   +30.5
Threshold       205 ps 10, 11   +22.9     +277.8    +16.4   +21.2
Core scan in    205 ps 8, 8     +214.7    +247.7    +19.4   +28.2
Ring in         3.0 ns 239, 167 +1,175.8  +1,703.6  +12.8   +47.6
Ring scan in    3.0 ns 1, 1     +1,824.7  +1,824.7  +12.9   +12.9
Ready           140 ps 2, 2     +237.8    +253.6    +104.9  +113.9
Verdict         140 ps 4, 4     +287.2    +295.7    +85.1   +86.1
Report          140 ps 33, 33   +341.7    +367.6    +61.4   +66.6
Core scan out   380 ps 8, 8     +97.9     +112.0    +64.2   +76.7
Ring out        3.0 ns 9, 9     +1,795.8  +1,810.3  +61.6   +62.0
Ring scan out   3.0 ns 1, 1     +1,808.9  +1,808.9  +64.6   +64.6
=============== ====== ======== ========= ========= ======= =======

The tightest port path runs from ``thresh_q[0]`` to
``u_search_ctrl.result_mirror`` at +22.9 ps, and the tightest output is
``scan_out[7]`` at +97.9 ps. Port register skew at the slow corner is
13.7 ps on ``clk_core`` (limit 35.45 ps, 131 registers) and 3.3 ps on
``clk_ring`` (limit 250 ps, 183 registers).

2.3 Measured at the routed stage
--------------------------------

After detailed routing, and before its routed repair, the flow reads the
worst slack over every path to the first register behind a data input, one
corner a session on the routed wires as sign-off extracts them
(``route_ports_slow.txt`` and ``route_ports_fast.txt`` of each level). The
scan inputs are not read, and the ready outputs are read because they match
the patterns ``cam_t*`` and ``disp_t*``. Each end is grouped by the input
ports in its fan-in, and no end of either level has ports of two groups in
it. Setup is read at the slow corner and hold at the fast corner, and
typical is the median over the group's ends. The ends of part-r-13 are
given in the following table (ps).

=============== ====== ===== ========= ========= ======= =======
Group           Budget Ends  Setup     Setup     Hold    Hold
                             worst     typical   worst   typical
=============== ====== ===== ========= ========= ======= =======
Camera stream   205 ps 22    +178.1    +258.7    +17.4   +23.3
Readback stream 205 ps 60    +202.6    +244.7    +21.9   +30.0
Threshold       205 ps 11    +18.9     +277.7    +15.9   +20.7
Ring in         3.0 ns 239   +1,176.0  +1,703.8  +12.8   +54.8
Ready           140 ps 2     +195.8    +211.6    +82.4   +91.5
=============== ====== ===== ========= ========= ======= =======

The worst setup end of the threshold group is
``u_search_ctrl.result_mirror``. The ends of top-r-18, whose budgets the
Cowes-LCC interface gives in section 2.1, are given in the following table
(ps).

=============== ====== ===== ========= ========= ======= =======
Group           Budget Ends  Setup     Setup     Hold    Hold
                             worst     typical   worst   typical
=============== ====== ===== ========= ========= ======= =======
Camera stream   390 ps 210   -11.7     +15.6     -12.8   +15.1
Readback stream 320 ps 306   +20.0     +67.9     +4.6    +24.2
Ring in         2.0 ns 140   +2,061.2  +2,503.4  +22.7   +93.1
Camera ready    390 ps 6     +41.7     +72.4     +54.8   +71.8
Readback ready  320 ps 6     +81.6     +94.4     +43.7   +83.6
=============== ====== ===== ========= ========= ======= =======

Before the routed repair, 4 camera ends of the top were short of setup
and 7 of hold, all at the first register of a camera pipe
(``pipe[k].u_cam_pipe.slice[0]``). After the repair, the top's sign-off in
ms-5 reads these registers at +13.6 ps of setup at worst and +3.25 ps of
hold (``pipe[2].u_cam_pipe.slice[0].data[11]``, from ``cam_tdata[75]``),
which is the least hold slack of the top.

3. Flat timing
==============

``make flat-timing`` links the top's netlist with the partition's netlist
in all six instances, reads sign-off's extraction of both levels, and times
the top's constraints with propagated clocks and 5% derates, one corner and
mode a session. Any negative slack fails it. The results of ms-5 are given
in the following table (ps).

======== ====== ========= ========= ======= =======
Corner   Mode   Setup WNS Setup TNS Hold    Hold
                                    WNS     TNS
======== ====== ========= ========= ======= =======
slow     func   +9.58     0         +23.37  0
slow     shift  +281.47   0         +25.02  0
fast     func   +141.26   0         +3.25   0
fast     shift  +450.64   0         +5.71   0
======== ====== ========= ========= ======= =======

Setup in ``func`` at the slow corner is worst at
``u_cam_builder.u_decimator.product_odd_luma[20]`` in all six partitions,
as in the partition's own sign-off, so every boundary path has at least
this slack. The top's sign-off, which times the partitions through their
views, reads +7.89 ps at the boundary, from
``monitor[2].u_monitor.thresh_q[1]`` to the pin ``u_channel2/thresh_q[1]``.
Hold at the fast corner is worst at the top's
``pipe[2].u_cam_pipe.slice[0].data[11]``, the first register of a camera
pipe, in both modes. The worst hold end inside a partition reads +9.19 ps,
as the partition alone does. The worst setup in ``shift`` is the reset path
of section 5. Of the 466,343 drivers, 551 have no parasitics, within the
check's allowance of 5%.

4. Clocks
=========

Both levels take the clocks, modes, uncertainties and derates of the
Cowes-LCC specification, section 5. Paths between ``clk_core`` and
``clk_ring`` are bounded at 709 ps, ignoring clock latency, with no hold
check, and the chip must keep these bounds.

4.1 Clock pins in the views
---------------------------

The Liberty views of part-r-13 give each clock pin its capacitance, the
earliest and latest insertion delay to the partition's sinks, the minimum
period and the minimum pulse widths. They are written from the layout
tool's own extraction. Their values for a rising edge with a 20 ps slew are
given in the following table (ps, fF).

======== ============ ===== ========= ========= ======== ===========
Corner   Clock        Pin   Insertion Insertion Minimum  Pulse high
                      cap   earliest  latest    period   and low
======== ============ ===== ========= ========= ======== ===========
slow     ``clk_core`` 1.446 274.9     362.8     703.3    90.3/137.7
slow     ``clk_ring`` 1.356 168.6     187.1     1,134.5  71.7/100.4
typical  ``clk_core`` 1.536 212.1     268.5     591.2    69.5/87.8
typical  ``clk_ring`` 1.446 125.0     138.2     766.0    53.4/62.4
fast     ``clk_core`` 1.676 170.6     214.2     537.8    57.1/64.2
fast     ``clk_ring`` 1.586 99.8      110.5     562.0    41.6/43.9
======== ============ ===== ========= ========= ======== ===========

The falling edge arrives up to 25 ps later at the slow corner. The mean
arrival at the partition's registers is given in section 4.3. The top's
sign-off checks the minimum period at every partition clock pin. The slow
view's minimum period of ``clk_core`` lies 5.7 ps under the 709 ps period,
and ms-5 reads +5.73 ps at ``u_channel0/clk_core`` at the slow corner.

4.2 Arcs at the data pins
-------------------------

The views count their arcs from the clock pin, so each arc includes the
partition's insertion delay, while the budgets of section 2 count from the
mean arrival at its registers. The clock-to-output arcs (c-q) and the
setup and hold checks of the inputs of part-r-13 are given in the following
table, at a 20 ps clock slew, a 20 ps data slew and a 10 fF load (ps). For
an output the table gives the latest c-q of the group at the slow corner and
the earliest at the fast corner, and for an input the largest setup at the
slow corner and the largest hold at the fast corner.

=============== ============ ============ ===========
Group           Slow         Fast         Arc
=============== ============ ============ ===========
Ready           603.2, 637.0 309.1, 329.7 c-q
Verdict         594.4        290.7        c-q
Report          538.3        264.2        c-q
Core scan out   543.8        267.3        c-q
Ring out        356.8        175.2        c-q
Ring scan out   343.7        177.9        c-q
Camera stream   -88.0        150.4        setup, hold
Readback stream -68.6        145.9        setup, hold
Threshold       113.2        151.2        setup, hold
Core scan in    -77.6        151.6        setup, hold
Ring in         624.1        71.8         setup, hold
Ring scan in    -36.4        71.0         setup, hold
=============== ============ ============ ===========

The ready row gives ``cam_tready`` and then ``disp_tready``. A negative
setup lets the data arrive after the clock edge at the pin. The hold checks
of up to 152 ps at the core clock's input pins are met because the top's
tree clocks its spine registers about as late as the partition's
registers, not as early as the partition's clock pin (section 4.3).

4.3 Clock tree across the levels
--------------------------------

``make clock-tree`` reads the partition alone, and the top flat with all
six instances in the flat timing sessions. Each register clock pin is read
midway between its early and late arrival, in ``func``. The figures of
ms-5 are given in the following table (ps, ``clk_core`` unless named, "one
partition" is ``u_channel0``).

========= ======== ==================== ====== ===== ===== ======= ====
Level     Corner   Group                Sinks  Least Mean  Largest Skew
========= ======== ==================== ====== ===== ===== ======= ====
partition slow     registers            14,431 315.7 331.7 355.0   39.3
partition slow     SRAM clock pins      20     283.3 300.5 315.4   32.2
partition slow     ``clk_ring``         862    175.7 178.7 183.0   7.4
partition fast     registers            14,431 181.9 193.4 209.2   27.2
top       slow     top's own            7,577  585.2 598.6 611.9   26.7
top       slow     one partition        14,431 564.8 580.8 604.1   39.3
top       slow     both levels          94,163 547.8 576.4 611.9   64.1
top       slow     ``clk_ring``, both   5,564  449.8 455.0 466.4   16.6
top       fast     both levels          94,163 329.6 355.6 383.8   54.3
========= ======== ==================== ====== ===== ===== ======= ====

The middle column (``u_channel1`` and ``u_channel4``) is clocked about
17 ps earlier than the other four partitions at the slow corner, and the
partitions' registers about 18 to 35 ps earlier than the top's own. The
worst slew at a register clock pin is 46.5 ps at the slow corner, at an
SRAM clock pin 143.9 ps, and in the whole flat clock network 94.5 ps (at
``clkbuf_2_0_0_clk_ring``). The constraints set no clock-path slew limit,
but sign-off limits the slew at register clock pins to 60 ps at the
typical corner, where ms-5 reads 30.8 ps in the partition and 32.1 ps at
the top's own registers.

5. Resets
=========

Each level synchronizes each reset in its own ``reset_sync`` (Cowes-LCC
interface, section 1), and the top passes ``rst_core_n`` and
``rst_ring_n`` raw from its south ports to all six partitions, through
buffers only. Each reset must be held low for at least 8 ``clk_ring``
cycles (40 ns). The raw reset is bounded at one core period
(709 ps, ignoring clock latency) from the top's port to the first two
stages of each partition's synchronizers, with no hold check. The
partition takes 100 ps of it from its reset pins and the top the other
609 ps up to those pins. The readings at the slow corner are given in the
following table (ps).

======================================= ===== ==========================================
Path                                    Bound Slack
======================================= ===== ==========================================
Partition reset pin to its synchronizer 100   +98.8 (ms-5, partition sign-off)
Top reset port to the partition pins    609   +193.8 (top-r-18, flow's final stage)
Top reset port to the synchronizers     709   +281.47 (ms-5, flat timing)
======================================= ===== ==========================================

The second row is read in the flow's own mode, on the layout tool's own
extraction, and its worst end is ``u_channel0/rst_ring_n``.

The partition's view checks its reset pins against its own clock pin
(setup -300.9 ps on ``rst_core_n`` and -163.7 ps on ``rst_ring_n`` at the
slow corner in part-r-13). That check subtracts the partition's insertion
delay, which a bound that ignores clock latency must not count. The top's
flow therefore sets it aside and bounds the pins by 609 ps, while the
sign-off modes, and so the hand-off constraints, keep the view's check.
The top's sign-off in ms-5 reads that check at +447.2 ps at worst
(``u_channel0/rst_ring_n``, slow corner). Flat timing judges the whole
path, and its worst end is the ring reset synchronizer of ``u_channel0``
(``u_ring_reset.meta_n``).

6. Supplies and IR drop
=======================

The partition's abstract has one power pin ``VDD`` and one ground pin
``VSS``, each 17 vertical straps on M5, 0.312 µm wide at a pitch of
10.8 µm over the full height of the core (VSS from x = 5.244 µm, VDD from
5.940 µm). Each strap is written as 76 abutting pieces of about 2.7 µm, so
that the top's drop analysis feeds the block's current along the straps as
its own grid draws it (Cowes-LCC specification, section 8). The top joins
them with M6 and M7 straps and a mesh on M8 and M9, and is fed at 540 VDD
and 495 VSS points on its M9 straps, under bumps assumed on a 50 µm grid.
The static drop limit of 3% a rail is shared as 1% inside the partition
and 2% in the top, because the drops add from bump to cell.

The readings of ms-5 are given in the following table.

============================ ===== ================ ================
Level                        Limit VDD              VSS
============================ ===== ================ ================
Partition, at its M5 pins    1.0%  0.992% (6.94 mV) 0.825% (5.77 mV)
Top, bumps to cells and pins 2.0%  1.267% (8.87 mV) 1.368% (9.58 mV)
Sum of both levels           3.0%  2.259%           2.193%
============================ ===== ================ ================

The partition draws 127.5 mW at the typical corner over 51.6 µs of the
workload's search (8.4 to 60 µs of the run), 109.1 mW of it in the SRAM
views. Both of its rails are worst at ``clkbuf_leaf_11_clk_core`` near
(23.7, 93.4) µm, and its VDD drop lies 0.008% under the partition's share.
The top counts each partition with the 127.5 mW of its own run, 780.7 mW in
all. Its VDD drop is worst at ``clkbuf_1_0_0_clk_core`` near
(395.6, 147.2) µm and its VSS drop at ``clkbuf_0_clk_core`` near
(395.6, 0.5) µm, by the south clock port. The sums are those of ``make
check-ir-sum``, which passed.

7. Pin map
==========

7.1 Partition
-------------

Every signal pin of ``lcc_channel`` stands on the south edge of the R0
view on M3, 0.018 µm wide and 0.096 µm deep. The partition's width and the
column origins at the top are multiples of 0.432 µm, so the pins meet the
top's M3 tracks in every column. The groups run from west to east as given
in the following table (x of the pins' west edges in µm from the
partition's origin, part-r-13).

=============== ============================================= ===== =====================
Group           Pins                                          Count x
=============== ============================================= ===== =====================
Camera          ``cam_tdata[31:0]``, last, ready, user, valid 36    4.464 to 58.536
Threshold       ``thresh_q[7:0]``                             8     63.216 to 66.204
Verdict         ``verdict_live``, match, mirror, valid        4     66.636 to 67.896
Report          ``rpt_data[31:0]``, ``rpt_valid``             33    68.328 to 81.972
Clocks, resets  ``clk_core``, ``rst_core_n``, ``clk_ring``,   4     82.404 to 83.664
                ``rst_ring_n``
Ring            ``ring_in_*``, ``ring_out_*``                 18    84.096 to 91.332
Scan and test   ``scan_en``, ``scan_in[8:0]``,                20    91.764 to 99.864
                ``scan_out[8:0]``, ``test_mode``
Readback        ``disp_tdata[47:0]``, last, ready, user,      52    104.508 to 180.864
                valid
Supply          ``VDD``, ``VSS``                              2     M5 straps (section 6)
=============== ============================================= ===== =====================

The abstract (``CLASS BLOCK``, ``SYMMETRY X Y``) has 175 signal pins, 118
inputs and 57 outputs, and obstructions on M1 to M5 and on the threshold
implant layers. The pins of the DEF and of the abstract agree in layer and
position. The partition uses nothing above M5, and the top routes over it
on M6 and M7. During its own layout the partition obstructs M3 in a band
0.2 µm deep along the south edge, outside each pin's column, so that its
wires leave the pins straight. The band is no part of the block, and the
abstract does not carry it.

7.2 Top
-------

The ports of ``lcc_top`` stand on the edges that the Cowes-LCC interface
gives in section 2.1, which also holds their budgets. Each is 0.024 µm wide
and 0.084 µm deep. Their placement in top-r-18 is given in the following
table (centres in µm from the die origin).

======= ================================================ ===== ===== ======================
Edge    Ports                                            Count Layer Position
======= ================================================ ===== ===== ======================
west    ``cam_tdata[191:0]`` and ``cam_t*[5:0]`` flags   216   M4    y 206.796 to 256.524
east    ``disp_tdata[287:0]`` and ``disp_t*[5:0]`` flags 312   M4    y 206.796 to 256.524
north   ``verdict_*``, ``alarm_*`` of channels 0, 1, 5   21    M5    x 198.060 to 207.564
north   the same of channels 2, 3, 4, ``alarm_any``      22    M5    x 395.052 to 404.556
south   ``ring_*``, ``scan_*``, ``test_mode``            38    M5    x 198.060 to 207.564
south   ``clk_*``, ``rst_*``                             4     M5    x 395.052 to 395.340
supply  ``VDD``, ``VSS``                                 2     M9    straps
======= ================================================ ===== ===== ======================

The stream ports span the spine (y 205.740 to 257.580), and the north and
south groups stand over the two channels between the columns (x 196.992 to
208.656 and 393.984 to 405.648). The top has 613 signal ports, 540 inputs
and 73 outputs.

8. Hand-off views
=================

``make handoff-views`` builds both levels as far as their views and
gathers them into ``build/handoff/lcc_channel/`` and
``build/handoff/lcc_top/``, with ``build/handoff/manifest.txt``, which
lists the SHA-1 of every file. The files that ms-5 wrote are given in the
following table, with the layout that each comes from.

========= ============================== ========================================= =========
Folder    File                           Content                                   Layout
========= ============================== ========================================= =========
partition ``lcc_channel.gds``            layout                                    part-r-13
partition ``lcc_channel.lef``            abstract (section 7.1)                    part-r-13
partition ``lcc_channel_slow.lib``       timing view, SS, 0.63 V, 100 C            part-r-13
partition ``lcc_channel_typical.lib``    timing view, TT, 0.70 V, 25 C             part-r-13
partition ``lcc_channel_fast.lib``       timing view, FF, 0.77 V, 0 C              part-r-13
partition ``lcc_channel.v``              routed netlist                            part-r-13
partition ``lcc_channel.spef``           parasitics, layout tool's own extraction  part-r-13
partition ``lcc_channel.sdc``            constraints in ``func``                   part-r-13
partition ``lcc_channel_shift.sdc``      constraints in ``shift``                  part-r-13
top       ``lcc_top.gds``                layout, partitions included               top-r-18
top       ``lcc_top.v``                  routed netlist                            top-r-18
top       ``lcc_top.spef``               parasitics, sign-off's extraction         top-r-18
top       ``lcc_top.sdc``                constraints in ``func``                   top-r-18
top       ``lcc_top_shift.sdc``          constraints in ``shift``                  top-r-18
========= ============================== ========================================= =========

The partition's timing views are written from the same extraction as its
parasitics (section 4.1). The netlists are routed with the scan chains
stitched, and every flip-flop outside the reset synchronizers is on a
chain (15,284 in the partition, 7,961 in the top's own logic). The scan
flush of ms-5 shifted through every chain of both levels and passed. No
abstract or timing view of ``lcc_top`` is written, and the chip times it
flat with the partition.

The constraints of each level, the top's included, are written in the two
modes that sign-off times, ``func`` and ``shift``, each in a session of its
own on the routed layout with propagated clocks, driving cells and loads.
In ``func`` ``clk_core`` has a period of 709 ps and ``scan_en`` and
``test_mode`` are held at 0. In ``shift`` both clocks have a period of
5 ns and both test inputs are held at 1. Every port budget is resolved
against a reference register near the mean clock arrival of its clock. No
timing arc is set aside in either mode, so the partitions' reset pins keep
the view's check (section 5). ``make check-handoff-sdc`` checks the period,
the case analysis and the absence of the flow's own commands in each file,
and passed on all four files in ms-5.

9. Sources and limits
=====================

No layout, timing or sign-off tool was run for this document. Its figures
were read from the following files:

- the final DEF, abstract, Liberty views, netlists, scan chain lists,
  routed port tables (``route_ports_slow.txt`` and
  ``route_ports_fast.txt``) and final timing report of part-r-13 and
  top-r-18, with the netlists traced to group the port ends by the ports in
  their fan-in,
- the step summary of ms-5, the reports of both sign-off runs with the
  timing tables of each mode and corner beside them, and the outputs of
  the own checks (flat timing, clock tree, scan flush, floorplan targets,
  verdict path, IR sum and hand-off constraints),
- the hand-off manifest and the four hand-off constraint files of ms-5.

Not read: the contents of the hand-off GDS, netlists and parasitics beyond
their checksums, the port windows after the routed repair (``make
port-windows``, which ms-5 does not run), and the port ends of the top at
sign-off beyond those of section 2.3. No timing view of the partition was
written from sign-off's extraction, so the effect of the extraction on the
figures of section 4 is not known. Flat timing reports the worst end of
each path group, not the boundary paths alone. The lock check of ms-5 had
no lock to compare with and was not applicable, and that of ms-6 passed. Every figure that
includes an SRAM path is an estimate, because the SRAM has a typical-only
view with a 10% derate, and every power and drop figure is an estimate,
because the SRAM power comes from its view alone.
