.. ----------------------------------------------------------------------------
.. top_routed.rst  Clock tree and routing of the top level
.. ----------------------------------------------------------------------------

========================================
Clock tree and routing of the top level
========================================

1. Flow
=======

The top runs the same stages as the partition, with the partition's routed
hand-off views: its abstract LEF, a timing view for each corner and its GDS.
The top's clock tree counts the partition's own insertion delay from its
timing view (335 ps at the slow corner), so the top's registers come out
near 600 ps and the partition clock pins near 300 ps. Signals route on M2 to
M7, and over the partitions on M6 and M7 only.

2. Runs
=======

The deciding runs are given in the following table.

=========== =================================================== ====================================
Run         Change                                              Result
=========== =================================================== ====================================
top-r-1     first detailed route                                no access to 525 partition pins
top-r-2     pins 0.096 µm long                                  1,062 shorts at the partition pins
top-r-3     abstract with 1 µm of edge detail                   1 strap piece outside the die
top-r-4     partition core one row in, top strap pieces removed routes clean, setup -45 ps
top-r-5     wire estimates from the extraction rules            routes clean, sign-off -0.2 ps
top-r-6     BUFx16f and BUFx24 on the top's clock trunk          setup -7.5 ps, hold -1.5 ps, undone
top-r-7     routed repair to margins of 8 ps and 5 ps           routes clean, sign-off -1.2 ps, -2.8 ps
top-r-7e    port ends kept 10 ps from both margins              sign-off -0.3 ps, +0.2 ps
top-r-8     the same, on RTL abd6233 and a new partition build  routes clean, sign-off -4.1 ps, -0.9 ps
top-r-9     parasitics before constraints, OpenROAD extraction, routes clean, sign-off +8.4 ps,
            port ends balanced by swaps, launching flops        +9.1 ps
            swapped, reset pin budget (section 9)
=========== =================================================== ====================================

3. Partition pins
=================

The router found no access to any of the 525 pins of the three mirrored
partitions. The partition pins were the least M3 length, 0.038 µm, and in the mirrored
row none of the top's M4 tracks fell inside one with room for a via. The
partition now places its pins 0.096 µm long, two M4 pitches. The router then
reached them, and left 1,062 shorts on M3, each between a top wire and the
partition at one of its pins. The abstract closed every used layer over the whole outline, pins included.
It now keeps the real shapes within 1 µm of the edge and closes the rest,
and the mirrored row routed.
The abstract also gained ``SYMMETRY X Y``, which the writer leaves out.

4. Supply shapes past the die
=============================

Two M5 supply pieces then lay 9 nm outside the die. The partition's M5 straps
ended on its outer rails, which sat on its edge, and the top grid's M5 straps
left pieces with vias over the partitions wherever a strap met one. The
partition core now stands one row in from its north and south edges, the top
places its M5 straps where the partition edges fall farthest from them, and
the grid stage removes every supply shape below M6 inside a partition but
the vias on its own supply pins (70 shapes).

5. Estimated clock latency
==========================

Run top-r-4 routed clean but lost 80 ps of setup from global routing to
extraction, and the routed repair took it only to -45 ps. The top's clock
latency on estimated wires was 8 to 15% over its extracted value, so the
partitions, whose clock is mostly inside their own timing view, ended up
about 70 ps late against the top's registers, and hold repair had padded
port paths for skew that did not come. The maximum register latency read as
follows.

====================================== ========== ===========
Parasitics                             Early, ps  Late, ps
====================================== ========== ===========
Placement estimate, platform values    687        759
Placement estimate, extraction rules   623        696
Extraction                             634        706
====================================== ========== ===========

The estimates now follow the extraction rules in every stage. Run
top-r-5     came out of routing at -9.1 ps and the routed repair took it to
+3.3 ps in the flow, against -0.2 ps at sign-off on one end:

::

    fail setup/func/SS: -0.000215 ns (at least 0), cam_tdata[133] to
         pipe[4].u_cam_pipe.slice[0].data[5]$_DFF_P_/D; 1 of 13876 endpoints miss

6. Camera input window
======================

The ends nearest to failing are the first pipe registers of the camera and
readback inputs. Their input delay counts from the register nearest the
mean clock arrival, which the timer takes late for setup and early for
hold with no credit for the tree that it shares with the capture register.
With a latency of 600 ps at the slow corner and 355 ps at the fast one, the
5% derates take 60 ps of the setup window and 35 ps of the hold window, and
a picosecond of hold at the fast corner costs about 2.5 ps at the slow
corner. On ``cam_tdata[10]`` the port buffer and four hold buffers take
199 ps, and setup keeps 3.8 ps. Stronger buffers on the clock trunk (run
top-r-6) did not shorten the latency, which follows the partition's
insertion delay, and made both sides worse, so that change was undone.

