.. ----------------------------------------------------------------------------
.. integration.rst  Placing and timing the partition and the top
.. ----------------------------------------------------------------------------

============================
Cowes-LCC integration notes
============================

1. Design
=========

Cowes-LCC is built in two levels. The channel partition ``lcc_channel``
(185.76 x 205.47 µm, routed on M1 to M5) is hardened once and placed six
times in ``lcc_top`` (602.21 x 462.78 µm, routed on M1 to M7, power on M8
and M9). The six placements share one master, so a figure given for the
partition holds in all of them. In the routed top (run top-r-15)
``u_channel0`` to ``u_channel2`` stand R0 in the upper row from west to
east, with their origins at y = 257.310 µm, and ``u_channel3`` to
``u_channel5`` stand MX in the lower row at y = 0 from east to west. The
columns start at x = 10.800, 208.224 and 405.648 µm, so the pins of every
partition face the spine, which holds the top's logic (Cowes-LCC
specification, section 6.2).

The pre-ECO figures come from run ms-4, a whole ``make signoff`` from a
clean clone at commit c7e67e8, the baseline before the ECO. It rebuilt the
layouts of runs part-r-10 (partition) and top-r-15 (top), RTL of commit
abd6233, as the same builds and gave SIGNOFF PASS at both levels with the
lock check applied. The partition run part-s-4 on the same layout gave
identical figures. The ECO build of record, run eco-r-9 (commit 0f7772c),
patches the variance floor into the routed partition of part-r-10 and
re-times top-r-15 with the new partition views, keeping the top's layout
(section 8). Its partition sign-off, run eco-s-1 (``signoff run
signoff/lcc_channel_eco.toml``), failed the clock slew check at the new
registers (section 4.3), and its timing tables give the partition's ECO
figures below. The top's sign-off with the ECO views, run eco-s-2
(``signoff run signoff/lcc_top_eco.toml``), had not been run when these
notes were written, and the cells that wait for it name the run.

2. Port budgets
===============

2.1 Budgets
-----------

Each partition port is timed against a register in the spine next to it,
and its budget is the part of the core period that the top spends on its
own side of the pin. The Cowes-LCC specification, section 7.4, derives it
at the slow corner from the farthest pin, about 120 µm of repeated M4 and
M5 from its spine register. Clock to output (95 ps) or setup (33 ps) of the
spine register, 71 ps of wire, 30 ps of skew between the levels and the 5%
derate sum to 204 ps for an input and 138 ps for an output, so the budgets
are 205 ps and 140 ps. The partition keeps 709 - 205 - 21 = 483 ps from an
input pin to its first register and must bring an output to its pin within
709 - 140 - 21 = 548 ps, both counted from the mean clock arrival at its
registers, with a minimum delay of 0. Ring ports, and every port in scan
shift, hop between partitions at 5 ns, with 2.0 ns on each side and 1.0 ns
for the wire, so these ports have 3.0 ns outside. The budgets by pin group,
which the ECO keeps, are given in the following table.

=============== ============================================ ===== ======== ========= =========
Group           Ports                                        Dir   Clock    func      shift
=============== ============================================ ===== ======== ========= =========
Camera stream   ``cam_tdata[31:0]``, valid, last, user       in    clk_core 205 ps    3.0 ns
Readback stream ``disp_tdata[47:0]``, valid, last, user      in    clk_core 205 ps    3.0 ns
Threshold       ``thresh_q[7:0]``                            in    clk_core 205 ps    3.0 ns
Ready           ``cam_tready``, ``disp_tready``              out   clk_core 140 ps    3.0 ns
Verdict         ``verdict_*`` (4)                            out   clk_core 140 ps    3.0 ns
Report          ``rpt_data[31:0]``, ``rpt_valid``            out   clk_core 140 ps    3.0 ns
Core scan       ``scan_in[7:0]``, ``scan_out[7:0]``          both  clk_core 205, 140  3.0 ns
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
the fast corner in ``func``. The readings of part-s-4 (ms-4) and eco-s-1
are given in the following table (ps).

=============== ====== ======== ========= ======== ======= ======= ========= ========
Group           Budget Ends,    Setup     Setup    Hold    Hold    Setup     Hold
                       setup    worst     typical  worst   typical worst,    worst,
                       and hold                                    eco-s-1   eco-s-1
