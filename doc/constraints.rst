Timing constraints
==================

Rognac-GSEL is constrained in two modes at each level. In ``func`` the main clock ``clk``
runs at 136 MHz (7.352 ns) and, at the top only, the control clock ``ctl_clk`` at 10 MHz
(100 ns). In ``shift`` every clock port carries the 25 MHz scan clock (40 ns). The test
controls ``scan_en`` and ``test_mode`` are held by case analysis: 0 in ``func`` and 1 in
``shift``. Every clock has 0.22 ns of setup and 0.05 ns of hold uncertainty.

============================  ========================================
File                          Content
============================  ========================================
``constraints/longlife.tcl``  long-life grade, sourced by every SDC
``gsel_part_func.sdc``        partition, functional
``gsel_part_shift.sdc``       partition, scan shift
``gsel_top_func.sdc``         top, functional
``gsel_top_shift.sdc``        top, scan shift
``gsel_part_flow.sdc``        partition, for the flow
``gsel_top_flow.sdc``         top, for the flow
============================  ========================================

The flow places and repairs each level against its flow SDC, which is the ``func`` SDC
with ``scan_en`` left free. The flow then buffers the scan enable like any other net and
repairs hold on the shift paths, which it times at the functional period. In the
partition's flow SDC ``test_mode`` stays at 0, because the reset bypass behind it would
otherwise be held to the functional reset bound. The top's flow SDC leaves ``test_mode``
free as well, so the top's reset bypass is held to the functional reset bound, which its
tree meets. Sign-off reads the mode SDCs alone.

The partition's flow SDC also holds the tree below the reset synchronizer to 3.3 ns
from the synchronizer's output flop. In ``shift`` that tree carries ``rst_n`` through the
bypass, and the top's flat timing leaves it about that much of the 20 ns bound from the
die's pin. The functional recovery check alone left a chain of weak buffers 3.9 ns deep
(trial g6 of release 1.5).

Long-life grade
---------------

The long-life grade (Rognac-GSEL requirements, Long-life grade) is the technology script
``constraints/longlife.tcl``. It is sourced right after the clocks are created, because
its clock transition limit is set on every clock, and it applies in both modes at every
corner. Neither the kit nor the flow's platform sets a derate or a design-wide transition
limit, so without the script every derate is 1 and only the Liberty limits apply. Where the
script and a pin's own Liberty limit differ, the timer takes the lower of the two. The
trunk rule cannot be written in an SDC, so the flow sets it (``flow/scripts/clock_trunk.tcl``
and the clock layers of ``flow/scripts/global_route.tcl``).

.. list-table:: The kit against the long-life grade
   :header-rows: 1
   :widths: 20 42 38

   * - Item
     - Kit and flow
     - Long-life grade
   * - cell delay, late
     - 1
     - 1.113 (5% OCV times 6% aging)
   * - cell delay, early
     - 1
     - 0.95 (5% OCV)
   * - setup and recovery checks
     - the library's value
     - 1.113 times the library's value, because the margins age with the cell
   * - hold and removal checks
     - the library's value
     - the library's value, because an early derate below 1 would shrink them
   * - net delay, late and early
     - 1 and 1
     - 1.05 and 0.95
   * - maximum transition, data
     - 0.38 to 2.507 ns. Standard cells 2.507 ns at every corner. SRAM inputs 0.595 ns
       slow, 0.476 ns typical and 0.38 ns fast. SRAM outputs and the ``A_DLY``,
       ``B_DLY`` and BIST enable inputs 1.0 ns
     - 0.8 ns on every net. The SRAM inputs keep their own lower limit
   * - maximum transition, clock paths
     - no limit of their own. Clock pins have the limits above, the SRAM clock pins
       (``A_CLK``, ``B_CLK``) 0.595, 0.476 and 0.38 ns
     - 0.4 ns on every clock. The SRAM clock pins keep 0.38 ns at the fast corner
   * - trunk layers
     - any signal layer, Metal2 to Metal5
     - Metal4 and Metal5, from each ``clk`` port to the first branch buffers
   * - trunk width and spacing
     - Metal4 and Metal5 at least 0.20 um wide and 0.21 um apart (0.24 um beside a wire of
       0.39 um or more)
     - rule ``clock_trunk``, 0.40 um wide and 0.42 um apart on both layers