7. Results
==========

The figures of the last run are given in the following table.

================================ ===================
Figure                           top-r-7
================================ ===================
Synthesized top cells            16,172
Outline                          638.9 x 490.9 µm
Flow setup, slow, ps             +3.8
Flow hold, fast, ps              +0.7
Sign-off setup, SS, ns           -0.0012
Sign-off hold, FF, ns            -0.0028
Router violations                0
Top cell area, µm²               4,510
SLVT share of top cells          7.6%
================================ ===================

Sign-off passes the electrical group and misses slack on three ends, all
first pipe registers of the port inputs:

::

    fail setup/func/SS: -0.001158 ns (at least 0), disp_tdata[43] to
         pipe[0].u_disp_pipe.slice[0].data[43]$_DFF_P_/D; 2 of 14116 endpoints miss
    fail hold/func/FF: -0.002845 ns (at least 0), cam_tdata[122] to
         pipe[3].u_cam_pipe.slice[0].data[26]$_DFF_P_/D; 1 of 14100 endpoints miss

The flow read these ends 3 to 5 ps better than sign-off, and their window
(section 6) is too narrow for both margins. The miss stays open, with the
best figure that of run top-r-5 (setup -0.2 ps, hold +6.1 ps) on the RTL
before d09956b.

8. Port ends in the routed repair
=================================

Sign-off picks the register whose clock arrival is nearest the mean as the
reference of the port budgets, for each corner on its own, while the flow
times both corners in one session and picks one register for both. Among
several hundred registers within a picosecond of the mean, the pick moves
the launch clock of every port path to another branch of the tree, and with
it the derated common path. On top-r-7 sign-off read the port ends up to
about 10 ps off the flow in either direction. The worst setup end
(``disp_tdata[43]``) still had 62 ps of hold in the flow, from four hold
buffers placed before routing, and the worst hold end (``cam_tdata[122]``)
had 39 ps of setup.

The routed repair now treats the first registers behind the data inputs
apart. Where such an end is within 10 ps of the setup margin and keeps the
hold margin plus 10 ps without it, the hold buffer that drives its pin is
removed, and such an end is padded to the hold margin plus 10 ps wherever
setup has room for the buffer. Rerun on the routed database of top-r-7
(top-r-7e), this removed one buffer and padded 16 ends, and sign-off read
-0.3 ps of setup on one end (``cam_tdata[133]``, whose window at the slow
corner holds 7 ps of setup and 28 ps of hold, so that no buffer could go)
and +0.2 ps of hold.

The same flow on RTL abd6233, with the partition rebuilt and its views
changed by a few picoseconds (top-r-8, make signoff run ms-1), came out of
routing at -2.1 ps setup and -2.6 ps hold in the flow, padded 10 port ends
and removed no buffer, and read +1.6 ps and +5.2 ps in the flow after the
repair. Sign-off read -4.1 ps of setup on seven camera port ends (TNS
-15.1 ps; the worst ``cam_tdata[84]`` into
``pipe[2].u_cam_pipe.slice[0].data[20]``) and -0.9 ps of hold on one
(``cam_tdata[89]``), in both modes. The windows of these ends at the slow
corner are narrower than the flow's margins plus the spread of the
reference, so the miss stays in ``signoff/pending`` with the best figures of
top-r-7e. A remedy that the runs point to is a lower clock latency at the
ports, since each 100 ps of latency costs 10 ps of window to the derates,
or budgets that the flow and sign-off reference alike.

9. Reading the routed top as sign-off reads it
==============================================

The port misses of top-r-5 to top-r-8 had two causes in the flow, both
found by timing the routed top of run ms-1 in sessions of the flow's own
and comparing each reading with sign-off's reports.

- The constraints pick the reference register of the port budgets from
  the clock arrivals at the moment they are read. The flow read them before
  the parasitics, so the pick rested on estimated wires. Read after the
  parasitics, one corner a session as sign-off does, ``cam_tdata[84]``
  read -3.2 ps where sign-off read -4.1 ps (it had read +9.8 ps before), and
  ``cam_tdata[89]`` -0.4 ps of hold where sign-off read -0.9 ps.
- The layout tool's extraction differs from sign-off's, which is OpenROAD's
  extractor run on the DEF: on top-r-9's first routed database the path
  from ``monitor[3].u_monitor.thresh_q[2]`` into ``u_channel3`` read
  +10.2 ps on the tool's parasitics and -5.0 ps on sign-off's, 9 ps of it in
  the clock to the launching flop. Both extractions now give the cut layers
  the platform's via resistances, and the top's routed repair reads
  OpenROAD's extraction of the routed stage (``flow/rcx.tcl``); OpenROAD's
  SPEF equals sign-off's in every total.

