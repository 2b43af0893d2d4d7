.. ----------------------------------------------------------------------------
.. signoff_runs.rst  Whole sign-off runs of both levels
.. ----------------------------------------------------------------------------

===================================
Whole sign-off runs of both levels
===================================

1. Runs
=======

Each run is ``signoff run signoff/NAME.toml`` with every check, in both
modes (``func`` and ``shift``), on the routed database of the level. The
runs are listed in the following table.

========= ============= =========================== ========================== ===========
Run       Level         Layout                      Verdict                    Time
========= ============= =========================== ========================== ===========
part-s-1  lcc_channel   part-r-5 (RTL d09956b)      FAIL, 23 passed, 6 failed  65 min
ms-1      lcc_channel   part-r-6 (RTL abd6233)      FAIL, 26 passed, 2 failed  84 min
ms-1      lcc_top       top-r-8 (RTL abd6233)       stopped at landing         > 110 min
ms-2      lcc_channel   part-r-7 (RTL abd6233)      PASS, 28 passed            58 min
ms-2      lcc_top       top-r-9 (RTL abd6233)       not ended at landing       > 115 min
ms-3      lcc_channel   part-r-7 (RTL abd6233)      PASS, 27 passed            76 min
ms-3      lcc_top       top-r-11 (RTL abd6233)      PASS, 28 passed            135 min
part-s-2  lcc_channel   part-r-10 (RTL abd6233)     FAIL, 27 passed, 1 failed  110 min
top-s-1   lcc_top       top-r-14 (RTL abd6233)      stopped, electrical failed > 90 min
part-s-3  lcc_channel   part-r-10 (RTL abd6233)     stopped by another job     16 min
top-s-2   lcc_top       top-r-15 (RTL abd6233)      FAIL, 28 passed, 1 failed  97 min
part-s-4  lcc_channel   part-r-10 (RTL abd6233)     PASS, 28 passed            75 min
ms-4      lcc_channel   part-r-10 (RTL abd6233)     PASS, 28 passed            49 min
ms-4      lcc_top       top-r-15 (RTL abd6233)      PASS, 29 passed            82 min
eco-s-1   lcc_channel   eco-r-8 (ECO ee4bbb4)       stopped, 2 checks failed   > 9 min
eco-s-2   lcc_channel   eco-r-9 (ECO 0f7772c)       stopped, clocks failed     > 66 min
eco-s-3   lcc_channel   eco-r-13 (ECO 662ba2c)      PASS, 29 passed            94 min
eco-s-4   lcc_top       top-r-15, eco-r-13 views    not ended at landing       > 90 min
eco-s-5   lcc_top       top-r-15, eco-r-13 views    recorded, 9 checks only    30 min
rel-1     lcc_channel   eco-r-13 (ECO 662ba2c)      PASS, 30 passed, release   49 min
rel-1     lcc_top       top-r-15, eco-r-13 views    PASS, 31 passed, release   52 min
rel-2     lcc_channel   eco-r-13 (ECO 662ba2c)      PASS, 30 passed, release   60 min
rel-2     lcc_top       top-r-15, eco-r-13 views    PASS, 31 passed, release   63 min
========= ============= =========================== ========================== ===========

Runs named ms are those of ``make signoff``, which rebuilt both levels from
their sources (both stage chains were already up to date from the same
commits), ran the whole sign-off command on each level with ``--record``,
and then every own check. Run ms-1 shared the machine with a landing run and
with flat timing for its first hour, which matters for the time-outs below.

2. First whole run of the partition
===================================

Run part-s-1 passed every layout and timing check: placement, grid, macros,
routing, DRC (no violation in the 80 windows that the deck drew, with 43,738
markers in eleven rules that stock blocks also break), LVS (metal and vias
traced to the cell pins, as the kit has no LVS deck), parasitics, slack and
corners, electrical, clocks and the SDC checks. The bench, coverage (100% of
lines, 99.7% of branches), gate simulation of every run on both netlists,
equivalence and the RTL comparison passed as well. It failed as follows.

::

    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 542 crossings with no [[crossing]] entry
    ERROR mutants      run test=cases,cases=r1_scores,... does not pass on the RTL as Yosys reads it
    ERROR power        the workload test=workload fails on the final netlist: no verdict after 40 minutes
    ERROR ir           (the same)
    ERROR record       runs/signoff.csv has no row for lcc_channel

The unread inputs are the sixteen chroma bits of the camera stream and the
partition's ``test_mode``, which no logic reads. The crossings are the two
reset synchronizers and the ring node's configuration and status
handshakes. Both are now listed in the configuration, and a run of the
structure and crossings checks alone passed on the next build.

The mutant check's first run on the RTL as Yosys writes it failed on the
swap alarm. The cause was one line of the decimator: Yosys writes the
signature store's variable part-select as a 128-bit select of an 8-bit value
at a negative offset, which is legal Verilog, and Verilator cuts its index to
3 bits, so every signature kept only its first block. The RTL now writes the
sixteen blocks through fixed part-selects (commit abd6233), and the bench's
first run on the Yosys netlist passes.

The workload on the final netlist runs six partition netlists for 300 us of
simulated time, which took 18 minutes in gate simulation and more than the
power check's 40 minutes with its activity counters. Power now reads the
first 52 us of the search (8.4 to 60 us), where all six channels search,
and the bench ends that run at 60 us with the checks made up to then.

