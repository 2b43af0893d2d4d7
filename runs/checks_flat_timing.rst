.. ----------------------------------------------------------------------------
.. checks_flat_timing.rst  Flat timing across the top and partitions
.. ----------------------------------------------------------------------------

============================================
Flat timing across the top and partitions
============================================

1. Method
=========

``make flat-timing`` links the top's netlist with the partition's netlist
in all six instances, reads the top's parasitics and the partition's at each
instance path (``read_spef -path u_channel0`` to ``u_channel5``), and reads
the top's constraints. It runs in ``sta``, one session for each corner and
mode, and reports setup and hold. Any negative slack fails the check.

A level's final netlist and SPEF are taken once the flow has written them,
and until then a netlist and an estimate of the parasitics from its placed
layout. Clocks are propagated once the top is routed. All inputs are
copied together before the first session, and fill and tap cells are left
out of the netlist copies. Port budgets count from the mean clock arrival
at the top's own registers, as when the top is timed alone.

2. Results
==========

On the closure builds of the present outline (part-r-10 and top-r-15),
with the top's parasitics from OpenROAD's extraction, flat timing passed
at both corners in both modes, as given in the following table (ps). The
slow setup figure lies inside the partitions and equals the partition's
own (+8.0 ps), and the fast hold figure (+9.6 ps) is within 0.3 ps of the
top's and the partition's own readings (+9.9 and +9.6 ps).

====== ====== ========== ========== ========= =========
Corner Mode   Setup WNS  Setup TNS  Hold WNS  Hold TNS
====== ====== ========== ========== ========= =========
slow   func   +8.1       0          +24.1     0
slow   shift  +363.3     0          +30.4     0
fast   func   +133.4     0          +9.6      0
fast   shift  +484.7     0          +11.6     0
====== ====== ========== ========== ========= =========

On the layouts of make signoff run ms-3 (part-r-7 and top-r-11), with the
top's parasitics from OpenROAD's extraction, flat timing passed at both
corners in both modes, as given in the following table (ps). The setup
figure is the top's own worst path (``u_swap_detector.centered[15][12]``)
and the fast hold figure the top's camera port register
``pipe[1].u_cam_pipe.slice[0].data[22]``, both as the top alone read them.
On the first build with the new mesh (top-r-10) the fast corner's hold read
-0.8 ps on three other camera port registers, 3.4 ps below the top alone,
which the routed repair's margins then mended (``runs/top_routed.rst``
section 10). The difference came from the pick of the port budgets'
reference register, not from the views (``runs/flat_port_hold.rst``).

====== ====== ========== ========== ========= =========
Corner Mode   Setup WNS  Setup TNS  Hold WNS  Hold TNS
====== ====== ========== ========== ========= =========
slow   func   +2.2       0          +26.2     0
slow   shift  +214.9     0          +30.1     0
fast   func   +124.7     0          +3.4      0
fast   shift  +454.8     0          +7.0      0
====== ====== ========== ========== ========= =========

On the layouts of run ms-2 (part-r-7 and top-r-9), with the top's
parasitics from OpenROAD's extraction, flat timing passed at both corners
in both modes, as given in the following table (ps).

====== ====== ========== ========== ========= =========
Corner Mode   Setup WNS  Setup TNS  Hold WNS  Hold TNS
====== ====== ========== ========== ========= =========
slow   func   +9.1       0          +25.7     0
slow   shift  +239.8     0          +29.8     0
fast   func   +132.5     0          +9.1      0
fast   shift  +446.7     0          +10.4     0
====== ====== ========== ========== ========= =========

The reset paths that missed in run ms-1 now meet the bound: the partition
keeps 100 ps of the core period from its reset pins in its own constraints,
and the top bounds the path to those pins by the other 609 ps, with the
partition view's reset check set aside at each block, since that check
subtracts the partition's inside clock latency from a bound that ignores
clock latency. At the top, the worst path of the path delay group, which holds
these bounds, has 151 ps of slack at the slow corner (``make check-slack``).

On the layouts of make signoff run ms-1 (part-r-6 and top-r-8) flat timing
met hold at both corners and missed setup at the slow corner on two reset
paths, as given in the following table (ps).

====== ====== ========== ========== ========= =========
Corner Mode   Setup WNS  Setup TNS  Hold WNS  Hold TNS
====== ====== ========== ========== ========= =========
slow   func   −8.8       −29.5      +26.5     0
slow   shift  −8.8       −29.5      +31.8     0
fast   func   +139.7     0          +4.5      0
fast   shift  +342.7     0          +8.5      0
====== ====== ========== ========== ========= =========

