===========================================================
Release 1.3: the parity flag as an ECO on the released top
===========================================================

Release 1.3 adds ``STATUS.PARITY_SEEN`` and reads ``ID`` 0x65E2. It is made as
an ECO on the routed top of release 1.2, which ``make signoff`` still rebuilds
from the frozen RTL and scripts. Three findings on the scripts of release 1.2
were fixed first (design review S9 to S11). None of them changes a database.

Review of release 1.2
=====================

Flat timing read the flow's ``6_final.v``, which leaves out the antenna diodes,
against a SPEF extracted with them. Every run printed 23,048 reader warnings,
18,334 of them ``net ... not found`` (for example ``sram_antenna_25``) and 4,714
``instance ... not found``, and the script copied only the two annotation
counts into its report:

::

    Found 1286 unannotated drivers.
    Found 261 partially unannotated drivers.

Fix (commit 569aa52): ``scripts/flat_netlist.tcl`` writes each level's netlist
from its final database with every cell that has a signal connection (1,008
diodes in the partition, 682 at the top), and the flat script fails on any line
that the netlist and SPEF readers print, on a loaded driver without parasitics
and on a partly annotated driver. The 1,286 drivers that stay without
parasitics load nothing: 814 ``clkload`` cells of the trees and 472 unused SRAM
data outputs. A register or SRAM clock pin without a clock now fails by name.
Before, such a pin was dropped from the loop silently. The top's ``shift``
constraints bound ``rst_n`` and ``ctl_rst_n`` like the partition's, with no hold
check (commit cce97a2, "Timing constraints, Asynchronous paths"), so the 0.010 ns shift hold on
``rst_n`` into partition 0's reset synchronizer is no longer a timed path at
either level or in flat timing.

.. list-table:: Flat timing on the databases of s8 (ns), old script and constraints against new
   :header-rows: 1
   :widths: 28 24 24 24

   * - mode, corner
     - setup
     - hold
     - clk skew
   * - func, slow
     - +0.441 / +0.438
     - +0.114 / +0.175
     - 0.466 / 0.466
   * - func, fast
     - +2.292 / +2.291
     - +0.046 / +0.048
     - 0.232 / 0.232
   * - shift, slow
     - +5.477 / +0.611
     - +0.114 / +0.175
     - 0.466 / 0.466
   * - shift, fast
     - +6.677 / +6.178
     - +0.010 / +0.048
     - 0.232 / 0.232

