=========================
Rognac-GSEL layout checks
=========================

The sign-off command times each level alone and reads the top's partitions
through their Liberty views. It does not look at the clock trunk's layers, the
clock slew at every tree pin, timing across the hierarchy, or the kit's
recommended TopMetal2 rule TM2.bR, and its antenna check is the tool's own
rather than the kit's rule deck. Five scripts of the project measure these on
the routed databases. Each prints one verdict line, which starts with the
script's name, writes its report to ``build/checks/``, and exits with status 1
on a violation or on an input that it cannot read.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - script
     - measures
     - limit
   * - ``scripts/check_trunk.tcl``
     - layer and width of every clock trunk segment
     - Metal4 or Metal5, at least twice the layer's default width
   * - ``scripts/check_clock_slew.tcl``
     - slew at every pin of the clock tree, one corner and mode a run
     - 0.4 ns
   * - ``scripts/flat_timing.tcl``
     - setup, hold, clock skew and insertion delay across both levels, with
       the parasitic annotation and the clock at every register
     - slack >= 0, skew <= 0.7 ns, every loaded net annotated, every register
       clocked
   * - ``scripts/check_tm2_spacing.py``
     - spacing of TopMetal2 lines beside a line wider than 5 um
     - 5 um where the lines run side by side for more than 50 um
   * - ``scripts/antenna_deck.sh``
     - the kit's antenna rule deck on a level's GDS, the top's with the
       partitions merged
     - no marker

The limits are those of "Rognac-GSEL specification, Long-life grade" and
"Rognac-GSEL specification, Power plan".


Clock trunk
===========

The script reads one level's database and follows the trunk as the flow builds
it, from the net on the ``clk`` port through the trunk repeaters to the first
branch buffers and, at the top, to the ``clk`` pins of the four partitions. A
repeater is a buffer whose output net carries the trunk's non-default rule
(``clock_trunk``) or whose name is a trunk repeater's (``clk_trunk*``,
``clk_spine*``, ``clk_h_*``, ``clk_drop_*``). The name alone is enough, so that
a trunk net that has lost its rule is still followed and fails on its width.
Every other buffer that a trunk net drives is a first branch buffer. Every net
from the port to these ends is a trunk net. For each of its routed and special wire
shapes the report gives the layer, width (the shorter side of the drawn shape),
drawn length and position.

A shape fails when it is a wire on Metal4 or Metal5 narrower than twice the
layer's default width (0.40 um on both), or when it lies below Metal4, unless it
is pin access. Pin access is every via and wire that lies wholly within 3.78 um
(one row height) of a pin shape of the same net: the via stack down to a
buffer's Metal1 pin, the short stub beside it, and the stub into a pin that is
narrower than the trunk (a partition's ``clk`` pin is 0.42 um wide). The script also fails when a
trunk net has no routing, when fewer than two first branch buffers are reached
in the partition, or when the top's trunk misses a partition's ``clk`` pin.
It fails, too, on a trunk net that is still special: the top's flow holds the
trunk's wires as special wires while it routes the other nets and releases
them before each extraction (``flow/scripts/trunk_wires.tcl``), and a net left
held would be missing from extraction and timing. That verdict was seen to
fail on a bad input, the top's trunk routed alone and held (13 faults, one a
trunk net), and to pass once the same database was released.
Loads on a trunk net other than these are listed in the report.

::

    CHECK_DB=build/flow/gsel_part/results/6_final.odb \
      openroad -exit -no_splash -threads 2 scripts/check_trunk.tcl
    CHECK_DB=build/flow/gsel_top/results/6_final.odb \
      openroad -exit -no_splash -threads 2 scripts/check_trunk.tcl

The report is ``build/checks/trunk_LEVEL.rpt``. It is the trunk segment report
that the hand-off includes.


Clock slew
==========

