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

On the closure builds of the present outline (part-r-10 and top-r-15),
with the top's parasitics from OpenROAD's extraction, the figures are these
(ps, func, ``clk_core`` unless named; at the top, "partition" is
``u_channel0``):

=========== ======== ============= ======= ========= ========= ========= ======= ===========
Level       Corner   Group         Sinks   Least     Mean      Largest   Skew    Sink slew
=========== ======== ============= ======= ========= ========= ========= ======= ===========
partition   slow     core flops    14,286  271.1     286.7     310.0     38.8    46.4
partition   slow     SRAMs         20      236.1     257.5     279.6     43.5    140.5
partition   fast     core flops    14,286  158.7     170.3     187.8     29.0    26.3
top         slow     own flops     6,082   539.6     548.9     565.0     25.3    45.7
top         slow     partition     14,286  519.8     535.4     558.6     38.9    46.4
top         slow     all flops     91,798  507.1     532.7     565.0     57.8    46.4
top         slow     ring, all     5,564   422.4     431.0     446.4     24.0    43.4
top         fast     own flops     6,082   324.7     332.8     353.6     28.9    30.1
top         fast     all flops     91,798  306.1     329.1     353.6     47.5    30.1
=========== ======== ============= ======= ========= ========= ========= ======= ===========

On the smaller die the top's own flops are clocked 150 ps earlier at the
slow corner than on top-r-11, and the skew over both levels fell from 97 to
58 ps. The partition's SRAM clock pins sit 29 ps before its register mean,
on average. The worst clock slew is 92.8 ps at the top's slow corner.

On the layouts of make signoff run ms-3 (part-r-7 and top-r-11) the
partition's figures are those of run ms-2 below. The top's clock tree was
built anew with the new mesh, and its figures are these (ps, func,
``clk_core`` unless named):

=========== ======== ============= ======= ========= ========= ========= ======= ===========
Level       Corner   Group         Sinks   Least     Mean      Largest   Skew    Sink slew
=========== ======== ============= ======= ========= ========= ========= ======= ===========
top         slow     own flops     6,082   680.6     698.5     708.1     27.5    46.7
top         slow     partition     14,286  632.5     645.6     679.1     46.6    50.6
top         slow     all flops     91,798  611.1     643.5     708.1     97.0    50.6
top         slow     ring, all     5,564   440.9     449.3     462.2     21.3    43.9
top         fast     own flops     6,082   386.9     407.9     418.0     31.1    28.1
top         fast     all flops     91,798  354.8     382.8     418.0     63.1    28.1
=========== ======== ============= ======= ========= ========= ========= ======= ===========

The top's own flops sit 59 ps later at the slow corner than on top-r-9,
and the skew over both levels grew from 77 to 97 ps; neither is a target,
and flat timing passes. The worst clock slew is 103.7 ps at the top's slow
corner, with no clock-path slew limit in the constraints.

Both levels reported at both corners, from the layouts of run ms-2
(part-r-7 and top-r-9, ``runs/signoff_runs.rst``), with the top's
parasitics from OpenROAD's extraction. The figures of ``clk_core`` and
``clk_ring`` are given in the following table (ps, func). At the top,
"partition" is ``u_channel0``; the other five lie within 10 ps of it.

=========== ======== ============= ======= ========= ========= ========= ======= ===========
Level       Corner   Group         Sinks   Least     Mean      Largest   Skew    Sink slew
=========== ======== ============= ======= ========= ========= ========= ======= ===========
partition   slow     core flops    14,286  340.9     353.9     387.4     46.6    50.6
partition   slow     SRAMs         20      312.3     331.0     365.3     53.0    127.4
partition   slow     ring flops    862     190.1     193.5     197.4     7.4     40.2
partition   fast     core flops    14,286  193.4     206.1     228.0     34.6    26.8
partition   fast     SRAMs         20      184.8     206.4     232.7     47.9    112.9
top         slow     own flops     6,082   621.7     639.4     649.5     27.8    46.8
top         slow     partition     14,286  581.5     594.6     628.1     46.6    50.6
top         slow     all flops     91,798  572.8     592.9     649.5     76.7    50.6
top         slow     ring, all     5,564   401.8     410.2     422.1     20.3    40.2
top         fast     own flops     6,082   379.9     393.1     408.8     28.9    29.4
top         fast     all flops     91,798  337.8     361.1     408.8     71.0    29.4
=========== ======== ============= ======= ========= ========= ========= ======= ===========

The SRAM clock pins arrive about 23 ps ahead of the partition's flops at
the slow corner. Across both levels the core clock spreads over 77 ps at
the slow corner, of which each level alone holds 28 (top) and 47
(partition): the partitions' flops arrive on average 45 ps before the top's,
because the top balanced its tree against the partition latency of the
timing view. The worst slew on the tree's buffers and gates is 56 ps in the
partition and 93 ps at the top (the input of a trunk buffer,
``clkbuf_5_1_0_clk_core/A``), and 127 ps at the SRAM clock pins, which the
kit's views accept; the constraints set no clock-path limit.

On the layouts of run ms-1 (part-r-6 and top-r-8, the tool's own
extraction at the top) the same readings were 77 ps across both levels
(27 top, 45 partition), 92 ps on the top's worst tree buffer input and
125 ps at the SRAM clock pins.
