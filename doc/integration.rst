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
and M9). The top reads the partition through its abstract and Liberty
views, and flat timing reads its netlist and parasitics in every instance.
The six placements share one master, so a figure given for the partition
holds in all of them. In the routed top (run top-r-15) ``u_channel0`` to
``u_channel2`` stand R0 in the upper row from west to east, with their
origins at y = 257.310 µm, and ``u_channel3`` to ``u_channel5`` stand MX in
the lower row at y = 0 from east to west. The columns start at x = 10.800,
208.224 and 405.648 µm. The pins of every partition therefore face the spine, which
holds the top's logic (Cowes-LCC specification, section 6.2).

The pre-ECO figures come from the closure builds of the present outline,
run part-r-10 (partition) and run top-r-15 (top), both from the RTL of
commit abd6233, and from the sign-off runs and own checks on those
layouts. Run part-s-4 gave SIGNOFF PASS on the partition. Run top-s-2
failed only its levels check, which ran before part-s-4 had passed, and
that check passed when run again alone. No whole ``make signoff`` has been
run on this outline. The variance floor ECO (section 8) has not yet been
built and timed in the form described there, so each of its figures reads
(ECO run).

2. Port budgets
===============

2.1 Budgets
-----------

Each partition port is timed against a register in the spine next to it,
and its budget is the part of the core period that the top spends on its
own side of the pin. The Cowes-LCC specification, section 7.4, derives it
from the farthest pin, about 120 µm of repeated M4 and M5 from its spine
register, as given in the following table (ps, slow corner).

============================================= ======== ========
Top's share                                   Inputs   Outputs
============================================= ======== ========
Spine register clock to output (SDFHx1)       95
Spine register setup (SDFHx1)                          33
Wire from the spine register to the pin       71       71
Register skew between the levels              30       30
5% late derate                                8        4
Sum                                           204      138
Budget                                        205      140
============================================= ======== ========

The partition keeps 709 - 205 - 21 = 483 ps from an input pin to its first
register and must bring an output to its pin within 709 - 140 - 21 =
548 ps, both counted from the mean clock arrival at its registers, with a
minimum delay of 0. Ring ports, and every port in scan shift, hop between
partitions at 5 ns. Each side keeps 2.0 ns and the wire between them gets
1.0 ns, so these ports have 3.0 ns outside. The budgets by pin group are
given in the following table.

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

Run part-s-4 timed the final database of part-r-10 on sign-off's own
extraction, one corner at a time, and its tables give the worst path at
every end with its start point. In the following table an input group
takes the ends whose worst path starts at one of its ports, and an output
group its ports. Worst is the least slack of the group and typical the
median over its ends, with setup at the slow corner and hold at the fast
corner in ``func`` (ps).

=============== ====== ========= ========= ======== ======= ======= ============ ============
Group           Budget Ends,     Setup     Setup    Hold    Hold    Setup worst, Hold worst,
                       setup and worst     typical  worst   typical after ECO    after ECO
                       hold
=============== ====== ========= ========= ======== ======= ======= ============ ============
Camera stream   205 ps 21, 22    +249.9    +258.4   +22.0   +27.9   (ECO run)    (ECO run)
Readback stream 205 ps 59, 60    +210.6    +252.3   +19.9   +26.5   (ECO run)    (ECO run)
Threshold       205 ps 8, 11     +37.0     +265.1   +23.2   +30.1   (ECO run)    (ECO run)
Core scan in    205 ps 8, 8      +228.8    +255.4   +25.4   +27.1   (ECO run)    (ECO run)
Ring in         3.0 ns 239, 175  +1,128.6  +1,693.5 +15.0   +54.4   (ECO run)    (ECO run)
Ring scan in    3.0 ns 1, 1      +1,811.4  +1,811.4 +15.2   +15.2   (ECO run)    (ECO run)
Ready           140 ps 2, 2      +240.8    +287.7   +76.9   +99.4   (ECO run)    (ECO run)
Verdict         140 ps 4, 4      +277.6    +308.1   +77.9   +81.7   (ECO run)    (ECO run)
Report          140 ps 33, 33    +261.5    +312.0   +66.9   +83.6   (ECO run)    (ECO run)
Core scan out   140 ps 8, 8      +246.1    +322.1   +60.3   +81.2   (ECO run)    (ECO run)
Ring out        3.0 ns 9, 9      +1,780.6  +1,792.2 +65.7   +67.9   (ECO run)    (ECO run)
Ring scan out   3.0 ns 1, 1      +1,779.9  +1,779.9 +71.9   +71.9   (ECO run)    (ECO run)
=============== ====== ========= ========= ======== ======= ======= ============ ============

