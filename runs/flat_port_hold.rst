.. ----------------------------------------------------------------------------
.. flat_port_hold.rst  Hold at the top's port registers, flat and alone
.. ----------------------------------------------------------------------------

===================================================
Hold at the top's port registers, flat and alone
===================================================

1. Cause
========

Every hold path from a top input port is launched at the early clock
arrival of one register, the reference register of the port budgets, which
the arrival helper picks as the register whose midway arrival lies nearest
the mean of the top's registers. At the fast corner the top's registers
near the mean differ far more in early arrival than in midway arrival,
because the early and late arrivals of one register lie 46 to 54 ps apart
depending on its branch of the tree. The five registers within 0.01 ps of
the mean have early arrivals from 381.05 to 384.08 ps, and the 79 within
0.1 ps from 381.01 to 384.40 ps. A difference of a few femtoseconds in the
mean or in one register's arrival therefore selects another register and
moves the hold slack of every port end by up to 3.4 ps, uniformly. That is
the 3.4 ps seen on top-r-10, where all ten worst port ends read 3.28 to
3.35 ps worse flat than alone.

The clock tree, the partition's views and the derates are not the cause.
Timed by the same timer on the same top parasitics, the flat netlist and
the partition's fast view give the same mean over the top's 6,082 registers
(407.923 ps), the same reference register, and the same arrival to 1 fs at
the 1,174 registers within 2 ps of the mean and at the capture clock pin of
every end compared. The hold slack then agrees to 0.000 ps at every top end launched
by a port or a top register, and to within 0.28 ps at the four ends
launched inside a partition.

2. Readings of run ms-3
=======================

