.. ----------------------------------------------------------------------------
.. partition_routed.rst  Clock tree and routing of the partition
.. ----------------------------------------------------------------------------

=========================================
Clock tree and routing of the partition
=========================================

1. Flow
=======

The partition runs from its placed database through the clock tree, global
routing, detailed routing, a routed repair, fill and the hand-off views.
Setup and hold are repaired at the slow and fast corners in one session. The
SRAM clock pins leave the clock net before the tree is built. Each then gets
a buffer of its own in the nearest row, whose input joins the register tree
at the net that brings the pin in ahead of the register mean. The buffer
input is moved twice, on the delay measured for the buffer and its wire up
the pin channel.

Flow figures are read on extracted wires. Sign-off figures come from
``signoff run signoff/lcc_channel.toml --only slack,electrical``, functional
mode, in ns as it prints them.

2. Runs
=======

The deciding runs are given in the following table.

============ =========== ================================================ ===================================
Run          RTL         Change                                           Result
============ =========== ================================================ ===================================
part-r-1     9b70afa     first tree and route                             sign-off slack passes, electrical
                                                                          fails on 17 ports without a buffer
part-r-2     9b70afa     ``buffer_ports`` in the repair stage             sign-off slack and electrical pass
part-r-3     115713a     RTL with smaller builders (60,964 cells)         1 short left after 17 router rounds
part-r-4     115713a     3.0 µm between the ring macro rows               routes clean in one call
part-r-5     d09956b     core one row in from the die edges, longer pins, routes clean, sign-off passes
                         edge-detail abstract, estimates from the
                         extraction rules, routed repair to a margin
part-r-6     abd6233     fixed part-selects in the decimator, port ends   routes clean, slack and every layout
                         kept 10 ps from the repair margins               check pass in make signoff run ms-1
part-r-7     abd6233     SRAM edge vias removed, reset budget of 100 ps,  routes clean, SIGNOFF PASS in run
                         via resistance in extraction (flow 0436778)      ms-2 (28 passed)
============ =========== ================================================ ===================================

In part-r-7 the upper SRAM row is placed from the core's top: the reset
budget changed synthesis slightly, the outline came out 0.27 µm shorter
(219.24 µm), and the row placed from the die's top no longer fitted.

3. Port buffers
===============

Run part-r-1 met timing at sign-off (setup +0.0171 ns, hold +0.0077 ns)
but failed the electrical check:

::

    FAIL  electrical   12 of 13 items passed, 369 s
            fail port_buffers: 17 ports meet logic with no buffer or pad between:
            cam_tvalid, disp_tvalid, ring_in_data[2], ring_in_data[3], ring_in_data[5] and 12 more

Electrical repair had buffered only the ports whose fan-out or wire broke a
limit. The repair stage now puts a buffer on every input and output port
before electrical repair. Run part-r-2 passed both checks.

4. Short at the north edge
==========================

The RTL of 115713a routed with one short that 17 router rounds did not
remove, between two nets on M2 at (148.9, 219.2) µm, 0.04 µm from the north
edge. Both nets are bits of the write data (``wd_in[61]`` and ``wd_in[57]``), which
every ring macro of a row takes. The macros close M1 to M4 over their area,
so the horizontal runs between the eight pin channels of a row have only
the 1.74 µm strip along the north edge and the 1.2 µm gap between the rows.
A second and a third router call removed the short, at 3 min 45 s for the
stage against 30 s. The gap between the rows was widened to 3.0 µm, which
the 2.16 µm macro grid makes 3.36 µm, and run part-r-4 routed clean in
one call. The stage keeps up to three calls.

5. Results
==========

The figures of the last two runs are compared in the following table.

================================ ================ ================
Figure                           part-r-4         part-r-5
================================ ================ ================
Synthesized cells                60,964           60,713
Outline                          174.1 x 219.0 µm 174.1 x 219.5 µm
Flow setup, slow, ps             +5.1             +8.6
Flow hold, fast, ps              +7.2             +9.2
Sign-off setup, SS, ns           +0.0089          +0.0151
Sign-off hold, FF, ns            +0.0075          +0.0081
Router violations                0                0
Cell area, µm²                   12,031           12,062
SLVT share of cells              18.0%            21.2%
================================ ================ ================

The clock tree of run part-r-5 has 2,359 buffers on ``clk_core`` with a
latency of 301 to 323 ps and a skew of 22 ps by the tree builder's own
estimate, and the largest clock slew at a register is 46 ps at the slow
corner. The SRAM clock pins arrive 10 to 45 ps before the register mean,
with the lead now set to 35 ps. At a lead of 40 ps they had spread from
11 to 52 ps.
The worst setup path at sign-off of run part-r-4 adds a lane accumulator
into the reduction, and the worst hold path is a scan input.

5a. SRAM edge vias
==================

The top's whole sign-off run ms-1 found 132 M4.S.2 and 402 M4.W.3 markers,
all inside the partitions, at the same places in each. All lay under the M5
strap that runs over the pin edge of an SRAM. The SRAM model has no layout,
so at the top the via pads on its 96 nm supply bars stand alone in the GDS
(the partition's own DRC reads the macro's LEF pins in their place). Under
that strap pdngen put 220 single vias whose M4 pad starts 24 nm from the
end of a signal pin, and 220 three-cut vias whose pad takes the bar's 96 nm
height, a width that the M4 width table (24, 120, 216 nm and so on) does not
allow. The grid stage now removes every via on an SRAM bar whose M4 pad has
no legal height or starts within 40 nm of the pin edge: 440 vias, none of
them the only via of a bar, since the straps over the inside of each macro
join every bar (``check_power_grid`` passes, and so does sign-off's grid
check). No via with a 96 nm pad is left.

5b. Supply pins of the abstract
===============================

The top's drop analysis feeds a hardened block's current into the centre of
each of its supply pin shapes (``top_routed.rst`` section 10). The
hand-off LEF therefore lists each of the partition's 32 M5 supply straps
as 81 abutting pieces of about 2.7 µm, which cover the same metal
(``flow/handoff.tcl``). The partition's layout, DEF and GDS do not change:
rebuilt from the same sources, part-r-7's DEF came out byte for byte the
same, and so did its GDS once it was written without time stamps.

6. Not checked
==============

Only the slack and electrical groups of sign-off were run. The SRAM lead is
measured on estimated wires in the clock tree stage and was not read again
after routing. The SRAM figures rest on its typical view and are estimates.
