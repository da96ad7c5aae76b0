=============================
Rognac-GSEL integration notes
=============================

Rognac-GSEL is delivered to the chip as one hard macro, ``gsel_top``, with its
four partitions and 18 SRAMs merged in. It runs on ``clk`` at 136 MHz and
``ctl_clk`` at 10 MHz from the chip's SPI slave, and it takes one core supply.
The function, ports and registers are specified in "Rognac-GSEL specification"
and "Rognac-GSEL interface". The partition ``gsel_part`` is delivered with the
same set of views, for the timing of the top and for a flat analysis of the
whole block.


Views
=====

``make handoff`` builds the views from the final databases that ``make signoff``
leaves in ``build/flow/LEVEL/results`` (``6_final.odb``, ``6_final.gds``) and
from committed files only. They are written to ``build/handoff/LEVEL/``, and
each session's log to ``build/handoff/logs/``. ``HANDOFF_RESULTS`` names
another folder of final databases, laid out like ``build/flow``. The views are
built with ``DEPTH`` at 56. The sessions take about 2.5 minutes in all on four
threads each, or under a minute with ``make -j3 handoff``. A view is built
again when its database or script is newer than the view.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 12 12

   * - view
     - file
     - taken from
     - corner
     - mode
   * - GDS
     - ``LEVEL.gds``
     - ``6_final.gds``, at the top with the partition merged
     -
     -
   * - LEF
     - ``LEVEL.lef``
     - ``6_final.odb``
     -
     -
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``6_final.odb`` with the SPEF of the same corner
     - each
     - ``func``
   * - netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - ``6_final.odb``
     -
     -
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - ``6_final.odb``, extracted
     - each
     -
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``constraints/LEVEL_MODE.sdc`` on ``6_final.odb`` with all three SPEFs
     - all
     - each
   * - trunk report
     - ``LEVEL_trunk.rpt``
     - ``6_final.odb``, by ``scripts/check_trunk.tcl``
     -
     -

The corners are those of the kit's views:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - corner
     - standard cells
     - SRAMs
     - extraction
   * - ``slow``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - capacitance x 1.12
   * - ``typ``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - capacitance x 1.0
   * - ``fast``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - capacitance x 0.88

The SPEF is extracted with the flow's OpenRCX rules, which are nominal, and the
capacitance is scaled by the spread of the kit's maximum and minimum extraction
sets, as in the clock slew check ("Rognac-GSEL layout checks, Clock slew").

Each Liberty view is written in a session with its own corner alone. With
several corners loaded, the fast view would carry the slow clock-to-output and
hide hold misses at the chip. The session reads the corner's SPEF, propagates
the clocks and sets their source latency to 0, so the arcs carry the block's own
clock tree. It reads the ``func`` SDC without the driving cell on the clock
ports, since ``write_timing_model`` would add that cell's delay to every arc.
The views time the functional mode only, with ``scan_en`` and ``test_mode`` at
0. The supply pins are written as ``pg_pin`` at the corner's voltage.

Note that ``write_timing_model`` leaves out the SDC's derates, so the delay arcs
of the views are not derated. The chip's timing of the block must apply the
long-life grade to the block's arcs as it does to its own cells: a late cell
derate of 1.113 and an early one of 0.95, and a late check derate of 1.113 with
no hold check derate ("Rognac-GSEL specification, Long-life grade"). The
inputs' setup and hold constraints are the exception. Derating a constraint as
a whole does not derate the block's data path from the pin and its clock path to
the capturing register, so the model writer's constraints read 0.28 to 0.30 ns
short of the block's own derated timing for setup at the slow corner, and 0.09
to 0.14 ns short for hold at the fast corner. Each session therefore times every
input again with the grade (``scripts/view_setup.tcl``) and writes the setup
constraint divided by the late check derate, which the chip's check derate
restores, and the hold constraint as the block's timing gives it. The flow's own
partition views, which the top's flow and sign-off read, are written the same
way.
The chip's nets to the block's pins are held to the grade's maximum transitions
too (0.8 ns on data, 0.4 ns on clock nets). The views' ``min_clock_tree_path``
and ``max_clock_tree_path`` are the model writer's own figures and do not agree
with the insertion delays under Clocks: the top's slow view of release run s8
gives 1.229 ns as the shortest clock tree path and 2.598 ns as the longest,
while its own registers are clocked at 2.559 ns on average. The chip balances its tree to the insertion delays under Clocks.