The tightest port path runs from ``thresh_q[1]`` through the match logic
to ``u_search_ctrl.result_mirror``. The ECO changes those result gates, so
the threshold row must be read again on its build. Port register skew was
11.0 ps on ``clk_core`` (limit 35.45 ps, 132 registers) and 4.6 ps on
``clk_ring`` (limit 250 ps, 184 registers) at the slow corner.

2.3 Measured at the routed stage
--------------------------------

After detailed routing the flow reads the port ends again, so that its
routed repair can pad hold from them (``route_ports_slow.txt`` and
``route_ports_fast.txt`` in ``build/flow/lcc_channel``). Each line gives
the worst slack at the first register behind a data input, over every path
to that register. The scan inputs are not read, and the ready outputs
appear because the patterns ``cam_t*`` and ``disp_t*`` match them. The ends of part-r-10,
grouped by the port that starts their worst path at sign-off, are given in
the following table (ps).

=============== ===== ========= ========= ======= ======= ============ ============
Group           Ends  Setup     Setup     Hold    Hold    Setup worst, Hold worst,
                      worst     typical   worst   typical after ECO    after ECO
=============== ===== ========= ========= ======= ======= ============ ============
Camera stream   22    +189.3    +260.2    +22.1   +28.0   (ECO run)    (ECO run)
Readback stream 60    +212.4    +254.1    +20.0   +26.6   (ECO run)    (ECO run)
Threshold       11    +32.3     +270.1    +23.4   +30.3   (ECO run)    (ECO run)
Ring in         239   +1,128.6  +1,693.6  +15.1   +59.1   (ECO run)    (ECO run)
Ready           2     +206.2    +253.2    +53.6   +76.2   (ECO run)    (ECO run)
=============== ===== ========= ========= ======= ======= ============ ============

These precede the routed repair. The same reading of the final database
(``make DESIGN=lcc_channel port-windows``) was not run.

3. Flat timing
==============

``make flat-timing`` links the top's netlist with the partition's netlist
in all six instances, reads the parasitics of both levels, and times the
top's constraints with propagated clocks and 5% derates, one corner and
mode at a time. Any negative slack fails it. On part-r-10 and top-r-15 it
passed, as given in the following table (ps, TNS 0 throughout, from its
report, which the run record Flat timing across the top and partitions,
section 2, quotes to 0.1 ps).

======== ====== ================= ================ ================= ================
Corner   Mode   Setup WNS, before Setup WNS, after Hold WNS, before  Hold WNS, after
                the ECO           the ECO          the ECO           the ECO
======== ====== ================= ================ ================= ================
slow     func   +8.05             (ECO run)        +24.10            (ECO run)
slow     shift  +363.29           (ECO run)        +30.42            (ECO run)
fast     func   +133.39           (ECO run)        +9.57             (ECO run)
fast     shift  +484.70           (ECO run)        +11.62            (ECO run)
======== ====== ================= ================ ================= ================

Both worst ends lie inside the partitions, in all six instances, and equal
the partition's own (setup at ``u_cam_builder.u_decimator.product_even_grad[22]``,
hold at the scan input of ``u_disp_builder.u_decimator.g_bins[12].odd_sum[17]``),
so every path across the boundary has at least these slacks. Each level
alone gave the figures in the following table (ps).