=============== ====== ======== ========= ======== ======= ======= ========= ========
Camera stream   205 ps 21, 22   +249.9    +258.4   +22.0   +27.9   +252.1    +22.2
Readback stream 205 ps 59, 60   +210.6    +252.3   +19.9   +26.5   +212.8    +20.2
Threshold       205 ps 8, 11    +37.0     +265.1   +23.2   +30.1   +93.1     +23.5
Core scan in    205 ps 8, 8     +228.8    +255.4   +25.4   +27.1   +231.0    +25.7
Ring in         3.0 ns 239, 175 +1,128.6  +1,693.5 +15.0   +54.4   +1,128.6  +15.0
Ring scan in    3.0 ns 1, 1     +1,811.4  +1,811.4 +15.2   +15.2   +1,811.6  +15.1
Ready           140 ps 2, 2     +240.8    +287.7   +76.9   +99.4   +238.3    +76.7
Verdict         140 ps 4, 4     +277.6    +308.1   +77.9   +81.7   +271.0    +78.3
Report          140 ps 33, 33   +261.5    +312.0   +66.9   +83.6   +256.4    +67.1
Core scan out   140 ps 8, 8     +246.1    +322.1   +60.3   +81.2   +244.0    +60.1
Ring out        3.0 ns 9, 9     +1,780.6  +1,792.2 +65.7   +67.9   +1,780.2  +65.8
Ring scan out   3.0 ns 1, 1     +1,779.9  +1,779.9 +71.9   +71.9   +1,779.6  +72.0
=============== ====== ======== ========= ======== ======= ======= ========= ========

Before the ECO the tightest port path ran from ``thresh_q[1]`` to
``u_search_ctrl.result_mirror`` at +37.0 ps. In eco-s-1 the threshold group
has 5 setup ends and 10 hold ends, because the worst setup path to
``result_mirror`` (+14.9 ps) and those of two ``result_thresh`` bits now
start inside the score unit, so the path from ``thresh_q`` to
``result_mirror`` is missing here. The flow reads the paths out of
``thresh_q`` at +47.2 ps or more in eco-r-9 (run record Variance floor ECO
on the routed partition, section 2). Port register skew at the slow corner
was 11.0 ps on ``clk_core`` (limit 35.45 ps, 132 registers) and 4.6 ps on
``clk_ring`` (limit 250 ps, 184 registers) in ms-4. The port register skew
of eco-s-1 was not read.

2.3 Measured at the routed stage
--------------------------------

After detailed routing, and before its routed repair, the flow reads the
port ends again (``route_ports_slow.txt`` and ``route_ports_fast.txt``),
giving the worst slack over every path to the first register behind a
data input. The scan inputs are not read, and the ready outputs appear
because the patterns ``cam_t*`` and ``disp_t*`` match them. The ends,
grouped by the port that starts their worst setup or hold path at
sign-off, are given in the following table (ps).

=============== ===== ========= ========= ======= ======= ========= ========
Group           Ends  Setup     Setup     Hold    Hold    Setup     Hold
                      worst     typical   worst   typical worst,    worst,
                                                          eco-r-9   eco-r-9
=============== ===== ========= ========= ======= ======= ========= ========
Camera stream   22    +189.3    +260.2    +22.1   +28.0   +188.9    +22.4
Readback stream 60    +212.4    +254.1    +20.0   +26.6   +209.5    +20.4
Threshold       11    +32.3     +270.1    +23.4   +30.3   -77.6     +23.5
Ring in         239   +1,128.6  +1,693.6  +15.1   +59.1   +1,128.3  +15.1
Ready           2     +206.2    +253.2    +53.6   +76.2   +197.6    +53.9
=============== ===== ========= ========= ======= ======= ========= ========

The columns of part-r-10 are grouped by part-s-4 and read the frozen
constraints. Those of eco-r-9 are grouped by eco-s-1 (10 threshold ends,
without ``result_live``) and read the ECO's own constraints, which leave
40 ps less for the threshold paths (section 8), so its threshold row
(``result_mirror``) shows the floor gates before repair against that
tighter budget. The same reading of either final database (``make
DESIGN=lcc_channel port-windows``) was not run.

