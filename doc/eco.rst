===============================
Rognac-GSEL functional ECO flow
===============================

A functional ECO changes the function of a released top without building it
again. The released RTL, testbench and scripts stay as they are, so that
``make`` still rebuilds the released database, and the change is applied to
that database by script. The partitions are not touched.

The flow was last run for release 1.3 (commit 4a83bcb, release run s10), which
added ``STATUS.PARITY_SEEN`` to release 1.2's routed top with 31 new cells and
86 nets routed again. Release 1.4 merged that change into the RTL and rebuilt
the block, so the ECO build is no longer part of ``make signoff``. Commit
4a83bcb holds every file named below in its working form, and ``make signoff``
in a checkout of it rebuilds release 1.3.

Scripts
=======

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - purpose
   * - ``flow/scripts/eco_dump.tcl``
     - writes the connectivity of a database (instances, pins, ports), once
       for the released top and once for the patched RTL's synthesis
   * - ``scripts/eco_cone.py``
     - compares the two dumps by register name and writes the patch as Tcl:
       the fan-in cone of every changed register is copied from the patched
       synthesis, each net that it reuses from the release and each constant
       is proved with z3, new gates drive at most 8 loads, and gates that
       lose every load stay in place
   * - ``flow/scripts/eco_top.tcl``
     - applies the patch to the released top in the flow's folder of the ECO:
       new cells take free sites with every released cell locked, long-net
       drivers are upsized, only the touched nets lose their wires, the nets
       are routed incrementally and the rows are filled again
   * - ``flow/gsel_top_eco/config.mk``
     - the top's flow configuration with the RTL taken from the patched copy
       in ``build/eco/src``

Steps of the next ECO
=====================

1. Write the RTL change and the testbench and model change as patches,
   ``eco/rtl.patch`` and ``eco/tb.patch``, against the released files.
2. Add a design file ``designs/gsel_top_eco.json`` that names the patched
   copy's files, and a sign-off configuration ``signoff/gsel_top_eco.toml``
   with the same locked limits, a ``[frozen]`` table whose start is the
   released top's ``6_final.odb`` as ``make`` rebuilds it, and goals on the
   cells added and moved and the nets routed again.
3. Add the steps ``eco-src`` (copy ``rtl``, ``tb``, ``model`` and ``tests``
   to ``build/eco/src``, apply both patches, regenerate the top's cases),
   ``eco-synth``, ``eco-route``, ``eco-signoff`` and ``eco-own-checks`` to the
   Makefile, and run the ECO's sign-off and own checks from ``make signoff``.
   The Makefile of commit 4a83bcb has all five, and its ``eco-route`` gives
   the order: copy the released ``6_final.odb``, ``6_final.spef`` and
   ``6_1_fill.sdc``, dump both databases, run ``scripts/eco_cone.py``, run
   ``flow/scripts/eco_top.tcl`` with ``ECO_PATCH`` set to the patch, then the
   flow's ``do-6_report do-gds``.
4. Keep ``flow/scripts/eco_*.tcl`` out of the flow scripts that the stages of
   the base build hash, so that a change to them leaves the base untouched.

Known weakness
==============

In release run s10 the detailed router moved the wires of 27 nets that the
ECO did not touch, the ``clk`` trunk among them, and these were routed again
from new guides, although ``eco_top.tcl`` marks every trunk net do-not-touch.
The trunk report and sign-off's frozen clock tree check passed on the result,
but no check compares those wires with the release's. This stays open until
an ECO run shows it fixed. A way to try is to route the changed nets in a
separate session in which every other net is special, and to copy only their
wires back.

Since release 1.4 the top's trunk is routed alone and held as special wires
whenever other nets are routed (``flow/scripts/trunk_wires.tcl``, described in
"Rognac-GSEL specification, Main clock trunk"). ``eco_top.tcl`` holds the
trunk in the same way around each of its routing passes on a database whose
trunk was routed first, as the last hold repair of the base flow does. This
has not yet run in an ECO, so it is not known to fix the weakness for the
trunk, and it does nothing for the other untouched nets. The router's pin
access crashed in one placement of the trunk buffers with the trunk held
(record "Release 1.4", trial c7).
