.. ----------------------------------------------------------------------------
.. eco_partition.rst  Variance floor ECO on the routed partition
.. ----------------------------------------------------------------------------

==========================================
Variance floor ECO on the routed partition
==========================================

1. Build
========

The variance floor (Cowes-LCC specification, section 10) is patched into
the routed partition of run part-r-10 by ``make eco-partition``, and the
top of run top-r-15 is re-timed with the result by ``make eco-top``. The
build of record is run eco-r-13, at commit 662ba2c, whose RTL patch is that
of commit 76450e3. The views, GDS, counts, slack and proofs come from
``make eco-handoff eco-gds eco-count eco-slack eco-top eco-equiv``, all at 4
threads. The method is described in Cowes-LCC variance floor ECO, section 4.

The patched RTL registers the floor compare. Each flip's best varx is
compared with ``floor_held``, a copy of ``SNAP_SPARE0`` in the score unit,
and the winner flag picks one result into ``region_flat``, which the result
registers read. The gate patch compared 36,028 register, clock gate and
macro inputs and output ports. Three differ, the data of the result
registers, and 17 registers are new:

::

    cone patch:   u_search_ctrl.result_match$_SDFFE_PP0P_/D, 1 new sources: u_score_unit.region_flat
    cone patch: new register u_score_unit.floor_held[0]$_DFF_P_, clocked as u_score_unit.best_update$_SDFF_PP0_
    cone patch: new register u_score_unit.region_flat$_SDFF_PP0_, clocked as u_score_unit.run_valid[0]$_SDFFE_PP0P_
    cone patch: 127 gates added (17 of them registers), 6 start gates swept, 63 start nets reused as cone inputs

2. Attempts
===========

Run eco-r-1 took the compare of the quantization select's varx straight into
``match`` and held its paths to two cycles by an exception that had no
proof. Runs eco-r-2 to eco-r-13 replaced that with a registered compare, and
each run's change followed from the worst path of the one before, as given
in the following table. Runs eco-r-2 to eco-r-6 were patches under work
that were not committed. The slack is the partition's worst ``clk_core``
setup at the slow corner on the routed patch, before and after the flow's
routed repair, in the flow's two-corner session.

========= ============================================ ========= ========= ===========================================
Run       Change                                       Routed    Repaired  Worst path after it
========= ============================================ ========= ========= ===========================================
eco-r-1   compare into ``match``, two-cycle exception  -344.8    +7.2      exception without proof
eco-r-2   registered compare of the select's varx      -201.8    -182.0    select and 8 compare levels, cells placed
                                                                           towards the result logic
eco-r-3   one compare a flip, 16-bit compare           -419.8    -390.1    a ripple of 12 gates from ``SNAP_SPARE0``
eco-r-4   nibble compares                              -481.8    n/a       cells spread between score unit and search
                                                                           control, 15 fF on x1 gates
eco-r-5   each new gate at the mean of its drivers     -245.3    -229.2    the 90 µm from ``SNAP_SPARE0`` inside the
                                                                           compare
eco-r-6   ``floor_held`` copy, new registers at the    -124.4    n/a       ``thresh_q`` to ``result_mirror``, floor
          centre of their unit                                             gates drawn towards ``region_flat``
eco-r-7   new registers left out of a gate's mean      -47.0     -4.6      top re-timed -11.5 ps at ``thresh_q[4]``
eco-r-8   threshold budget +40 ps in the ECO's repair  n/a       -3.2      sign-off: 33 nets with partial parasitics,
                                                                           36 pins over the slew limit
eco-r-9   escaped names, repair of long nets           -81.8     -4.6      sign-off: clock slew 134.5 ps at the new
                                                                           registers, all on one leaf net
eco-r-10  new registers spread over clock leaves       -82.0     -4.6      slow view's minimum period 713.6 ps,
                                                                           8 registers on nets of clock gates
eco-r-11  leaves that feed registers alone             n/a       n/a       clock slew 70.5 ps at ``region_flat``,
                                                                           67 µm from its leaf
eco-r-12  leaves by their buffer's distance            n/a       n/a       two registers at 157 ps of insertion,
                                                                           minimum period 710.4 ps