The signed-off layouts of commit 046f0b6 (part-r-7 and top-r-11) were read
at the fast corner in ``func``. Each reading is one ``sta`` session on the
copies that ``make flat-timing`` made (the top's netlist and OpenROAD
extraction, and the partition's netlist and SPEF). The flat reading links
both netlists and reads the partition's SPEF into all six instances. The
alone reading links the top with the partition's fast Liberty view. The
readings pick the reference register as shown in the following table.

============================ ======= ========== ============================================== ========
Reading                      Sinks   Mean (ps)  Reference register (``clk_core``)              Early
============================ ======= ========== ============================================== ========
flat, top's registers        6,082   407.923    ``monitor[4].u_monitor.result_latency[2]``     382.141
alone, blocks left out       6,082   407.923    ``monitor[4].u_monitor.result_latency[2]``     382.141
alone, block clock pins in   6,088   407.694    ``monitor[3].u_monitor.cam_units[8]``          381.763
============================ ======= ========== ============================================== ========

The first two are the project's own readings. Flat timing narrows the
helper to the top's registers, and sign-off leaves the hardened blocks out
by their layout masters; its effective constraints at the fast corner name
the same register. The third is what the helper does in a timer that has
no layout. It counts the six partitions' clock pins as sinks, and their
midway arrival at the pin (about 176 ps) pulls the mean 0.23 ps earlier,
enough to select a register whose early arrival is 0.38 ps earlier.

The place-and-route tool, whose timer ``make check-slack`` uses, read the
same layout with a mean of 408.130 ps, 0.21 ps later than ``sta``, and
picked a third register, ``u_swap_detector.store[0].bank[1].value[31]``
(early 382.309 ps). On this build its later launch is offset by its capture
arrival, which it also reads about 0.2 ps later, and both timers read
+3.39 ps at the worst end. On top-r-10 the same pairing of timers gave
the 3.4 ps difference. Its database was not kept, so the registers picked
there were not read.

3. Ends in parts
================

The worst ends of each kind are broken into parts in the following table
(ps). Launch is the reference register's early arrival for a port, and for
a partition the early arrival at the top's driver of its clock pin.
Partition is the rest of the arrival up to the first pin outside the
partition (clock tree, clock to output and the path to the pin, or the
view's arc). Top is the rest up to the data pin. Capture is the late clock
arrival at the register, and check is uncertainty plus hold time less
reconvergence credit. The slack is launch, partition and top less capture
and check. "Blocks in" is the third reading of section 2.

================================================ ============== ======== ========== ======== ========= ======= =======
End                                              Reading        Launch   Partition  Top      Capture   Check   Slack
================================================ ============== ======== ========== ======== ========= ======= =======
``pipe[1].u_cam_pipe.slice[0].data[22]``         flat           382.141  0          58.750   431.035   6.471   3.385
                                                 alone          382.141  0          58.750   431.035   6.471   3.385
                                                 blocks in      381.763  0          58.750   431.035   6.471   3.007
``pipe[3].u_cam_pipe.slice[0].data[10]``         flat           382.141  0          69.887   431.010   15.431  5.587
                                                 alone          382.141  0          69.887   431.010   15.431  5.587
                                                 blocks in      381.763  0          69.887   431.010   15.431  5.209
``pipe[2].u_cam_pipe.slice[0].data[31]``         flat           382.141  0          61.035   428.821   8.342   6.014
                                                 alone          382.141  0          61.035   428.821   8.342   6.014
                                                 blocks in      381.763  0          61.035   428.821   8.342   5.636
``monitor[5].u_monitor.capture_data[22]``        flat           162.557  287.588    0.000    426.745   −5.952  29.352
(from ``u_channel5``)                            alone          162.572  287.422    0.000    426.745   −5.828  29.077
``u_alarm_unit.capture_valid[3]``                flat           165.427  288.830    16.746   435.274   0.787   34.942
(from ``u_channel3``)                            alone          165.442  288.696    16.616   435.274   0.789   34.690
================================================ ============== ======== ========== ======== ========= ======= =======

Of the 8,360 top register ends within 40 ps of hold in both readings, the
flat and alone readings differ by more than 0.05 ps at only the four ends
that a partition launches, and there flat reads 0.09 to 0.28 ps better.
Inside the partition the view gives 0.07 to 0.17 ps less than the flat
netlist, the top's first stage after the pin takes up to 0.13 ps more in
flat because of the slew at the pin, and at ``capture_data[22]`` flat
credits 0.12 ps more reconvergence along the shared clock path. The clock
reaches the top's driver of a partition's clock pin 0.015 ps earlier in
flat. The camera port ends get no partition part, because slice 0 of each
stream pipe captures straight from the port. With the blocks' clock pins
among the sinks, 525 ends differ, the 521 port ends among them by
0.378 ps of launch and nothing else.

4. Fix
======

The flow, the tree and the views need no change for this. Two changes
follow from the measurement. Neither was made or run.

- Flat timing should count the port budgets from the register that the top
  alone picks at the same corner and mode, so that the two readings compare
  like with like. In ``scripts/flat_timing.tcl``, after the narrowed
  ``latencies`` (line 83) and before ``read_sdc`` (line 85), a replacement
  of ``at_mean_arrival`` would return ``-clock CLOCK -reference_pin PIN``
  for the pin named in a new variable ``FLAT_REFERENCES`` (a Tcl dict of
  clock and register clock pin). ``scripts/own.mk`` would fill it from the
  ``-reference_pin`` of the top's effective sign-off constraints of that
  corner and mode (``build/signoff/lcc_top/timing/func/FF/effective.sdc``
  for the fast corner in ``func``), so flat timing would run after the
  top's sign-off timing and fail where those constraints are missing. On
  this build sign-off and flat timing already pick the same register, and
  the readings stay 0.000 ps apart at all port ends. On a build like
  top-r-10 the change takes up to 3.4 ps of tie-break out of the flat
  reading.
- The top's routed repair keeps 9 ps of hold margin at every end
  (``flow/lcc_top/settings.tcl`` line 103) for a shift that only port ends
  see, and pads a port end below 12 ps (that margin and the shared
  ``port_slack_spread`` of 3 ps) where setup has room. With the first
  change in place, ``eco_hold_margin`` could return to the shared 5.0 ps,
  and a ``set port_slack_spread 4.0`` beside it would pad port ends below
  9 ps. The 4 ps cover the 3.9 ps spread of early arrival among
  the registers within 0.5 ps of the mean, since the flow's timer reads the
  mean 0.21 ps away from sign-off and can pick another register. The other
  top ends would be repaired to 5 ps instead of 9 ps. On ms-3 no top end
  other than a port end is below 9 ps of hold. How many of the top's 3,600
  or so hold buffers the lower margin would save was not measured.

5. Commands
===========

The figures come from ``scripts/port_hold.tcl``, run in a clone of commit
046f0b6 after ``make signoff``, one session per reading, and then once to
join two tables:

::

    export PORT_HOLD_TOP_NETLIST=build/checks/flat/top.v PORT_HOLD_TOP_SPEF=build/checks/flat/top_fast.spef
    export PORT_HOLD_PARTITION_NETLIST=build/checks/flat/partition.v
    export PORT_HOLD_PARTITION_SPEF=build/checks/flat/partition_fast.spef
    export PORT_HOLD_PARTITION_LIB=build/flow/lcc_channel/handoff/lcc_channel_fast.lib
    export PORT_HOLD_SDC=constraints/lcc_top.sdc PORT_HOLD_LIMIT=40 PORT_HOLD_NEAR=2
    PORT_HOLD_READING=flat PORT_HOLD_TABLE=build/port_hold/flat.ends \
        sta -no_splash -exit -threads 3 scripts/port_hold.tcl
    PORT_HOLD_READING=alone PORT_HOLD_TABLE=build/port_hold/alone.ends \
        sta -no_splash -exit -threads 1 scripts/port_hold.tcl
    PORT_HOLD_READING=alone_blocks PORT_HOLD_TABLE=build/port_hold/alone_blocks.ends \
        sta -no_splash -exit -threads 1 scripts/port_hold.tcl
    PORT_HOLD_READING=compare PORT_HOLD_FIRST=build/port_hold/alone.ends \
        PORT_HOLD_SECOND=build/port_hold/flat.ends PORT_HOLD_TABLE=build/port_hold/alone-flat.diff \
        tclsh scripts/port_hold.tcl

``SIGNOFF_SDC_HELPER`` and ``FLOW_HOME`` are set as the Makefile sets them.
The place-and-route tool's pick was read by hand, from the hold path to
``pipe[1].u_cam_pipe.slice[0].data[22]`` in one session of that tool on the
top's final database and extraction with the functional constraints at the
fast corner. It is not scripted. The flat session took 12 minutes, each
alone session under one. Each session prints the mean, the reference register and the spread of early
arrival near the mean:

::

    port hold: flat reading, 6082 clk_core sinks, mean 407.923 ps
    port hold: reference monitor[4].u_monitor.result_latency[2]$_DFFE_PP_/CLK, early 382.141, late 433.711 ps
    port hold:    5 sinks within 0.01 ps of the mean, early 381.053 to 384.076 ps (3.02)
    port hold:   79 sinks within 0.10 ps of the mean, early 381.007 to 384.396 ps (3.39)
    port hold:  321 sinks within 0.50 ps of the mean, early 380.848 to 384.769 ps (3.92)

The script fails on an unreadable input (seen with the partition's view
pointed at a missing file, status 1), on a table line that it cannot parse
(seen with a table whose last line was cut to four fields, status 1), and
when no reference register or no hold path is found. A session that stops
early leaves no table.

6. Not checked
==============

Only the fast corner in ``func`` was read, and only ends in the top. Hold
at the partitions' own registers behind their input pins, which the alone
reading checks at the view's pins, was not compared with the flat reading
of the registers inside. The place-and-route tool's pick was read once, on
this build, and its pick on top-r-10 is unknown.