3. Flat timing
==============

``make flat-timing`` links the top's netlist with the partition's netlist
in all six instances, reads the parasitics of both levels, and times the
top's constraints with propagated clocks and 5% derates, one corner and
mode at a time. Any negative slack fails it. ``make eco-flat-timing`` does
the same with eco-r-9 in place of part-r-10. Both passed with a TNS of 0
throughout, as given in the following table (ps, before the ECO as quoted
in the run record Flat timing across the top and partitions, section 2).

======== ====== ============ ============ =========== ===========
Corner   Mode   Setup WNS,   Setup WNS,   Hold WNS,   Hold WNS,
                before ECO   eco-r-9      before ECO  eco-r-9
======== ====== ============ ============ =========== ===========
slow     func   +8.05        +8.05        +24.10      +20.50
slow     shift  +363.29      +363.29      +30.42      +27.04
fast     func   +133.39      +133.39      +9.57       +5.39
fast     shift  +484.70      +484.70      +11.62      +11.26
======== ====== ============ ============ =========== ===========

The worst ``func`` ends of setup at the slow corner and of hold at the fast
corner lie inside the partitions and are equal in all six instances, so
every path across the boundary has at least these slacks. Setup is worst
at ``u_cam_builder.u_decimator.product_even_grad[22]`` in both builds, and
the worst setup in ``shift`` is the reset path of section 5. After the ECO
every worst hold end is a sink of the leaf clock net that the ECO loaded
(section 4.3): ``u_score_unit.floor_held[15]`` (fast, ``func``) and the scan
inputs of ``u_search_ctrl.pending[1]`` (slow, ``func``) and
``u_score_unit.best_update`` (``shift``). Section 8 gives each level alone.

4. Clocks
=========

Both levels take the clocks, modes, uncertainties and derates of the
Cowes-LCC specification, section 5. Paths between ``clk_core`` and
``clk_ring`` are bounded at 709 ps, ignoring clock latency, with no hold
check, and the chip must keep these bounds.

4.1 Clock pins in the views
---------------------------

The Liberty views (``make DESIGN=lcc_channel handoff``, ``make
eco-handoff``) give each clock pin its capacitance, the earliest and latest
insertion delay to the partition's sinks, the minimum period and the
minimum pulse widths. Their values for a rising edge with a 20 ps slew are
given in the following table (ps, fF). The rows of eco-r-9 are those of
``clk_core``, and its ``clk_ring`` values differ from part-r-10 by 0.6 ps
at most.

======== ============ ====== ========= ========= ======== ===========
Corner   Clock        Pin    Insertion Insertion Minimum  Pulse high
                      cap    earliest  latest    period   and low
======== ============ ====== ========= ========= ======== ===========
slow     ``clk_core`` 1.384  228.1     312.9     704.9    96.8/123.4
slow     ``clk_ring`` 1.286  166.7     186.3     928.9    71.6/101.3
typical  ``clk_core`` 1.474  174.4     234.8     577.2    70.3/81.5
typical  ``clk_ring`` 1.376  123.6     136.7     613.7    52.8/62.7
fast     ``clk_core`` 1.614  143.0     190.1     529.4    54.6/64.1
fast     ``clk_ring`` 1.516  98.5      109.2     444.4    41.9/43.9
slow     eco-r-9      1.384  228.2     355.5     713.7    175.9/234.2
typical  eco-r-9      1.474  174.4     271.1     577.2    160.4/188.0
fast     eco-r-9      1.614  143.0     224.0     529.4    153.2/168.4
======== ============ ====== ========= ========= ======== ===========

The falling edge arrives up to 23 ps later at the slow corner. Run ms-4
read the mean arrival at the partition's registers as 286.7 ps
(``clk_core``) and 177.6 ps (``clk_ring``) at the slow corner, and 170.3 ps
and 102.6 ps at the fast corner. The latest insertion and the pulse widths
of eco-r-9 come from the 16 ``floor_held`` clock pins, which see about
150 ps of clock slew (section 4.3), and the minimum pulse width of their
flip-flop grows with that slew. A timer checks the minimum period at every
partition clock pin of the top. The frozen slow view lies 4.1 ps under the
709 ps period (ms-4 read +4.07 ps at ``u_channel0/clk_core``), while the
view of eco-r-9 lies 4.7 ps over it, which run eco-s-2 will judge.

