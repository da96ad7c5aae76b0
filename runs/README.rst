==========
Flow runs
==========

Every figure is at the slow corner (1.08 V, 125 C) with the long-life derates
and 220 ps of setup uncertainty, unless the column says otherwise. Hold is
given at the slow and the fast corner. Before the clock tree the clocks are
ideal, so hold misses at the ADC inputs are expected (the partition's ADC hold
budget is -1.1 ns and its hold delay comes with the clock tree). Global routing,
detailed routing and DRC have not been run yet, so those columns are empty.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 16 9 9 14 9 8 9

   * - run
     - level
     - DEPTH
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - p1
     - gsel_part
     - 64
     - global placement
     - -0.212
     - -0.330
     - -0.817 / -1.014
     - not run
     - not run
     - 0.669
   * - p1
     - gsel_part
     - 64
     - legalized placement
     - -0.081
     - -0.081
     - -0.817 / -1.013
     - not run
     - not run
     - 0.669
   * - p2
     - gsel_top
     - 64
     - global placement
     - -0.492
     - -2.071
     - -0.495 / -0.204
     - not run
     - not run
     -
   * - p2
     - gsel_top
     - 64
     - legalized placement
     - +0.333
     - 0
     - -0.520 / -0.213
     - not run
     - not run
     -
   * - p3
     - gsel_part
     - 56
     - global placement
     - +0.281
     - 0
     - -0.817 / -1.014
     - not run
     - not run
     - 0.663
   * - p3
     - gsel_part
     - 56
     - legalized placement
     - +0.199
     - 0
     - -0.818 / -1.014
     - not run
     - not run
     - 0.663
   * - p4
     - gsel_top
     - 56
     - global placement
     - +0.575
     - 0
     - -0.637 / -0.259
     - not run
     - not run
     -
   * - p4
     - gsel_top
     - 56
     - legalized placement
     - +0.621
     - 0
     - -0.624 / -0.254
     - not run
     - not run
     -

The cell area of a partition counts standard cells and SRAMs (design area of
the flow's report). The top's figure would count the partitions as macros and
is left out. Runs p1 and p2 were made from the working tree of commit 9d8c21b
with the first flow scripts, p3 and p4 from commit d7672ca with ``make
top-place`` on eight threads. The excerpts in ``runs/excerpts/`` are the
first lines of each stage's timing report.

Records:

* "Trial netlist and first placement" (runs p1 and p2)
* "Choice of DEPTH" (runs p3 and p4)
