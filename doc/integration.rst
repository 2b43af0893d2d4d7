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
abd6233, and gave SIGNOFF PASS at both levels with the lock check applied.
The partition run part-s-4 on the same layout gave identical figures. The
ECO build of record, run eco-r-13 (commit 662ba2c), patches the variance
floor into the routed partition of part-r-10 and re-times top-r-15 with the
new partition views, keeping the top's layout (section 8). Its sign-off
runs are eco-s-3 for the partition (``signoff run
signoff/lcc_channel_eco.toml``) and rel-1 and rel-2 for both levels, the
runs of ``make signoff RELEASE=1`` at commits fde140d and 25655ba (release
1.0), which rebuilt eco-r-13 byte for byte and gave SIGNOFF PASS at both
levels under the release bars with equal figures.
The partition's ECO figures come from eco-s-3, which rel-1 repeats, and the
top's from rel-1. Run eco-s-4 on the top was stopped before its end.
Of the earlier runs, eco-s-1 on eco-r-8 was stopped after it failed
the parasitics and electrical checks, and eco-s-2 on eco-r-9 after it
failed the clock slew check.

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
with a minimum delay of 0. Ring ports, and every port in scan shift, hop
between partitions at 5 ns, with 2.0 ns on each side and 1.0 ns for the
wire, so these ports have 3.0 ns outside. The budgets by pin group, which
the ECO keeps, are given in the following table.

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
the fast corner in ``func``. The readings of part-s-4 (ms-4) and eco-s-3
are given in the following table (ps).

=============== ====== ======== ========= ======== ======= ======= ========= ========
Group           Budget Ends,    Setup     Setup    Hold    Hold    Setup     Hold
                       setup    worst     typical  worst   typical worst,    worst,
                       and hold                                    eco-s-3   eco-s-3
=============== ====== ======== ========= ======== ======= ======= ========= ========
Camera stream   205 ps 21, 22   +249.9    +258.4   +22.0   +27.9   +248.8    +21.5
Readback stream 205 ps 59, 60   +210.6    +252.3   +19.9   +26.5   +209.5    +19.5
Threshold       205 ps 8, 11    +37.0     +265.1   +23.2   +30.1   +95.5     +22.9
Core scan in    205 ps 8, 8     +228.8    +255.4   +25.4   +27.1   +227.7    +25.0
Ring in         3.0 ns 239, 175 +1,128.6  +1,693.5 +15.0   +54.4   +1,128.3  +15.0
Ring scan in    3.0 ns 1, 1     +1,811.4  +1,811.4 +15.2   +15.2   +1,811.7  +15.1
Ready           140 ps 2, 2     +240.8    +287.7   +76.9   +99.4   +241.6    +77.4
Verdict         140 ps 4, 4     +277.6    +308.1   +77.9   +81.7   +279.5    +79.4
Report          140 ps 33, 33   +261.5    +312.0   +66.9   +83.6   +260.0    +68.0
Core scan out   140 ps 8, 8     +246.1    +322.1   +60.3   +81.2   +247.3    +60.8
Ring out        3.0 ns 9, 9     +1,780.6  +1,792.2 +65.7   +67.9   +1,780.1  +65.8
Ring scan out   3.0 ns 1, 1     +1,779.9  +1,779.9 +71.9   +71.9   +1,779.6  +72.0
=============== ====== ======== ========= ======== ======= ======= ========= ========

Before the ECO the tightest port path ran from ``thresh_q[1]`` to
``u_search_ctrl.result_mirror`` at +37.0 ps. In eco-s-3 the worst setup
path to ``result_mirror`` (+13.6 ps) starts in the score unit
(``u_score_unit.q_other[0]``), so the threshold group has 7 setup ends and
10 hold ends, and its worst setup end is ``result_match``, from
``thresh_q[5]``. The flow reads the paths out of ``thresh_q`` at +52.3 ps
or more in eco-r-13, against +32.8 ps in part-r-10 (run record Variance
floor ECO on the routed partition, section 2). Port register skew at the
slow corner was 11.0 ps on ``clk_core`` (limit 35.45 ps, 132 registers)
and 4.6 ps on ``clk_ring`` (limit 250 ps, 184 registers) in ms-4.

2.3 Measured at the routed stage
--------------------------------

