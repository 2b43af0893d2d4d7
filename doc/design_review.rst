.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

==========================
Cowes-LCC design review
==========================

1. Review of the plan
=====================

Before design work the plan was reviewed by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only faults that they could show. No
requirement was eased. Each row gives the failing case, its severity, the fix
now specified, and the test or run that covers it. In the fixes, "interface"
is the Cowes-LCC interface and "specification" the Cowes-LCC specification,
each followed by a section number. Runs are those of the testbench, and cases
are the generated cases that they play.

The findings of that review are given in the following table.

==== ===================================== ======== ================================ ========================
ID   Failing case                          Severity Fix                              Covered by
==== ===================================== ======== ================================ ========================
R1   Luma and gradient were pooled under   high     Luma and gradient are centered   Run ``scores`` (case
     one mean over 2,304 samples. Their             separately (interface 3.5,       ``r1_scores``), and the
     means differ tenfold, so an unrelated          specification 3.3). A flat       model against the RTL
     camera scored NCC 0.69 to 0.78 and a           region gives varx = 0.           in every case
     fog scene 0.995, and a flat camera
     had a larger varx than a textured
     night scene.

R2   One runner-up "at another delay or    high     Best and runner-up at another    Run ``delays`` (case
     flip" measured neither margin. A               delay are kept for each flip.    ``r2_static_flip``)
     parked truck ties all seven delays,            The mirror margin compares the
     so a certain mirroring was called              two flips, the delay margin
     unsure, and noise moved the delay by           stays within the winning flip,
     up to six frames.                              and an undetermined delay holds
                                                    live and latency (interface 3.5,
                                                    3.6).

R3   A camera frame that started during a  high     Delays are searched from 6       Run ``delays`` (case
     search found its slot holding delay 6          down, each slot is released      ``r3_overlap``), and an
     and was dropped. A camera locked with          when its delay is done, and a    RTL assertion that no
     its frame start inside the search              frame is bound at its first row  slot is written while
     window lost every frame, and latency           write (interface 3.4).           the search still has to
     grew without bound on a working                                                 read it
     channel.

R4   Swap and latency flags followed a     high     Signatures are sent when the     Runs ``swap`` (swapped
     10-beat report and a shared swap               display thumbnail completes,     pair) and ``workload``
     detector, 17 to 19 cycles after the            results precede the verdict, and (six bursts together),
     verdict register, against a 5-cycle            the verdict register loads 8     with flags checked
     verdict path, or they were a frame             cycles after the last beat       against the verdicts
     old.                                           (interface 3.10, 4).             they come with

R5   The score unit's multiplier rate was  medium   One hypothesis every 72 cycles,  ``FIGURE search_cycles``
     not set. At one bit a cycle a                  at least 4 bits a cycle          of run ``workload``
     hypothesis needs over 220 cycles, and          (specification 4).               against the goals, and
     the search passes the 470,000 cycles                                            an RTL assertion that
     of blanking at any lane count.                                                  the lanes are never
                                                                                     held back

R6   A reset of one domain alone left the  high     Each side forces one transfer    Runs ``reset_domains``
     two copies of the configuration                after its own reset (interface   (each reset alone after
     different. Both toggles reset to 0,            5.2).                            even and odd write
     and the outcome depended on the                                                 counts, in mid-traffic)
     parity of earlier writes.                                                       and ``reset_sweep``
                                                                                     (each transfer cycle)

R7   A black display made num and          high     q = 0 whenever num <= 0, and a   Run ``scores`` (cases
     varx*vary 0 for every hypothesis, and          missing runner-up scores 0       ``r7_black``,
     successive approximation on 0 >= 0             (interface 3.5, 3.6).            ``r1_scores`` and
     gave q = 255, a match for a dead                                                ``single_delay``)
     display.

R8   Slots had no valid bit. The first     medium   A valid bit for each slot,       Four-state simulation
     search after power-up, scan or a core          cleared by the core reset, and   after reset, run
     reset read unwritten or stale slots,           invalid slots are skipped        ``reset_search`` (case
     with unknown verdicts in four-state            (interface 3.4, 3.5).            ``r8_reset``)
     simulation or a stale frame with a
     meaningless latency.

R9   Binning had no end. A frame taller    medium   Bins saturate, excess pixels and Run ``framing`` (case
     than programmed, or a lost ``tuser``           lines are discarded, an early    ``r9_framing``)
     or ``tlast``, wrote into the next              ``tuser`` restarts the frame,
     slot while a search had it frozen.             and each event is counted
                                                    (interface 3.2).