Each SDC is the project's SDC of the mode, read on the final database with the
three corners' parasitics and written back by ``write_sdc``. It stands alone: it
carries the long-life grade of ``constraints/longlife.tcl`` (derates and maximum
transitions), the case analysis of the mode and the driving cell on every input,
the clocks included, as in sign-off. Each port budget that counts from the mean
clock arrival names its reference register with ``-reference_pin``, the register
whose arrival lies nearest the mean at every corner (see Port budgets).

``LEVEL.v`` holds the logic only, for simulation and equivalence checks.
``LEVEL_physical.v`` holds every instance of the layout, the fill cells and
antenna diodes among them, with the supply connections, for LVS and for timing
with the SPEF. The layout has no tap cells (the kit has none) and no decap cells.
The SPEF names the antenna diodes, so it is read with ``LEVEL_physical.v``. The
top's netlists hold ``u_part0`` to ``u_part3`` as instances of ``gsel_part``, whose
netlists are the partition's own. A flat analysis reads both levels and the
partition's SPEF once for each instance (``read_spef -path u_partN``).

The flow streams the top's GDS with the routed partition merged in, so
``gsel_top.gds`` contains the partition's geometry, not only a reference to it.
``make handoff`` compares the ``gsel_part`` cell and every cell below it with the
partition's own GDS, shape by shape, and fails on a difference. Were the cell
ever streamed as a bare reference, the partition's GDS would be merged in at
this step. Note that the kit SRAM cells carry some of their shapes twice or three
times over, because the flow merges each SRAM's GDS into the layout by cell name
once for each level that uses it. The copies are identical, and DRC and LVS
see the merged layers, so they are left as signed off.

The LEF is the abstract of ``write_abstract_lef -bloat_occupied_layers``: the
pins, and an obstruction over the outline on every layer that the block uses,
from Metal1 to TopMetal2. On the top, the tool's obstructions cover the whole
bounding box, the notch included. They are cut to the L, and the outline is
given as two rectangles on the ``OVERLAP`` layer, so that the chip can place its
bias and reference block in the notch.

``LEVEL_trunk.rpt`` is the report of ``scripts/check_trunk.tcl``
("Rognac-GSEL layout checks, Clock trunk") on the level's final database, with
the script's verdict as its last line. It is delivered whatever the verdict. On
the databases of release runs s8 and s9 both levels pass, and in s9 the ECO's
top passes too.

Checking the views
------------------

