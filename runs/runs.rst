.. ----------------------------------------------------------------------------
.. runs.rst  Layout runs of both levels
.. ----------------------------------------------------------------------------

============
Layout runs
============

1. Conditions
=============

Slack is read at the slow corner (SS, 0.63 V, 100 C) with the flow's
constraints, 5% derates on cells and nets, the 10% SRAM derate and the scan
flops in place. Up to detailed placement, clocks are ideal, wires are
estimated from the placement and hold is read before the clock tree. Runs
named route are read after the routed repair, on extracted wires with the
clock tree built, and their hold is that of the fast corner (FF, 0.77 V,
0 C). Where a routed run was also signed off, its WNS and hold are those of
sign-off, marked s. Overflow counts the global routing edges over their
capacity with no free track left, and DRC the router's violations after the
last detailed route. Cell area leaves out the twenty SRAM macros
(14,045 µm²) and, at the top, the six partitions.

2. Runs
=======

Every run that decided something is listed in the following table.

========= ============== =========== ======= ======= ======= ========= ========= ========== ====== ===========================
Run       Netlist        Stage       WNS ps  TNS ps  Hold ps Overflow  DRC       Cell µm²   SLVT   Record
========= ============== =========== ======= ======= ======= ========= ========= ========== ====== ===========================
grid-1    placeholder    grid        not run not run not run not run   not run   6,104      n/a    ``grid_straps.rst``
vt-1      partition RTL  detail      +8.2    0       -9.9    not run   not run   13,056     25.3%  ``slvt_share.rst``
vt-2      partition RTL  detail      +10.1   0       -9.9    not run   not run   13,113     21.2%  ``slvt_share.rst``
legal-1   partition RTL  legalized   +3.1    0       not run not run   not run   12,993     21.2%  ``partition_placed.rst``
place-1   partition RTL  detail      +8.2    0       -8.0    not run   not run   12,993     21.2%  ``partition_placed.rst``
place-2   RTL fcbcfdd    detail      +16.1   0       -10.1   not run   not run   13,472     14.9%  ``partition_placed.rst``
check-1   partition RTL  detail      n/a     n/a     n/a     n/a       n/a       n/a        n/a    ``check_floorplan_fail.rst``
top-1     top RTL        detail      -244.3  -634929 not run not run   not run   not run    2.5%   ``top_scan_ports.rst``
top-2     top RTL        detail      +22.7   0       +2.1    not run   not run   not run    2.4%   ``top_scan_ports.rst``
top-3     top RTL        detail      +19.8   0       +34.3   0         not run   3,615      9.3%   ``top_outline.rst``
part-r-1  RTL 9b70afa    routed      +17.1 s 0       +7.7 s  0         0         13,290     n/a    ``partition_routed.rst``
part-r-2  RTL 9b70afa    routed      +14.7 s 0       +8.1 s  0         0         n/a        n/a    ``partition_routed.rst``
part-r-3  RTL 115713a    routed      n/a     n/a     n/a     0         1         n/a        n/a    ``partition_routed.rst``
part-r-4  RTL 115713a    routed      +8.9 s  0       +7.5 s  0         0         12,031     18.0%  ``partition_routed.rst``
part-r-5  RTL d09956b    routed      +15.1 s 0       +8.1 s  0         0         12,062     21.2%  ``partition_routed.rst``
top-r-1   top RTL        routed      n/a     n/a     n/a     0         525 pins  n/a        n/a    ``top_routed.rst``
top-r-2   top RTL        routed      n/a     n/a     n/a     0         1,062     n/a        n/a    ``top_routed.rst``
top-r-3   top RTL        routed      n/a     n/a     n/a     0         1         n/a        n/a    ``top_routed.rst``
top-r-4   top RTL        routed      -45.2   n/a     +4.1    0         0         n/a        n/a    ``top_routed.rst``
top-r-5   top RTL        routed      -0.2 s  -0.2 s  +6.1 s  0         0         n/a        n/a    ``top_routed.rst``
top-r-6   RTL d09956b    routed      -7.5    n/a     -1.5    0         0         n/a        n/a    ``top_routed.rst``
top-r-7   RTL d09956b    routed      -1.2 s  -1.5 s  -2.8 s  0         0         4,510      7.6%   ``top_routed.rst``
top-r-7e  RTL d09956b    routed      -0.3 s  -0.3 s  +0.2 s  0         0         n/a        n/a    ``top_routed.rst``
part-r-6  RTL abd6233    routed      +15.1 s 0       +8.1 s  0         0         11,998     21.2%  ``partition_routed.rst``
top-r-8   RTL abd6233    routed      -4.1 s  -15.1 s -0.9 s  0         0         n/a        11.2%  ``top_routed.rst``
part-r-7  RTL abd6233    routed      +12.9 s 0       +8.1 s  0         0         11,924     12.6%  ``partition_routed.rst``
top-r-9   RTL abd6233    routed      +8.4 s  0       +9.1 s  0         0         n/a        8.7%   ``top_routed.rst``
top-r-10  RTL abd6233    routed      +2.2    0       +2.6    0         0         n/a        8.0%   ``top_routed.rst``
top-r-11  RTL abd6233    routed      +2.2 s  0       +3.4 s  0         0         n/a        8.0%   ``top_routed.rst``
part-r-8  RTL abd6233    routed      +9.9    0       +8.5    0         0         n/a        n/a    ``outline_reshape.rst``
part-r-9  RTL abd6233    routed      +8.1    0       +9.9    0         0         n/a        n/a    ``outline_reshape.rst``
part-r-10 RTL abd6233    routed      +8.0    0       +9.6    0         0         n/a        n/a    ``outline_reshape.rst``
top-r-12  RTL abd6233    route       n/a     n/a     n/a     n/a       1,868     n/a        n/a    ``outline_reshape.rst``
top-r-13  RTL abd6233    route       n/a     n/a     n/a     0         1         n/a        n/a    ``outline_reshape.rst``
top-r-14  RTL abd6233    routed      +12.3   0       +10.6   0         0         n/a        11.8%  ``outline_reshape.rst``
top-r-15  RTL abd6233    routed      +11.7   0       +9.9    0         0         n/a        n/a    ``outline_reshape.rst``
eco-r-1   ECO 4f2c7d2    routed      +7.2    0       +9.6    0         0         n/a        n/a    ``eco_partition.rst``
eco-r-2   ECO, uncommit. routed      -182.0  -182.0  n/a     0         0         n/a        n/a    ``eco_partition.rst``
eco-r-3   ECO, uncommit. routed      -390.1  -390.1  n/a     0         0         n/a        n/a    ``eco_partition.rst``
eco-r-4   ECO, uncommit. routed      -481.8  n/a     n/a     0         0         n/a        n/a    ``eco_partition.rst``
eco-r-5   ECO, uncommit. routed      -229.2  -229.2  n/a     0         0         n/a        n/a    ``eco_partition.rst``
eco-r-6   ECO, uncommit. routed      -124.4  n/a     n/a     0         0         n/a        n/a    ``eco_partition.rst``
eco-r-7   ECO 3a56d81    routed      +8.0    0       +5.7    0         0         n/a        n/a    ``eco_partition.rst``
eco-r-8   ECO ee4bbb4    routed      +8.0    0       +5.7    0         0         n/a        n/a    ``eco_partition.rst``
eco-r-9   ECO 0f7772c    routed      +8.0    0       +5.4    0         0         n/a        n/a    ``eco_partition.rst``
eco-r-10  ECO 8b82db1    routed      +8.0    0       +9.5    0         0         n/a        n/a    ``eco_partition.rst``
eco-r-11  ECO 9422cdb    routed      n/a     n/a     n/a     0         0         n/a        n/a    ``eco_partition.rst``
eco-r-12  ECO, uncommit. routed      +8.0    0       +7.2    0         0         n/a        n/a    ``eco_partition.rst``
eco-r-13  ECO 662ba2c    routed      +8.0    0       +8.7    0         0         n/a        n/a    ``eco_partition.rst``
part-r-11 RTL 8f1edec    routed      +5.3    0       +9.5    0         0         n/a        n/a    ``swap_repair.rst``
top-r-16  RTL 8f1edec    routed      -7.4    n/a     +6.8    0         0         n/a        n/a    ``swap_repair.rst``
part-r-12 RTL 8f1edec    routed      +5.7    0       +9.6    0         0         n/a        n/a    ``swap_repair.rst``
top-r-17  RTL 8f1edec    route       n/a     n/a     n/a     0         2         n/a        n/a    ``swap_repair.rst``
part-r-13 RTL 8f1edec    routed      +9.6    0       +9.2    0         0         12,025     n/a    ``swap_repair.rst``
top-r-18  RTL 8f1edec    routed      +7.7    0       +2.8    0         0         5,338      n/a    ``swap_repair.rst``
========= ============== =========== ======= ======= ======= ========= ========= ========== ====== ===========================

