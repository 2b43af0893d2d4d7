.. ----------------------------------------------------------------------------
.. README.rst  Sources of the variance floor ECO
.. ----------------------------------------------------------------------------

============================
Cowes-LCC variance floor ECO
============================

The variance floor ECO built release 1.0 (commit 25655ba) on the routed
partition of the design as frozen before it. Its RTL and bench patches are
part of ``rtl/`` and ``tb/`` since commit 07568d6, and later layouts are
built from that RTL by the flow. The scripts, make include and sign-off
configurations of this folder are kept as they ran and are not part of the
build or CI. They run at commit e41474e, where ``eco/eco.mk`` was included
by the Makefile and the configurations stood in ``signoff/``.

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
``synth_patch.py``    The gate patch applied to the frozen synthesis netlist
``design_json.py``    Writes ``lcc_channel.json`` and ``lcc_top.json``
``lcc_top.json``      The top's design description of the ECO for sign-off
``top.tcl``           The top's timing with the ECO partition's views
``top_gds.tcl``       The top's GDS with the ECO partition
``lcc_channel.json``  The partition's design description of the ECO for
                      sign-off
``count_changes.py``  The instance count against the frozen layout
``gated_enables.py``  The netlist copies of the register-by-register proof
===================== =========================================================

2. Patched copy
===============

``make eco-src`` unpacks the committed tree (``git archive HEAD``) into
``build/eco/src`` and applies ``rtl.patch``, then a testbench patch
``tb.patch`` where one is present, each with ``patch -p1 --fuzz=0``. A
rejected hunk, or one that applies only at an offset, fails the target and
leaves no copy. The copy is made again when a committed source folder (the
RTL, bench, cases, model, flow, constraints, scripts, tools and design
descriptions) or a patch changes in content. The standing copy is then
brought to the new one file by file by content, so that a file that did
not change is never rewritten under a sign-off run that reads it. Make exports its folder as ``ECO_SRC``, so that the
patched design is simulated with ``make -C $ECO_SRC bench``.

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
``eco-synth-netlist`` The frozen synthesis netlist with the gate patch, the
                      synthesis netlist of the ECO (section 4.5)
``eco-top``           The top re-timed with the ECO partition's views, and its
                      GDS with the ECO partition (section 4.6)
``eco-top-slack``     The top's slack against the ECO views, one corner a
                      session
``eco-top-unchanged`` The ECO top's outline, pins, macros, components and
                      wiring against the frozen top's (section 4.6)
``eco-flat-timing``   Flat timing of the ECO partition under the top
``eco-ir-sum``        The drops of both ECO sign-off runs, added per rail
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
one of 65,536 patterns, the one nearest its sources when several are equal,
then the one with fewer loads, then the first name, so that the patch
repeats exactly. The proof in section 4.4 is the check of that choice.

A register of the patched netlist that the frozen one lacks keeps its name,
so that registers still pair by name. Its clock pin joins the frozen net at
the clock pin of a register that shares its clock in the patched netlist,
the one with the longest common name, which is a leaf of the built tree.

4.2 Patch stage
---------------

``partition.tcl`` reads the frozen ``final.odb``, takes out the fill, and
applies the patch with database commands. Each new cell starts at the mean
of the placed pins on its nets. A new register is placed by its data
inputs alone, once their drivers are placed, because its output path has a
whole cycle and its input cone does not. Every other cell is ``LOCKED`` during
detailed placement and ``PLACED`` again after it, so only the new cells
move. The wires of every net whose pins changed are destroyed, and global
routing, then detailed routing, run incrementally. The stage writes
``route.odb`` in the ECO folder, so that the flow's own extraction, port
readings, routed repair (``flow/eco.tcl``), fill and checks
(``flow/final.tcl``), views and GDS scripts finish the ECO build unchanged.
The outline, pins and macros do not move.

4.3 Timing of the floor
-----------------------