Every late factor is at least 1 and every early factor at most 1, so each derate takes
slack away from what the kit alone gives, and no check is derated in the direction that
would relax it. Each transition limit binds only where it lies below the Liberty limit of
the pin, and the trunk rule doubles the kit's minimum width and spacing, which is also
above the 0.24 um that the kit asks beside a 0.40 um wire. The Liberty limits are those
of ``sg13g2_stdcell_*`` and of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
``RM_IHPSG13_2P_256x16_c2_bm_bist`` (both alike) at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast corners (1.32 V, at -40 C for the cells and -55 C for the SRAMs),
and the layer rules those of the kit's technology LEF.

.. list-table:: Where the script is read
   :header-rows: 1
   :widths: 20 80

   * - Reader
     - Use
   * - mode SDCs
     - ``gsel_part_func.sdc``, ``gsel_part_shift.sdc``, ``gsel_top_func.sdc`` and
       ``gsel_top_shift.sdc`` source it after their clocks and uncertainty
   * - flow SDCs
     - ``gsel_part_flow.sdc`` and ``gsel_top_flow.sdc`` source the ``func`` SDC, and the
       script with it
   * - synthesis
     - Yosys and ABC take only the clock period (``ABC_CLOCK_PERIOD_IN_PS``)
   * - flow stages
     - the step that writes ``1_synth.odb`` reads the flow SDC and writes it out whole as
       ``1_synth.sdc``. Floorplan, placement, clock tree, global and detailed routing and
       the final report each read the SDC that the stage before them wrote, derates and
       limits included
   * - flow hooks
     - ``scan_replace.tcl`` (floorplan), ``part_clock.tcl`` and ``top_clock.tcl`` (before
       CTS), ``post_cts.tcl`` (before timing repair), ``route_eco.tcl`` and
       ``hold_eco.tcl`` (repair on the routed database), ``abstract.tcl`` (the
       partition's timing views) and ``stage_report.tcl`` read the flow SDC again
   * - sign-off
     - modes ``func`` and ``shift`` of ``signoff/gsel_part.toml`` and
       ``signoff/gsel_top.toml`` read the mode SDCs at the slow, typical and fast corners
       for the timing checks (corners, parasitics, slack, clocks, electrical, sdc,
       constrained, exceptions). CI's ``--early`` run reads them for sdc, constrained and
       exceptions
   * - own checks
     - ``check_clock_slew.tcl`` (clock slew at every tree pin, each level, mode and
       corner), ``flat_timing.tcl`` (the top's mode SDCs), ``ci_checks.tcl`` (``func``)
       and ``handoff_sdc.tcl``, which writes the hand-off SDCs from the mode SDCs

The Makefile counts the script among each level's inputs, so a change to it runs the flow
again from synthesis.

Top-level ports
---------------

Port budgets count from the mean clock arrival at the top's registers
(``at_mean_arrival``), as sign-off measures them. Each input is driven by
``sg13g2_buf_4`` and each output sees 10 fF.

=====================================  ============  ==========  ===========
Ports                                  Clock         ``func``    ``shift``
=====================================  ============  ==========  ===========
``adc_frame``, ``adc_lane*`` in        ``clk``       0 / 2.6     0 / 10
``trig`` in                            ``clk``       0 / 4.0     0 / 10
``ro_ready`` in, ``ro_data``,          ``clk``       0 / 3.3     0 / 10
``ro_valid`` out
``reg_*`` in and out                   ``ctl_clk``   0 / 40      0 / 10
``scan_in``, ``scan_out``              ``clk``       0 / 2.0     0 / 10
``scan_in[19]``, ``scan_out[19]``      ``ctl_clk``   0 / 2.0     0 / 10
``rst_n``, ``ctl_rst_n``               none          5.3 bound   20 bound,
                                                                 no hold
=====================================  ============  ==========  ===========

Values are minimum / maximum delay in ns. The chains carry nothing in ``func``. Their 2.0
ns there keeps the ports timed, with room for the run from the east partitions to the
west edge. In ``shift`` the resets keep the input delays of the other ports, but are
bounded and have no hold check, as described under asynchronous paths.

Two references
~~~~~~~~~~~~~~

Sign-off of the top counts every budget above from the mean arrival at the top's
own registers, because it times the top alone with the partitions as views. The
project's flat timing reads both levels together and counts the same budgets
from the mean arrival over the registers of all levels. The chip sees the second
reference, and the top's registers are about one twentieth of the die's, so both views
must pass. The clock budget keeps the two references within 0.06 ns of each
other, since it matches the top's mean register arrival to the partitions'.
Before that budget the two differed by 0.2 ns, and the readout budgets passed at
the top's sign-off (setup +0.109 ns on ``ro_ready``) while flat timing failed
them by 0.280 ns (run p22).

Partition ports
---------------

The ADC inputs come straight from the die's south edge, so the partition takes the top's
budget of 0 to 2.6 ns from the mean clock arrival at its own registers
(``at_mean_arrival``). The scan ports are joined straight to die ports too and count from
the same reference. The top balances its registers to the partitions' registers, so
that mean is the top's mean less the trunk, and the two budgets agree. The other budgets
count from the edge at the partition's own ``clk`` pin (pin timing), because both ends of
those paths are registers on the same tree and the top times the partition through its
Liberty view from that pin. The trunk reaches the pin about 1.2 ns after the die's ``clk``
port. Every registered port has its flip-flop at the pin, so the partition's own share of
a period is short.

====================================  =========  =========  ==============================================
Ports                                 Maximum    Minimum    Reason
====================================  =========  =========  ==============================================
``adc_frame``, ``adc_lane0``,         2.6        0          the top's budget, from the mean register
``adc_lane1`` in                                            arrival. The ADC flip-flops hang on the lane
                                                            trees, and any hold delay that they need sits
                                                            inside the partition, between pin and flip-flop.
``trig``, ``cfg_valid``,              4.4        0          The top takes 60% of the period: clock to
``cfg_write``, ``cfg_addr``,                                output, up to 4 mm of repeated wire from the
``cfg_wdata`` in                                            top region to the east partition, and setup.
                                                            The top's registers are balanced to the
                                                            partition's, so data never change before the
                                                            pin edge.
``cfg_rdata``, ``lane0_*``,           4.4        0          The partition keeps 2.95 ns for its insertion
``lane1_*`` out                                             delay (up to 1.4 ns as built), clock to output
                                                            (0.5 ns), the output buffer and wire (0.3 ns)
                                                            and the uncertainty, 0.5 ns to spare.
``scan_in``, ``scan_out``             4.4        0          from the mean register arrival, like the ADC
                                                            inputs, since the top joins each scan port
                                                            straight to a die port whose budget counts from
                                                            there: the top's 2.0 ns at the die port and
                                                            2.4 ns for up to 3.5 mm across the die. 10 / 0
                                                            in ``shift``, also from the mean arrival.
``rst_n``                             2.0 bound  no hold    asynchronous, see below; the top keeps 5.3 ns.
                                                            20.0 bound and no hold in ``shift``
====================================  =========  =========  ==============================================

Asynchronous paths
------------------

``clk`` and ``ctl_clk`` are asynchronous. No clock group or blanket false path is set, so a
crossing that the list below misses is timed as synchronous and shows as a violation.

=======================================  ============================================  ==============
Exception                                Paths                                         Bound
=======================================  ============================================  ==============
reset assertion                          from ``rst_n``, ``ctl_rst_n``                 5.3 ns (top),
                                                                                       2.0 ns (partition)
synchronizer inputs, into ``clk``        ``ctl_clk`` to ``u_regfile/*/capture*/D``     7.352 ns
synchronizer inputs, into ``ctl_clk``    ``clk`` to ``u_reg_port/*/capture*/D``        7.352 ns
held request data                        ``u_reg_port/hold_*`` to ``clk``              7.352 ns
held read data                           ``u_regfile/read_data_hold*`` to ``ctl_clk``  7.352 ns
=======================================  ============================================  ==============

Each is a ``set_max_delay -ignore_clock_latency`` with a ``set_false_path -hold`` on the
same paths. The resets are asserted asynchronously and released by reset synchronizers.
The held data are stable from before the request or acknowledge that qualifies them, and
that signal passes two synchronizer flip-flops, so one ``clk`` period bounds them. The
synchronizer and held-data exceptions stand in ``shift`` too. The reset bounds do not, and
``shift`` has its own, described below. No multicycle path is used.

In ``shift`` ``test_mode`` bypasses every reset synchronizer, and ``rst_n`` and
``ctl_rst_n`` reach their reset pins directly, in the partitions too. The tester changes a
reset only while both clocks are stopped. Both levels therefore bound the resets to 20 ns
after their input delay like asynchronous inputs, with no hold or removal check, and the
flat timing reads the top's constraints and so makes the same exemption. This false path
lies within ``clk``. The reset protocol check of the scan shift testbench
(``tb/scan_shift_tb.sv``) asserts the protocol behind it: no clock edge within a shift
period of a reset edge, either way, and the run fails on a violation.

Release 1.2 timed the resets in the top's ``shift`` mode as inputs with a hold check, while
the partition's view carried no check on its ``rst_n`` pin. The flat timing then reported
0.010 ns of hold at the fast corner on ``rst_n`` into partition 0's reset synchronizer, a
path that neither level's sign-off could see. The other way, timing the path in the
partition's ``shift`` mode so that its view carries it, was not taken, because the path
does not exist in test: the reset does not change near a clock edge.

Clock trees
-----------

The budgets above rest on the clock trees below. Every net from a ``clk`` port to the
first branch buffers is a trunk net: it carries the non-default rule ``clock_trunk``
(0.40 um wide and 0.42 um apart on Metal4 and Metal5, twice the minimum), and global
routing keeps every clock net above the leaves on Metal4 and Metal5, in the hold repair
after routing too. Global routing treats a net that ends on a macro pin as a leaf and
routes it on the signal layers, so the partition's root buffer has its input right under
the ``clk`` pin, and each drop buffer at the top sits in the row above its partition with
its output over the pin. Those nets then stay within pin access, and the runs between
spine and partition belong to the trunk. Trunk buffers and branch buffers are placed by
script, legalized once and then fixed and marked ``dont_touch``, so no later repair moves
or resizes them. The trunk nets are released before detailed routing, so that antenna
repair can add a diode to them, and are held again for the last hold repair. CTS builds only the trees below the branch buffers
and below each clock gate, with leaf clusters of at most 8 sinks (the library's fanout
limit) and 200 um between buffers.

Partition
~~~~~~~~~

The ``clk`` pin sits in the middle of the north edge on Metal4. One trunk leaves it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Branch net
     - Sinks
     - Tree
   * - ``clk_lane0``, ``clk_lane1``
     - each lane's own flip-flops, and the partition's own by side
     - CTS, from the centre
   * - ``clk_gates_lane0``, ``clk_gates_lane1``
     - each lane's four code-array clock gates
     - one buffer at the centre, no tree
   * - ``clk_gates_calib``
     - the eight calibration clock gates
     - one buffer on the trunk beside them
   * - gated nets (16)
     - calibration registers and code array
     - CTS, from each gate
   * - ``clk_sram_west``, ``clk_sram_east``
     - the clock pins of each side's SRAM pair
     - CTS, from the centre

The main trunk runs 645 um from the pin down the centre column to the branch buffers at
the partition's centre, which stand in one column on each side, in three rows, fixed
before legalization so that the trunk reaches their inputs with one Metal4 run. The
calibration gates take their tap where the trunk passes them, because their registers
are spread over the whole lane and their trees are the deepest.

After CTS every register branch is delayed to the latest one's mean latency, the
calibration branch's, and the SRAM branches to 0.30 ns ahead of it (the SRAM offset of
"Rognac-GSEL specification, Clock budget"). A delay buffer (``sg13g2_buf_8``) goes at
the branch buffer's output, halfway to the branch's loads, and adds about 0.1 ns at the
slow corner. The final stage measures every branch again from the extraction and adds
a buffer where one is still short by more than half of that.

Top
~~~

``clk`` enters at the west edge at the height of the spine. Its trunk runs along the
spine through repeaters at W/6 and W/3 to the middle of the die. There a balanced H
starts two rows below the spine from one centre buffer, which drives both halves: each
half runs through a repeater at 3W/8 or 5W/8 to a buffer at W/4 or 3W/4, which drives
the centre lines of its two partitions, where a buffer in the row above the partition
drops into its ``clk`` pin. Every partition sees the same seven buffers and the same wire
lengths. The spine's buffers and the east half's are fixed mirrored, with the input pin
at the west end, since ``sg13g2_buf_16`` has its input at its east end and a buffer in
the stock orientation makes the wires into and out of it cross over the cell. Metal2
and Metal3 are kept out of the gap under each drop buffer until the final report, so
that the drop runs on Metal4.

The top's registers hang on branches of their own. A root buffer on the spine at W/3
feeds the west and centre of the top region and the derandomizer SRAMs, which have no
tree below their branch buffer. The registers in the spine rows east of the middle sit
over partitions 2 and 3, so their branch buffers stand among them, on a stub of the
spine's last segment. After CTS each branch is delayed to the partitions' mean
register arrival R, the pin arrival plus the routed partition's mean register latency,
which the partition's slow view session writes beside the views
(``gsel_part_clock.tcl``). Like every view of the routed partition, it is measured on
the corner's extraction with the capacitance scaled as sign-off scales it, since the
flow's nominal extraction put the registers 0.034 ns early at the slow corner. The SRAM
branch takes R less 0.30 ns. Delay that every branch
under the root needs goes ahead of the split. The final stage trims every branch again
from the extraction. ``ctl_clk`` has its own CTS tree in the top region.

The measured arrivals of every group of sinks are in the records "Release 1.0" and
"Release 1.1" and in "Rognac-GSEL integration notes".