The placeholder netlist had the partition's ports, its twenty macros and
about 40,000 cells of registered logic. It served to bring up the flow while
the partition RTL was written, and is not kept. The partition RTL of runs
vt-1 to place-1 is ``lcc_channel`` as first connected, with the builders,
the decimator and the ring node as they stood before their own commits. Run
place-2 is the first on the partition RTL as committed (fcbcfdd).

Runs named top are of ``lcc_top``, with the partitions as their placed
abstract. Their cell area leaves out the six partitions, the SLVT share of
top-1 and top-2 is that of synthesis, and the overflow of top-3 comes from a
trial global route of its placed database.

Runs named part-r are the partition and top-r the top, both routed through
the routed repair with the partition's routed hand-off views at the top.
Run part-r-3 stopped with one short that later router calls removed, and
runs top-r-1 to top-r-3 stopped in detailed routing, so they have no
timing. Their DRC column counts the router's violations (top-r-1 the pins
without access). Runs part-r-5 and top-r-7
come from one build of both levels from synthesis at 8 threads, which took
5 min 46 s for the partition with its GDS and views and 6 min 49 s for the
top with its GDS. Run top-r-7e is the routed repair with the port-end
margins rerun on the routed database of top-r-7, and part-r-6 and top-r-8
the build of both levels that make signoff run ms-1 signed off
(``signoff_runs.rst``), which took 19 min for both levels at 8 threads on a
shared machine.

