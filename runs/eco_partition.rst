.. ----------------------------------------------------------------------------
.. eco_partition.rst  Variance floor ECO on the routed partition
.. ----------------------------------------------------------------------------

==========================================
Variance floor ECO on the routed partition
==========================================

1. Build
========

The variance floor (Cowes-LCC specification, section 10) was patched into
the routed partition by ``make eco-partition`` at commit 4f2c7d2, on the
frozen partition that ``make DESIGN=lcc_channel THREADS=4 routed handoff
gds`` had built from the same tree. The views, GDS, counts and slack come
from ``make eco-handoff eco-gds eco-count eco-slack`` and the proof from
``make eco-equiv``, all at 4 threads. The method is described in
Cowes-LCC variance floor ECO, section 4.

The gate patch compared 36,028 register, clock gate and macro inputs and
output ports. Of the 62 inputs that differ, 59 are bits 20 to 78 of
``u_score_unit.wide_product``, which differ only while their clock gate is
closed and keep their frozen logic. The other three are the result
registers:

::

    cone patch:   u_search_ctrl.result_match$_SDFFE_PP0P_/D, 83 new sources: u_score_unit.best_varx ...
    cone patch: 78 gates added, 8 start gates swept, 118 start nets reused as cone inputs

2. Instances
============

The instances of the ECO build are compared with the frozen layout, fill
aside and taps included, in the following table (``make eco-count``).

=================================== ==========
Figure                              Count
=================================== ==========
Instances of the frozen partition   74,882
Instances of the ECO build          74,952
Added                               78
Removed                             8
Changed master                      10
Changed connection                  3
Changed in all                      99 (0.132%)
=================================== ==========

The ten changed masters are threshold and size swaps of the routed repair
on the result path, and the three changed connections are the data pins of
the result registers. The limit is 1% of the frozen instances. A copy of
the ECO's DEF with 1,000 inverters resized read 1.464% and failed, and a
DEF cut off inside its components failed as unreadable.

3. Timing
=========

The paths from the quantization select, the winner flag, the stored varx
and ``SNAP_SPARE0`` to the three result registers have two core cycles in
the ECO's constraints (the ECO sources' notes, section 4.3). The first
build timed them as single-cycle paths, and the routed repair stopped at
-344.8 ps with the compare and its select 15 gates deep. With the two-cycle
paths the patch stage read -51.1 ps on the result registers. The routed
repair mended that with 14 threshold and size swaps, and added no buffer.

Routed slack is compared in the following table, read one corner a session
on the extraction that sign-off makes (``make eco-slack``).

============================== ============ ============
Path group                     Frozen       ECO
============================== ============ ============
``clk_core`` setup, slow       +8.01 ps     +7.16 ps
``clk_core`` hold, slow        +24.08 ps    +24.08 ps
``clk_core`` hold, fast        +9.56 ps     +9.57 ps
``clk_ring`` setup, slow       +1,128.56 ps +1,125.94 ps
``clk_ring`` hold, fast        +11.14 ps    +11.19 ps
Bounded crossings, slow        +519.17 ps   +519.06 ps
============================== ============ ============

4. Routing
==========

Of 213 nets whose pins changed, 125 had wires, which were destroyed. The
incremental global route and one detailed route call left no violation,
and the fill stage read 0 router violations, 0 wiring faults and 0 antenna
violations. The new cells moved at most 2.3 µm in legalizing, while every
frozen cell was locked. The routed repair then widened the inverter
``_073701_`` on the result path, and its legalizing moved that cell by one
site (0.054 µm), which the ECO's frozen table lists. The outline, pins and
macros are unchanged.

5. Equivalence
==============

``make eco-equiv`` proved the ECO netlist equal to the patched RTL in two
steps. The patched RTL against its own synthesis passed in 40 s. That
synthesis against the ECO netlist passed register by register in 17 s,
with 14,395 registers behind clock gates loading their own output while the
gate is closed.

The first ECO build chose its reused nets over 2,048 random patterns. Its
second step failed at the data of ``result_match``, ``result_live`` and
``result_mirror``, at a frozen net that agreed with the new one in every
pattern but not in every state. The patch now compares 65,536 patterns, and
the rebuilt ECO passed. With the frozen netlist in place of the ECO
netlist, the same step fails at exactly those three registers. A direct
proof of the ECO netlist against the patched RTL, with the hints of the
patched synthesis, ended without an answer after 300 s, and after 944 s at
one thread, which is why the proof has two steps.

6. Sign-off
===========

``signoff run signoff/lcc_channel_eco.toml -j 4`` was run on this build.
Every group that had ended when this record was written passed, but for
equivalence with the patched synthesis, which gave no answer:

::

    ERROR equiv        5 of 6 items passed, 3020 s
            error registers: 120 of 15148 registers' next states are undecided: g_lane[0].u_mac_lane.product_xy[10], ...

The 120 registers are products of the multiply-accumulate lanes, which the
ECO does not touch. Their gates in the ECO netlist are the frozen
synthesis's, and those of the patched synthesis came out in another
structure, so the check cannot pair the two multipliers. The two-step proof
of section 5 covers them. The groups that passed are design, bench,
coverage, structure, crossings, frozen (9 changes excepted), placement,
size, grid, routing, macros and lvs. The others had not ended.

7. Not checked
==============

The two-cycle paths of section 3 rest on the score unit's state machine
and the snapshot logic as read, and no formal proof or timed simulation
covers them. The bench of the ECO's sign-off joins the frozen runs
``wrong_view`` and ``r8_reset`` into one run, because the two floor runs
would make thirteen. The hand-off views of the ECO were written but not
read by the top.