======================================= ============ ============== ==============
Figure                                  Run          Before the ECO After the ECO
======================================= ============ ============== ==============
Partition setup, slow corner, func      part-s-4     +8.05          (ECO run)
Partition hold, fast corner, func       part-s-4     +9.57          (ECO run)
Top setup, slow corner, func            top-s-2      +12.03         (ECO run)
Top hold, fast corner, func             top-s-2      +9.87          (ECO run)
======================================= ============ ============== ==============

After the ECO the flat check must read the ECO partition's netlist and
parasitics in all six instances, with the top as it stands.

4. Clocks
=========

4.1 Clocks and modes
--------------------

Both levels take ``clk_core``, 0.709 ns in ``func`` and 5.0 ns in
``shift``, and ``clk_ring``, 5.0 ns in both modes and asynchronous to the
core (Cowes-LCC interface, section 1, and specification, section 5.1).
Uncertainty is 21 ps for setup and 8 ps for hold, with 5% derates on cells
and nets and 10% on the SRAM, whose view is typical only. ``scan_en`` and
``test_mode`` are both 0 in ``func`` and both 1 in ``shift``. Paths between
the clocks are bounded at 709 ps, ignoring clock latency, with no hold
check, because configuration and status cross as held bundles behind
toggle synchronizers (specification, section 5.3). The chip must keep
these bounds.

4.2 Clock pins in the views
---------------------------

The Liberty views of part-r-10 (``make DESIGN=lcc_channel handoff``) give
each clock pin its capacitance, the earliest and latest insertion delay to
the partition's sinks, the minimum period and the minimum pulse widths.
Their values for a rising edge with a 20 ps slew are given in the
following table (ps, fF). At the slow corner the falling edge arrives 19
to 23 ps later on ``clk_core`` and 16 to 18 ps later on ``clk_ring``.

======== ============ ====== ========= ========= ======== ========== ===============
Corner   Clock        Pin    Insertion Insertion Minimum  Pulse high Insertion,
                      cap    earliest  latest    period   and low    after ECO
======== ============ ====== ========= ========= ======== ========== ===============
slow     ``clk_core`` 1.384  228.1     312.9     704.9    96.8/123.4 (ECO run)
slow     ``clk_ring`` 1.286  166.7     186.3     928.9    71.6/101.3 (ECO run)
typical  ``clk_core`` 1.474  174.4     234.8     577.2    70.3/81.5  (ECO run)
typical  ``clk_ring`` 1.376  123.6     136.7     613.7    52.8/62.7  (ECO run)
fast     ``clk_core`` 1.614  143.0     190.1     529.4    54.6/64.1  (ECO run)
fast     ``clk_ring`` 1.516  98.5      109.2     444.4    41.9/43.9  (ECO run)
======== ============ ====== ========= ========= ======== ========== ===============

Note that the slow view's minimum period of ``clk_core`` lies 4.1 ps under
the 709 ps period, and a timer checks it at every partition clock pin.
Run part-s-4 read the mean arrival at the partition's registers as
286.7 ps (``clk_core``) and 177.6 ps (``clk_ring``) at the slow corner, and
170.3 ps and 102.6 ps at the fast corner.

4.3 Arcs at the data pins
-------------------------

The views count their arcs from the clock pin, so each arc includes the
partition's insertion delay, while the budgets of section 2 count from the
mean arrival at its registers. The clock-to-output arcs (c-q) of the
outputs and the setup and hold checks of the inputs are given in the
following table,
at a 20 ps clock slew, a 20 ps data slew and a 10 fF load (ps). A negative
setup lets the data arrive after the clock edge at the pin.