Runs part-r-8 to part-r-10 and top-r-12 to top-r-14 are both levels on the
outline sized from the top's aspect (``outline_reshape.rst``). Runs part-r-8
(spread ring columns) and part-r-9 (packed) are trials at a width of
185.49 µm. Run
top-r-12 stalled in detailed routing on that width, which was off the grid
of the top's column origins, and was stopped, and top-r-13 stopped with one
violation at a bare supply via. Run top-r-14 failed sign-off on an input
port whose buffer setup repair had removed, and part-r-10 with top-r-15
are the closure builds (the partition's DEF is the same in both builds),
their slack read one corner a session.

Run eco-r-1 is the variance floor ECO patched into a routed partition
built as part-r-10 was, from the RTL of abd6233 with the ECO's patch
(``eco_partition.rst``); it is not signed off. Runs eco-r-2 to eco-r-13 are
the ECO with the registered floor compare on part-r-10. The figures of
eco-r-2 to eco-r-6 are the flow's two-corner session after the routed
repair, or after routing where no repair was read, and those of eco-r-7
to eco-r-13 are read one corner a session, where read. Run eco-r-13 is the
ECO build of record.

Runs top-r-10 and top-r-11 are the top with the partition's supply pins in
pieces and the five-strap mesh, the second with the routed repair's wider
hold margin at the top (``top_routed.rst`` section 10); their slack is read
one corner a session. Run top-r-11 is the top that make signoff run ms-3
rebuilt and signed off (``signoff_runs.rst`` section 6).

Runs part-r-11 to top-r-18 lay out the repaired RTL, with the variance
floor in the RTL, from its sources (``swap_repair.rst``). Their slack is
read one corner a session where read, and otherwise in the flow's final
stage. Runs part-r-13 and top-r-18 are the builds of record, which make
signoff run ms-5 rebuilt and signed off.