R10  Fixed-block signatures moved with a   medium   Signatures are mean-removed, and Run ``swap`` (case
     normal pan (dx of 8 is two thirds of           a swap is raised only when the   ``r4_swap_pan``)
     a block), so a neighbouring camera             own match fails (interface 3.8).
     could look nearer than the own one
     and raise a false swap. Limited-range
     luma biased every block.

R11  The feeder budget gave 60 ps to       low      Budget restated with about 95 ps Feeder paths at SS in
     setup, uncertainty and variation               left (specification 7.1).        the runs/ record of the
     against 83 ps, and 100 ps to wire                                               first placed partition
     against about 115 ps for 195 µm.

R12  The keep-out was to be crossed on M6  low      Restated as M6 alone, with 338   Congestion over the
     and M7, but M7 is vertical, so                 wires against 703 tracks         keep-out in the runs/
     east-west wires can use M6 alone.              (specification 6.2).             record of the first
                                                                                     global route of the top

R13  The power plan gave no total power    low      Power estimate and bump model    Sign-off IR check at
     and no bump model, so the 2.0% top             stated (specification 8).        both levels with the
     share could not be checked.                                                     stated sources
==== ===================================== ======== ================================ ========================

2. Second review
================

A second review found four more faults, given in the following table. Their
fixes are specified in the interface.

==== ===================================== ======== ================================ ========================
ID   Failing case                          Severity Fix                              Covered by
==== ===================================== ======== ================================ ========================
S1   The adaptive threshold learned from   high     Only results with match, mirror  Run ``monitor`` (case
     every result. A view that kept                 and live all set update the      ``wrong_view``)
     failing pulled its own threshold               average (interface 3.8).
     down until it passed.

S2   A stopped camera or readback stream   high     Two stream timers for each       Run ``framing`` (case
     started no search, and the last good           channel. At ``STALE_LIMIT``      ``r9_framing``,
     verdict stood. The 32-bit timebase             match and live are forced low    channels 4 and 5)
     wraps every 3.05 s, so timestamps              and ``alarm_latency`` high
     alone could not show the stop.                 (interface 3.9).

S3   Unequal bins with one reciprocal made high     Per-bin reciprocals, selected by Run ``framing`` (case
     blank images correlate. At 1,080               row and column length            ``uniform_lines``)
     lines the bins hold 34 or 33 lines,            (interface 3.1).
     a uniform 200 became about 201 and
     195 (variance 6.75), and two blank
     images scored q = 255.

S4   The asynchronous reset assertion      high     ``reset_sync`` ends in two plain Runs ``reset_random``
     reached registers with synchronous             flip-flops that drive every      (minimum length from a
     reset on different edges, and the              synchronous reset of the domain  random start state) and
     core could load a half-reset bundle            (interface 1).                   ``reset_sweep``, and the
     and run with a mixed configuration.                                             sign-off crossings check
==== ===================================== ======== ================================ ========================

3. Review of the outline change
===============================

The outline was reviewed again when the die-area goals were set, with the
partition sized from the top's aspect (specification 6.1 to 6.3). The
findings are given in the following table.

==== ===================================== ======== ================================ ========================
ID   Failing case                          Severity Fix                              Covered by
==== ===================================== ======== ================================ ========================
O1   The partition's goal (38,600 µm²)     medium   The top's goal is checked        Runs part-r-10 and
     and the top's (284,000 µm²) were               against six partitions at their  top-r-15, with the die
     derived apart, so a partition that             full goal: 6 x 38,600 µm² and    area checks of both
     grew within its own goal could                 the 49,700 µm² of spine,         levels and sign-off's
     leave the top no room.                         channels and strips give         die_area_um2 goals
                                                    281,300 µm², under 284,000. The
                                                    built partition uses 38,168 µm².

O2   Spreading the ring columns over the   low      Both arrangements were placed    Runs part-r-8 and
     wider outline takes the spare width            and routed. The spread columns   part-r-9 (specification
     as pin channels, about 950 µm² that            lost 16 ps of placed feeder      6.3)
     packed columns would leave to the              slack but gained it back once
     feeder's logic.                                the clock tree was built, and
                                                    are kept.

O3   The feeder budget predated the build. medium   The budget is derived again      Run part-r-10 (feeder
     It gave 115 ps to repeated wire and            from the routed path: 373 ps     path, specification 7.1)
     175 ps to select logic, where the              of select logic, 14 ps of wire,
     built path spends 14 ps on wire and            35 ps left.
     373 ps on six stages of select.
==== ===================================== ======== ================================ ========================