=============== ======================= ====================== ===============
Group           Slow, latest            Fast, earliest         After ECO
=============== ======================= ====================== ===============
Ready           500.0 and 593.4 (c-q)   257.3 and 306.5 (c-q)  (ECO run)
Verdict         555.7 (c-q)             258.2 (c-q)            (ECO run)
Report          570.4 (c-q)             246.0 (c-q)            (ECO run)
Core scan out   594.2 (c-q)             238.9 (c-q)            (ECO run)
Ring out        373.3 (c-q)             179.1 (c-q)            (ECO run)
Ring scan out   371.4 (c-q)             184.6 (c-q)            (ECO run)
Camera stream   -73.5 (setup)           123.2 (hold)           (ECO run)
Readback stream -31.3 (setup)           122.7 (hold)           (ECO run)
Threshold       146.9 (setup)           123.0 (hold)           (ECO run)
Core scan in    -51.3 (setup)           119.7 (hold)           (ECO run)
Ring in         677.4 (setup)           67.9 (hold)            (ECO run)
Ring scan in    -24.1 (setup)           68.4 (hold)            (ECO run)
=============== ======================= ====================== ===============

The ready row gives ``cam_tready`` and then ``disp_tready``. The hold
checks of up to 124 ps at the core clock's input pins are met because the
top's tree is balanced against the insertion delay of these views, so its
spine registers are clocked level with the partition's registers rather
than with its clock pin (run record Clock insertion delay, skew and slew
of both levels, section 2).

4.4 Clock tree across the levels
--------------------------------

``make clock-tree`` reads the partition alone and the top flat with all six
instances. Each register clock pin is read midway between its early and
late arrival, in ``func``. The figures on part-r-10 and top-r-15 are given
in the following table (ps, ``clk_core`` unless named, "one partition" is
``u_channel0`` at the top).

========= ======== ================ ======= ======= ======= ===== ==============
Level     Corner   Group            Least   Mean    Largest Skew  Skew, after
                                                                  ECO
========= ======== ================ ======= ======= ======= ===== ==============
partition slow     registers        271.1   286.7   310.0   38.8  (ECO run)
partition slow     SRAM clock pins  236.1   257.5   279.6   43.5  (ECO run)
partition fast     registers        158.7   170.3   187.8   29.0  (ECO run)
top       slow     top's own        539.6   548.9   565.0   25.3  (ECO run)
top       slow     one partition    519.8   535.4   558.6   38.9  (ECO run)
top       slow     both levels      507.1   532.7   565.0   57.8  (ECO run)
top       slow     ``clk_ring``     422.4   431.0   446.4   24.0  (ECO run)
top       fast     both levels      306.1   329.1   353.6   47.5  (ECO run)
========= ======== ================ ======= ======= ======= ===== ==============

The middle column (``u_channel1`` and ``u_channel4``) is clocked 13 ps
earlier than the other four partitions at the slow corner (mean 522.8
against 535.4 to 536.1 ps). The worst clock slew is 92.8 ps, at a buffer of
the top's tree. The constraints set no clock-path slew limit, so these
figures are reported and not judged.

5. Resets
=========

Each level passes each reset through its own ``reset_sync``, which asserts
asynchronously, releases through two synchronizing stages and drives the
synchronous resets of its domain from two further plain stages, so that
all registers of a domain leave reset on one edge (Cowes-LCC interface,
section 1). The top passes ``rst_core_n`` and ``rst_ring_n`` from its south
ports to the reset pins of all six partitions raw, through buffers only,
and each partition synchronizes them itself. Each reset must be held low
for at least 8 ``clk_ring`` cycles (40 ns). While the core domain is in
reset ``cam_tready`` and ``disp_tready`` are 0, and no port accepts a
transfer.

The raw reset is bounded at one core period (709 ps, ignoring clock
latency) from the top's port to the first two stages of each partition's
synchronizers, with no hold check. The shares and readings are given in
the following table (ps).

======================================= ===== ====================== ============= ==========
Path                                    Bound Run                    Slack         Slack,
                                                                                   after ECO