eco-r-13  flip-flop leaves by their buffer, three a    n/a       n/a       none; views from sign-off's extraction
          leaf
========= ============================================ ========= ========= ===========================================

The repaired figures of the two-corner session differ from the slack that
is read one corner a session, as sign-off reads it (section 4), because
the session holds one reference register for both corners, and from run
eco-r-8 on they count the threshold budget of the ECO's repair. In runs
eco-r-2 and eco-r-5 the repair set the floor's end apart as far behind all
others and did not work on it. Where a figure reads n/a it was not read,
because the next patch was already under way.

The partition's paths from ``thresh_q`` pass the new gates in front of the
result registers, and in run eco-r-7 they lost up to 42 ps against the
frozen partition. The top reads those paths through the arcs of the
partition's Liberty view, and re-timed with the ECO views it missed setup
by 11.5 ps at ``u_channel2/thresh_q[4]``. The ECO's own constraints
(``eco/lcc_channel.sdc``) raise the threshold budget from 205 to 245 ps
for the ECO's repair stages only, and the views, slack reports and
sign-off keep the frozen budget. Run eco-r-13 reads the paths out of
``thresh_q`` as given in the following table (ps, slow corner, frozen
budget).

================ ========== ==========
Port             part-r-10  eco-r-13
================ ========== ==========
``thresh_q[0]``  +40.3      +52.3
``thresh_q[1]``  +32.8      +53.9
``thresh_q[2]``  +59.5      +61.6
``thresh_q[3]``  +71.5      +66.0
``thresh_q[4]``  +75.0      +64.4
``thresh_q[5]``  +66.9      +56.3
``thresh_q[6]``  +103.9     +95.1
``thresh_q[7]``  +185.8     +169.1
================ ========== ==========

In run eco-r-8 sign-off read 33 nets with partial parasitics and 36 pins
over the 320 ps slew limit. The new registers had been created with their
brackets unescaped, while the frozen database keeps the escaped names that
it read from the netlist, so sign-off did not find their pins on the
nets. The snapshot's frozen inverters (INVx1) drove the new 90 µm nets to
``floor_held``. Run eco-r-9 names new cells as the frozen database does,
and after routing runs ``repair_design`` on the extracted wires, which
resized 17 drivers and added 17 buffers, and routes their nets again.
Sign-off then passed parasitics and electrical.

In run eco-r-9 sign-off read a clock slew of 134.5 ps at the typical
corner on the new registers' clock pins, against 60 ps, with 26 pins over.
The patch had hung all 16 copies of the floor on the leaf net of one
register, and ``region_flat`` on that of another. From run eco-r-10 on,
each new register, once placed, moves to a leaf net of the clock tree under
the same root (the ``clk_core`` port). In eco-r-10 the candidate nets
included those of clock gates high in the tree, and eight copies of the
floor were clocked from 121 to 212 ps, against about 250 ps at the leaves.
The slow view's minimum period of ``clk_core`` then read 713.6 ps, over the
709 ps that the top checks at each partition clock pin. Leaves that feed
flip-flops alone, taken by the distance to the nearest register (eco-r-11),
left ``region_flat`` 67 µm from its leaf and at 70.5 ps of clock slew at
the typical corner. Leaves taken by the distance to their buffer but open
to clock gates (eco-r-12) clocked two copies at 157 ps. Run eco-r-13 takes
leaves that feed flip-flops alone, by the distance to their buffer, three
new registers at most a leaf: the 17 registers hang on six leaf nets, at
324 to 332 ps of insertion and 31.0 to 60.3 ps of slew at the slow corner.

The minimum period of eco-r-12's and eco-r-13's slow views still read 710.4
and 713.7 ps, and the cause was the extraction: the flow writes its views
from its own extraction, on which the ECO's worst path read -4.7 ps
(``u_cam_builder.u_decimator.sig[36]``), while the ECO's repair reads the
extraction that sign-off makes, on which the same build reads +8.0 ps. The
ECO's views are now written from sign-off's extraction, and the slow view
gives 701.0 ps. The frozen partition's views stay as the flow wrote them,
from its own extraction, where part-r-10 reads +4.1 ps and 704.9 ps.

