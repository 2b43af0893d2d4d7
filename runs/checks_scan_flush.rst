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

6. Not checked
==============

Verilator has two states, so an unknown value that reaches a chain shows as
a random bit, which the comparison still catches, but is not named as X.
Both clocks run in phase, so a chain that mixed the two clocks could pass
here. The floorplan check covers that with its chain domain item. The
damaged inputs were made from an earlier partition netlist, whose chain 3
also has 1,785 flops.