======================================= ===== ====================== ============= ==========
Partition reset pin to its synchronizer 100   part-s-4               +98.9, slow   (ECO run)
Top reset port to the partition pins    609   top-r-15               not read      (ECO run)
Top reset port to the synchronizers     709   part-r-10 and top-r-15 +363.29, slow (ECO run)
======================================= ===== ====================== ============= ==========

The partition's view checks its reset pins against its own clock pin
(setup -259.9 ps on ``rst_core_n`` and -162.8 ps on ``rst_ring_n`` at the
slow corner). That check subtracts the partition's insertion delay, which
a bound that ignores clock latency must not count, so the top's flow sets
it aside and bounds the pins by 609 ps. Flat timing (``make flat-timing``)
judges the whole path, and its worst end is the ring reset synchronizer of
``u_channel0``.

6. Supplies and IR drop
=======================

The partition's abstract has one power pin ``VDD`` and one ground pin
``VSS``, each 17 vertical straps on M5, 0.312 µm wide at a pitch of
10.8 µm over the full height (VSS from x = 5.244 µm, VDD from 5.940 µm).
Each strap is written as 76 abutting pieces of about 2.7 µm (1,292 shapes a
rail), so that the top's drop analysis feeds the block's current along the
straps as its own grid draws it (specification, section 8). The top joins
them with M6 straps at the same pitch, M7 straps and a mesh on M8 and M9.
The Liberty views map ``VDD`` to 0.63, 0.70 and 0.77 V at the slow,
typical and fast corners.

The static drop limit of 3% a rail is shared as 1% inside the partition and
2% in the top, because the drops add from bump to cell. The readings are
given in the following table.

============================= ========= ======= ================ ================ ========== ==========
Level                         Run       Limit   VDD              VSS              VDD, after VSS, after
                                                                                  ECO        ECO
============================= ========= ======= ================ ================ ========== ==========
Partition, at its M5 pins     part-s-4  1.0%    0.755% (5.29 mV) 0.727% (5.09 mV) (ECO run)  (ECO run)
Top, bumps to cells and pins  top-s-2   2.0%    0.792% (5.54 mV) 0.781% (5.47 mV) (ECO run)  (ECO run)
Sum of both levels            both      3.0%    1.548%           1.508%           (ECO run)  (ECO run)
============================= ========= ======= ================ ================ ========== ==========

The partition draws 127.0 mW in part-s-4 over the first 52 µs of the
workload's search, 109.0 mW of it in the SRAM views. The top was fed at 540
VDD and 495 VSS points on its M9 straps, under bumps assumed on a 50 µm
grid for each rail. The sum is ``make check-ir-sum`` on both reports.

7. Pin map
==========

7.1 Partition
-------------