``make handoff-check`` reads each view as a user takes it, in a session of its
own, and prints one verdict line per view. It fails on any ``FAIL``, on a missing
file and on a check that gives no verdict. Any warning or error while a view is
read fails that view, since a reader reports a name that it skips only as a
warning. The checks take about 50 seconds.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - view
     - read as
     - passes when
   * - LEF, Liberty
     - ``openroad`` with the kit's technology, cell and SRAM LEFs, then the
       three Liberty views
     - the macro is of class BLOCK; its outline covers the final database's die
       exactly; every obstruction lies within the outline and every signal pin
       on its outer edge; VDD and VSS are supply pins in the LEF and in every
       Liberty view; the Liberty views have the LEF's signal pins with the same
       directions, and setup, hold, clock-to-output and clock tree arcs
   * - netlist
     - ``sta`` with the kit's slow Liberty (at the top also the partition's),
       linked without black boxes
     - every instance is linked to a cell
   * - physical netlist
     - ``openroad``, linked to the LEF masters (at the top also the
       partition's LEF), then the slow Liberty
     - every instance is linked to a master and has a Liberty cell
   * - SDC
     - ``sta`` on ``LEVEL.v``, one mode a session
     - no name is left unmatched, and clocks are defined
   * - SPEF
     - ``openroad`` on ``LEVEL_physical.v`` with the corner's Liberty, one corner
       a session
     - the SPEF reads without a message, and every driver that has a load is
       annotated in full (``report_parasitic_annotation``)
   * - GDS
     - KLayout
     - one top cell named after the level, no cell without geometry, the
       partition and SRAM cells drawn, and the extent within the LEF's size
   * - trunk report
     - as text
     - the report ends with the script's verdict

Drivers without parasitics pass only on a supply net or on a net with no load,
where no sink sees a wire delay. Each report line is read: a count, a driver or
a load, and any other line fails the check. On the databases of release run s8
this leaves out, at every corner, the two supply nets of each level and these
unloaded drivers:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - clock tree dummy loads (inverters and buffers whose input balances a
       branch)
     - unused SRAM data outputs
   * - ``gsel_part``
     - 188
     - 102
   * - ``gsel_top``
     - 62
     - 64

Each check was seen to fail on a bad input, made from a copy of the views with
one file changed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - verdict
   * - the top's LEF as ``write_abstract_lef`` writes it, obstructing the notch
     - FAIL, outline of 9.177 mm2, the die is 7.648 mm2
   * - a top LEF pin moved onto the notch's south edge
     - FAIL, pin ``trig`` is not on the outline's outer edge
   * - ``trig`` renamed in the top's fast Liberty view
     - FAIL, port ``trig`` not found in ``gsel_top_fast``
   * - setup arcs of the partition's typical view turned into combinational arcs
     - FAIL, combinational timing to an input port
   * - the top's typical Liberty view removed
     - FAIL, missing ``gsel_top_typ.lib``
   * - one ``sg13g2_nand2_1`` of ``gsel_part.v`` renamed
     - FAIL, module ``sg13g2_nand2_9`` not found
   * - one fill cell of ``gsel_top_physical.v`` renamed
     - FAIL, module ``sg13g2_fill_3`` not found, black box created
   * - ``trig`` written as ``trigger`` in ``gsel_top_func.sdc``
     - FAIL, port ``trigger`` not found
   * - the reference pin ``CLK`` written as ``CK`` in ``gsel_part_shift.sdc``
     - FAIL, pin not found
   * - ``gsel_part_typ.spef`` cut at 12 MB
     - FAIL, syntax error
   * - one net's section removed from ``gsel_top_fast.spef``
     - FAIL, 1 driver with loads has no parasitics (``input643/X``)
   * - ``gsel_part_fast.spef`` removed
     - FAIL, missing file
   * - ``gsel_top.gds`` with the ``gsel_part`` cell emptied
     - FAIL, ``gsel_part`` is empty
   * - ``gsel_top_trunk.rpt`` cut before its verdict
     - FAIL, without its verdict

The GDS step of ``make handoff`` was also run on a top GDS whose partition cell
had one Metal1 shape removed, and failed on the ``gsel_part`` cell. On a top GDS
whose partition cell was emptied, it merged the partition's GDS in, and the
result compared equal to the partition's own GDS.


Views of an ECO database
------------------------

An ECO changes the top's routed database and keeps the partition's
("Rognac-GSEL functional ECO flow"). With ``HANDOFF_TOP=NAME``, ``make
handoff`` takes the top from ``build/flow/NAME/results`` and the partition from
``build/flow/gsel_part/results`` as before, and writes both levels' views to
``build/handoff_NAME``, with ``gsel_top_`` left out of the folder name. The
views keep the level's name, ``gsel_top``, in their files, cells and
libraries, and ``make handoff-check HANDOFF_TOP=NAME`` reads them back in the
same way. A ``6_final.odb`` or ``6_final.gds`` missing from the top's folder
stops make with no rule to make it, and ``HANDOFF_DIR`` still names the
hand-off folder outright. Release 1.3 was delivered with the views of
``HANDOFF_TOP=gsel_top_eco`` in a checkout of commit 4a83bcb.


Outline, pins and keep-outs
===========================

The block is an L in a 4,284.16 x 2,142.08 um bounding box (W = 2H), with its
origin at the south-west corner, and is placed unrotated. The north-east sixth
is a notch left free for the chip's bias and reference block. The partition is a
1,031.04 x 1,300.32 um rectangle.

The notch spans x 2,142.08 to 4,284.16 um and y 1,428.05 to 2,142.08 um
(2,142.08 x 714.03 um). The nearest instance of the block, a fill cell, lies
20.00 um from it, which is the 20 um keep-out that the floorplan holds for every
cell and wire of the block. No pin lies on the notch's edges. The ``clk`` trunk
runs along the spine at Metal4 and Metal5, with the spine's top edge on the
keep-out line 20 um south of the notch. A sensitive node of the bias block
placed near the notch's south edge should take that into account.

The pins below are generated from the final databases by
``scripts/handoff_tables.tcl``, which ``make handoff`` runs into
``build/handoff/LEVEL/LEVEL_tables.rst``. Positions are pin centres, along x on
the south and north edges and along y on the west edge, and the last column
names the bit at the lowest position of a bus. The top has no pin on its
north and east edges. The ADC pins of each partition lie directly below the
partition's own.

.. list-table:: gsel_top signal pins
   :header-rows: 1
   :widths: 20 9 10 14 7 22 18

   * - port
     - edge
     - layer
     - width x depth (um)
     - pins
     - position (um)
     - lowest bit
   * - ``clk``
     - west
     - Metal5
     - 0.84 x 1.00
     - 1
     - 1350.30
     -
   * - ``rst_n``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1356.18
     -
   * - ``scan_en``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1362.06
     -
   * - ``test_mode``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1367.94
     -
   * - ``scan_in``
     - west
     - Metal3
     - 0.30 x 1.00
     - 20
     - 1373.82 to 1485.54
     - ``scan_in[0]``
   * - ``scan_out``
     - west
     - Metal3
     - 0.30 x 1.00
     - 20
     - 1491.42 to 1603.14
     - ``scan_out[0]``
   * - ``trig``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1609.02
     -
   * - ``ro_ready``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1614.90
     -
   * - ``ro_valid``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1620.78
     -
   * - ``ro_data``
     - west
     - Metal3
     - 0.30 x 1.00
     - 32
     - 1626.66 to 1808.94
     - ``ro_data[0]``
   * - ``ctl_clk``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1814.82
     -
   * - ``ctl_rst_n``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1820.70
     -
   * - ``reg_req``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1826.58
     -
   * - ``reg_we``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1832.46
     -
   * - ``reg_addr``
     - west
     - Metal3
     - 0.30 x 1.00
     - 10
     - 1838.34 to 1891.26
     - ``reg_addr[0]``
   * - ``reg_wdata``
     - west
     - Metal3
     - 0.30 x 1.00
     - 16
     - 1897.14 to 1985.34
     - ``reg_wdata[0]``
   * - ``reg_ack``
     - west
     - Metal3
     - 0.30 x 1.00
     - 1
     - 1991.22
     -
   * - ``reg_rdata``
     - west
     - Metal3
     - 0.30 x 1.00
     - 16
     - 1997.10 to 2085.30
     - ``reg_rdata[0]``
   * - ``adc_lane0``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 181.92 to 516.48
     - ``adc_lane0[0]``
   * - ``adc_frame``
     - south
     - Metal2
     - 0.30 x 1.00
     - 4
     - 524.64 to 3737.76
     - ``adc_frame[0]``
   * - ``adc_lane1``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 532.80 to 867.36
     - ``adc_lane1[0]``
   * - ``adc_lane2``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 1252.80 to 1587.36
     - ``adc_lane2[0]``
   * - ``adc_lane3``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 1603.68 to 1938.24
     - ``adc_lane3[0]``
   * - ``adc_lane4``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 2323.68 to 2658.24
     - ``adc_lane4[0]``
   * - ``adc_lane5``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 2674.56 to 3009.12
     - ``adc_lane5[0]``
   * - ``adc_lane6``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 3395.04 to 3729.60
     - ``adc_lane6[0]``
   * - ``adc_lane7``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 3745.92 to 4080.48
     - ``adc_lane7[0]``

.. list-table:: gsel_part signal pins
   :header-rows: 1
   :widths: 20 9 10 14 7 22 18

   * - port
     - edge
     - layer
     - width x depth (um)
     - pins
     - position (um)
     - lowest bit
   * - ``adc_lane0``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 161.76 to 496.32
     - ``adc_lane0[0]``
   * - ``adc_frame``
     - south
     - Metal2
     - 0.30 x 1.00
     - 1
     - 504.48
     -
   * - ``adc_lane1``
     - south
     - Metal2
     - 0.30 x 1.00
     - 42
     - 512.64 to 847.20
     - ``adc_lane1[0]``
   * - ``lane0_sample``
     - north
     - Metal2
     - 0.30 x 1.00
     - 23
     - 161.76 to 299.04
     - ``lane0_sample[0]``
   * - ``lane0_valid``
     - north
     - Metal2
     - 0.30 x 1.00
     - 1
     - 305.28
     -
   * - ``scan_in``
     - north
     - Metal2
     - 0.30 x 1.00
     - 4
     - 311.52 to 671.04
     - ``scan_in[0]``
   * - ``scan_out``
     - north
     - Metal2
     - 0.30 x 1.00
     - 4
     - 317.76 to 678.72
     - ``scan_out[0]``
   * - ``cfg_wdata``
     - north
     - Metal2
     - 0.30 x 1.00
     - 16
     - 336.48 to 430.08
     - ``cfg_wdata[0]``
   * - ``cfg_addr``
     - north
     - Metal2
     - 0.30 x 1.00
     - 8
     - 436.32 to 480.00
     - ``cfg_addr[0]``
   * - ``cfg_write``
     - north
     - Metal2
     - 0.30 x 1.00
     - 1
     - 486.24
     -
   * - ``cfg_valid``
     - north
     - Metal2
     - 0.30 x 1.00
     - 1
     - 492.48
     -
   * - ``trig``
     - north
     - Metal2
     - 0.30 x 1.00
     - 1
     - 498.72
     -
   * - ``scan_en``
     - north
     - Metal2
     - 0.30 x 1.00
     - 1
     - 504.96
     -
   * - ``clk``
     - north
     - Metal4
     - 0.42 x 1.00
     - 1
     - 515.52
     -
   * - ``rst_n``
     - north
     - Metal4
     - 0.30 x 1.00
     - 1
     - 520.32
     -
   * - ``test_mode``
     - north
     - Metal2
     - 0.30 x 1.00
     - 1
     - 525.12
     -
   * - ``cfg_rdata``
     - north
     - Metal2
     - 0.30 x 1.00
     - 16
     - 532.80 to 648.00
     - ``cfg_rdata[0]``
   * - ``lane1_valid``
     - north
     - Metal2
     - 0.30 x 1.00
     - 1
     - 686.40
     -
   * - ``lane1_sample``
     - north
     - Metal2
     - 0.30 x 1.00
     - 23
     - 694.08 to 863.04
     - ``lane1_sample[0]``


Port budgets
============

The chip must meet these budgets at the block's pins. Except where a budget
counts from the pin, it counts from the clock edge as it arrives at the
reference register, the register of the top whose arrival lies nearest the mean
over the top's registers at every corner (``at_mean_arrival`` of sign-off's
``sdc.tcl``). In the hand-off SDC of release run s8, that register is named by
``-reference_pin``: ``u_readout/fifo_data[64]$_DFFE_PN0P_/CLK`` for ``clk`` and
``u_reg_port/hold_wdata[13]$_DFFE_PP_/CLK`` for ``ctl_clk``. For an input, the
maximum is the latest arrival after that edge and the minimum the earliest. For
an output, the maximum is the time that the chip's path outside the pin may
take, and the minimum the hold that it may need. The budgets are those of the
top's sign-off ([[timing.port]] in ``signoff/gsel_top.limits.toml``, and in
``signoff/gsel_top.toml`` for the scan ports in ``func``) and are derived in
"Rognac-GSEL constraints".

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
     - mode
   * - ``adc_frame``, ``adc_lane0`` to ``adc_lane7``
     - ``clk``
     - 0, 2.6 ns
     -
     - ``func``
   * - ``trig``
     - ``clk``
     - 0, 4.0 ns
     -
     - ``func``
   * - ``ro_ready``
     - ``clk``
     - 0, 3.3 ns
     -
     - ``func``
   * - ``ro_data``, ``ro_valid``
     - ``clk``
     -
     - 0, 3.3 ns
     - ``func``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``ctl_clk``
     - 0, 40 ns
     -
     - ``func``
   * - ``reg_ack``, ``reg_rdata``
     - ``ctl_clk``
     -
     - 0, 40 ns
     - ``func``
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 0, 2.0 ns
     - 0, 2.0 ns
     - ``func``
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ctl_clk``
     - 0, 2.0 ns
     - 0, 2.0 ns
     - ``func``
   * - every signal port but ``rst_n`` and ``ctl_rst_n``
     - shift clocks
     - 0, 10 ns
     - 0, 10 ns
     - ``shift``