Each run loads one level's database at one corner and one mode: the standard
cell and SRAM Liberty of that corner, at the top the partition's view of the
same corner, and the mode's SDC from ``constraints/``. On a routed database the
parasitics are extracted with the flow's OpenRCX rules, which are nominal, and
the capacitance is scaled by 1.12 at ``slow`` and 0.88 at ``fast``. These are
the spread of the kit's maximum and minimum extraction sets against its nominal
set (1.113 and 0.881 on the routed partition). The kit's sets are not used
directly, because they give 2.7 times the capacitance of the flow's rules on the
same layout. The SPEF is written to ``build/checks/spef/LEVEL_CORNER.spef`` for
the flat timing. A SPEF named by ``CHECK_SPEF`` is read instead. On a database
without clock routing the parasitics are estimated from placement, and the
verdict line says so.

With the clocks propagated, the script reads the worst slew at every pin of
every clock net (buffer and inverter pins, clock gate pins, register and SRAM
clock pins, partition ``clk`` pins) and at the clock ports. It fails where one
is over 0.4 ns, and also where a clock net's driver has no parasitics after the
SPEF is read, since its slew would then be read from the pin loads alone. The
worst pins are listed in
``build/checks/clock_slew_LEVEL_MODE_CORNER.rpt``. Both levels are run at each
corner and mode:

::

    status=0
    for level in gsel_part gsel_top; do
      for corner in slow fast typ; do
        for mode in func shift; do
          CHECK_DB=build/flow/$level/results/6_final.odb CHECK_CORNER=$corner CHECK_MODE=$mode \
            openroad -exit -no_splash -threads 2 scripts/check_clock_slew.tcl || status=1
        done
      done
    done
    exit $status

The ``typ`` corner of the top needs the partition's typical view, which the
abstract step writes with the other two.


Flat timing
===========