Every signal pin of ``lcc_channel`` stands on the south edge of the R0
view on M3, 0.018 µm wide and 0.096 µm deep. The width is a multiple of
0.432 µm, the grid of the partition origins at the top, so the pins of
every column meet the top's M3 tracks. The groups run from west to east as
given in the following table (x in µm from the partition's origin).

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

After sign-off the partition gains a variance floor, so that a match does
not count when the camera region is nearly flat (Cowes-LCC interface,
section 3.6, and specification, section 10). The floor ``F`` is
``SNAP_SPARE0``, the value of ``SPARE0`` (ring address 0x10) frozen at the
start of each search. When the winner's ``varx[35:20]`` is below ``F`` the
region is flat and ``match`` is cleared. ``live`` and ``mirror`` then
follow that ``match`` by their usual rules, ``alarm_score`` rises, and the
scores and other fields are reported as before. At the reset value
``F`` = 0 every output equals that of the frozen design.

In the netlist the ECO adds one register, ``region_flat``, in the score
unit. It loads on every core clock edge the compare of the winner's
``varx[35:20]`` with ``SNAP_SPARE0``, and the gates that form ``match``,
``live`` and ``mirror`` ahead of the result registers are patched to take
it in. The winner's varx settles on the edge that enters the score unit's
done state and the result registers load two edges later (Cowes-LCC
variance floor ECO, section 4.3), so the registered compare is ready in
time. The change is a patch on a copy of the frozen sources, and the
layout ECO works on the routed frozen partition. Its sign-off
configuration takes the partition's own limits and a frozen table that
keeps the outline, pins, pin order, ports and placement of the frozen
layout.

At the boundary nothing changes. No port, pin, pin position, outline or
macro of ``lcc_channel`` moves, ``lcc_top`` is not touched, and all six
placements take the ECO master through its views. The ECO build must still
give the figures in the following table.

======================================== ================ ================
Figure                                   Before the ECO   After the ECO
======================================== ================ ================
Registers added in the score unit        none             ``region_flat``
Instances changed, of the frozen layout  none             (ECO run)
Share of the 1% limit                    none             (ECO run)
Partition setup, slow corner (ps)        +8.05 (part-s-4) (ECO run)
Partition hold, fast corner (ps)         +9.57 (part-s-4) (ECO run)
Threshold port ends, setup worst (ps)    +37.0 (part-s-4) (ECO run)
Sign-off, partition                      PASS (part-s-4)  (ECO run)
Sign-off, top                            see section 1    (ECO run)
======================================== ================ ================

Whether ``region_flat`` joins a scan chain, and so the length of that
chain through the six partitions, is also read from the ECO build:
(ECO run).

9. Hand-off views
=================

``make handoff-views`` gathers the views of both levels, before and after
the ECO, into four folders. Each partition folder holds
``lcc_channel.gds``, ``lcc_channel.lef``, ``lcc_channel_slow.lib``,
``lcc_channel_typical.lib``, ``lcc_channel_fast.lib``, ``lcc_channel.v``,
``lcc_channel.spef`` and ``lcc_channel.sdc``, and each top folder
``lcc_top.gds``, ``lcc_top.v``, ``lcc_top.spef`` and ``lcc_top.sdc``. The
partition's views and GDS come from ``make DESIGN=lcc_channel handoff gds``
and, for the ECO, from ``make eco-handoff eco-gds``. The folders and the
layouts that they hold are given in the following table.

====================================== ================================== ==========
Folder                                 Layout                             Run
====================================== ================================== ==========
``build/handoff/pre_eco/lcc_channel/`` frozen partition                   part-r-10
``build/handoff/pre_eco/lcc_top/``     top with the frozen partition      top-r-15
``build/handoff/eco/lcc_channel/``     ECO partition                      (ECO run)
``build/handoff/eco/lcc_top/``         top with the ECO partition         (ECO run)
====================================== ================================== ==========

The Liberty corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
25 C) and fast (FF, 0.77 V, 0 C). The netlists are the routed ones with
the scan chains stitched. The partition's SDC is written out by the flow
with every budget resolved against a reference register near the mean
clock arrival. The top's GDS carries the partition's layout in all six
placements, so its ECO copy differs there alone. No abstract or timing
view of ``lcc_top`` is written, and the chip times it flat from its
netlist and parasitics with those of the partition.

10. Sources and limits
======================

Nothing was run for this document. Its figures were read from the
sign-off reports of part-s-4 and top-s-2 and the end tables of part-s-4,
the routed port tables and hand-off views of part-r-10, the reports of
``make flat-timing``, ``make clock-tree`` and ``make check-ir-sum`` on
part-r-10 and top-r-15, and the routed DEF of top-r-15. The final port
windows of part-r-10 were not run, output port paths were read from
sign-off alone, and the top's 609 ps share of the reset bound was not read
apart from the flat path. Flat timing reports the worst end of each path
group, not the boundary paths on their own. Every figure that includes an
SRAM path is an estimate, because the SRAM has a typical-only view with a
10% derate. Liberty values are interpolated at the slews and load of
section 4.3.