The reference register is clocked about the mean insertion delay after the edge
at the clock pin (``registers`` under Clocks): 2.559 ns at the slow corner,
1.623 ns at the typical and 1.119 ns at the fast one for ``clk`` (release run
s8). Counted from the edge at the ``clk`` pin, the ADC data must therefore
arrive no later than 5.16, 4.22 and 3.72 ns after it at the slow, typical and
fast corners, and change no earlier than 2.56, 1.62 and 1.12 ns after it. The scan ports carry nothing in
``func``, and their 2.0 ns keeps them timed. ``rst_n`` and ``ctl_rst_n`` are
asserted asynchronously and bounded to 5.3 ns from the pin in ``func``, with no
hold check. In ``shift``, and in a capture cycle, they change only while both
clocks are stopped, with no clock edge within one shift period of a reset edge,
and they have no hold or removal check.
``scan_en`` and ``test_mode`` are static within a mode.

The views assume that each input is driven by ``sg13g2_buf_4`` or a stronger
cell and that each output drives 10 fF.

The partition's budgets serve the top ("Rognac-GSEL constraints, Partition
ports"). The ADC inputs take the top's 0 to 2.6 ns from the mean
arrival at the partition's registers (reference in release run s8
``u_lane1/u_code_array/store_channel[1].channel_codes[22]$_DFFE_PN0P_/CLK``).
The scan ports, which the top joins straight to die ports, count from the same
mean arrival: 0 to 4.4 ns in ``func`` (the top's 2.0 ns and 2.4 ns for the run
across the die) and 0 to 10 ns in ``shift``.
The other signal ports count from the edge at the partition's ``clk`` pin, with
0 to 4.4 ns in ``func`` on the inputs ``trig`` and ``cfg_`` and on
the outputs ``cfg_rdata``, ``lane0_`` and ``lane1_``, and 0 to
10 ns on every port but ``rst_n`` in ``shift``. ``rst_n`` is bounded to 2.0 ns in ``func`` and 20 ns in
``shift``.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 136 MHz (7.352 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``ctl_clk``
   * - ``ctl_clk``
     - 10 MHz (100 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``clk``

The block's timing allows 220 ps of clock uncertainty for setup and 50 ps for
hold, and the chip's jitter must fit in it. The block balances its trees
from the ``clk`` pin to its registers and SRAMs. The chip delivers one
``clk`` and one ``ctl_clk`` net to the west-edge pins. The two clocks cross only
inside the register port, through synchronizers. ``ctl_clk`` may stop while no
register handshake is open and neither reset is asserted.

The insertion delays below count from an ideal edge at the clock pin to the
clock pins of the sinks, as the mean of early and late arrival with the grade's
derates, on the extracted parasitics of each corner. The chip's driver and the
slew at the pin add to them. The corner sessions of ``make handoff`` print them
and write ``build/handoff/LEVEL/LEVEL_CORNER_insertion.rpt``. At the top, the
arrival at the partitions' registers is the arrival at their ``clk`` pins plus
the partition's own insertion delay at the same corner. Each entry gives the
mean and, in parentheses, the range.

.. list-table:: gsel_top clock insertion delay (ns), release run s17
   :header-rows: 1
   :widths: 12 24 21 21 21

   * - clock
     - sinks
     - slow
     - typ
     - fast
   * - ``clk``
     - registers
     - 2.993 (2.895 to 3.092)
     - 1.915 (1.850 to 1.973)
     - 1.316 (1.263 to 1.347)
   * - ``clk``
     - SRAM clock pins
     - 2.659 (2.657 to 2.661)
     - 1.709 (1.707 to 1.711)
     - 1.190 (1.188 to 1.191)
   * - ``clk``
     - partition ``clk`` pins
     - 1.282 (1.274 to 1.293)
     - 0.846 (0.840 to 0.856)
     - 0.598 (0.594 to 0.606)
   * - ``clk``
     - partition registers
     - 2.959 (2.868 to 3.076)
     - 1.917 (1.859 to 1.992)
     - 1.332 (1.277 to 1.396)
   * - ``ctl_clk``
     - registers
     - 0.440 (0.418 to 0.509)
     - 0.285 (0.272 to 0.325)
     - 0.198 (0.190 to 0.222)

.. list-table:: gsel_part clock insertion delay (ns), release run s17 (the partition of s15)
   :header-rows: 1
   :widths: 12 24 21 21 21

   * - clock
     - sinks
     - slow
     - typ
     - fast
   * - ``clk``
     - registers
     - 1.677 (1.594 to 1.783)
     - 1.071 (1.019 to 1.136)
     - 0.734 (0.683 to 0.790)
   * - ``clk``
     - SRAM clock pins
     - 1.347 (1.314 to 1.377)
     - 0.870 (0.848 to 0.890)
     - 0.613 (0.597 to 0.628)

The SRAM clock pins of both levels lead the registers by about 0.3 ns at the
slow corner, the SRAM offset of "Rognac-GSEL specification, Clock budget". The
top's registers are balanced to the partitions' mean register arrival. Over
every register and SRAM clock pin of both levels, flat timing ("Rognac-GSEL
layout checks, Flat timing") measures a skew of 0.489 ns at the slow corner
and 0.215 ns at the fast one in release run s17, against the limit of
0.7 ns. ``scripts/clock_budget.py`` finds every share of the clock budget met
but the SRAM clock pins of partitions 0, 2 and 3, which reach R - 0.372 ns
against the band's edge at R - 0.36 ns ("Rognac-GSEL layout checks, Clock budget"). In
release 1.5 the partitions' registers are clocked 1.695 ns after their ``clk``
pins at the slow corner (1.281 ns in release 1.4), since most of them sit below
a clock gate.


Resets
======

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``ctl_clk`` domain.
Both are active low, asserted asynchronously and released through synchronizers
inside the block. Each reset must be asserted for at least 400 ns, four
``ctl_clk`` periods ("Rognac-GSEL specification, Resets").

#. Start both clocks with both resets asserted.
#. Hold each reset asserted for at least 400 ns while both clocks run.
#. Release the resets in either order.
#. Wait until ``STATUS.ARMED`` reads 1, 4 x ``DEPTH`` + 16 = 240 ``clk``
   cycles (1.8 us) after the ``rst_n`` release. Triggers before that are
   dropped and counted.

Each reset can also be asserted alone at any time, at the same minimum length.
A ``rst_n`` pulse discards the events in the derandomizer and returns all
registers to their reset values, so the chip must load the calibration again. A
``ctl_rst_n`` pulse leaves events and registers as they are. A register access
that a reset interrupts either completes correctly or is not acknowledged, as
given in "Rognac-GSEL interface, Resets at the ports".


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 136 MHz, ``ctl_clk`` 10 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz

The block has 20 full-scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 0 to 15 run through the partitions (partition p on chains 4p to 4p+3)
and are clocked by ``clk``. Chains 16 to 18 are the top's on ``clk``, and chain
19 is the top's on ``ctl_clk``. A capture cycle is applied with ``scan_en`` at
0 and ``test_mode`` at 1 at the shift frequency, and it is not a separate
sign-off mode.

Because ``test_mode`` at 1 passes ``rst_n`` and ``ctl_rst_n`` straight to the
flops' reset pins, both resets must be held high while a chain shifts. In
``shift``, and in a capture cycle, ``rst_n`` and ``ctl_rst_n`` change only while
both clocks are stopped, with no clock edge within one shift period (40 ns) of a
reset edge, and they have no hold or removal check.

.. list-table:: Chain lengths, from the scan shift runs of release runs s11 to s17
   :header-rows: 1
   :widths: 40 30 30

   * - chains
     - clock
     - flops per chain
   * - 0 to 15 (partition p on 4p to 4p+3)
     - ``clk``
     - 745, 745, 745 and 744
   * - 16 to 18
     - ``clk``
     - 218, 218 and 217
   * - 19
     - ``ctl_clk``
     - 53 (52 before release 1.6)

A full load therefore takes 745 shift cycles. ``scripts/scan_shift.sh`` prints
the lengths of each build. The flop of ``PARITY_SEEN`` lies in chain 16.
Release 1.3's chains 16 to 18 held 219, 218 and 216 flops, and release 1.2's
218, 218 and 216.


Power
=====

The block has one core supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal
(1.08 V at the slow corner and 1.32 V at the fast one). The SRAMs' supplies are
joined to it inside the block. The supply pins are the top's TopMetal2 straps,
which run east to west across the die, 4 um wide at a pitch of 75.6 um and a
2 um pair along the south edge:

.. list-table:: gsel_top supply pins
   :header-rows: 1
   :widths: 8 12 12 8 8 30 22

   * - net
     - layer
     - direction
     - width (um)
     - straps
     - centres
     - extent (um)
   * - ``VSS``
     - TopMetal2
     - horizontal
     - 2.00
     - 1
     - y 14.00
     - 10.08 to 4273.92
   * - ``VSS``
     - TopMetal2
     - horizontal
     - 4.00
     - 28
     - y 21.16 to 2062.36, pitch 75.60
     - 10.08 to 2140.08, 10.08 to 4273.92
   * - ``VDD``
     - TopMetal2
     - horizontal
     - 2.00
     - 1
     - y 10.00
     - 10.08 to 4273.92
   * - ``VDD``
     - TopMetal2
     - horizontal
     - 4.00
     - 28
     - y 58.96 to 2100.16, pitch 75.60
     - 10.08 to 2140.08, 10.08 to 4273.92

The chip connects its grid to the ends of the straps: every strap ends 10.08 um
in from the west edge, and those south of the notch also 10.24 um in from the
east edge. The top's IR drop sign-off places its sources there. The LEF
obstructs TopMetal2 over the whole outline, the margin between the edge and the
strap ends included, so the chip's grid script must draw that connection
itself, since a router would not enter the obstruction.

Inside the block, the top's TopMetal2 straps cross each partition's TopMetal1
straps, which are the partition's supply pins:

.. list-table:: gsel_part supply pins
   :header-rows: 1
   :widths: 8 12 12 8 8 30 22

   * - net
     - layer
     - direction
     - width (um)
     - straps
     - centres
     - extent (um)
   * - ``VSS``
     - TopMetal1
     - vertical
     - 4.00
     - 14
     - x 18.40 to 1001.20, pitch 75.60
     - 3.15 to 1297.17
   * - ``VDD``
     - TopMetal1
     - vertical
     - 4.00
     - 13
     - x 56.20 to 963.40, pitch 75.60
     - 3.56 to 1296.76

TopMetal2 lines wider than 5 um that run side by side for more than 50 um are
kept 5 um apart (the kit's TM2.bR), and chip straps that meet the block's must
keep the same spacing.

Static IR drop inside the block is held to 2% per rail, measured from its
TopMetal2 pins, and shared as 1% at the top and 1% in each partition. The drop
of the chip's grid up to those pins adds to it and belongs to the chip's own
budget. Sign-off gives the block's power as 112.5 mW at the typical corner
(release run s17), from the top's netlist and parasitics on the top bench's
``workload`` run, 500 kHz of triggers at 136 MHz. Of that, 6.2 mW are the
top's own cells and its two derandomizer SRAMs, and each partition counts
26.6 mW, its own power on the partition bench's random run, whose
readouts run about 71% of the time against the workload's 47%. The partition's
figure is therefore not taken at the top's workload, and the SRAMs' power is
the kit's typical figure at every corner, so both are estimates. Most registers
of release 1.5 sit behind clock gates ("Rognac-GSEL specification, Clock
gates"), so the block's power follows its trigger rate and register traffic
more than release 1.4's did.


Models behind the figures
=========================

The kit ships each SRAM with Liberty views at all three corners, with a LEF
abstract, with its full layout in GDS and with a CDL netlist. Every timing view
and figure here uses the SRAMs' view of its own corner, so none rests on a
typical-only SRAM model. The following rest on abstract or estimated models and
are estimates:

* the fast views and the fast insertion delays, which pair the standard cells at
  -40 C with the SRAMs' only fast view, at -55 C;
* the SPEF near the SRAMs and, at the top, over the partitions, because the
  extraction sees them as LEF abstracts and leaves out the coupling to their
  inner wires;
* the top's Liberty views and the insertion delay of the partitions' registers
  at the top, which rest on the partition's Liberty views (abstract models of
  its timing);
* any power or IR drop figure that counts the SRAMs, since the kit gives their
  power as typical power at each corner.