4.2 Arcs at the data pins
-------------------------

The views count their arcs from the clock pin, so each arc includes the
partition's insertion delay, while the budgets of section 2 count from the
mean arrival at its registers. The clock-to-output arcs (c-q) and the
setup and hold checks of the inputs are given in the following table, at a
20 ps clock slew, a 20 ps data slew and a 10 fF load (ps).

=============== ============ ============ ============ ============ ===========
Group           Slow latest, Slow latest, Fast         Fast         Arc
                part-r-10    eco-r-9      earliest,    earliest,
                                          part-r-10    eco-r-9
=============== ============ ============ ============ ============ ===========
Ready           500.0, 593.4 500.5, 593.9 257.3, 306.5 257.6, 306.7 c-q
Verdict         555.7        559.7        258.2        259.5        c-q
Report          570.4        573.8        246.0        246.5        c-q
Core scan out   594.2        594.3        238.9        239.1        c-q
Ring out        373.3        373.7        179.1        179.1        c-q
Ring scan out   371.4        371.6        184.6        184.7        c-q
Camera stream   -73.5        -73.8        123.2        123.3        setup, hold
Readback stream -31.3        -31.4        122.7        122.7        setup, hold
Threshold       146.9        129.9        123.0        123.8        setup, hold
Core scan in    -51.3        -51.5        119.7        119.8        setup, hold
Ring in         677.4        677.6        67.9         67.9         setup, hold
Ring scan in    -24.1        -24.1        68.4         68.4         setup, hold
=============== ============ ============ ============ ============ ===========

The ready row gives ``cam_tready`` and then ``disp_tready``. A negative
setup lets the data arrive after the clock edge at the pin. The threshold
setup fell by 17 ps, because the ECO's repair held those paths 40 ps
inside the budget. The hold checks of up to 124 ps at the core clock's
input pins are met because the top's tree is balanced against the
insertion delay of these views, so its spine registers are clocked level
with the partition's registers rather than with its clock pin (run record
Clock insertion delay, skew and slew of both levels, section 2).

4.3 Clock tree across the levels
--------------------------------

``make clock-tree`` reads the partition alone and the top flat with all six
instances, and ``make eco-flat-timing`` reads the same figures for the top
of eco-r-9. Each register clock pin is read midway between its early and
late arrival, in ``func``. The figures are given in the following table
(ps, ``clk_core`` unless named, "one partition" is ``u_channel0``).

========= ======== ================ ========= ===== ===== ======= ====
Level     Corner   Group            Build     Least Mean  Largest Skew
========= ======== ================ ========= ===== ===== ======= ====
partition slow     registers        part-r-10 271.1 286.7 310.0   38.8
partition slow     SRAM clock pins  part-r-10 236.1 257.5 279.6   43.5
partition fast     registers        part-r-10 158.7 170.3 187.8   29.0
top       slow     top's own        top-r-15  539.6 548.9 565.0   25.3
top       slow     one partition    top-r-15  519.8 535.4 558.6   38.9
top       slow     one partition    eco-r-9   519.8 535.7 596.7   76.9
top       slow     both levels      top-r-15  507.1 532.7 565.0   57.8
top       slow     both levels      eco-r-9   507.2 532.9 597.5   90.3
top       fast     both levels      top-r-15  306.1 329.1 353.6   47.5
top       fast     both levels      eco-r-9   306.1 329.2 382.2   76.0
========= ======== ================ ========= ===== ===== ======= ====

The partition alone was not read again, because ``make clock-tree`` was
not run on the ECO levels, but its rows at the top show the change. The
ECO kept the tree and hung the 16 ``floor_held`` registers on the leaf net
``clknet_leaf_186_clk_core``, whose buffer stands at (65.2, 72.6) µm,
while the registers stand by the compares at x = 139 to 151 µm. Their
clock arrives up to 38 ps after the latest frozen register at the slow
corner, with 156 ps of slew at their pins against 46 ps before, and the
worst slew of the flat clock network is now 107.5 ps at that leaf buffer
(92.8 ps in the top's tree before). The middle column (``u_channel1`` and
``u_channel4``) is clocked 13 ps earlier than the other four partitions,
and ``clk_ring`` has 24.0 ps of skew over both levels in both builds. The
constraints set no clock-path slew limit, but sign-off limits the slew at
register clock pins to 60 ps at the typical corner, and run eco-s-1 failed
that check with 134.5 ps at the new registers. The ECO build therefore has
no partition sign-off yet.

