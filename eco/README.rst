.. ----------------------------------------------------------------------------
.. README.rst  Sources of the variance floor ECO
.. ----------------------------------------------------------------------------

============================
Cowes-LCC variance floor ECO
============================

1. Sources
==========

The variance floor (Cowes-LCC specification, section 10) reaches the signed-off
design as patches against the frozen sources, which stay as they are. The
files of this folder are listed in the following table.

===================== =========================================================
File                  Content
===================== =========================================================
``rtl.patch``         The RTL change, a unified diff against ``rtl/``
                      (``a/rtl/...``, ``b/rtl/...``)
``tb.patch``          The testbench change, the two variance floor runs
``eco.mk``            ``make eco-src`` and the layout ECO targets
``bench.mk``          ``make eco-bench``, the bench on the patched copy
``cone_patch.py``     The gate patch from the frozen to the patched netlist
``partition.tcl``     The patch stage on the routed frozen database
``lcc_channel.sdc``   The partition's constraints with the floor's paths
``lcc_channel.json``  The design description of the ECO for sign-off
``count_changes.py``  The instance count against the frozen layout
``gated_enables.py``  The netlist copies of the register-by-register proof
===================== =========================================================

2. Patched copy
===============

``make eco-src`` unpacks the committed tree (``git archive HEAD``) into
``build/eco/src`` and applies ``rtl.patch``, then a testbench patch
``tb.patch`` where one is present, each with ``patch -p1 --fuzz=0``. A
rejected hunk, or one that applies only at an offset, fails the target and
leaves no copy. The copy is rebuilt when the tree id of ``HEAD`` or the
content of a patch changes. Make exports its folder as ``ECO_SRC``, so
that the patched design is simulated with ``make -C $ECO_SRC bench``.

The patches are read from the working copy, so an edited patch can be tried
on the committed tree before it is committed itself.

3. Editing the RTL patch
========================

The patch is written against the frozen ``rtl/`` by editing a copy of it
and comparing the two trees with ``diff -ru``, with the file dates taken off
the ``---`` and ``+++`` lines. Registers of the frozen design keep their
names, because the layout ECO pairs the registers of both netlists by name.
No port of ``lcc_channel`` may change.

4. Layout ECO
=============

The ECO is a stage on the routed frozen partition (``build/flow/lcc_channel``),
whose RTL, scripts and constraints stay as they are, so that make still
rebuilds that database. Its products lie in ``build/eco/lcc_channel``. Each
step is keyed on the content of its inputs, as the flow's stages are. The
targets are listed in the following table. They run with ``ECO_THREADS``
threads (4 by default).

===================== =========================================================
Target                Result
===================== =========================================================
``eco-synth``         Synthesis of the patched RTL in the copy, by the copy's
                      own make
``eco-partition``     The gate patch, the patch stage, the flow's routed
                      repair and its fill stage, up to ``final.odb``,
                      ``final.def`` and ``final.v``
``eco-handoff``       LEF, netlist, SPEF, SDC and the Liberty view of each
                      corner, one corner a session
``eco-gds``           GDS of the ECO build
``eco-count``         Instances added, removed and changed against the frozen
                      layout, which fails above 1%
``eco-slack``         Routed slack of every path group of both layouts, at the
                      slow and the fast corner
``eco-equiv``         Equivalence of the ECO netlist with the patched RTL
===================== =========================================================

4.1 Gate patch
--------------

The patched RTL is synthesized in full, and the two netlists are simulated
from the same random values of every port, register and macro output, with
the test inputs low. Registers pair by name, while gates and nets do not. A
register input whose value differs gets the fan-in cone of its new netlist,
down to the nets that have an equal in the frozen netlist, and the frozen
gates that are then left without a load are removed. Registers behind a
clock gate can differ while the gate is closed, because the two syntheses
treat that free data differently. Such an input is never loaded there, so it
keeps its frozen logic. Two nets are taken as equal when they agree in every
one of 65,536 patterns. The proof in section 4.4 is the check of that
choice.

4.2 Patch stage
---------------

``partition.tcl`` reads the frozen ``final.odb``, takes out the fill, and
applies the patch with database commands. Each new cell starts at the mean
of the placed pins on its nets. Every other cell is ``LOCKED`` during
detailed placement and ``PLACED`` again after it, so only the new cells
move. The wires of every net whose pins changed are destroyed, and global
routing, then detailed routing, run incrementally. The stage writes
``route.odb`` in the ECO folder, so that the flow's own extraction, port
readings, routed repair (``flow/eco.tcl``), fill and checks
(``flow/final.tcl``), views and GDS scripts finish the ECO build unchanged.
The outline, pins and macros do not move.

4.3 Timing of the floor
-----------------------

The floor compare reads the winner's varx through the quantization select,
which changes on the edge that enters the score unit's done state. The
result registers load two edges later, one cycle after ``done`` rises, and
``SNAP_SPARE0`` is fixed from the start of the search. ``lcc_channel.sdc``
therefore reads the frozen constraints and gives the paths from the select,
the winner flag, the stored varx of both flips and ``SNAP_SPARE0`` to
``result_match``, ``result_live`` and ``result_mirror`` two core cycles,
with hold at the launch edge. As a single-cycle path the compare missed
setup by 345 ps after repair. Every ECO view and the ECO sign-off read this
file.

4.4 Equivalence
---------------

The ECO netlist keeps the frozen synthesis's gates, which the hints of the
patched synthesis do not describe, so ``eco-equiv`` proves it in two steps.
The patched RTL is proved against its own synthesis by the copy's
equivalence target. That synthesis is then proved against the ECO netlist
register by register. For that step both netlists are copied with every
register behind a clock gate loading its own output while the gate is
closed (``gated_enables.py``), which a gated register does in any case. The
tool and its commands are named in the tools folder (``eco_equiv.mk``).