3. make signoff, run ms-1
=========================

3.1 Partition
-------------

The partition passed every layout, timing, power and logic check but two.
Slack is +15.1 ps setup at SS and +8.1 ps hold at FF in ``func`` (shift:
+490.4 ps and +8.1 ps), DRC and the router show no violation, LVS passes
(metal and vias traced to the cell pins), and the static IR drop is 0.69%
(4.8 mV) against the partition's 1% share, at 127.8 mW over the first
52 us of the workload's search (109.0 mW of it in the SRAM views). Coverage
is 100% of lines and 99.9% of branches. It failed as follows.

::

    FAIL  gatesim   fail final/test=workload: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    FAIL  mutants   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)

The workload on six partition netlists takes about 18 minutes of gate
simulation alone (part-s-1 passed it), and timed out here under the load of
the landing run. The partition's configuration now doubles every time-out
(``patience = 2``). The partition's own mutant draw (from its modules only,
tested through the top's bench) left six survivors in score_unit, the
decimators and the ring node; the bench gained checks for them after the run
(section 4).

3.2 Top
-------

The top's run was stopped at landing after 110 minutes, with the routing,
IR drop, clock, exception and SDC checks still running on a machine that
also ran flat timing and several runs of single checks. The IR drop of VDD
had been computed, that of VSS had not. The checks that
had ended are given in the following table.

============ ========= ==============================================================
Check        Result    Figure or failure
============ ========= ==============================================================
lock         PASS
size         PASS      16,172 synthesized cells against the 60,000 ceiling
structure    PASS
design       PASS
bench        PASS      all eleven runs
coverage     PASS
gatesim      PASS      22 of 22
mutants      PASS      both draws above their bars
lvs          PASS      metal and vias traced to the cell and partition pins
grid         PASS
placement    PASS
power        PASS
macros       PASS
equiv        FAIL      9 partition scan inputs differ from the synthesized netlist
rtl          FAIL      the same 9 inputs, and 54 registers left undecided by them
crossings    FAIL      the raw resets into the six partitions were not listed
drc          FAIL      132 M4.S.2 and 402 M4.W.3 markers, in 640 of 3,200 windows
parasitics   PASS
electrical   PASS
corners      PASS
slack        OPEN      39 of 42 items: setup -4.1 ps at SS on 7 camera port ends,
                       hold -0.9 ps at FF on 1 (``cam_tdata[89]``), in func and shift
============ ========= ==============================================================