5. Resets
=========

Each level synchronizes each reset in its own ``reset_sync`` (Cowes-LCC
interface, section 1), and the top passes ``rst_core_n`` and
``rst_ring_n`` raw from its south ports to all six partitions, through
buffers only. Each reset must be held low for at least 8 ``clk_ring``
cycles (40 ns). The raw reset is bounded at one core period
(709 ps, ignoring clock latency) from the top's port to the first two
stages of each partition's synchronizers, with no hold check. The shares
and readings at the slow corner are given in the following table (ps).

======================================= ===== ========================= ===================
Path                                    Bound Slack before the ECO      Slack after the ECO
======================================= ===== ========================= ===================
Partition reset pin to its synchronizer 100   +98.9 (ms-4)              +98.9 (eco-s-1)
Top reset port to the partition pins    609   not read                  not read
Top reset port to the synchronizers     709   +363.29 (part-r-10, flat) +363.29 (eco-r-9)
======================================= ===== ========================= ===================

The partition's view checks its reset pins against its own clock pin
(setup -259.9 ps on ``rst_core_n`` and -162.8 ps on ``rst_ring_n`` at the
slow corner, -260.5 ps and -162.9 ps in eco-r-9). That check subtracts the
partition's insertion delay, which a bound that ignores clock latency must
not count, so the top's flow sets it aside and bounds the pins by 609 ps.
Flat timing judges the whole path, and its worst end is the ring reset
synchronizer of ``u_channel0`` in both builds.

6. Supplies and IR drop
=======================

The partition's abstract has one power pin ``VDD`` and one ground pin
``VSS``, each 17 vertical straps on M5, 0.312 µm wide at a pitch of
10.8 µm over the full height (VSS from x = 5.244 µm, VDD from 5.940 µm).
Each strap is written as 76 abutting pieces of about 2.7 µm, so that the
top's drop analysis feeds the block's current along the straps as its own
grid draws it (specification, section 8). The top joins them with M6 and
M7 straps and a mesh on M8 and M9. The static drop limit of 3% a rail is
shared as 1% inside the partition and 2% in the top, because the drops add
from bump to cell. The readings are given in the following table.

============================ ===== ================ ================ =========== ===========
Level                        Limit VDD, ms-4        VSS, ms-4        VDD, after  VSS, after
                                                                     the ECO     the ECO
============================ ===== ================ ================ =========== ===========
Partition, at its M5 pins    1.0%  0.755% (5.29 mV) 0.727% (5.09 mV) not read    not read
Top, bumps to cells and pins 2.0%  1.240% (8.68 mV) 1.874% (13.1 mV) (eco-s-2)   (eco-s-2)
Sum of both levels           3.0%  1.996%           2.602%           (eco-s-2)   (eco-s-2)
============================ ===== ================ ================ =========== ===========

The partition draws 127.0 mW in ms-4 over the first 52 µs of the workload's
search, 109.0 mW of it in the SRAM views. The drop and power of eco-s-1 were
not read. The top of ms-4 counts each partition with the 127 mW of its own
run, 777.4 mW in all, and both rails are worst at ``clkbuf_0_clk_core`` near
(395.6, 0.3) µm, by the south clock port. Run top-s-2 on the same layout
read only 0.792% (VDD) and 0.781% (VSS), because its levels check had not
found a passed partition run, so it left out the partitions' current and
counted 15.3 mW. The top is fed at 540 VDD and 495 VSS points on its M9
straps, under bumps assumed on a 50 µm grid. The sum is ``make
check-ir-sum`` (``make eco-ir-sum`` after the ECO). Every power and drop
figure is an estimate, because the SRAM power comes from its view alone.

7. Pin map
==========

7.1 Partition
-------------

