.. ----------------------------------------------------------------------------
.. checks_scan_flush.rst  Scan shift simulation of both levels
.. ----------------------------------------------------------------------------

=====================================
Scan shift simulation of both levels
=====================================

1. Method
=========

``make scan-flush DESIGN=lcc_channel`` and ``make scan-flush DESIGN=lcc_top``
simulate the gate netlist of a level in shift mode: ``scan_en`` and
``test_mode`` at 1, both resets inactive, ``clk_core`` and ``clk_ring`` at
5.0 ns, every other input low. Each level runs from its final (routed)
netlist once the flow has written it, and from a netlist of its placed
layout before. The top runs with the partition's netlist in each of the six
instances.

Each chain is traced in the netlist from ``scan_in[k]`` through repair
buffers and inverters, scan flops and, at the top, the partitions, to
``scan_out[k]``. The trace gives the flop count and the inversion, since
every SDFH flop passes SI to QN inverted. Cell models are written from the
slow Liberty files, the clock gate from its clock gating attributes, and the
SRAM model is the platform's. Verilator starts every flop at a random value.
A random pattern is shifted into all nine chains at once, and each
``scan_out[k]`` must repeat it, with the traced inversion, exactly the
traced number of cycles later. The run lasts 256 cycles beyond the longest
chain, so every chain is compared over at least 256 bits.

2. Results
==========

Both levels passed on their routed netlists, and the top before on its
placed netlist. The chain lengths of the routed levels are given in the
following table.

======= ========= ============= ============ ============= ============
Chain   Clock     Partition     Inverted     Top           Inverted
======= ========= ============= ============ ============= ============
0       clk_core  1,785         yes          11,470        no
1       clk_core  1,787         yes          11,482        no
2       clk_core  1,785         yes          11,471        yes
3       clk_core  1,785         yes          11,470        no
4       clk_core  1,785         yes          11,470        no
5       clk_core  1,785         yes          11,471        yes
6       clk_core  1,785         yes          11,470        no
7       clk_core  1,784         no           11,460        no
8       clk_ring  858           no           5,536         no
======= ========= ============= ============ ============= ============

The top's chains pass its own segment and then ``u_channel0`` to
``u_channel5`` in order, so each top chain is its own segment (756 to 761
flops, and 388 on the ring chain) plus six times the partition chain. The
last lines of the two reports were:

::

    SCAN FLUSH PASS lcc_channel, 2043 shift cycles at 5.0 ns
    SCAN FLUSH PASS lcc_top, 11738 shift cycles at 5.0 ns

3. Run time
===========

The first top run verilated the whole design flat and took 11 minutes on
two threads. Verilator then spent 344 s converting the six inlined copies
of the partition and 286 s compiling them. The partition is now built once
as a hierarchical block and instantiated six times, its C++ is compiled
without optimization, and Verilator's data flow optimization is off. The
times are given in the following table.

============ ============================ ================== ==================
Level        Build                        Before             After
============ ============================ ================== ==================
lcc_channel  verilate and compile         295 s              137 to 156 s
lcc_top      verilate and compile         658 s              328 s
lcc_top      whole check with simulation  over 11 min        6 min 45 s
============ ============================ ================== ==================

These times are of placed top netlists. The routed top, with its clock tree
and hold buffers, took 7.5 minutes in all. The simulation itself takes under
a second for the partition and about a minute for the top. Fill and tap
cells, over 250,000 instances in each final netlist, are left out of the
simulated copies, since they have no pins.

4. Failing inputs
=================

Two damaged copies of a partition netlist were made under ``build/checks/``.
In the first, the SI pin of the 500th flop of chain 3 was left open. The
trace stopped at once and the check exited with status 2:

::

    SCAN FLUSH ERROR: chain 3 forks or ends after net _011355_: reaches nothing

In the second, the SE pin of the same flop was tied low, so that it captured
its functional input while the chain shifted. The trace was unchanged, the
simulation ran, and only chain 3 failed, with exit status 1:

::

        3  clk_core    1785  yes            never  FAIL
    SCAN FLUSH FAIL (1) lcc_channel, 2043 shift cycles at 5.0 ns

A missing netlist, a missing model, a Verilator error and a run past the
time-out of 1,500 s each end the check with status 2.

5. Stitch script
================

The top's own stitch script was folded into the generic one, which now
takes the chain order (``chain_shape``) and the chain end (``chain_end``)
from the Scan settings of each level. The place stage was run on the scan
databases of run ms-3 (commit 046f0b6) with four threads, once with the
former scripts and once with the folded one, on both levels. The chain
order files (15,139 flops on the partition, 6,466 at the top), the placed
DEF and the placed database came out byte for byte the same, and equal to
those of run ms-3, so the later stages were not run again. A level that
sets an unknown value stops the stage: with ``chain_end`` set to
``scan_out`` the partition's place stage exited with status 1 and wrote no
database.
6. Hierarchical build of the top
================================

