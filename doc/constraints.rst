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
============================  ========================================

The flow places and repairs each level against its ``func`` SDC.

Long-life grade
---------------

The grade only tightens the kit (Rognac-GSEL requirements, Long-life grade). It is sourced
after the clocks are created, because the clock transition limit is set on every clock.

===============================  ===========  ======================================
Setting                          Value        Reason
===============================  ===========  ======================================
cell delay, late                 1.113        5% OCV times 6% aging
cell delay, early                0.95         5% OCV
cell check (setup, recovery)     1.113 late   setup margins age with the cell
cell check (hold, removal)       none         a derate below 1 would relax them
net delay                        1.05 / 0.95  5% OCV, late and early
maximum transition, data         0.8 ns       the kit allows 2.5 ns (cells), 1.0 ns (SRAM)
maximum transition, clock paths  0.4 ns       SRAM clock pins allow 0.595 ns
===============================  ===========  ======================================

The tighter of the SDC value and a pin's own Liberty limit binds, so the SRAM data pins
keep their 0.595 ns limit.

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
``rst_n``, ``ctl_rst_n``               none          5.3 bound   0 / 10
=====================================  ============  ==========  ===========

Values are minimum / maximum delay in ns. The chains carry nothing in ``func``. Their 2.0
ns there keeps the ports timed, with room for the run from the east partitions to the
west edge. In ``shift`` the tester drives the resets like any other input.

Partition ports
---------------

A partition's budgets count from the edge at its own ``clk`` pin (pin timing, no
``at_mean_arrival``), because the top times the partition through its Liberty view from
that pin. The trunk reaches the pin about 1 ns after the die's ``clk`` port (Rognac-GSEL
requirements, Targets). Every registered port has its flip-flop at the pin, so the
partition's own share of a period is short.

====================================  =========  =========  ==============================================
Ports                                 Maximum    Minimum    Reason
====================================  =========  =========  ==============================================
``adc_frame``, ``adc_lane0``,         2.6        -1.1       The top's 2.6 ns is kept, with no credit for
``adc_lane1`` in                                            the trunk, which is shorter at the fast corner.
                                                            The data may change at the die edge, 1.1 ns
                                                            (trunk and its derate) before the edge reaches
                                                            this pin, so the hold delay sits inside the
                                                            partition, between pin and input flip-flop.
``trig``, ``cfg_valid``,              4.4        0          The top takes 60% of the period: clock to
``cfg_write``, ``cfg_addr``,                                output, up to 4 mm of repeated wire from the
``cfg_wdata`` in                                            top region to the east partition, and setup.
                                                            The top's registers are balanced to the
                                                            partition's, so data never change before the
                                                            pin edge.
``cfg_rdata``, ``lane0_*``,           4.4        0          The partition keeps 2.95 ns for its insertion
``lane1_*`` out                                             delay (up to 1.0 ns), clock to output (0.5 ns),
                                                            the output buffer and wire (0.3 ns) and the
                                                            uncertainty, 0.9 ns to spare.
``scan_in``, ``scan_out``             4.4        0          as the registered ports in ``func``, 10 / 0 in
                                                            ``shift``
``rst_n``                             2.0 bound  no hold    asynchronous, see below; the top keeps 5.3 ns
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
that signal passes two synchronizer flip-flops, so one ``clk`` period bounds them. The same
exceptions stand in ``shift``. No multicycle path or false path within one clock is used.
