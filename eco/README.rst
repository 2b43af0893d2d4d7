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

============== ================================================================
File           Content
============== ================================================================
``rtl.patch``  The RTL change, a unified diff against ``rtl/`` (``a/rtl/...``,
               ``b/rtl/...``)
``eco.mk``     ``make eco-src``, the patched copy of the repository
============== ================================================================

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