The two M4 rules are ones that stock blocks do not break, and the router
reported no violation, so the markers come from shapes written outside the
router (pins, the abstract's edge shapes or the grid); they have not been
analysed yet and stand in ``signoff/pending``.

4. Fixes after run ms-1, and their runs
=======================================

Each miss of run ms-1 that a change of configuration or bench mended was
checked by a run of the failing checks alone on the same layouts, as listed
in the following table.

============================ ====================================== ==================================
Miss in ms-1                 Change                                 Run of the checks alone
============================ ====================================== ==================================
partition gatesim time-out   ``patience = 2`` (commit 73170d0)      gatesim: PASS, 22 of 22
partition mutants, 24 of 30  cases ``faint_scores`` and a ring      lock, design, bench, coverage,
                             reset at a display completion          mutants: PASS
                             (commit 299a3a6)
top equiv and rtl            partition scan inputs held at 0 in     equiv, rtl: PASS, 6 of 6 each
                             ``[[inserted]]`` (commit f7e155d)
============================ ====================================== ==================================

The whole command was not run again on either level after these changes,
so run ms-1 stays the record of the whole run, and the design is not signed
off.

5. Run ms-2
===========

Run ms-2 was made by steps rather than by ``make signoff``: the partition
was built with the flow of commit 0436778 and signed off alone on the
machine, and the top, built with ``make -o partition`` so that the signed
partition stayed as it was, was signed off once the flow of commit 2af8bcd
gave it positive routed slack one corner a session. The own checks of
``make signoff`` were then run on the same two layouts, each by its own
make target. Both whole runs used ``--record``, and ``runs/signoff.csv``
holds their figures.

5.1 Partition
-------------

The partition passed every check (``SIGNOFF PASS lcc_channel: 28 passed``;
not applicable: frozen, antenna, rebuilt, levels, faults, record). Its
figures are setup +12.9 ps at SS, hold +8.1 ps at FF, static drop 0.89% of
VDD at 127.5 mW, 0 DRC markers in the 80 windows that the deck drew (45,206
in eleven rules that stock blocks also break), clock skew 46 ps, port skew
7 ps, coverage 100% of lines and 99.9% of branches, 90% of all mutants and
75% of the control mutants caught, within the check's bars. The RTL
comparison passed with 965 of 46,992 points (lane products) resting on
20,000 random cycles, as the check notes.

The changes since run ms-1 that reach the partition are the removal of 440
SRAM edge vias (``runs/partition_routed.rst`` section 5a), the reset budget
of 100 ps from its reset pins, and the via resistances in extraction.


5.2 Top
-------

The top's whole run had not ended when this record landed. A first whole run on
the same layout (stopped after 94 minutes, once its outcome was known) had
passed every check that had ended except two: its DRC and slack checks
failed only on the pending rows ``lcc_top:drc`` and ``lcc_top:slack``, under
which nothing failed any more (the deck found no judged marker in 640 of
the die's 3,200 windows, and slack passed all 42 items), and an earlier run
of the timing checks alone on the first build of top-r-9 had failed
``constrained`` and ``exceptions`` on the partition reset pin budget, which
now stands in the flow's mode only.

The IR drop session of VDD had ended at landing, and its log reads a worst
case of 118 mV (16.9% of 0.7 V) at the supply terminal of ``u_channel5``,
which the analysis models at one point of the block, and 14.4 mV (2.06%)
at the cells of the rows in the channel between ``u_channel0`` and
``u_channel1``, at about (221 to 231, 344) um, above the top's 2% share.
How the IR check counts a block's terminal is not known from this run, and
the VSS session had not ended, so the check's outcome is open; the channel
rows are a likely miss that no run has yet judged, and the next step is
straps of the top's grid over the channels. The rows were removed and the budget
moved before the second run; the rebuilt top equals top-r-9 (the same
synthesized netlist and the same DEF).

Of the second run, the following checks had ended at landing, all with
PASS: lock, size, structure, design, equiv, bench, rtl, coverage, crossings,
gatesim, placement, mutants, lvs, electrical, parasitics, slack, corners,
drc, grid, power, exceptions, constrained, clocks, sdc and macros (antenna,
frozen and rebuilt are not applicable). Still running were the IR drop
check (one session a rail, VDD then VSS), routing, levels and record, which
no run of the top has yet finished; their outcome, and so the top's
verdict, is open. The readings
that had ended are these:

::

    PASS  gatesim      22 of 22 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 1995 s
    PASS  lvs          7 of 7 items passed, 4073 s
    PASS  slack        42 of 42 items passed, 4387 s
    PASS  drc          3 of 3 items passed, 4659 s
            note: the deck ran on 640 of the die's 3200 windows; --seed draws others
            note: 440102 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  grid         7 of 7 items passed, 4792 s
    PASS  power        4 of 4 items passed, 5095 s
    PASS  exceptions   3 of 3 items passed, 6049 s
    PASS  constrained  19 of 19 items passed, 6049 s
    PASS  clocks       16 of 16 items passed, 6049 s
    PASS  sdc          21 of 21 items passed, 6050 s
    PASS  macros       7 of 7 items passed, 6063 s

The worst slacks in the reports are setup +8.4 ps (func, SS) and hold
+9.1 ps (FF, both modes), as ``make check-slack`` read them. Exceptions and
constrained, which had failed in an earlier run of the timing checks alone
on the partition reset pin budget, pass now that the budget stands in the
flow's mode only.

The IR drop session of VDD had ended at landing, and its log reads a worst
case of 118 mV (16.9% of 0.7 V) at the supply terminal of ``u_channel5``,
which the analysis models at one point of the block, and 14.4 mV (2.06%)
at the cells of the rows in the channel between ``u_channel0`` and
``u_channel1``, at about (221 to 231, 344) um, above the top's 2% share.
How the IR check counts a block's terminal is not known from this run, and
the VSS session had not ended, so the check's outcome is open; the channel
rows are a likely miss that no run has yet judged, and the next step is
straps of the top's grid over the channels.

6. make signoff, run ms-3
=========================

Run ms-3 is one ``make signoff`` in a fresh clone of commit 046f0b6, with
an empty build folder: both levels built from their sources to GDS at 8
threads (7 min for the partition, 20 min for the top), the whole sign-off
command on the partition and then on the top, each with ``--record``, and
then every own check. A landing run shared the machine during the first
hour of the partition's sign-off. The clone stood outside the project's
own folder, so sign-off's lock check found no locked limits to compare and
was not applicable in both runs; ``signoff lock`` passes in the project's
folder, where the landing checks run it.

The partition rebuilt byte for byte: its DEF equals that of part-r-7, and
so does its GDS now that the GDS carries no time stamps. The top's DEF
equals that of top-r-11 built in the working tree (``runs/top_routed.rst``
section 10).

6.1 Partition
-------------

``SIGNOFF PASS lcc_channel: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``, in 76 minutes. Its recorded
figures are those of run ms-2, value for value (setup +12.9 ps, hold
+8.1 ps, 127.5 mW, drop 0.89% of VDD and 0.72% of VSS).

6.2 Top
-------

``SIGNOFF PASS lcc_top: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, faults, record``, in 135 minutes. This is the first whole run of
the top to reach a verdict. The report's lines, as the run printed them,
notes shortened to those that bear on a figure:

::

    PASS  size         2 of 2 items passed, 118 s
    PASS  structure    6 of 6 items passed, 120 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  bench        15 of 15 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  rtl          6 of 6 items passed, 406 s
    PASS  crossings    9 of 9 items passed, 456 s
    PASS  gatesim      22 of 22 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 1319 s
    PASS  placement    4 of 4 items passed, 1935 s
    PASS  grid         7 of 7 items passed, 2990 s
    PASS  power        4 of 4 items passed, 3368 s
            note: each lcc_channel counts with the 127.5 mW of its own run
    PASS  macros       7 of 7 items passed, 3461 s
    PASS  lvs          7 of 7 items passed, 4199 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 5282 s
            note: the deck ran on 640 of the die's 3200 windows; --seed draws others
            note: 570198 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  parasitics   3 of 3 items passed, 5308 s
    PASS  electrical   13 of 13 items passed, 5309 s
    PASS  slack        42 of 42 items passed, 5309 s
            note: timed by the project's Liberty views as given, not flat: lcc_channel
    PASS  corners      11 of 11 items passed, 5309 s
    PASS  ir           2 of 2 items passed, 5880 s
            note: static, with ideal supplies: VDD at the 650 points of power.sources; VSS at the 540 points of power.sources
    PASS  exceptions   3 of 3 items passed, 7050 s
    PASS  constrained  19 of 19 items passed, 7050 s
    PASS  clocks       16 of 16 items passed, 7050 s
    PASS  sdc          21 of 21 items passed, 7053 s
    PASS  routing      6 of 6 items passed, 8083 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS lcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The items that carry the main figures read as follows.

::

    slack  setup/func/SS  0.002223 ns (at least 0), u_swap_detector.mean_diff[4]$_DFF_P_/QN to u_swap_detector.centered[15][12]$_DFF_P_/D
    slack  hold/func/FF   0.003385 ns (at least 0), cam_tdata[54] to pipe[1].u_cam_pipe.slice[0].data[22]$_DFF_P_/D
    slack  hold/shift/FF  0.003385 ns (at least 0), cam_tdata[54] to pipe[1].u_cam_pipe.slice[0].data[22]$_DFF_P_/D
    ir     drop/VDD       1.1773 % (at most 2), 8.24 mV at clkbuf_12_16__f_clk_core (301.158, 225.45)
    ir     drop/VSS       1.1104 % (at most 2), 7.77 mV at u_channel5 (132.624, 109.627)
    routing opens         0 of 24902 signal nets open
    routing rules         0 violations
    levels lcc_channel    build/signoff/lcc_channel/report.json says PASS

Setup is +2.2 ps (func, SS) and hold +3.4 ps (FF, both modes), as
``make check-slack`` read them on the same layout. The static drop is 1.18%
of VDD and 1.11% of VSS at 779 mW, against 16.9% at a partition's terminal
in run ms-2: the partition's supply straps now reach the analysis in
pieces and the mesh has five straps a rail in each bump pitch
(``runs/top_routed.rst`` section 10). The top's clock skew is 31 ps and its
port skew 21 ps over its own registers. The routing check, which no earlier
run had finished, ran the router's checker over the die in five strips in
about 75 minutes.

6.3 Own checks
--------------

The drop of both levels added per rail (``make check-ir-sum``):

::

    # rail  partition %  top %  sum %  limit %
    VDD          0.889  1.177  2.066      3.0  pass
    VSS          0.723  1.110  1.834      3.0  pass
    IR SUM PASS

The steps of ``make signoff`` and their outcome, as its summary gave them
(the run took 4 h 29 min):

::

    build_partition      pass    428s
    build_top            pass   1199s
    signoff_partition    pass   4575s
    signoff_top          pass   8104s
    ir_sum               pass      1s
    slack_part           pass     10s
    slack_top            pass     57s
    floorplan_part       pass      7s
    targets_part         pass     35s
    targets_top          pass     50s
    bumps_top            pass      0s
    scan_part            pass    146s
    scan_top             FAIL    193s
    verdict_path         pass     54s
    equiv_part           pass     37s
    equiv_top            pass     13s
    bench_4state         pass      2s
    flat_timing          pass   1097s
    clock_tree           pass    115s
    1 failed

So run ms-3 did not pass as a whole: the top's scan flush failed before it
simulated. Its hierarchical build stopped on a C++ file of the partition
block that the compiler read while the simulator's front end was still
writing it (``expected ')' at end of input`` at line 3,743 of a file that
had 8,199 lines when read afterwards). The same check, run again by its own
make target on the same two layouts in the working tree (whose DEFs equal
the run's), passed: ``SCAN FLUSH PASS lcc_top, 11733 shift cycles at
5.0 ns`` over all nine chains through the six partitions. The cause was
found later in the check's own call of the simulator, which let its make
verilate the partition model twice at once; the check now verilates before
it builds, and the retry that was first added is gone (scan flush record,
section 6).

Flat timing passed at both corners in both modes (setup +2.2 ps at the slow
corner, hold +3.4 ps at the fast one, ``runs/checks_flat_timing.rst``), and
the clock figures are in ``runs/checks_clock_tree.rst``.


7. Runs on the outline from the top's aspect
============================================

The outline change (``runs/outline_reshape.rst``) rebuilt both levels, and
each level was signed off on its closure build in the working tree, with
``--record``. These are runs of the sign-off command alone, not a whole
``make signoff``, which has not been run on this outline.

Run part-s-2 passed every check but gate simulation, whose gate-level
workload runs gave no verdict within 20 minutes while the top's run
top-s-1, a partition ECO run and flat timing shared the machine (a load of
up to 49 on 15 cores):

::

    FAIL  gatesim      19 of 22 items passed, 5527 s
            fail synth/test=workload: fails from ones: no verdict after 20 minutes

The same runs took 1,200 to 1,340 s of CPU in run ms-3, so both levels now
run with a patience of 3. Run top-s-1 failed an electrical item on an input
port whose buffer setup repair had removed (``runs/outline_reshape.rst``
section 5), and was stopped. Run part-s-3 was ended after 16 minutes with
the processes of another job.

Run top-s-2 on top-r-15 passed 28 checks and failed one:

::

    PASS  electrical   13 of 13 items passed, 1483 s
    PASS  slack        42 of 42 items passed, 1494 s
    PASS  ir           2 of 2 items passed, 3167 s
    PASS  drc          3 of 3 items passed, 5731 s
            note: the deck ran on 574 of the die's 2867 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail lcc_channel: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL lcc_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passes only once the partition's own run has passed on
the same GDS, and the partition's run part-s-4 was still going: it had been
started again after part-s-3 ended. ``make signoff`` had been changed to
run the two levels side by side, which would race in the same way, and it
signs off the partition first again. Its figures are setup +12.0 ps and
hold +9.9 ps (func, slow and fast), drop 0.79% of VDD and 0.78% of VSS,
and 278,690 µm² of die against the goal of 284,000. With 1.34 million
fillers in place of 2.5 million, the whole run took 97 minutes, against
135 for the old outline's top in run ms-3.

Run part-s-4 on part-r-10 gave ``SIGNOFF PASS lcc_channel: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, in 75
minutes, with the top's DRC and its own checks sharing the machine. Its
figures are setup +8.0 ps and hold +9.6 ps, 127.0 mW, a drop of 0.76% of
VDD and 0.73% of VSS, and 38,168 µm² of die against the goal of 38,600. The
lock check applied (``PASS  lock  2 of 2 items passed``).

Once part-s-4 had passed, the top's levels check was run alone on the same
layouts, with its own output folder:

::

    PASS  levels       1 of 1 items passed, 42 s
    SIGNOFF PARTIAL lcc_top (not signed off): 1 passed; not run: lock, design, bench, ...

The own checks of ``make signoff`` were run on the same layouts by their
make targets, apart from the sign-off runs, and all passed:

::

    ir_sum (make check-ir-sum)  VDD 0.755 + 0.792 = 1.548%, VSS 0.727 + 0.781 = 1.508%, limit 3%
    floorplan_part              pass
    targets_part, targets_top   pass (top edge strips 10.8 um against 11.664 um channels)
    bumps_top                   pass
    slack_part, slack_top       pass
    verdict_path                pass
    equiv_part, equiv_top       pass
    scan_part, scan_top         pass (the top's hierarchical build verilated once)
    bench_4state                pass
    flat_timing                 pass (runs/checks_flat_timing.rst)
    clock_tree                  reported (runs/checks_clock_tree.rst)

These were not a whole ``make signoff`` from a clean clone. That run,
ms-4, follows in section 8.

8. make signoff, run ms-4
=========================

Run ms-4 is ``make signoff`` at commit c7e67e8, in a clean clone beside
the project checkout, so that the lock check applied, with 8 threads. It
rebuilt both levels from their sources, and the builds equal part-r-10 and
top-r-15 (the same stage keys, and byte-identical final DEFs).
Every step passed, in 173 minutes:

::

    build_partition      pass    461s
    build_top            pass    403s
    signoff_partition    pass   2944s
    signoff_top          pass   4922s
    ir_sum               pass      0s
    slack_part           pass     53s
    slack_top            pass     36s
    floorplan_part       pass      8s
    targets_part         pass     36s
    targets_top          pass     29s
    bumps_top            pass      0s
    scan_part            pass    119s
    scan_top             pass    241s
    verdict_path         pass     28s
    equiv_part           pass     33s
    equiv_top            pass      9s
    bench_4state         pass      1s
    flat_timing          pass    917s
    clock_tree           pass    112s
    0 failed

The two sign-off runs ended as follows:

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS lcc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  ir           2 of 2 items passed, 2693 s
    SIGNOFF PASS lcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of both runs are given in the following table. The
partition's equal those of part-s-4.

============================== ===================== =====================
Figure                         lcc_channel           lcc_top
============================== ===================== =====================
Setup, func, slow              +8.0 ps               +12.0 ps
Hold, func, fast               +9.6 ps               +9.9 ps
Power, typical, workload       127.0 mW              777.4 mW (762.1 mW
                                                     in the partitions)
Static drop, VDD and VSS       0.755%, 0.727%        1.240%, 1.874%
Die area                       38,168 µm²            278,690 µm²
Placed cells                   72,862                21,921
Mutants killed                 90%                   93.3%
Deck DRC                       0 (80 windows)        0 (574 of 2,867)
============================== ===================== =====================

The top's drop is well above the 0.79% and 0.78% of run top-s-2. There the
levels check had found no passed run of the partition, and the top's power
counted its own 15.3 mW alone. In ms-4 each partition counts with its own
run's 127.0 mW, and the worst drop is 13.1 mV of VSS at
``clkbuf_0_clk_core`` (395.6, 0.5 µm), near the south edge, against the
top's share of 2%. The drop sum (``make check-ir-sum``) is 1.996% of VDD
and 2.602% of VSS, against 3% per rail. Flat timing read setup +8.05 ps at
the slow corner and hold +9.57 ps at the fast corner in ``func``, as on the
closure builds. ``runs/signoff.csv`` holds the recorded figures of ms-4.

The databases of ms-4 are the starting point of the variance floor ECO,
and commit c7e67e8 is the pre-ECO baseline. ``make signoff`` has since
moved on to build and sign off the ECO, so the baseline run is repeated by
checking out that commit.

9. Sign-off runs of the ECO
===========================

The ECO's configurations (``signoff/lcc_channel_eco.toml`` and
``signoff/lcc_top_eco.toml``) include the same locked limits as the
frozen ones. They were run with ``--record`` in the working tree, the
partition's with 7 cores and the top's with 8, side by side.

Run eco-s-1 on eco-r-8 was stopped once two checks had failed:

::

    FAIL  parasitics   0 of 3 items passed, 518 s
            fail SS: 33 of 76901 loaded nets have no or partial parasitics (unrouted or open?): _020360_, ...
    FAIL  electrical   11 of 13 items passed, 518 s
            fail slew/func/SS: 36 pins over; worst u_ring_node.status_bundle[248]$_DFFE_PP_/D 0.3745 ns (at most 0.32), ...

Run eco-s-2 on eco-r-9 passed both, and every check that ended before it
was stopped, equivalence with the ECO's synthesis netlist among them, but
failed the clock slew of the new registers:

::

    PASS  equiv        6 of 6 items passed, 712 s
    FAIL  clocks       14 of 16 items passed, 3942 s
            fail slew/func/TT: 134.52 ps (at most 60), u_score_unit.floor_held[0]$_DFF_P_/CLK; 26 of 15165 pins over

The causes and fixes of both are in ``runs/eco_partition.rst`` section 2.
A first run of the top's configuration stopped at once on its frozen
table:

::

    ERROR frozen       0 of 1 items passed, 49 s
            error run: frozen.start is the final layout itself

The ECO leaves the top's layout unchanged, and the layout tool's database
is of a schema that the check's own reader refuses, so no start but the
final DEF exists. A DEF start in another folder (the ECO top stage's copy
against the pre-ECO top's file) was refused the same way, since the two
files are equal. The top's configuration now takes the netlist written
from the pre-ECO top's database as its start, which the command allows for
ports, netlist, logic and clock tree. A run of that check alone
(``--only frozen``) passed:

::

    PASS  frozen       4 of 4 items passed, 191 s

Outline, pins, placement and layers have no frozen check at the top, which
leaves that part of the ask unmet. The partition's frozen check covers what
the ECO changed, and the top's DEF is the frozen top's own file.

Run eco-s-3 on eco-r-13 gave ``SIGNOFF PASS lcc_channel_eco: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record`` in 94 minutes,
beside the top's run. The frozen check passed with its nine exceptions,
equivalence passed against the ECO's synthesis netlist, and the figures are
setup +8.0 ps and hold +8.7 ps (func, slow and fast), 127.1 mW, a drop of
0.755% of VDD and 0.727% of VSS, 73,000 placed cells and 60,591
synthesized, and a clock slew of 45.0 ps at the typical corner. The lock
check applied. ``runs/signoff.csv`` holds its recorded figures.

::

    PASS  frozen       10 of 10 items passed
    PASS  clocks       16 of 16 items passed, 1874 s
    PASS  drc          3 of 3 items passed, 4941 s
    PASS  gatesim      24 of 24 items passed, 5122 s
    PASS  mutants      2 of 2 items passed, 5635 s

Run eco-s-4, the top with the views of eco-r-13, had passed lock, size,
structure, design, equivalence and crossings when the work landed, and was
stopped with it, so the ECO's top has no sign-off verdict and no recorded
figures yet. The own re-timing gives +11.66 ps setup and +9.88 ps hold, and
flat timing across the ECO levels passed (setup +8.05 ps, hold +8.70 ps).


Run eco-s-5 records the figures of the top's ECO configuration. It is
``signoff run signoff/lcc_top_eco.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals``,
the checks that give the 18 recorded figures, on the layout of eco-s-4,
started at commit f2c01f4 (the configuration then read the pre-ECO top's
DEF, which the ECO stage's copy equals byte for byte). All nine passed in 30 minutes, and the figures went to
``runs/signoff.csv``:

::

    PASS  power        4 of 4 items passed, 708 s
            note: each lcc_channel counts with the 127.1 mW of its own run
    PASS  slack        42 of 42 items passed, 894 s
    PASS  routing      6 of 6 items passed, 1789 s
    figures: ... power_mw=777.82 period_ns=0.709 setup_slack_ns=0.012026
             hold_slack_ns=0.00987 timed_endpoints=28386 exceptions=8 ...
    SIGNOFF PARTIAL lcc_top_eco (not signed off): 9 passed; not applicable:
             record; not run: lock, design, ...

Its slack equals the pre-ECO top's (+12.0 ps setup, +9.9 ps hold): the
worst ends of the top are not on the partition's changed arcs. Power is
777.8 mW against 777.4 mW before the ECO, from the ECO partition's 127.1 mW.
It is not a sign-off run; the whole run of this configuration is the
release run.

10. Release 1.0, run rel-1
==========================

Run rel-1 is ``make signoff RELEASE=1`` at commit fde140d, with 8 threads
for the builds, in a clean clone beside the project checkout, so that the
lock check applied. It rebuilt both levels from their sources, made the
variance floor ECO on the routed partition and re-timed the top with it,
and ran the whole sign-off command with ``--release`` on the ECO
configurations of both levels, and every own check. Its final DEFs of the
partition and the top before the ECO, of the ECO partition, and its GDS of
both ECO levels and the ECO partition's Liberty views are byte-identical to
those of part-r-10, top-r-15 and eco-r-13 that ms-4, eco-s-3 and eco-s-5
judged. Every step passed, in 112.5 minutes; the partition's sign-off ran
beside the top's build and the own checks:

::

    build_partition      pass    431s
    build_eco            pass    297s
    build_top            pass    468s
    build_eco_top        pass    225s
    handoff_views        pass     10s
    eco_count            pass     13s
    eco_equiv            pass    304s
    eco_slack_part       pass     19s
    eco_slack_top        pass      4s
    eco_scan_part        pass    161s
    signoff_partition    pass   2924s
    eco_flat_timing      pass   2193s
    slack_part           pass     52s
    slack_top            pass      6s
    floorplan_part       pass      5s
    targets_part         pass     27s
    targets_top          pass     25s
    bumps_top            pass      0s
    scan_part            pass    112s
    scan_top             pass    273s
    verdict_path         pass     33s
    equiv_part           pass     30s
    equiv_top            pass      9s
    bench_4state         pass      2s
    flat_timing          pass   1067s
    clock_tree           pass    128s
    signoff_top          pass   3100s
    eco_ir_sum           pass      1s
    0 failed

The two sign-off runs ended as follows:

::

    PASS  frozen       10 of 10 items passed, 450 s
            note: placement: frozen.except allows 9 changes
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lcc_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 229 s
    PASS  ir           2 of 2 items passed, 1737 s
    PASS  drc          3 of 3 items passed, 3085 s
            note: the deck ran on 574 of the die's 2867 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lcc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both runs applied the release bars, with nothing open: ``signoff/pending``
is empty. The record check compared each run's figures with the rows of
eco-s-3 and eco-s-5 in ``runs/signoff.csv``, all within 2%. The figures are
given in the following table.

============================== ===================== =====================
Figure                         lcc_channel_eco       lcc_top_eco
============================== ===================== =====================
Setup, func, slow              +8.0 ps               +12.0 ps
Hold, func, fast               +8.7 ps               +9.9 ps
Power, typical, workload       127.1 mW              777.8 mW (762.5 mW
                                                     in the partitions)
Static drop, VDD and VSS       0.755%, 0.727%        1.241%, 1.875%
Drop sum, VDD and VSS          1.996%, 2.602%        (limit 3%, both levels)
Deck DRC                       0 (80 of 399 windows) 0 (574 of 2,867)
Frozen: added, removed, sized  144, 6, 28            0, 0, 0
                               (moved: 3)            (moved: not given)
Clock skew; clock slew         41.7 ps; 45.0 ps      28.9 ps; 34.1 ps
Placed cells                   73,000                21,921
============================== ===================== =====================

The own checks of the ECO build read: 181 instances changed, 0.242% of the
frozen partition's (limit 1%); the ECO's equivalence proof passed in both
steps; the ECO partition's routed slack and the top re-timed with its
views pass at both corners; the ECO partition's scan chains flush (2,042
shift cycles); and flat timing across the ECO levels passes in both modes
at both corners, setup +8.05 ps (func, slow) and hold +8.70 ps (func,
fast). Flat timing of the levels before the ECO reads setup +8.05 ps and
hold +9.57 ps, as in ms-4.

``make eco-top-unchanged``, the comparison of the ECO top's layout with the
frozen top's that commit 7b1ff51 added to ``make signoff``, was not a step
of rel-1. It was run afterwards on rel-1's own build folder, with the
script of commit 7b1ff51, and passed every item (die area and rows, pins,
six ``lcc_channel`` places, 1,379,915 components, and the wiring of M1 to
M9).

11. Mutant survivors of the release draw
========================================

The partition's draw in rel-1 (ECO RTL, tested through the top's bench)
caught 90% of all mutants and 80% of the control mutants, over the bars of
85% and 70%, and left seven survivors. Each was taken up after rel-1, by
applying the mutation by hand to a copy of the ECO RTL and running the
bench, with the outcome given in the following table.

======== ======================================== =========================================
Survivor Mutation                                 Outcome
======== ======================================== =========================================
97       ``search_ctrl`` ``burst_active`` held    Killed by commit 727167d: case
         at 1 in its clearing branch              ``r8_reset`` resets the core again and
                                                  sends an inverted view on channel 0
                                                  alone. The mutant raises the swap alarm
                                                  (``alarm_swap`` 000001), the RTL does not.
98       Camera decimator bin 30's odd-line       Killed by commit 9cd1fc2: case
         gate enable held at 1                    ``r4_swap_pan`` pans channel 2 by 6
                                                  columns from a camera of 64 lines. The
                                                  mutant scores ``q_win`` 0xF8 for 0xFF.
101      ``lane_reduce`` ``hyp_done`` inverted    Equivalent: ``hyp_dx`` loads 4 cycles
         as the load condition of ``sum_dx``      ahead of ``hyp_done`` and holds for at
                                                  least 72 reads, and the score unit reads
                                                  ``sum_dx`` only at ``sum_valid``.
28, 29   Camera signature block closes forced     Equivalent: an extra close writes a
         at odd columns 19, 31 and 43, and at     partial sum into the working signature,
         row 21                                   and every block is written again with
                                                  its final sum before the signature
                                                  latches at row 31.
30       Display decimator start phase 27 in      Equivalent: the phase is set again at
         place of 31                              each line end, so only line 0 of a
                                                  32-line display differs, and search,
                                                  signatures and region sums read rows 4
                                                  to 27 only.
93       ``score_unit`` small multiplicand        Equivalent: the operands hold while the
         loaded on every edge                     multiplier is busy (the RTL asserts that
                                                  no hypothesis or start arrives then).
======== ======================================== =========================================

For 28 to 30, 93 and 101, every run of the ECO bench was also repeated with
the hand mutant, printing every report beat, output change and ring
read-back frame, and each matched the RTL exactly. These are arguments and
a bench comparison, not proofs. The two added steps lengthen ``r4_swap_pan``
and ``r8_reset`` by about 4 µs of simulated time each, and the bench's
figures are unchanged (``signoff run --only bench`` on both ECO
configurations at commit 25655ba).

The top's draw in rel-1 caught 93.3% of all mutants and 90% of the control
mutants and left four survivors, taken up in the same way. For 1 and 8 all
13 runs of the ECO bench were repeated with the hand mutant while every
change of every top-level output was logged, and the logs equalled the
RTL's. That comparison was seen to differ for 92 and 102 once their new
steps were in.

======== ======================================== =========================================
Survivor Mutation                                 Outcome
======== ======================================== =========================================
1        Channel 5 search control: ``disp_last``  Equivalent at the ports:
         held at 1 in the logic of                ``signature_index`` fills only bits 23
         ``signature_index``                      to 16 of the signature burst's header,
                                                  which the channel monitor reads for its
                                                  type and flip bits alone. It reaches no
                                                  port but the scan chain.
8        Monitor 1: ``result_latency`` loaded on  Equivalent: ``latency_over`` is read at
         every result beat, not beat 3 alone      the burst's end from a value registered
                                                  at beat 4, when ``result_latency`` still
                                                  holds the beat 3 word, and every burst
                                                  loads it again at beat 3.
92       Monitor 3: ``result_header`` held at 1   Killed by commit c820178: case
         as the condition of                      ``r2_static_flip`` gives channel 3 a late
         ``result_delay_det``                     display of a moving scene, then three
                                                  prompt displays of a still scene. The
                                                  mutant drops the latency alarm
                                                  (``alarm_latency`` 010001 for 011001).
102      Channel 4 display decimator:             Killed by commit 0bb5d1d: case
         ``block_even_column == column`` held at  ``r4_swap_pan`` shows channel 5's
         1 in block 1                             camera, different only in block column
                                                  1, on channel 4. The mutant hides the
                                                  swap (``alarm_swap`` 000011 for 010011).
======== ======================================== =========================================

The kill of 92 depends on timing: the mutant takes the delay flag from one
bit of a timestamp word, so it differs only in searches where that bit
differs from the real flag, and the still display is repeated three times
for that reason (the kill comes at the second). A later change of the
bench's timing could line the three up again. The new steps lengthen
``r2_static_flip`` from about 17 to 38 µs and ``r4_swap_pan`` by about
4 µs of simulated time.

The four added steps came after rel-1 and the last two after the start of
rel-2 (section 12), so no sign-off draw has yet run with all of them. With
all four, ``signoff run --only bench`` on the top's ECO configuration at
commit 0bb5d1d passed with the recorded figures unchanged.

12. make signoff, run rel-2
===========================

Run rel-2 is ``make signoff RELEASE=1`` at commit 25655ba, again from a
clean clone beside the project checkout, with 8 threads for the builds. It
adds to rel-1 the step ``eco_top_same`` (``make eco-top-unchanged``) and
the added steps of ``r8_reset`` and ``r4_swap_pan`` that kill partition
survivors 97 and 98. A landing check ran beside it for its first 45
minutes and a second one from then on, which made it slower than rel-1.
Its final DEFs and GDS equal rel-1's. Every step passed, in 138 minutes, and
both ECO levels gave SIGNOFF PASS under the release bars with nothing open:

::

    PASS  frozen       4 of 4 items passed, 277 s
    PASS  drc          3 of 3 items passed, 3737 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lcc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal rel-1's (section 10), and ``make eco-ir-sum`` again reads
1.996% of VDD and 2.602% of VSS. The steps of the run were the following.

::

    build_partition      pass    525s
    build_eco            pass    404s
    build_top            pass    494s
    build_eco_top        pass    215s
    handoff_views        pass      8s
    eco_count            pass     15s
    eco_equiv            pass    384s
    eco_slack_part       pass     15s
    eco_slack_top        pass      3s
    eco_top_same         pass     23s
    eco_scan_part        pass    194s
    signoff_partition    pass   3615s
    eco_flat_timing      pass   2413s
    slack_part           pass    108s
    slack_top            pass     17s
    floorplan_part       pass     11s
    targets_part         pass     54s
    targets_top          pass     53s
    bumps_top            pass      1s
    scan_part            pass    189s
    scan_top             pass    374s
    verdict_path         pass     40s
    equiv_part           pass     35s
    equiv_top            pass     10s
    bench_4state         pass      2s
    flat_timing          pass   1133s
    clock_tree           pass    158s
    signoff_top          pass   3756s
    eco_ir_sum           pass      1s
    0 failed

The partition's sign-off ended as below. Its draw now caught 90% of all mutants and 90% of the control
mutants (80% in rel-1), with survivors 28, 29, 30, 93 and 101 left, the
five argued equivalent in section 11. The two steps that kill top
survivors 92 and 102 came after 25655ba, so rel-2's top draw ran without
them.

::

    PASS  frozen       10 of 10 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 3001 s
    PASS  gatesim      24 of 24 items passed, 3600 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lcc_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