From the edge that enters the score unit's done state until the next
search, the winner flag and the best varx of both flips hold. ``done``
rises on the next edge, and the result registers load on the edge after
that. Each flip's varx is compared with the floor, the winner flag picks
one of the two results, and the register ``region_flat`` of the score unit
loads it on every edge. The result registers therefore read a register one
edge old, and every path of the floor is a one-cycle path under the frozen
constraints, which the ECO reads unchanged.

Two earlier patches were laid out. The first took the compare of the
quantization select's varx straight into ``match`` and missed setup by
345 ps after repair. The second registered that compare, and the path into
``region_flat`` still missed by 182 ps, through the select and eight levels
of compare whose cells were placed towards the result logic.

The new register is a plain flip-flop out of the scan chains, clocked from
the leaf net of a score unit register on the same clock (section 4.2), so
that the tree is not rebuilt. Its state is not shifted in scan.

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

4.5 Synthesis netlist of the ECO
--------------------------------

A whole synthesis of the patched RTL restructures logic that the patch does
not touch, the multipliers of the lanes among it. Sign-off's equivalence
with such a netlist left 120 product registers undecided. The synthesis
netlist of the ECO (``files.synth`` of its sign-off) is therefore the frozen
synthesis netlist with a gate patch made against it by ``cone_patch.py``
from the same patched synthesis, applied by ``synth_patch.py``, which reads
the written netlist back and compares every added cell and moved pin with
the patch. The layout's gates follow the same patch, so the two pair gate
for gate outside it. Sign-off's own check of the layout against the patched
RTL is independent of this netlist.

4.6 Top
-------

The ECO changes no port, pin or abstract of the partition, so the top's
routed database is kept as it is. ``top.tcl`` reads the frozen top with the
ECO partition's Liberty view, one corner a session, with the top's routed
extraction read before the functional constraints, and ``eco-top-slack``
fails on a negative slack at either corner. The top's layout files are then
copies of the frozen top's, and ``top_gds.tcl`` streams its DEF with the ECO
partition's GDS. Both scripts take each partition view from the ECO build
folder and stop when one is missing. The top's ECO sign-off configuration
reads these copies. Its ``[frozen]`` table starts from the netlist written
from the frozen top's database and keeps ports, netlist, logic and clock
tree. A DEF start is refused, because the sign-off command stops a frozen
check whose start is the final layout itself, and the layout tool's
database is of a schema that the command does not read. Outline, pins,
placement and layers therefore have no frozen check of the command at the
top. ``make eco-top-unchanged`` (``top_unchanged.py``) stands in for those:
it compares the ECO top's DEF with the frozen top's for the die area and
rows, the pins section, the place of each ``lcc_channel`` instance, every
component, and the wires and vias of each layer M1 to M9, and fails on a
difference, a missing section or layer, and a line it cannot read. On the
ECO build every item passed. It was seen to fail on four edited copies of
the frozen top's DEF: ``u_channel2`` moved by one site (macros and
placement failed), one M4 wire moved by 1 nm (layer M4), one M4 pin shape
widened by 1 nm (pins), and the file cut inside its nets (the read, and
layers M1 to M7). It is a ``make signoff`` step after commit fde140d.

4.7 Picture
-----------

.. image:: ../doc/images/lcc_channel_eco.png
   :width: 450
   :alt: Cells that the ECO changed in the partition

``make eco-picture`` (``picture.py``) draws the ECO partition from its DEF:
the SRAMs as outlined boxes, every other cell as a grey dot, and against
the frozen partition the cells that the ECO added in red, those with
another master in orange (a cell that also moved is orange), and those
that only moved in blue, fill and taps left out. The picture in
``doc/images/lcc_channel_eco.png`` is a copy of its output on eco-r-13,
which rel-1 rebuilt byte for byte: 144 cells added, 28 with another master
and 2 moved. The cluster at the east end of the logic holds 120 of the
added cells: the score unit's 17 new registers, the compares and one
buffer. Eight new gates stand in the middle of the logic, and the sixteen
added cells near the south edge, where the pins face the spine, are
buffers that the routed repair added for slew (``load_slew*``).