After detailed routing, and before its routed repair, the flow reads the
worst slack over every path to the first register behind a data input
(``route_ports_slow.txt`` and ``route_ports_fast.txt``). The scan inputs
are not read, and the ready outputs match the patterns ``cam_t*`` and
``disp_t*``. The ends, grouped by the port that starts their worst setup or
hold path at sign-off, are given in the following table (ps).

=============== ===== ========= ========= ======= ======= ========= ========
Group           Ends  Setup     Setup     Hold    Hold    Setup     Hold
                      worst     typical   worst   typical worst,    worst,
                                                          eco-r-13  eco-r-13
=============== ===== ========= ========= ======= ======= ========= ========
Camera stream   22    +189.3    +260.2    +22.1   +28.0   +188.8    +22.1
Readback stream 60    +212.4    +254.1    +20.0   +26.6   +212.2    +20.0
Threshold       11    +32.3     +270.1    +23.4   +30.3   -74.6     +23.3
Ring in         239   +1,128.6  +1,693.6  +15.1   +59.1   +1,128.0  +15.0
Ready           2     +206.2    +253.2    +53.6   +76.2   +200.2    +60.4
=============== ===== ========= ========= ======= ======= ========= ========

The columns of part-r-10 are grouped by part-s-4 and read the frozen
constraints. Those of eco-r-13 are grouped by eco-s-3 (without
``result_live``) and read the ECO's own constraints, 40 ps tighter on the
threshold paths (section 8), so the threshold row (``result_mirror``) shows
the floor gates before repair against that tighter budget.

3. Flat timing
==============

``make flat-timing`` links the top's netlist with the partition's netlist
in all six instances, reads the parasitics of both levels, and times the
top's constraints with propagated clocks and 5% derates, one corner and
mode at a time. Any negative slack fails it. ``make eco-flat-timing`` does
the same with eco-r-13 in place of part-r-10. Both read sign-off's
extraction at both levels. The results are given in the following table
(ps, before the ECO as quoted in the run record Flat timing across the top
and partitions, section 2).

======== ====== ============ ============ =========== ============
Corner   Mode   Setup WNS,   Setup WNS,   Hold WNS,   Hold WNS,
                before ECO   eco-r-13     before ECO  eco-r-13
======== ====== ============ ============ =========== ============
slow     func   +8.05        +8.05        +24.10      +24.10
slow     shift  +363.29      +363.29      +30.42      +30.42
fast     func   +133.39      +133.39      +9.57       +8.70
fast     shift  +484.70      +484.70      +11.62      +11.62
======== ====== ============ ============ =========== ============

Every corner and mode passed with a TNS of 0 in both builds. Setup in
``func`` at the slow corner is worst at
``u_cam_builder.u_decimator.product_even_grad[22]`` in both builds, inside
the partitions, so every boundary path has at least this slack. The ECO
moved the worst hold end in ``func`` at the fast corner from the scan input
of ``u_disp_builder.u_decimator.g_bins[12].odd_sum[17]`` to the scan input
of ``u_disp_builder.u_decimator.product_odd_valid``, a sink of a leaf net
that the new registers joined (section 8). The other worst ends measured
are those of the frozen build. The worst setup in ``shift`` is the reset
path of section 5, and section 8 gives each level alone.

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
given in the following table (ps, fF).

======== ========= ============ ===== ========= ========= ======== ===========
Corner   Build     Clock        Pin   Insertion Insertion Minimum  Pulse high
                                cap   earliest  latest    period   and low
======== ========= ============ ===== ========= ========= ======== ===========
slow     part-r-10 ``clk_core`` 1.384 228.1     312.9     704.9    96.8/123.4
slow     part-r-10 ``clk_ring`` 1.286 166.7     186.3     928.9    71.6/101.3
typical  part-r-10 ``clk_core`` 1.474 174.4     234.8     577.2    70.3/81.5
typical  part-r-10 ``clk_ring`` 1.376 123.6     136.7     613.7    52.8/62.7
fast     part-r-10 ``clk_core`` 1.614 143.0     190.1     529.4    54.6/64.1
fast     part-r-10 ``clk_ring`` 1.516 98.5      109.2     444.4    41.9/43.9
slow     eco-r-13  ``clk_core`` 1.365 228.7     314.6     701.0    96.4/131.0
slow     eco-r-13  ``clk_ring`` 1.276 165.7     185.2     913.0    71.2/101.3
typical  eco-r-13  ``clk_core`` 1.456 175.2     236.6     576.5    70.1/87.8
typical  eco-r-13  ``clk_ring`` 1.366 123.0     136.1     604.0    52.7/62.7
fast     eco-r-13  ``clk_core`` 1.595 143.9     191.7     528.9    56.1/69.8
fast     eco-r-13  ``clk_ring`` 1.506 98.1      109.0     437.9    41.9/43.6
======== ========= ============ ===== ========= ========= ======== ===========