The failing ends are the reset synchronizers of ``u_channel0`` and
``u_channel5``, on the paths from ``rst_core_n`` that the constraints bound
to 709 ps. The top times these paths only to the partition pin, which its
repair reached after 683 ps through 14 buffers, and the partition adds
65 ps inside. The remedy is a budget for the partition reset pins at the
top. The worst ``clk_core`` end is a camera port register at +0.5 ps.

The readings of the earlier routed runs (part-r-5 and top-r-7) follow.
With both levels routed, setup passed at both corners and hold missed by
under 1 ps at the fast corner. The readings are given in the following
table (ps).

====== ====== ========== ========== ========= =========
Corner Mode   Setup WNS  Setup TNS  Hold WNS  Hold TNS
====== ====== ========== ========== ========= =========
slow   func   +6.3       0          +26.5     0
slow   shift  +19.5      0          +25.0     0
fast   func   +144.4     0          −0.6      −1.1
fast   shift  +380.0     0          −0.5      −0.8
====== ====== ========== ========== ========= =========

The two failing ends are first stream registers at the top's west ports,
so the miss is the top's own and not one that only flat timing shows. The
top's flow reads +0.7 ps there with both corners loaded in one session:

::

    pipe[3].u_cam_pipe.slice[0].data[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  388.15  387.51   -0.64 (VIOLATED)
    pipe[3].u_cam_pipe.slice[0].data[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  388.41  387.97   -0.44 (VIOLATED)

The nearest setup ends at the slow corner are the display builders'
``add_squares`` registers inside every partition, at +6.3 ps. Of the 463,486
instances, 360 drivers have no parasitics (open outputs), and no name in
either SPEF is missing from the netlists.

3. Earlier readings
===================

The readings as the levels were built, at the slow corner in ``func``, are
given in the following table (ps).

================================ ========== ========== ========= ===========================
Views                            Setup WNS  Setup TNS  Hold WNS  Worst ends
================================ ========== ========== ========= ===========================
both placed                      −64.1      −147.5     +31.6     ``scan_out[0]``
partition routed, top placed     −25.3      −84.0      +35.1     reset synchronizers
both routed, all registers       +9.3       0          −20.9     top stream port registers
both routed, top's registers     +6.3       0          +26.5     none
================================ ========== ========== ========= ===========================

With the partition routed and the top placed, the raw ``rst_core_n`` reached
the reset synchronizers of ``u_channel0`` in 752.7 ps against its 709 ps
bound, through twelve repeaters from the south port. The top's routed
layout met it.

On the first routed run the constraint helper took the mean clock arrival
over every register of the flat design. The partitions' 90,000 flops, later
on the tree, moved the reference of every top port, and hold at the top's
stream port registers read −20.9 ps where the top's flow read +26.6. The
helper is now narrowed to the top's own registers, and the flat hold
reading there at the slow corner (+26.5 ps) agrees with the top's own
(+26.6 ps).

4. Tool traps
=============

Modes read into scenes of one session did not work in this ``sta``. With
``read_sdc -mode`` the shift constraints replaced the functional ones and
the shift scene timed nothing (WNS INF). Selecting each mode before its
constraints timed both, but with propagated clocks the arrival helper then
crashed ``sta`` with an assertion in its slack table. With the scenes
defined before the constraints, the first scene timed nothing. One session
for each corner and mode, as at sign-off, avoids all three. A
session takes 5 to 10 minutes on two threads, and the whole check 35.

The flow rebuilt both levels during three runs. One session then read a
partition SPEF newer than its netlist, with 51,862 names missing, and still
stayed under the share of unannotated drivers. Such a pair now fails, and
the inputs are copied together so that one run reads one pair.

5. Failing inputs
=================

With the top's SPEF pointed at a file that does not exist, make stopped
before timing, with exit status 2:

::

    make: *** No rule to make target 'build/checks/bad/missing.spef', needed by 'build/checks/flat/top_slow.spef'.  Stop.

Run directly, the script stops on the same input with status 1:

::

    FLAT TIMING ERROR: cannot read build/checks/bad/missing.spef

With the top's SPEF given in place of the partition's, nearly every net of
the partitions stayed without parasitics, and the script stopped with
status 1 before timing:

::

    FLAT TIMING ERROR: 451686 drivers lack parasitics, at most 23174 of 463486 instances

Earlier, make took an older report as it stood when an input was missing,
because a pattern rule whose input is missing does not apply. The
rule is now a static pattern rule, which stops.

6. Not checked
==============

One extraction of each level serves both corners. Inside the partitions,
paths are timed as the flat netlist gives them, with no margin for the
block's own view.