The routed repair still holds both corners in one session, where the
constraints pick one reference register for both. Make first reads every
port end of the routed stage one corner a session
(``flow/port_windows.tcl``), and the repair shifts its own port readings
by the median difference: -3.6 ps of setup and -0.9 ps of hold on top-r-9.

A port end's window between setup at the slow corner and hold at the fast
one is 17 ps at the least, and a buffer moves it by 30 to 60 ps of setup.
After the repair's usual steps, each port end nearer either margin than
6 ps has the buffers on its worst path (those whose output drives that
path alone) swapped, one at a time, among BUFx2 to BUFx6f in the three
thresholds, keeping the swap that leaves the end furthest from both
margins: 448 swaps on top-r-9, after which every port end stood at least
4.7 ps clear of the 8 ps setup and 5 ps hold margins. Ten flops that launch
paths into the partitions' ``thresh_q`` pins, which repair had left short
with every buffer at its fastest, took faster scan flops with the same
pins (SDFHx2 to SDFHx4). One corner a session on the final database, the
port ends read +13.8 ps setup and +9.1 ps hold, and the whole top +8.4 ps
and +9.1 ps (``make check-slack``).

10. Power mesh and the partitions' supply pins (top-r-10, top-r-11)
===================================================================

The VDD session of the IR check of run ms-2 read 16.9% of drop on top-r-9,
at the supply terminal of ``u_channel5``. Its log and current file show
how the analysis models a hardened block: the block's current enters at the
centre of each of its supply pin shapes, which the 1 mΩ terminal
connections of the analysis join into one node. The partition's sixteen
VDD pins were whole M5 straps over its height, so each partition's 127 mW
entered at sixteen points in a row across its middle. Computed from the
current file with the kit's sheet resistances, one segment dropped up to
70 mV on the M5 pieces from those points to the nearest M6 crossing, 48 mV
on M7 and 31 mV on M6, and the channel rows beside the partitions' middles
read 2 to 6%.

- The partition's abstract lists each supply strap as abutting pieces of
  about 2.7 µm (``flow/handoff.tcl``). The metal is the same; the analysis
  now spreads the current along the straps, as the partition's own grid
  draws it.
- The top's mesh has five 1.6 µm straps of each rail in every 50 µm bump
  pitch, on M8 and on M9, in place of one, the rails in turn 5 µm apart.
  With seven or nine straps a pitch the grid generator dropped the straps
  that came within about 2 µm of the other rail's, without a message.

A trial drop analysis of the grid stage, with the partitions' power alone
and the sign-off configuration's bump points, run outside the flow and not
kept, read 16.9% on the old grid and old pins (as sign-off did), 2.4% with
the pieces on the old mesh, and 1.2% (VDD) and 1.1% (VSS) with both
changes. Sign-off's own reading of the routed top is in
``signoff_runs.rst`` section 6.

The new mesh changes the top's placement and routing. Build top-r-10
routed with no router violation and read +2.2 ps of setup and +2.6 ps of
hold one corner a session (``make check-slack``), but flat timing read
-0.8 ps of hold at the fast corner on three camera port registers
(``pipe[3].u_cam_pipe.slice[0].data[26]`` the worst), 3.4 ps below the top
timed alone, while setup read alike. The cause was measured later on the
build of run ms-3 (port hold record, section 1). It is not the partitions'
registers in the mean. The port budgets count from the early arrival of one
reference register, the one nearest the mean, and the registers within
0.01 ps of the mean differ by 3 ps in early arrival, so a femtosecond moves
the pick and every port end's hold with it. On the ms-3 build flat timing
and the top alone picked the same register and agreed to 0.000 ps.

For top-r-11 the top's routed repair keeps a hold margin of 9 ps and a
setup margin of 7 ps (5 and 8 ps in the partition), and pads a port end
that has 15 ps of setup with a buffer (35 ps in the partition). The worst
of the three registers went from +0.3 to +13.1 ps of hold. The top's worst
ends, one corner a session, are now setup +2.2 ps
(``u_swap_detector.centered[15][12]``, inside the top) and hold +3.4 ps
(``pipe[1].u_cam_pipe.slice[0].data[22]``, whose 17 fF wire after a BUFx2
leaves no buffer swap that improves both sides, and whose setup of 15 ps
is short of the 63 ps that a padding buffer costs at the slow corner).
The floorplan and target checks pass (8.0% SLVT of 23,271 cells).

11. Not checked
===============

The partition is timed by its views at the top; flat timing of both levels
is in ``runs/checks_flat_timing.rst``. The top's GDS holds 2.46 million
filler instances in its edge strips and spine, which the decks read.
