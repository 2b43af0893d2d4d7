.. ----------------------------------------------------------------------------
.. checks_targets.rst  Floorplan and target check of both levels
.. ----------------------------------------------------------------------------

==========================================
Floorplan and target check of both levels
==========================================

1. Items
========

``make check-targets DESIGN=...`` reads the routed layout of a level when it
exists and the placed one until then, and holds it to the specification's
figures, which stand once in ``scripts/targets.toml``. The items of each
level are given in the following table.

=================== ============================================ ===================================
Item                Partition                                    Top
=================== ============================================ ===================================
utilization         62% ±1 at the floorplan, 70% at most later   not a target
outline             the floorplan's die, area within the         1.30:1 ±0.03, area within the
                    limits file's ``die_area_um2`` goal          limits file's ``die_area_um2`` goal
partitions          not applicable                               3 x 2, upper R0, lower MX
channels            not applicable                               at most 12 um between columns,
                                                                 west and east edge strips no wider
                                                                 than the narrowest channel
keep-out            not applicable                               45 x 45 um, off centre, no cells,
                                                                 blockages and no wires on M1 to M5
pins                every signal pin on the south (spine) edge   cam west, disp east, verdict and
                                                                 alarm north, ring, scan, test,
                                                                 clocks and resets south
macros              16 ring macros R0 in two rows, pins west,    not applicable
                    at least 5.0 um free west of each, 4
                    display macros facing the lanes
layers              signals to M5, supply pins on M5             signals to M7, supply to M9
chains              8 core and 1 ring chain, balanced to 2%,     the same, each through u_channel0
                    one clock each                               to u_channel5 in order
SLVT                at most 25% of logic cells                   at most 25% of logic cells
=================== ============================================ ===================================

The strips and channels are measured from the placed partitions and the die
of the layout. The pin channel of a ring macro is the free width from its
west edge to the nearest cell, macro or die edge that overlaps it in height,
so the ring may spread its spare width over wider channels or leave it as
one strip between two columns.

2. Results
==========

Both levels passed on their routed layouts. The partition's figures were:

::

    PASS  utilization/start        61.8% of the core at the floorplan, against 62%
    PASS  utilization/placed       68.3% in logic, macros and taps, at most 70%
    PASS  layers/signal            signal pins on M3, wires on M1, M2, M3, M4, M5
    PASS  chains/coverage          15139 of 15139 scan flops on a chain
    PASS  slvt_share               21.2% of 73587 cells, at most 25%
    FLOORPLAN PASS lcc_channel

The top's figures were:

::

    PASS  outline/aspect           638.928 x 490.860 um, 1.302:1 against 1.30:1
    PASS  partitions/channels      channels of 11.664, 11.664, 11.664, 11.664 um, at most 12 um
    PASS  keepout/off_centre       centre -92.9, -0.2 um from the die centre
    PASS  keepout/wires            0 nets routed inside below M6
    PASS  layers/signal            signal pins on M4, M5, wires on M1, M2, M3, M4, M5, M6, M7
    PASS  chains/partitions        every chain passes u_channel0 to u_channel5 in order
    PASS  slvt_share               10.3% of 23348 cells, at most 25%
    FLOORPLAN PASS lcc_top

The top's placed layout had passed before it was routed, on the outline of
the earlier partition (685.584 x 527.040 um, 1.301:1).

3. Routed partition
===================

The first run on the routed partition failed three chain items and the
placed utilization. The router's repair had put a ``CKINVDCx20`` inverter
on a chain net, which the trace did not take as a repeater, so chain 2
seemed to end after 895 flops. Fill cells, which the routed layout holds
and the placed one does not, were counted into the utilization and into the
cells of the SLVT share. The trace now passes every buffer and inverter
kind, and fill and decap cells, which have no signal pin, count in neither
figure. The readings before and after are given in the following table.

====================== ========================== ==========================
Item                   Before                     After
====================== ========================== ==========================
chains/count           chain 2 ends after 895     9 chains of 9
chains/coverage        14,247 of 15,139           15,139 of 15,139
utilization/placed     84.6%                      68.4%
slvt_share             13.7% of 294,990 cells     18.0% of 73,589 cells
====================== ========================== ==========================

A later run failed ``outline`` alone. The partition's floorplan had been
rebuilt from a new netlist (219.51 um high) while its routed layout was
still the older one (218.97 um), and the check reports such a pair as it
should.

4. Failing inputs
=================