The top times its partitions through Liberty views that are written from one
session each, so their port budgets must add up across the boundary. The flat
run checks that, and it also checks the views themselves: the model writer
leaves the partition's own derates out of an input's setup and hold constraints,
which ``scripts/view_setup.tcl`` puts back ("Rognac-GSEL integration notes,
Views"), and release run s16, whose views were written without that step,
failed the flat run by 0.008 ns on a ``cfg_`` path that the top's timing put at
+0.393 ns. OpenSTA links ``gsel_top`` with ``u_part0`` to ``u_part3`` as
netlists, reads the top's SPEF and the partition's SPEF once for each instance
(``read_spef -path u_partN``), and applies the top's SDC of the mode with the
clocks propagated. One corner is loaded a run. The run takes its timing
exceptions from that SDC alone. In ``shift`` these include the resets, which
have no hold or removal check there ("Timing constraints", "Asynchronous
paths").

Netlists and parasitics
-----------------------

The SPEF of a level is extracted from its routed database, antenna diodes
included, and each diode pin is a node of the net that it protects. The flow's
``6_final.v`` leaves out every physical-only cell, so it cannot be read against
that SPEF. ``scripts/flat_netlist.tcl`` writes the netlist of each level from
its ``6_final.odb`` with OpenROAD's ``write_verilog`` into
``build/checks/flat/``. It leaves out only the masters of which no instance has
a signal connection, which are the fillers. The flat run calls it for both
levels when it starts, so the netlists always match the databases.

The SPEF of each level is taken from ``build/checks/spef/LEVEL_CORNER.spef``,
which the clock slew runs write, so these run first. The partition's views
hold the same extraction and are read when the partition's file is missing.
Without either, the flow's ``6_final.spef`` is read, which has nominal RC only.
What is left out is named in the verdict line, and the run then ends
``INCOMPLETE`` with status 2 when nothing failed. A SPEF older than its level's
database fails the run. The top's SPEF is read before the partition's, because
a net that crosses a partition boundary is otherwise left partly annotated
(752 drivers on the databases of release run s8).

What fails the run
------------------

Everything that the netlist and SPEF readers print goes to
``build/checks/flat_MODE_CORNER_read.log``. Any line in it fails the run, and
the verdict counts the nets, instances and pins that the SPEF names but the
netlist lacks. A missing log fails as well.

``report_parasitic_annotation`` then lists the drivers without parasitics and
those with some of their loads outside their parasitic network. The first are
sorted into drivers on a supply net, drivers without a load and loaded drivers,
and the report counts the drivers without a load by cell and pin. A loaded
driver without parasitics and a partly annotated driver fail the run, since
their nets would be timed on pin capacitance alone.

The run fails on negative setup or hold slack at its corner. From the same
session it reads the clock arrival at every register clock pin of both levels,
SRAM clock pins included, as the mean of the early and late arrival, so that
the derates do not count as skew. The skew of a clock is the spread of these
arrivals over all levels, and the run fails above 0.7 ns. A register or SRAM
clock pin that no clock reaches fails the run by name. OpenSTA gives such a pin
an arrival of 0, so it is found by its empty list of clocks. A test-only pin
can be exempted in the script's list ``unclocked_allowed``, by mode and pin
pattern, with its reason. The list is empty. The report also gives the
insertion delay range of the top and of each partition, and the spread of late
against early arrival for reference. A missing netlist, database, Liberty file
or SDC, a design that does not link, or a report of the annotation that cannot
be parsed fails the run.

::

    status=0
    for corner in slow fast; do
      for mode in func shift; do
        FLAT_CORNER=$corner FLAT_MODE=$mode sta -no_splash -exit -threads 2 scripts/flat_timing.tcl || status=1
      done
    done
    exit $status

The report is ``build/checks/flat_MODE_CORNER.rpt``. Every sink's arrival is
listed in ``build/checks/flat_MODE_CORNER_arrivals.txt``, and every sink of
``clk`` with its branch buffer, its delay buffers in series and the last cell
that it shares with the partitions' registers in
``build/checks/flat_MODE_CORNER_clock_tree.txt``, which also gives the
arrival at each partition's ``clk`` pin. The pin's only load inside the
partition, the input of ``clk_trunk_root`` right below it, stands for the pin. A run takes one to two minutes. The inputs and
the report folder can be named in the environment:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - default
   * - ``FLAT_TOP_RESULTS``
     - ``build/flow/gsel_top/results``
   * - ``FLAT_PART_RESULTS``
     - ``build/flow/gsel_part/results``
   * - ``FLAT_PART_VIEWS``
     - ``build/flow/gsel_part/views``
   * - ``FLAT_OUT``
     - ``build/checks``, which also holds ``spef/`` and ``flat/``
   * - ``FLAT_TOP_NETLIST``, ``FLAT_PART_NETLIST``
     - the netlist written from the level's ``6_final.odb``
   * - ``FLAT_SPEF_gsel_top``, ``FLAT_SPEF_gsel_part``
     - the SPEF found as above

Release 1.2
-----------

On the databases of release 1.2 the flow's ``6_final.v`` gave 23,048 reader
warnings a run (18,334 nets and 4,714 instance names, such as
``sram_antenna_775`` and ``antenna_2:A``), 1286 drivers without parasitics and
261 partly annotated drivers, and the run passed. On the netlists written from
the databases the reads are clean and no driver is partly annotated. The 1286
drivers without parasitics have no load:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - drivers
     - cell and pin
   * - 814
     - outputs of the clock tree's dummy loads (``clkload*``)
   * - 448
     - ``A_DOUT`` of the 18 SRAMs, unused
   * - 24
     - ``B_DOUT[13]`` to ``B_DOUT[15]`` of the eight 256x16 SRAMs, beyond the
       45-bit word

Three bad inputs were run at the slow corner in ``func``, each in a scratch
folder, and each failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - verdict
   * - the flow's ``6_final.v`` of both levels
     - ``FAIL netlist or SPEF read not clean ... 18334 net names
       (sram_antenna_25), 4714 instance names (antenna_2:A)``
   * - the top's SPEF without the net ``net5025``, a reset branch that
       place5025 drives to three registers
     - ``FAIL ... (loaded drivers without parasitics: 1 (place5025/X))``
   * - the top's netlist and SPEF with the clock pin of
       ``u_derandomizer/read_data_a[0]$_DFF_PN0_`` left open
     - ``FAIL ... (register clock pins without a clock: 1
       (u_derandomizer/read_data_a[0]$_DFF_PN0_/CLK))``

With the netlist alone cut, the read fails first (``Warning 1651 ... not
connected to net clknet_leaf_19_clk_top_west``). The script of release 1.2
passed the third input, since it took its clock pins' arrivals only from the
clocks that reached them.

Clock tree databases
--------------------

The trees of both levels are judged before routing in the same way.
``scripts/cts_views.tcl`` writes a level's netlist and placement-estimate
parasitics from its clock tree database into ``build/checks/cts/``::

    CTS_LEVEL=gsel_part CTS_CORNER=slow openroad -exit scripts/cts_views.tcl
    CTS_LEVEL=gsel_top CTS_CORNER=slow openroad -exit scripts/cts_views.tcl
    FLAT_PART_NETLIST=build/checks/cts/gsel_part.v FLAT_TOP_NETLIST=build/checks/cts/gsel_top.v \
      FLAT_SPEF_gsel_part=build/checks/cts/gsel_part_slow.spef \
      FLAT_SPEF_gsel_top=build/checks/cts/gsel_top_slow.spef \
      FLAT_CORNER=slow FLAT_MODE=func sta -exit scripts/flat_timing.tcl


Clock budget
============

``scripts/clock_budget.py`` checks every row of the specification's clock
budget ("Rognac-GSEL specification", "Clock budget") from flat timing's files
of ``func`` at the slow and fast corners, so it runs after flat timing. R is
the mean arrival of the partitions' registers at the slow corner, and each
sink is taken midway between its early and late arrival.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - row
     - fails when
   * - each partition's registers
     - one lies outside R - 0.12 to R + 0.12 ns
   * - each partition's SRAM clock pins
     - one lies outside R - 0.36 to R - 0.24 ns
   * - the four partitions' ``clk`` pins
     - they spread over more than 0.05 ns
   * - the top's registers
     - their mean lies more than 0.06 ns from R, or one more than 0.12 ns
   * - the derandomizer SRAM clock pins
     - one lies outside R - 0.36 to R - 0.24 ns
   * - skew of ``clk`` over both levels
     - it exceeds 0.7 ns at the slow corner (the fast corner is reported)

The report, ``build/checks/clock_budget.rpt``, also gives the insertion delays
at both corners, and for each branch of the top's tree its sinks, its delay
buffers in series and the clock delay after the last cell that it shares with
the partitions' registers, on which the derates act. Each partition's branches
follow with their spread against R. A missing file, a line that cannot be
read, a sink without a clock path or a partition count other than four fails
the script::

    python3 scripts/clock_budget.py build/checks

On the databases of release 1.3 (release run s10), which missed two rows, the
script fails with ``FAIL u_part0 registers, u_part1 registers, u_part2
registers, u_part3 registers, top registers``: the partitions' registers lie
from R - 0.184 ns to R + 0.128 ns, and the top's from R - 0.209 ns to
R + 0.137 ns.


TopMetal2 spacing
=================

TM2.bR asks for 5 um between TopMetal2 lines where one of them is wider than
5 um and the two run side by side for more than 50 um. The top's TopMetal2
straps are 4 um wide, so the rule does not apply to them today, but a wider
strap, a ring or a supply pin would bring it in.

The script reads the top's GDS (layer 134/0) with KLayout, or a database, whose
TopMetal2 shapes it takes from special wires, vias, ports and every instance's
master. It keeps the parts of the merged layer that are wider than 5 um by an
opening of 2.5 um, then measures the space from every TopMetal2 shape to them
with a projection of more than 50 um, as the kit's deck does. Every pair under
5 um fails. Pairs up to 20 um are listed in ``build/checks/tm2_spacing.rpt``,
and the verdict line gives the nearest one. A layout without TopMetal2 fails.

::

    python3 scripts/check_tm2_spacing.py build/flow/gsel_top/results/6_final.gds


Antenna rule deck
=================

Sign-off's antenna check and the router's both take the antenna areas of the
LEF views. The script runs the kit's own rule deck (``antenna.drc`` of the
PDK's KLayout decks) on the GDS instead, the top's with the partitions merged,
and fails on any marker, or when the deck leaves no report::

    scripts/antenna_deck.sh build/flow/gsel_top/results/6_final.gds gsel_top build/checks/antenna/gsel_top

With ``ANTENNA_STRICT=1`` it runs a copy of the deck, made at run time, that
credits a diffusion only at the layers that already join it to the gate. That
reading is stricter than the kit's, and its markers are listed in the run
records rather than failing the own checks. ``scripts/antenna_probe.py``
writes a one-gate GDS with a 400 um2 Metal1 plate, on which the script was
seen to fail.


Power breakdown
===============

``scripts/power_breakdown.py`` is a report, not a check. It reads what
sign-off's power check leaves in ``build/signoff/NAME`` (``power/instances.tsv``,
``power/clocks.log``, ``activity/activity.tcl`` and ``layout/final.v``) and
prints the level's power by group (clock, registers, logic, macros) and by
unit, the registers clocked in every ``clk`` cycle, behind a ``clk`` gate or on
another clock for each unit, each clock gate's registers and the share of
``clk`` edges that it passes, and the clock tree's cells by type. A unit is the
instance path to the depth given by ``--depth``, with a gate's wrapper counted
in the unit around it. It exits with status 1 when a file is missing, a line
of the activity file cannot be read, a gate or register has no activity, or a
gate is missing from the netlist. It was seen to fail on a sign-off folder
whose activity file had been removed.

ECO database
============

An ECO changes the top on its routed database and leaves the partition's
databases and views as they are. ``scripts/own_checks.sh`` takes the top from
another results folder with ``--top-results`` and fills a report folder of its
own like ``build/checks``: ``build/checks/eco`` for
``build/flow/gsel_top_eco/results`` (``build/checks/NAME`` for
``build/flow/gsel_top_NAME/results``), or the folder given with ``--out``::

    scripts/own_checks.sh --top-results build/flow/gsel_top_eco/results

A ``6_final.odb`` or ``6_final.gds`` missing from the top's folder is reported
at the start and fails the run, and each check that reads the missing file
fails as well. The SPEFs of an earlier run are removed from ``spef/`` under the
report folder before the clock slew runs extract them again.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - run on the ECO database
   * - scan shift
     - all 20 chains, the top's from its ``6_final.odb`` and the partitions'
       from ``build/flow/gsel_part/results/6_final.odb``, in ``scan/gsel_top/``
   * - clock trunk, clock slew
     - both levels, the partition included so that the SPEF of each level and
       corner lies in ``spef/`` of the report folder
   * - flat timing
     - the ECO's top (``FLAT_TOP_RESULTS``) with the SPEFs from ``spef/`` of
       the report folder, and its reports there too (``FLAT_OUT``). A corner
       whose SPEF is missing fails.
   * - antenna rule deck, TopMetal2 spacing
     - the ECO's ``6_final.gds``, with the partitions merged
   * - floorplan and scan targets
     - the ECO's routed ``6_final.odb``, since the ECO has no placed database,
       with the settings of ``flow/gsel_top/config.mk``, which the ECO's
       configuration includes. Every item applies.
   * - not run
     - the partition's scan shift alone and its antenna rule deck, whose
       inputs the ECO does not change

``scripts/check_floorplan.tcl`` reads a placed or a routed database. On a
routed one it leaves the fill and antenna cells out of the utilization, and it
follows a chain through the delay cells and inverters that hold repair puts on
its links as well as through buffers. The partition's utilization window (49%
to 53%) holds for a placed database only, so on a routed partition that item
is reported as ``n/a``.

The scripts take their report folders as follows: ``CHECK_OUT`` for
``check_trunk.tcl`` and ``check_clock_slew.tcl`` (relative to the repository),
``--out`` for ``scan_shift.sh`` (which writes to ``DIR/LEVEL``), ``--report``
for ``check_tm2_spacing.py`` and the third argument of ``antenna_deck.sh``.
