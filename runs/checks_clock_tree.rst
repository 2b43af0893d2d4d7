.. ----------------------------------------------------------------------------
.. checks_clock_tree.rst  Clock insertion delay, skew and slew of both levels
.. ----------------------------------------------------------------------------

=====================================================
Clock insertion delay, skew and slew of both levels
=====================================================

1. Method
=========

``make clock-tree`` reads the final netlist and parasitics of each level in
``sta``, one session for each corner (slow, fast) in ``func`` mode, with the
level's constraints and propagated clocks. Both modes share one tree, and in
``shift`` the timer passes no edge through a clock gate whose test enable is
held at 1, so ``shift`` gives no arrival behind the gates. The
partition is read alone (``scripts/clock_level.tcl``). The top is read in
the flat timing sessions, with the partition's netlist and parasitics in
all six instances, so that its figures cover the registers of both levels
on one tree (``scripts/clock_tree.tcl``, sourced by
``scripts/flat_timing.tcl``).

Each register clock pin is grouped as a register of the level itself
(``own``), a register of one partition (``u_channel0`` to ``u_channel5``) or
an SRAM clock pin, and its rising arrival is taken midway between early and
late, where the symmetric 5% derates cancel, so that the figures are those
of the tree itself. Clock gates are not
sinks. For each clock and group the check gives the number of sinks, the
least, mean and largest insertion delay and their spread (skew), and the
largest slew at a sink. The slew is also read at every pin of the tree's
buffers and clock gates (found by name), and the worst is printed. The
constraints set no limit on clock-path slew, so these figures are reported
and not judged. The check fails when a session cannot read its inputs, when
a register clock pin is reached by no clock (seen on a netlist with one
flop's clock pin cut) or has no finite arrival (seen in ``shift``), or when a
level and corner set is missing.

2. Results
==========

Both levels reported at both corners, from the layouts of make signoff run
ms-1 (part-r-6 and top-r-8). The figures of ``clk_core`` and ``clk_ring``
are given in the following table (ps, func). At the top, "partition" is
``u_channel0``; the other five lie within 16 ps of it.

=========== ======== ============= ======= ========= ========= ========= ======= ===========
Level       Corner   Group         Sinks   Least     Mean      Largest   Skew    Sink slew
=========== ======== ============= ======= ========= ========= ========= ======= ===========
partition   slow     core flops    14,286  284.3     304.6     329.4     45.1    47.4
partition   slow     SRAMs         20      256.1     275.1     291.0     34.9    124.9
partition   slow     ring flops    862     177.2     179.8     182.4     5.1     19.9
partition   fast     core flops    14,286  163.4     180.0     198.5     35.1    25.3
partition   fast     SRAMs         20      156.5     174.5     188.6     32.1    110.7
top         slow     own flops     6,082   583.0     599.4     609.8     26.8    48.8
top         slow     partition     14,286  547.5     567.8     592.6     45.1    47.4
top         slow     all flops     91,798  533.0     563.4     609.8     76.8    48.8
top         slow     ring, all     5,564   453.1     458.5     472.4     19.3    38.4
top         fast     own flops     6,082   348.5     362.2     377.1     28.6    29.1
top         fast     all flops     91,798  311.0     339.1     377.1     66.1    29.1
=========== ======== ============= ======= ========= ========= ========= ======= ===========

The SRAM clock pins arrive about 30 ps ahead of the partition's flops, as
planned. Across both levels the core clock spreads over 77 ps at the slow
corner, of which each level alone holds 27 (top) and 45 (partition): the
partitions' flops arrive on average 32 ps before the top's, because the top
balanced its tree against the partition latency of the timing view. The
worst slew on the tree's buffers and gates is 55 ps in the partition and
92 ps at the top (the input of a trunk buffer, ``clkbuf_2_0__f_clk_core/A``),
and 125 ps at the SRAM clock pins, which the kit's views accept; the
constraints set no clock-path limit.