3. Instances
============

The instances of the ECO build are compared with the frozen layout, fill
aside and taps included, in the following table (``make eco-count``).

=================================== ==========
Figure                              Count
=================================== ==========
Instances of the frozen partition   74,882
Instances of the ECO build          75,020
Added                               144
Removed                             6
Changed master                      28
Changed connection                  3
Changed in all                      181 (0.242%)
=================================== ==========

The added cells are the 127 gates and registers of the patch and the 17
buffers of the electrical repair. The changed masters are the 17 resized
snapshot drivers and threshold and size swaps of the routed repair. The
changed connections are the data pins of the three result registers. The limit is 1% of the frozen instances. A copy of an ECO DEF with
1,000 inverters resized read 1.464% and failed, and a DEF cut off inside
its components failed as unreadable.

4. Timing
=========

Routed slack is compared in the following table, read one corner a session
on the extraction that sign-off makes (``make eco-slack``).

============================== ============ ============
Path group                     part-r-10    eco-r-13
============================== ============ ============
``clk_core`` setup, slow       +8.01 ps     +8.01 ps
``clk_core`` hold, slow        +24.08 ps    +24.08 ps
``clk_core`` hold, fast        +9.56 ps     +8.73 ps
``clk_ring`` setup, slow       +1,128.56 ps +1,127.98 ps
``clk_ring`` hold, fast        +11.14 ps    +11.12 ps
Bounded crossings, slow        +519.17 ps   +519.14 ps
============================== ============ ============

The worst setup end is the frozen partition's own
(``u_cam_builder.u_decimator.product_even_grad[22]``). The top of run
top-r-15, re-timed with the views of eco-r-13 one corner a session
(``make eco-top-slack``), reads +11.66 ps setup at the slow corner and
+9.88 ps hold at the fast corner, against +11.66 ps and +9.87 ps with the
frozen views. Its layout is unchanged.

5. Routing
==========

Of 203 nets whose pins changed, and the six clock leaf nets that the new
registers joined, 76 had wires, which were destroyed. The
incremental global route and one detailed route call left no violation.
The electrical repair's 18 nets were routed again in one call without a
violation, and the fill stage read 0 router violations, 0 wiring faults and
0 antenna violations. The new cells were placed while every frozen cell
was locked. The routed repair then resized cells on the threshold path and
at the snapshot, and its legalizing moved three frozen cells by one
site, which the ECO's frozen table lists with the six removed gates. The
outline, pins and macros are unchanged.

6. Equivalence
==============

``make eco-equiv`` proved the ECO netlist equal to the patched RTL in two
steps. The patched RTL against its own synthesis passed, and that
synthesis against the ECO netlist passed register by register in 26 s,
with 14,395 registers behind clock gates loading their own output while the
gate is closed.

Sign-off compares the layout with ``files.synth``. A whole synthesis of the
patched RTL restructured the lanes' multipliers, and in run eco-r-1 sign-off
left 120 product registers undecided against it. ``files.synth`` is now
the frozen synthesis netlist with a gate patch made against it from the
same patched synthesis (Cowes-LCC variance floor ECO, section 4.5), which
adds 127 cells, moves 3 pins and removes 5 cells.

The cone patch took different gates on each run with the same inputs,
because cell pins were walked in the order of a Python set. The pins now
keep their LEF order and equal nets are chosen by name as well, and two
runs under different hash seeds wrote the same patch.

7. Sign-off
===========

Sign-off of this build is recorded in the sign-off runs' record.

8. Not checked
==============

The 17 new registers are plain flip-flops out of the scan chains, so their
state is neither loaded nor observed in scan shift. ``floor_held`` equals
``SNAP_SPARE0`` from the edge after the snapshot loads, which rests on the
search taking more than two cycles from its start to the score unit's done
state, as the RTL reads. The bench compares every result with the model,
so a result read before the copy followed the snapshot would show as a
mismatch where a run wrote a new floor, but no assertion checks the margin
itself. The bench of the ECO's
sign-off joins the frozen runs ``wrong_view`` and ``r8_reset`` into one
run, because the two floor runs would make thirteen.
