===================
First sign-off runs
===================

The whole ``signoff`` run of the partition was made on the database of run p10
(``build/signoff/gsel_part_p10``), and the layout and timing groups of the top
on run p11 (``build/signoff/gsel_top_p11``). An earlier partition run on the
database of run p6 stopped most logic checks because two clock buffers had the
names of nets (``clk_adc_east``, ``clk_adc_west``)::

    ERROR: Cannot add cell `\clk_adc_east' because a signal with the same name was already created

The nets were renamed in run p10, and these checks then passed.

.. list-table::
   :header-rows: 1

   * - check
     - ``gsel_part`` (p10)
     - ``gsel_top`` (p11)
   * - design, bench, coverage, size
     - pass
     - pass in CI, not in this run
   * - structure, equiv, crossings, rtl
     - pass
     - structure and equiv pass, rtl not run
   * - gatesim
     - pass
     - not run
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass
   * - placement, macros, antenna, lvs, power
     - pass
     - placement, macros and antenna pass
   * - slack
     - hold -0.003 ns fast, removal -0.97 ns in shift
     - setup -1.621 ns on the ADC inputs, hold -0.007 ns fast
   * - electrical
     - ``scan_en`` unbuffered (81.5 ns), ``scan_out`` without buffers
     - ``scan_en`` unbuffered (460 ns)
   * - grid, ir
     - 50 floating supply pins of ADC clock buffers, so ir cannot run
     - 28 floating supply pins of clock H buffers
   * - clocks
     - port skew 0.637 ns against 0.5 ns
     - pass
   * - routing
     - 8,246 Min_Area markers on Metal2 and more
     - 4,081 Min_Area markers on Metal2 and more
   * - drc
     - 20,997 M2.d, 2,736 M3.d and 539 M4.d minimum-area errors, 2 M2.b
     - not run
   * - mutants, goals
     - pass (latency 7 cycles)
     - not run

The causes and the fixes that follow are:

* The ADC budgets of the two levels count from different references (the
  partition's clk pin against the top's mean register arrival). This gives the
  top's setup misses, the partition's early ADC tap and its port skew. The
  budgets must be made consistent, and the ADC flops moved back onto the lane
  trees.
* ``scan_en`` and ``test_mode`` are held by case analysis in the flow, so
  repair never buffers them. The flow must repair with both left free.
* Clock buffers added after the last ``global_connect`` float. A
  ``global_connect`` after the clock-tree scripts is needed at both levels.
* The Min_Area markers and the matching DRC errors appear only on the databases that were routed again
  after hold repair. Their cause has not been found yet.