A copy of the top's placed layout was damaged under ``build/checks/`` in
three places: ``u_channel1`` moved 1 um east, the M3 blockage of the
keep-out removed, and ``cam_tdata[0]`` moved to the north edge. The check
failed exactly those three items, with exit status 1:

::

    FAIL  partitions/channels      channels of 12.664, 10.664, 11.664, 11.664 um, at most 12 um
    FAIL  keepout/routing          routing blockages on M1, M2, M4, M5, missing M3
    FAIL  pins/west                216 ports (cam_*), 1 elsewhere: ['cam_tdata[0]']
    FLOORPLAN FAIL (3) lcc_top

In a copy of the routed top, one M6 segment of net ``_00989_`` that crosses
the keep-out was moved to M3. That item alone failed:

::

    FAIL  keepout/wires            1 nets routed inside below M6: ['_00989_']
    FLOORPLAN FAIL (1) lcc_top

The placed layout cut off inside its net list ended with status 2:

::

    FLOORPLAN ERROR: build/checks/bad/lcc_top_cut.def has no NETS section

5. Outline goals on the run ms-3 layouts
========================================

The area, edge strip and pin channel items were added for the reshaped
outline, in which the partition becomes about 185 x 206 um and the top about
603 x 464 um. No layout of that outline existed yet, so the items were run
on copies of the placed and routed layouts of run ms-3 (commit 046f0b6),
which keep the earlier outline. The figures are given in the following
table, and the placed and routed layouts read the same.

======================== ============================ ============================
Figure                   Partition                    Top
======================== ============================ ============================
Die                      174.096 x 219.240 um         638.064 x 490.320 um
Die area against goal    38,169 of 38,600 um²         312,856 of 284,000 um²
Aspect ratio             not a target                 1.301:1
Channels between columns not applicable               11.664 um, all four
Edge strips              not applicable               46.224 um west and east
Ring pin channels        5.022 to 5.042 um            not applicable
Result                   pass, every item             fail, two items
======================== ============================ ============================

The partition passed every item, the unchanged ones among them, on both of
its layouts. The top failed the two new items that the wide strips break,
with exit status 1 from ``make DESIGN=lcc_top check-targets``:

::

    FAIL  outline/area             638.064 x 490.320 um, 312,856 um2, at most 284,000 um2
    FAIL  partitions/edge_strips   west 46.224 um and east 46.224 um, at most the narrowest channel (11.664 um)
    FLOORPLAN FAIL (2) lcc_top

Copies of the placed layouts were then changed one way each, to see every
new item fail and to see both arrangements of the ring accepted. The results
are given in the following table.

=============================================== ======================= ==========================
Change to the copy                              Item                    Result
=============================================== ======================= ==========================
ring macro 3 moved 1 um west                    macros/channels         FAIL, 4.042 um, alone
die 11.016 um wider, ring channels 1.377 wider  macros/channels         PASS, 6.399 to 6.419 um
die 11.016 um wider, columns 4 to 7 moved east  macros/channels         PASS, 5.022 to 16.058 um
partition goal lowered to 38,000 um²            outline/area            FAIL, 38,169 um², alone
partition area goal removed                     whole check             ERROR, exit status 2
top die cut to strips of 11.664 um              partitions/edge_strips  PASS
top die as above, 0.054 um wider east           partitions/edge_strips  FAIL, east 11.718 um
``u_channel2`` moved 1.08 um east               partitions/channels     FAIL, 12.744 um
=============================================== ======================= ==========================

In the third copy the spare 11.016 um stands as one strip west of column 4.
The wider partition copies also failed ``outline``, ``outline/area`` and two
pin groups, and the cut top copies failed ``outline/aspect`` (1.160:1),
because those copies move neither the floorplan nor the pins.

Note that at 185 x 206 um and a 51.84 um spine the top reaches exactly
1.30:1 only with strips of about 12.3 um, which is wider than a channel. With
strips equal to the channel the outline comes to about 1.297:1, within the
tolerance.

6. Not checked
==============

Routing layers of signal wires and the wires over the keep-out are read
from routed layouts only, while the pins, the grid, the blockages and the
flow's own layer setting are read at every stage. A via is placed by its
position alone, so a via stack that ends just outside the keep-out and
reaches into it with its enclosure is not seen. Port budgets, placement
legality and the routing top layer stay with the sign-off command.

The new outline itself has not been checked, since it had no layout yet.