The frozen and ECO views were written from different extractions. Those of
part-r-10 read the flow's own extraction, and those of eco-r-13 the
extraction that sign-off makes, which the ECO's repair also reads. The two
builds therefore differ by the extraction as well as by the ECO, as the pin
capacitances and the ``clk_ring`` rows show, although no new register is
clocked by ``clk_ring``. The falling edge arrives up to 24 ps later at the
slow corner. The mean arrival at the partition's registers is given in
section 4.3, and for ``clk_ring`` it was 177.6 ps at the slow corner and
102.6 ps at the fast corner in ms-4.

A timer checks the minimum period at every partition clock pin of the top.
The frozen slow view lies 4.1 ps under the 709 ps period (ms-4 read +4.07
ps at ``u_channel0/clk_core``), and that of eco-r-13 lies 8.0 ps under it.
The view of eco-r-9, written from the flow's own extraction, gave 713.7 ps,
over the period. A frozen view from sign-off's extraction was not written,
so the part of the 3.9 ps between the two builds that comes from the
extraction is not known. The low pulse width of ``clk_core`` grew by 7.6 ps
at the slow corner, well inside the 354.5 ps half period.

4.2 Arcs at the data pins
-------------------------

The views count their arcs from the clock pin, so each arc includes the
partition's insertion delay, while the budgets of section 2 count from the
mean arrival at its registers. The clock-to-output arcs (c-q) and the
setup and hold checks of the inputs are given in the following table, at a
20 ps clock slew, a 20 ps data slew and a 10 fF load (ps).

=============== ============ ============ ============ ============ ===========
Group           Slow latest, Slow latest, Fast         Fast         Arc
                part-r-10    eco-r-13     earliest,    earliest,
                                          part-r-10    eco-r-13
=============== ============ ============ ============ ============ ===========
Ready           500.0, 593.4 495.4, 584.5 257.3, 306.5 255.9, 303.2 c-q
Verdict         555.7        548.7        258.2        258.0        c-q
Report          570.4        567.4        246.0        246.1        c-q
Core scan out   594.2        579.4        238.9        238.5        c-q
Ring out        373.3        370.4        179.1        178.0        c-q
Ring scan out   371.4        370.9        184.6        184.5        c-q
Camera stream   -73.5        -73.8        123.2        123.8        setup, hold
Readback stream -31.3        -34.5        122.7        125.9        setup, hold
Threshold       146.9        124.0        123.0        123.9        setup, hold
Core scan in    -51.3        -52.7        119.7        120.3        setup, hold
Ring in         677.4        660.1        67.9         68.1         setup, hold
Ring scan in    -24.1        -23.0        68.4         67.9         setup, hold
=============== ============ ============ ============ ============ ===========

The ready row gives ``cam_tready`` and then ``disp_tready``. A negative
setup lets the data arrive after the clock edge at the pin. The threshold
setup fell by 23 ps, because the ECO's repair held those paths 40 ps inside
the budget, and rows that the ECO did not touch moved by up to 17 ps (ring
in) with the extraction. The hold checks of up to 126 ps at the core
clock's input pins are met because the top's tree is balanced against the
insertion delay of these views, which clocks its spine registers level with
the partition's registers (run record Clock insertion delay, skew and slew
of both levels, section 2).

4.3 Clock tree across the levels
--------------------------------

``make clock-tree`` reads the partition alone and the top flat with all six
instances, and ``make eco-flat-timing`` reads the same figures for the top
of eco-r-13. Each register clock pin is read midway between its early and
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
top       slow     one partition    eco-r-13  519.8 535.6 561.5   41.7
top       slow     both levels      top-r-15  507.1 532.7 565.0   57.8
top       slow     both levels      eco-r-13  507.2 532.9 565.0   57.8
top       fast     both levels      top-r-15  306.1 329.1 353.6   47.5
top       fast     both levels      eco-r-13  306.1 329.2 353.6   47.5
========= ======== ================ ========= ===== ===== ======= ====