The slow hold moved because its old worst path ended on an SRAM input
(``A_DIN[31]`` of partition 0's lane 1) whose net carries a diode and was read
in part. The shift setup now has a bound of its own: the 20 ns from ``rst_n``
into the reset pins of ``u_part3/u_calib_regs`` keeps +0.611 ns. The check was
seen to fail on a SPEF with one loaded net removed (``loaded drivers without
parasitics: 1 (place5025/X)``), on a netlist with one register's clock cut
(``register clock pins without a clock: 1
(u_derandomizer/read_data_a[0]$_DFF_PN0_/CLK)``), which the old script passed,
and on the flow's ``6_final.v`` of both levels.

The ECO
=======

``make eco-src`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy of
``rtl/``, ``tb/``, ``model/`` and ``tests/`` and generates the top's cases again
from the patched model. ``make eco-synth`` synthesizes the patched RTL with the
top's settings (10 s). ``make eco-route`` then works on a copy of the top's
final database and its extraction:

#. ``flow/scripts/eco_dump.tcl`` writes the connectivity of the released
   database and of the patched synthesis.
#. ``scripts/eco_cone.py`` simulates both over shared register outputs, ports
   and macro outputs, compares every input of a register, macro or output
   port of the same name, and proves with z3 each input whose simulation
   agrees. Three
   inputs differ (``read_data_hold`` bits 0, 1 and 4) and one register is new
   (``parity_seen``). It builds their cones from the synthesized gates, and
   takes every net whose function the released database already carries from
   the database, once z3 has proved the two equal, choosing the copy nearest the
   register that it serves with room for another load. The new register
   becomes a scan flop on the clock leaf and scan enable of a register of the
   same module and joins that register's chain ahead of it. Gates that lose
   their last load stay in place (since s10), and a net that already has 8
   loads is tapped through a new buffer, which takes over the input of one of
   those gates.
#. ``flow/scripts/eco_top.tcl`` applies the edits, places each new cell at the
   middle of its inputs' drivers and its outputs' loads, legalizes them with
   every other cell locked, gives the next size to a new gate whose net spans
   more than 150 um, removes the wires of the touched nets only, routes them,
   fills and writes ``6_1_fill.odb``. The final report and the GDS follow as in
   the base.

Trials e1 to e5 ran on the databases of s8, in a copy of its build folder. Up
to s9 the gates that lost their last load were removed.

e1 used a provisional patch. Sign-off's electrical check failed: the cone's
reset input had been taken from the unbuffered output of the reset
synchronizer (``u_clk_reset_sync/stable``), the simulation's first copy of that
function, which left 1.97 ns of slew at the new flop and 310 fF on the
synchronizer, and a reused net reached 10 loads against 8.

::

    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_regfile/parity_seen$_DFFE_PN0P_/RESET_B 1.97 ns (at most 0.8)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_clk_reset_sync/stable$_DFF_PN0_/Q 310.3 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_regfile/_481_/X 10 (at most 8)

Fix: a reused net is chosen by room for another load and then by the distance
of its driver from the register that the cone serves, and the patch stops if a
net would end with more than 8 loads.

e2 passed electrical, equiv and slack. Its frozen check failed only because one
name in the exception list matched no change (``u_regfile.place4165``). Setup at
the slow corner fell
from +0.410 ns to +0.303 ns, on ``ro_ready`` into the readout FIFO, because the
new logic loaded the net of ``ro_ready``'s input buffer.

e3 took the final patches through ``make eco-route``. Before it ran, the patch
showed a tie cell in place of a NAND3 whose output had been 1 in all 4,096
simulated patterns: an input that the simulation never set, taken for a
constant. Fix: a constant is proved by z3 like any reused net. e3's whole
sign-off passed 30 checks, DRC and LVS among them, and failed electrical: a
new NOR2 at the smallest size drove a long net with 0.812 ns of slew, and the
new logic took ``ro_ready`` from the port's own net, which sign-off rejects.

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst eco13_gate1/B 0.8119 ns (at most 0.8), eco13_gate13/Y 0.8118 ns (at most 0.8)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ro_ready

Fix: a port's own net is the last choice for reuse, a new cell is placed
between its inputs' drivers and its outputs' loads rather than at the middle of
every cell on its nets, and a new gate whose net spans more than 150 um takes
the next size (five gates in e4). e4 passed every group that it ran
(structure, equiv, placement, routing, antenna, slack, electrical, frozen,
clocks, bench, gatesim, goals), with setup +0.400 ns at the slow corner.

::

    eco: eco13_gate11 to sg13g2_nor2_2 for a net of 183 um
    eco: 30 cells added, 27 removed, 0 moved or resized
    eco: 68 nets routed again
    eco: clock net clknet_leaf_54_clk_top_west routed again
    eco: 28 untouched nets changed by the router: clk {dropped_count\[14\]} u_regfile/_363_ ...

The router moves wires of nets that the ECO did not touch, the ``clk`` trunk
among them. Each of these is routed again from new guides, as in the last ECO
of the base flow. The trunk report and sign-off's frozen clock tree check on
the ECO's database judge the result. In s9 a comparison of the DEF routing of
the start and the final database found 62 nets of the release with new wires,
27 nets gone with the removed cells and 30 new nets. Sign-off's frozen check
counts 116 nets routed again, and its own list was not read.

Run s9
======

s9 rebuilt every level from a clean checkout of commit 35ebd78 with an empty
build folder, ``make signoff SIGNOFF_ARGS=--record`` on eight threads, in 64
minutes, and the three sign-offs passed in the run:

::

    SIGNOFF PASS gsel_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gsel_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS gsel_top_eco: 31 passed; not applicable: rebuilt, faults, record

Every own check passed on the base and on the ECO's top, and the hand-off of
each passed all 20 checks of ``make handoff-check``. The ECO added 30 cells and
removed 27, the gates and placement buffers of the old read data cones, which
had lost their last load. Sign-off's frozen check kept the placement only
because the configuration listed the 27 removed cells as exceptions, while
release 1.2's placement was to be kept with no start cell moved or removed.

Fix (commit 4a83bcb): the gates that lose their last load stay in place with
their inputs connected, and the frozen configuration lists only the new flop,
under the clock tree. One net that the new cones read already had 8 loads, two
of them such gates, so ``scripts/eco_cone.py`` taps it through a new buffer that
takes over the input of one of them (``u_regfile/_485_``), and the net keeps 8
loads.

e5, on s8's databases: 31 cells added, none removed, resized or moved, 86 nets
routed again. Frozen, structure, equiv, crossings, rtl, placement, routing,
antenna, slack, electrical, clocks, power, gatesim and LVS passed, setup +0.399
ns at the slow corner.

Run s10, the release
====================

s10 rebuilt every level from a clean checkout of commit 4a83bcb with an empty
build folder, ``make signoff SIGNOFF_ARGS=--record`` on eight threads, in 70
minutes. The ECO was built from the top's final database beside the top's
sign-off, and the three sign-offs passed in the run:

::

    SIGNOFF PASS gsel_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gsel_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS gsel_top_eco: 31 passed; not applicable: rebuilt, faults, record

Release 1.2's databases came out as in s8 and s9, figure for figure. Every own
check passed on the base and on the ECO's top: flat timing in both modes at
both corners, the trunk reports (13 trunk nets at the top), clock slew at every
corner and mode (worst 0.249 ns at the top, in both), scan shift through all 20
chains (chain 16 has 219 flops in the ECO, 218 in the base, with 0 shift
mismatches), the kit's antenna deck (0 markers), TopMetal2 spacing and the
floorplan checks. The ECO's patch and its edits were the same as in e5.

.. list-table:: Release 1.2 (the base) against release 1.3 (the ECO) in s10, and the ECO of s9, slow corner unless stated
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - gsel_top
     - gsel_top_eco
     - gsel_top_eco in s9
   * - setup WNS, sign-off / flat (func)
     - +0.410 / +0.438 ns
     - +0.399 / +0.427 ns
     - +0.400 / +0.428 ns
   * - hold WNS (fast), sign-off / flat func / flat shift
     - +0.083 / +0.048 / +0.048 ns
     - +0.083 / +0.048 / +0.048 ns
     - the same
   * - clock skew over both levels, slow / fast
     - 0.466 / 0.232 ns
     - 0.466 / 0.233 ns
     - the same
   * - static IR drop, VDD / VSS
     - 0.687% / 0.589%
     - 0.687% / 0.589%
     - the same
   * - power, workload run, typical corner
     - 139.21 mW
     - 139.19 mW
     - 139.19 mW
   * - DRC, with the partitions merged / LVS
     - clean / clean
     - clean / clean
     - clean / clean
   * - cells placed (fill aside) / logic cells after synthesis
     - 6,997 / 2,602
     - 7,028 / 2,611
     - 7,000 / 2,611
   * - registers proved by equiv
     - 704
     - 705
     - 705
   * - cells added / removed / resized / moved
     - \-
     - 31 / 0 / 0 / 0
     - 30 / 27 / 0 / 0
   * - nets routed again (sign-off's frozen check)
     - \-
     - 86
     - 116
   * - exceptions in the frozen configuration
     - \-
     - the new flop (clock tree)
     - the new flop and the 27 removed cells
   * - scan chain 16
     - 218 flops
     - 219 flops
     - 219 flops

The ECO's worst setup path is the base's (``ro_ready`` into
``u_readout/fifo_data[80]``), 0.011 ns slower because the new logic takes
``ro_ready`` from a buffer of the port's tree and the router moved a wire of
that tree. Every path through the new cells to a ``clk`` register keeps at
least 0.95 ns of setup and 0.22 ns of hold at the placement estimate, and the
reset path into the new flop keeps 0.46 ns against its bound. The new flop is a
scan flop in chain 16, between ``u_regfile/cfg_wdata[13]`` and
``u_regfile/cfg_wdata[14]``, on the clock leaf ``clknet_leaf_54_clk_top_west``.
Sign-off's frozen check finds no change to the ports, pins, outline and
placement, and lists the new flop as the only change to the clock tree. The 27
gates and placement buffers of the old read data cones stay in place without a
load. Flat timing counts their 3 output nets among the drivers without a load
(1,289 against the base's 1,286). The partitions were not touched: the ECO
merges the same partition GDS and reads the same views.

A comparison of the DEF routing of the start and the final database found 58
nets of the release with new wires and 31 new nets. Sign-off's frozen check
counts 86 nets routed again, and its own list was not read. The ECO's log names
66 nets that it routed again and 27 untouched nets whose wires the router
changed, the ``clk`` trunk among them, which were routed again from new guides.

``make handoff`` and ``make handoff-check``, with and without
``HANDOFF_TOP=gsel_top_eco``, ran on s10's databases and passed all 20 checks
each. The ECO's views differ from the base's by 0.001 ns at most in the top's
insertion delays.

Excerpts of s10 are in ``runs/excerpts/``: the ECO's worst setup and hold paths
(``s10_gsel_top_eco_worst_paths.txt``), flat timing's summaries of the base and
the ECO (``s10_flat_summary.txt``), and the ECO's own lines: the patch report,
the session's lines and the paths through the new cells
(``s10_eco_lines.txt``). ``runs/gsel_top_eco_detail.png`` shows the register
file's corner of the ECO's top in s10 (540 x 540 um from x 380, y 1,300), with
the 31 new cells in black among the register file (orange) and the readout and
trigger logic (red).

Not checked: a clearing write cut by ``ctl_rst_n`` and a parity word
transferred while ``ctl_rst_n`` is asserted are not simulated
("Rognac-GSEL verification, Release 1.3 ECO"). The floorplan check reads the
ECO's database with the top's flow settings, since the ECO has no placement of
its own. No check compares the wires of the untouched nets that the router
changed with the base's. The trunk report and the frozen clock tree check
passed on the result.