In run ms-3 the top's check stopped before it simulated, on a C++ compile
error in the partition block. The build log shows the block verilated twice
at once into the same folder, and the library compile starting as soon as
the first of the two had ended:

::

    verilator -f build/checks/lcc_top/scan/obj/Vlcc_channel__hierMkArgs.f
    verilator -f build/checks/lcc_top/scan/obj/Vlcc_channel__hierMkArgs.f
    - Verilator: Walltime 94.282 s (elab=8.454, cvt=74.828, bld=0.000); cpu 94.265 s on 1 threads
    make -f Vlcc_channel.mk -C Vlcc_channel VM_PREFIX=Vlcc_channel
    Vlcc_channel___024root__19__Slow.cpp:3743:104: error: expected ')' at end of input
    make[3]: *** [.../verilated.mk:286: Vlcc_channel___024root__19__Slow.o] Error 1
    - Verilator: Walltime 112.809 s (elab=11.253, cvt=90.088, bld=0.000); cpu 112.792 s on 1 threads

The check called Verilator 5.046 once with ``--binary --hierarchical -j 8``,
so Verilator built the model itself with ``make -j 8 hier_build`` on the
makefile that it writes for the hierarchy. That makefile names the block's
wrapper (``Vlcc_channel/lcc_channel.sv``) and the block's own makefile
(``Vlcc_channel/Vlcc_channel.mk``) as two targets of one ordinary rule.
Make takes them as two files that the same recipe makes one at a time, and
``hier_build`` needs both, the wrapper for the top's verilation and the
makefile for the block's library. Under ``-j`` both recipes start together.
The compile began at 94 s on the output of the faster run, while the slower
one rewrote the same files until 113 s. The top's verilation also carries
``--binary``, so it builds the block's library from a second make beside the
one of ``hier_build``. The rule is Verilator's, but it only goes wrong
when make is asked for both targets under ``-j``, which the check's single
``--binary -j`` call did. At ``-j 1`` neither overlap can occur.

The race was made to show on demand in a separate build folder. A wrapper
given to Verilator's make as its verilator command delayed the second of
two verilations of one arguments file by 20 s. With the check as run in
ms-3, at 4 threads, the block verilated twice, the delayed run ending 17 s
after the other. The compiler died on the rewritten precompiled header, and
the block's library was built by two makes at once:

::

    c++: internal compiler error: Bus error signal terminated program cc1plus
    make[1]: *** [.../verilated.mk:286: Vlcc_channel___024root__5__Slow.o] Error 4
    SCAN FLUSH ERROR: verilator exited with 2

The retry that followed run ms-3 would not have caught this case, since it
looked for ``: error:`` only. It has been removed. The check now verilates
without building (``--cc --exe --main``), which makes Verilator run only
the ``hier_verilation`` target, a single chain that verilates the block
once and the top after it. A make of the check's own (``hier_build`` with
``-j`` and the optimization settings of ``SCAN_MAKE_OPTIONS``) then
compiles, and finds every verilated file up to date. A build log that shows
a further verilation fails the check, because make would run that rule
twice again.

The builds of the routed top from commit 046f0b6 are compared in the
following table. Run ms-3 used 8 threads and the others 4 in all. The
whole time includes reading the netlists and the simulation.

================================ =========== ============= =========== =======
Build                            Block       Block         Result      Whole
                                 verilations library makes
================================ =========== ============= =========== =======
Before, run ms-3 at ``-j 8``     2 at once   1, failed     C++ error   193 s
Before, second run 20 s late     2 at once   2 at once     crash       330 s
After, second run 20 s late      1           1             PASS        346 s
After, ``make scan-flush``       1           1             PASS        374 s
After, ``make -j4``, busy core   1           1             PASS        335 s
================================ =========== ============= =========== =======

Every passing build ended in ``SCAN FLUSH PASS lcc_top, 11733 shift cycles
at 5.0 ns``. The partition, which builds flat, was run once after the
change and passed in 122 s (``SCAN FLUSH PASS lcc_channel, 2042 shift
cycles at 5.0 ns``). Under ``make -j4`` the check's make reported ``-j3
forced in submake: resetting jobserver mode``, so it keeps a pool of its
own, as Verilator's make did before.

To see the new failure, the top's arguments file was touched after
verilation, so that ``hier_build`` verilated the top again. The build
passed, and the check ended with status 2 after 280 s:

::

    verilator -f build/repro/guard/scan/obj/Vscan_flush_tb__hierMkArgs.f
    SCAN FLUSH ERROR: the C++ build verilated the model again, see build/repro/guard/scan/build.log

A whole ``make signoff`` has not been run since the change.

7. Not checked
==============

Verilator has two states, so an unknown value that reaches a chain shows as
a random bit, which the comparison still catches, but is not named as X.
Both clocks run in phase, so a chain that mixed the two clocks could pass
here. The floorplan check covers that with its chain domain item. The
damaged inputs were made from an earlier partition netlist, whose chain 3
also has 1,785 flops.