The ECO kept the tree and hung the 17 new registers on six leaf nets of
``clk_core`` (``clknet_leaf_214_clk_core`` to ``_218`` and ``_225``), at
most three on a net. Each register took the leaf net whose buffer is
nearest, 18.6 to 64.7 µm away, among nets that a buffer drives and that
feed flip-flops alone. At the slow corner the latest partition register is
clocked 2.9 ps later than before, and the worst slew at a partition's
register clock pin is 60.4 ps, against 46.4 ps. The worst slew of the flat
clock network is still 92.8 ps, in the top's tree. The middle column
(``u_channel1`` and ``u_channel4``) is clocked 13 ps earlier than the other
four partitions, and ``clk_ring`` has 24 ps of skew over both levels. The
constraints set no clock-path slew limit, but sign-off limits the slew at
register clock pins to 60 ps at the typical corner. Run eco-s-2 failed that
check on eco-r-9 with 134.5 ps, when the 16 copies of the floor hung on one
leaf net.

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

======================================= ===== ========================= =========================
Path                                    Bound Slack before the ECO      Slack after the ECO
======================================= ===== ========================= =========================
Partition reset pin to its synchronizer 100   +98.9 (ms-4)              +98.9 (eco-s-3)
Top reset port to the partition pins    609   not read                  not read
Top reset port to the synchronizers     709   +363.29 (part-r-10, flat) +363.29 (eco-r-13, flat)
======================================= ===== ========================= =========================

The partition's view checks its reset pins against its own clock pin
(setup -259.9 ps on ``rst_core_n`` and -162.8 ps on ``rst_ring_n`` at the
slow corner, -259.1 ps and -161.8 ps in eco-r-13). That check subtracts the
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
Partition, at its M5 pins    1.0%  0.755% (5.29 mV) 0.727% (5.09 mV) 0.755%      0.727%
Top, bumps to cells and pins 2.0%  1.240% (8.68 mV) 1.874% (13.1 mV) 1.241%      1.875%
Sum of both levels           3.0%  1.996%           2.602%           1.996%      2.602%
============================ ===== ================ ================ =========== ===========

The partition draws 127.0 mW in ms-4 over the first 52 µs of the workload's
search, 109.0 mW of it in the SRAM views. The top of ms-4 counts each
partition with the 127 mW of its own run, 777.4 mW in all, and both rails
are worst at ``clkbuf_0_clk_core`` near (395.6, 0.3) µm, by the south clock
port, and section 8 gives the power after the ECO. The top is fed at 540
VDD and 495 VSS points on its M9 straps, under bumps assumed on a 50 µm
grid. The sum is ``make check-ir-sum``, and after the ECO ``make
eco-ir-sum`` adds the partition's drop to the top's, both of rel-1.
Every power and drop figure is an estimate, because the SRAM power comes
from its view alone.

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
count (Cowes-LCC interface, section 3.6, and specification, section 10). At
the reset value 0 every output equals that of the frozen design. The ECO
adds 17 registers to the score unit. ``u_score_unit.floor_held[15:0]`` is a
copy of ``SNAP_SPARE0`` placed next to the compares, about 90 µm from
search control. Each flip's best ``varx[35:20]`` is compared with it by
nibble compares, and the winner flag picks one of the two results into
``u_score_unit.region_flat``, which loads on every edge and feeds the data
inputs of ``result_match``, ``result_live`` and ``result_mirror``. The
winner's varx settles on the edge that enters the score unit's done state
and the result registers load two edges later, so every path of the floor
is a one-cycle path under the frozen constraints (Cowes-LCC variance floor
ECO, section 4.3). No new register is in a scan chain, so the nine chains
keep their frozen lengths and the new state is not shifted.

The layout ECO works on the routed frozen partition with every frozen cell
locked. Its repair stages hold the paths from ``thresh_q`` to a budget 40
ps tighter than the frozen one (``eco/lcc_channel.sdc``), so that the top
keeps its margin at those pins, while sign-off and the views read the
frozen budget. Its sign-off takes the partition's own limits and a frozen
table of the outline, pins, ports and placement of the frozen layout.