Every signal pin of ``lcc_channel`` stands on the south edge of the R0
view on M3, 0.018 µm wide and 0.096 µm deep, on the top's M3 tracks in
every column. The groups run from west to east as given in the following
table (x in µm from the partition's origin).

=============== ============================================= ===== =====================
Group           Pins                                          Count x
=============== ============================================= ===== =====================
Camera          ``cam_tdata[31:0]``, last, ready, user, valid 36    4.464 to 58.662
Threshold       ``thresh_q[7:0]``                             8     63.360 to 66.366
Verdict         ``verdict_live``, match, mirror, valid        4     66.780 to 68.094
Report          ``rpt_data[31:0]``, ``rpt_valid``             33    68.472 to 82.170
Clocks, resets  ``clk_core``, ``rst_core_n``, ``clk_ring``,   4     82.584 to 83.862
                ``rst_ring_n``
Ring            ``ring_in_*``, ``ring_out_*``                 18    84.276 to 91.566
Scan and test   ``scan_en``, ``scan_in[8:0]``,                20    91.980 to 100.098
                ``scan_out[8:0]``, ``test_mode``
Readback        ``disp_tdata[47:0]``, last, ready, user,      52    104.760 to 181.314
                valid
Supply          ``VDD``, ``VSS``                              2     M5 straps (section 6)
=============== ============================================= ===== =====================

The abstract (``CLASS BLOCK``, ``SYMMETRY X Y``) has 175 signal pins, 118
inputs and 57 outputs, and obstructions on M1 to M5. The partition uses
nothing above M5, and the top routes over it on M6 and M7.

7.2 Top
-------

The ports of ``lcc_top`` stand on the edges that the Cowes-LCC interface
gives in section 2.1, which also holds their budgets. Their placement in
top-r-15 is given in the following table, from the die origin.

======= ================================================ ===== ===== ================
Edge    Ports                                            Count Layer Position (µm)
======= ================================================ ===== ===== ================
west    ``cam_tdata[191:0]`` and ``cam_t*[5:0]`` flags   216   M4    y 206.5 to 256.2
east    ``disp_tdata[287:0]`` and ``disp_t*[5:0]`` flags 312   M4    y 206.5 to 256.2
north   ``verdict_*``, ``alarm_*`` of channels 0, 1, 5   21    M5    x 197.6 to 207.2
north   the same of channels 2, 3, 4, ``alarm_any``      22    M5    x 395.1 to 404.6
south   ``ring_*``, ``scan_*``, ``test_mode``            38    M5    x 197.6 to 207.2
south   ``clk_*``, ``rst_*``                             4     M5    x 395.1 to 395.3
supply  ``VDD``, ``VSS``                                 2     M9    straps
======= ================================================ ===== ===== ================

The stream ports span the spine, and the north and south groups stand over
the two channels between the columns. The top has 613 signal ports, 540
inputs and 73 outputs.

8. Variance floor ECO
=====================

The variance floor clears ``match`` when the winner's ``varx[35:20]`` is
below ``SNAP_SPARE0``, the value of ``SPARE0`` (ring address 0x10) frozen
at the start of each search, so that a nearly flat camera region does not
count (Cowes-LCC interface, section 3.6, and specification, section 10).
At the reset value 0 every output equals that of the frozen design.

The ECO adds 17 registers to the score unit.
``u_score_unit.floor_held[15:0]`` is a copy of ``SNAP_SPARE0`` placed next
to the compares, about 90 µm from search control. Each flip's best
``varx[35:20]`` is compared with ``floor_held`` by nibble compares, and the
winner flag picks one of the two results into ``u_score_unit.region_flat``,
which loads on every edge. The data inputs of the three result registers
(``result_match``, ``result_live`` and ``result_mirror``) are patched to
take it in. The winner's varx settles on the edge that enters the score
unit's done state and the result registers load two edges later, so every
path of the floor is a one-cycle path under the frozen constraints
(Cowes-LCC variance floor ECO, section 4.3). None of the new registers is in
a scan chain, so the nine chains keep their frozen lengths and the new state
is not shifted.

The layout ECO works on the routed frozen partition with every frozen cell
locked. Its repair stages hold the paths from ``thresh_q`` to a budget
40 ps tighter than the frozen one (``eco/lcc_channel.sdc``), so that the
top keeps its margin at those pins, while sign-off and the views read the
frozen budget. Its sign-off takes the partition's own limits and a frozen
table of the outline, pins, ports and placement of the frozen layout.

No port, pin, pin position, outline or macro of ``lcc_channel`` moves,
``lcc_top`` keeps its layout, and all six placements take the ECO master
through its views. The two abstracts differ in obstructions alone, in five
rectangles within 0.54 µm of the south edge at x = 63.2 to 67.0 µm, by the
threshold pins (one cell's threshold implant swapped and a short M5
piece). The ECO build gives the figures in the following table.

====================================== =============== ======================
Figure                                 Before the ECO  After the ECO
====================================== =============== ======================
Registers added in the score unit      none            17 (eco-r-9)
Instances changed, of 74,882           none            193 (eco-count)
Share of the instances, limit 1%       none            0.258% (eco-count)
Partition setup, slow corner (ps)      +8.05 (ms-4)    +8.05 (eco-s-1)
Partition hold, fast corner (ps)       +9.57 (ms-4)    +5.39 (eco-s-1)
Threshold port ends, setup worst (ps)  +37.0 (ms-4)    +93.1 (eco-s-1)
Top setup, slow corner (ps)            +12.03 (ms-4)   +11.66 (eco-top-slack)
Top hold, fast corner (ps)             +9.87 (ms-4)    +9.88 (eco-top-slack)
Sign-off, partition                    PASS (ms-4)     FAIL (eco-s-1)
Sign-off, top                          PASS (ms-4)     (eco-s-2)
====================================== =============== ======================

``make eco-count`` compares the ECO build with the frozen layout, fill and
taps included, and finds 152 cells added, 6 removed, 31 with a changed
master and 4 with a changed connection (run record Variance floor ECO on
the routed partition, section 3). ``make eco-top-slack`` times top-r-15
with the partition's views, one corner at a time, and reads +11.66 ps and
+9.87 ps with the frozen views, so the ECO views move the top by 0.01 ps at
most. The threshold row is read as in section 2.2.

9. Hand-off views
=================

``make handoff-views`` gathers the views of both levels, before and after
the ECO, into the folders given in the following table. A partition folder
holds GDS, abstract, the three Liberty views, netlist, parasitics and SDC,
and a top folder GDS, netlist, parasitics and SDC.

====================================== ============================= =========
Folder                                 Layout                        Run
====================================== ============================= =========
``build/handoff/pre_eco/lcc_channel/`` frozen partition              part-r-10
``build/handoff/pre_eco/lcc_top/``     top with the frozen partition top-r-15
``build/handoff/eco/lcc_channel/``     ECO partition                 eco-r-9
``build/handoff/eco/lcc_top/``         top with the ECO partition    eco-r-9
====================================== ============================= =========

The Liberty corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
25 C) and fast (FF, 0.77 V, 0 C). The netlists are routed with the scan
chains stitched, and the partition's SDC has every budget resolved against
a reference register near the mean clock arrival. The ECO's top folder
holds the netlist, parasitics and SDC of top-r-15, and its GDS differs in
the partition's layout alone. No abstract or timing view of ``lcc_top`` is
written, and the chip times it flat with the partition.

10. Sources and limits
======================

Nothing was run for this document. Its figures were read from the sign-off
reports of ms-4, the end tables of ms-4 (part-s-4) and eco-s-1, the routed
port tables, slack reports, views and DEF of part-r-10, top-r-15 and
eco-r-9, the reports of ``make flat-timing``, ``clock-tree``,
``check-ir-sum``, ``eco-flat-timing``, ``eco-top-slack`` and ``eco-count``,
and a comparison of the two abstracts. The views were read in each build's
own folder, as ``make handoff-views`` was not run. Not read: the report of
eco-s-1 apart from its clock slew failure, the final port windows, the
partition's clock tree alone after the ECO, the top's 609 ps share of the
reset bound apart from the flat path, and the top's sign-off with the ECO
views (run eco-s-2). Flat timing reports the worst end of each path group,
not the boundary paths alone. Every figure that includes an SRAM path is an
estimate, because the SRAM has a typical-only view with a 10% derate.