No port, pin, outline or macro of ``lcc_channel`` moves, ``lcc_top`` keeps
its layout, and all six placements take the ECO master through its views.
The two abstracts differ in five obstruction rectangles within 0.54 µm of
the south edge at x = 63.2 to 67.0 µm, by the threshold pins (one cell's
threshold implant swapped and a short M5 piece). The ECO build gives the
figures in the following table.

====================================== =============== ======================
Figure                                 Before the ECO  After the ECO
====================================== =============== ======================
Instances changed, of 74,882           none            181 (eco-count)
Share of the instances, limit 1%       none            0.242% (eco-count)
Partition setup, slow corner (ps)      +8.05 (ms-4)    +8.05 (eco-s-3)
Partition hold, fast corner (ps)       +9.57 (ms-4)    +8.70 (eco-s-3)
Threshold port ends, setup worst (ps)  +37.0 (ms-4)    +95.5 (eco-s-3)
Port register skew, ``clk_core`` (ps)  11.0 (ms-4)     11.1 (eco-s-3)
Register clock slew, typical (ps)      30.8 (ms-4)     45.0 (eco-s-3)
Partition power (mW)                   127.0 (ms-4)    127.1 (eco-s-3)
Top power, partitions included (mW)    777.4 (ms-4)    777.8 (rel-1)
Top setup, slow corner (ps)            +12.03 (ms-4)   +11.66 (eco-top-slack)
Top hold, fast corner (ps)             +9.87 (ms-4)    +9.88 (eco-top-slack)
Sign-off, partition                    PASS (ms-4)     PASS (eco-s-3)
Sign-off, top                          PASS (ms-4)     PASS (rel-1)
====================================== =============== ======================

``make eco-count`` compares the ECO build with the frozen layout, fill and
taps included, and finds 144 cells added, 6 removed, 28 with a changed
master and 3 with a changed connection (run record Variance floor ECO on
the routed partition, section 3). The partition's worst hold end, the scan
input of ``u_disp_builder.u_decimator.product_odd_valid``, is a sink of
``clknet_leaf_217_clk_core``, which the new registers joined. ``make
eco-top-slack`` times top-r-15 with the partition's views, one corner at a
time, and reads +11.66 ps and +9.87 ps with the frozen views. The threshold
row is read as in section 2.2, and the clock slew is sign-off's check at
register clock pins (limit 60 ps).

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
``build/handoff/eco/lcc_channel/``     ECO partition                 eco-r-13
``build/handoff/eco/lcc_top/``         top with the ECO partition    eco-r-13
====================================== ============================= =========

The Liberty corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
25 C) and fast (FF, 0.77 V, 0 C). The netlists are routed with the scan
chains stitched, and the partition's SDC has every budget resolved against
a reference register near the mean clock arrival. The ECO's top folder
holds the netlist, parasitics and SDC of top-r-15, and its GDS differs in
the partition's layout alone. The ECO partition's parasitics come from
sign-off's extraction, as its views do (section 4.1). No abstract or timing
view of ``lcc_top`` is written, and the chip times it flat with the
partition.

10. Sources and limits
======================

Nothing was run for this document. Its figures were read from the reports
of ms-4, the end tables of part-s-4 and of eco-s-3 while it ran, the end
tables, figures and own check logs of the release run rel-1, the routed
port tables, slack reports, logs, views and DEF of part-r-10, top-r-15 and
eco-r-13, the reports of ``make flat-timing``, ``clock-tree``,
``check-ir-sum``, ``eco-flat-timing``, ``eco-top-slack`` and ``eco-count``,
and the two abstracts, with the views read in each build's own folder.
``make handoff-views`` ran in rel-1 and wrote the 25 files of section 9,
whose manifest was read but not their contents. Not read: the report of
eco-s-3 beyond its figures, the final port windows, the partition's clock
tree alone after the ECO, the top's 609 ps share of the reset bound apart
from the flat path, and a frozen view from sign-off's extraction. Flat
timing reports the worst end of each path group, not the boundary paths
alone. Every figure that includes an SRAM path is an estimate, because the
SRAM has a typical-only view with a 10% derate.
