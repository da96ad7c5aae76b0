=========================================================
Release 1.5: power recovery on the locked testbench
=========================================================

Release 1.5 lowers the block's power on the workloads that release 1.4 was
measured on, with the testbench and its cases locked as release 1.4 left them.
Power is sign-off's figure at the typical corner on the partition's
``test=random,seed=1`` run and the top's ``workload`` run. The measures are
described in "Rognac-GSEL specification, Clock gates" and "Power", and the
plan's review is S21 to S29 of "Rognac-GSEL design review".

Where the power went in release 1.4
===================================

``scripts/power_breakdown.py`` on the sign-off folders of release run s14
(``runs/excerpts/s14_power_gsel_part.txt`` and ``s14_power_gsel_top.txt``)
gives the power of each level by group and unit, the registers behind a gate or
on the free clock, each gate's open share and the clock tree's cells.

.. list-table:: Partition by unit, release run s14 (mW)
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - unit
     - clock
     - registers
     - logic
     - SRAMs
   * - clock tree below the trunk
     - 5.749
     -
     -
     -
   * - raw store, both lanes
     -
     - 1.301
     - 0.559
     - 14.160
   * - calibration registers
     - 0.017
     - 1.251
     - 1.841
     -
   * - correction, both lanes
     -
     - 2.007
     - 0.314
     -
   * - code array, both lanes
     - 0.041
     - 1.432
     - 0.280
     -
   * - ADC input, both lanes
     -
     - 1.076
     - 0.048
     -
   * - window decision, both lanes
     -
     - 0.565
     - 0.073
     -
   * - saturation detector, lane control, lane glue
     -
     - 0.197
     - 0.726
     -
   * - partition level (output flops, trigger, reset)
     -
     - 0.268
     - 0.635
     -
   * - total (32.54)
     - 5.807
     - 8.097
     - 4.477
     - 14.160

Of the partition's 2,979 registers, 963 were clocked in every cycle and
2,016 sat behind the 16 gates of the calibration registers (open 3.1% of the
cycles) and of the code array (27.0%). A register clocked in every cycle
costs about 5.8 uW from its clock pin alone, which put about 6 mW into
registers that held their value in most cycles: the correction pipeline (193 a
lane, loaded once a sample), the window candidates (60 a lane, once a
trigger), the calibration port flops and decoded address (49), and the output
sample flops (46). The calibration block's logic was its read-back
multiplexer, whose select was loaded in every cycle from ``cfg_addr``, which the
partition's bench drives while ``cfg_valid`` is low. The clock tree was 854
``sg13g2_buf_8`` and 12 ``sg13g2_buf_16``, one buffer for every 3.4 registers,
5.75 mW.

The SRAMs set the floor. Each lane writes one word to both of its SRAMs in
every cycle, and the kit's typical Liberty gives 33.45 pJ for a write of the
256x32 and 18.46 pJ for the 256x16, so the writes alone take 2 x (4.55 +
2.51) = 14.12 mW a partition, 56.5 mW over the block, of the 14.16 mW
measured. No measure of release 1.5 touches them.

.. list-table:: Top by unit, release run s14 (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - clock
     - registers
     - logic
     - SRAMs
   * - clock tree (trunk 23 ``sg13g2_buf_16``, 150 ``sg13g2_buf_8``)
     - 3.422
     -
     -
     -
   * - event builder
     -
     - 1.397
     - 0.187
     -
   * - readout
     -
     - 0.883
     - 0.126
     -
   * - register file
     -
     - 0.729
     - 0.001
     -
   * - derandomizer
     -
     - 0.356
     - 0.069
     - 1.176
   * - trigger sequencer
     -
     - 0.310
     - 0.003
     -
   * - register port, synchronizers and top glue
     -
     - 0.034
     - 0.223
     -
   * - total own (8.92), with the partitions 139.08
     - 3.422
     - 3.709
     - 0.609
     - 1.176

Every one of the top's 653 ``clk`` registers was clocked in every cycle. The
event builder's 184 staging flops load once in four cycles of a lane readout,
and the register file's 130 only during an access. The 150 ``sg13g2_buf_8``
include the delay buffers in series ahead of the top's branches: 4 to 5 on the
west and centre branches, 7 on the derandomizer SRAMs' and 15 on the east
branch of 45 registers in the spine rows (release run s14's clock budget
report).

Trials
======

The trials ran ``make part-route`` or ``make part-views`` and
``make top-route`` in scratch copies of the build folder, restarting from the
first stage whose inputs changed, and sign-off and ``scripts/own_checks.sh`` on
the results. They use the RTL of commit 4cc9ca4 (g1 to g6) and 710c541 (g7 to g10).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - trial
     - change
     - result
   * - g1
     - gates in the RTL; gate branches as in release 1.4, left without a tree
     - partition 25.67 mW (clock 4.15, registers 4.55, logic 2.80). CTS
       skipped the gate branches, whose ``sg13g2_buf_8`` is on its own
       buffer list (CTS-0105), so each drove 39 gates: sign-off's fanout
       check failed, skew 0.395 ns
   * - g2
     - gate branches of ``sg13g2_buf_16`` with a tree; leaves of
       ``sg13g2_buf_4`` through CTS's sink buffer
     - partition 26.32 mW, top's own 5.70 mW, block 110.97 mW. CTS kept the
       partition's leaves at size 8; at the top the size 4 leaves left seven
       clock pins at 176 ps at the typical corner against 150 ps. A
       ``sg13g2_nor2_1`` driving a row gate's enable over 170 um read 0.808 ns
       of slew. The top's global routing crashed in its pin access (signal 11
       in ``updateDbAccessPoints``) on the access points that the trunk's own
       routing session had stored; cleared before the stage's pin access,
       they are found again and the stage passes. The gated registers of one
       branch spread over 0.34 ns in a partition and 0.73 ns at the top:
       partition registers R - 0.242 to R + 0.168 ns, top registers R - 0.506
       to R + 0.219 ns, skew 0.725 ns
   * - g3
     - ``sg13g2_buf_2`` ahead of each gate's clock pin until its registers
       come within half a buffer of the branch's latest gate
     - 308 buffers, every one clocked in every cycle; stopped at the tree
       stage
   * - g4
     - the buffers at the gates' outputs instead, the latest gate taken again
       after every round
     - each round's overshoot raised the target, and the partition's
       registers ended at 1.93 ns against 1.56 ns; stopped at the tree stage
   * - g5
     - the target fixed at the latest gate as CTS left it; leaves of size 8
     - partition registers R - 0.092 to R + 0.131 ns, the latest 0.011 ns
       over the share. A ``sg13g2_inv_1`` in the code array's read select
       read 0.73 ns of slew on the flow's extraction after the final stage
       had routed every net again, and 0.91 ns in sign-off, which put the
       window decision 0.172 ns short of setup. At the top the gate branch
       ended 0.17 ns late (3.099 against 2.925 ns): the one staging gate's
       tree was 1.3 ns deep and the read capture's reached across the spine.
       One capture flop's clock pin read 162 ps at the typical corner
   * - g6
     - the final stage's upsizing repeated in the last ECO, on g5's tree
     - the last ECO upsized the ``sg13g2_inv_1`` and a ``sg13g2_a21oi_1`` of
       the read select, and the partition's sign-off passed its slack and
       electrical checks
   * - g7
     - top: a gate for each lane's staging and each partition's read
       capture, on g6's partition, to the tree stage
     - the gated registers' trees came 0.6 to 0.7 ns below their gates, but
       the gates' feed tree was 0.83 ns deep, and below the root the gate
       branch stayed 0.06 ns late with no delay buffer to remove
   * - g8
     - top: the gate branch taps the H's west quarter beside the root
     - the branch needs one delay buffer; the trunk routed alone and held
       (13 nets), and global routing passed with the stored pin access
       cleared. Sign-off of the top passed every check. Own checks on g6's
       partition and this top: top registers R - 0.124 to R + 0.145 ns, the
       read captures of partitions 2 and 3 latest and the fill counter
       earliest; partitions 0 and 1 up to R + 0.140 ns, since the second tap
       puts their clk pins 0.03 ns after those of partitions 2 and 3; flat
       shift timing 0.454 ns short on ``rst_n`` into partition 3, whose
       reset tree below the synchronizer had grown to 3.9 ns of weak buffers
       (3.05 ns in s14) while R moved 0.30 ns later
   * - g9
     - top: the final stage sets each gate again against the mean of its
       branch's gates
     - top registers R - 0.107 to R + 0.155 ns: the captures of partitions 2
       and 3 had no buffer at their gates to remove and stayed late
   * - g10
     - top: the final stage sets each gate against the latest gate of its
       branch, up to three buffers
     - given with the release run below

Release run s15
===============

Release run s15 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 53cd4a0 with an empty build folder, on eight threads.
Three release attempts before it were stopped by hand once a trial showed a
fault that they carried: from commit 4690cb6 (the top's gated nets passed to
CTS as a Tcl list, which CTS rejects), from 2896399 (the partition's reset
tree, trial g6) and from d101e85 (the top's gates set against the mean, trial
g9).

Sign-off gives SIGNOFF PASS for the partition (29 checks) and the top (30 checks) in the run itself.
Of the project's own checks, the scan shift through all 20 chains, both trunk
reports, clock slew at every corner and mode, flat timing in both modes at both
corners, the kit's antenna deck (0 markers at both levels, the top with the partitions merged), TopMetal2 spacing and the floorplan checks pass. The clock budget script passes every share but one:
the partitions' SRAM clock pins reach R - 0.366 ns against the band's edge at
R - 0.36 ns. Each partition's east SRAM branch came 0.06 ns earlier after
routing than the final stage's extraction put it (mean R - 0.357 to
R - 0.361 ns), while the west branch sits at R - 0.30 ns. The miss stands in
``signoff/pending``, and release 1.5 is not closed on it.

.. code-block:: text

   u_part0 registers          2979  -0.086  +0.103  -0.003  -0.12 to +0.12            pass
   u_part0 SRAM clock pins       8  -0.366  -0.303  -0.333  -0.30 +- 0.06             MISS
   partitions' clk pins          4  -1.698  -1.694  -1.695  within 0.05               pass
   top registers               653  -0.077  +0.079  +0.004  mean +-0.06, each +-0.12  pass
   derandomizer SRAM clock pins  4  -0.301  -0.291  -0.296  -0.30 +- 0.06             pass
   skew over both levels, slow                      0.473  at most 0.70              pass

Release 1.4 against release 1.5
===============================

Figures of release runs s14 and s15. Power is sign-off's at the typical
corner, the partition's on its ``test=random,seed=1`` run and the top's on
``workload``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.4 (s14)
     - release 1.5 (s15)
   * - partition power: clock, registers, logic, SRAMs (mW)
     - 5.81, 8.10, 4.48, 14.16
     - 4.99, 4.55, 2.88, 14.16
   * - partition clock + registers + logic (target 15.6 mW)
     - 18.39 mW
     - 12.42 mW (-32%)
   * - partition total (target 29.8 mW)
     - 32.54 mW
     - 26.58 mW
   * - top's own power: clock, registers, logic, SRAMs (mW)
     - 3.42, 3.71, 0.61, 1.18
     - 2.77, 1.75, 0.60, 1.18
   * - top's own clock + registers + logic (target 6.2 mW)
     - 7.74 mW
     - 5.12 mW (-34%)
   * - top with the partitions (target 126.5 mW)
     - 139.08 mW
     - 112.60 mW
   * - clock gates, partition / top
     - 16 / 0
     - 88 / 17
   * - registers behind a gate, partition / top
     - 2,016 of 2,979 / 0 of 653
     - 2,593 of 2,979 / 396 of 653
   * - partition clock tree cells
     - 854 ``sg13g2_buf_8``, 12 ``sg13g2_buf_16``
     - 1,169 ``sg13g2_buf_8``, 11 ``sg13g2_buf_16``, 15 ``sg13g2_buf_2``, 6
       ``sg13g2_buf_4``
   * - top clock tree cells
     - 150 ``sg13g2_buf_8``, 23 ``sg13g2_buf_16``
     - 235 ``sg13g2_buf_8``, 22 ``sg13g2_buf_16``, 16 ``sg13g2_buf_2``
   * - top delay buffers in series: west, centre, SRAMs, gates, east
     - 4 to 5, 4 to 5, 7, none, 15
     - 9 to 10, 10, 11, 2 to 4, 20 (one group of 4 registers)
   * - insertion delay at the slow corner: die pin to clk pins, clk pin to
       registers
     - 1.345 ns, 1.281 ns
     - 1.301 ns, 1.695 ns
   * - partition setup / hold (slow, fast)
     - +0.452 / +0.046 ns
     - +0.126 / +0.058 ns
   * - top setup / hold
     - +0.200 / +0.070 ns
     - +0.273 / +0.029 ns
   * - flat timing: func setup slow, hold fast; shift setup slow
     - +0.207, +0.046; +0.520 ns
     - +0.279, +0.029; +1.185 ns
   * - skew over both levels, slow / fast
     - 0.442 / 0.190 ns
     - 0.473 / 0.202 ns
   * - clock slew, worst pin at the slow corner, partition / top
     - 0.159 / 0.276 ns
     - 0.174 / 0.265 ns
   * - partition cells: logic after synthesis, placed; cell area
     - 19,395, 25,691; 0.393 mm2
     - 19,622, 26,408; 0.406 mm2
   * - partition utilization, routed
     - 53.1%
     - 54.1%
   * - IR drop, partition / top
     - 0.053% / 0.69%
     - 0.064% / 0.56%
   * - DRC, LVS
     - clean at both levels
     - clean at both levels
   * - scan chains: partitions, top's ``clk`` chains, ``ctl_clk`` chain
     - 745 (744), 218, 218, 217; 52
     - 745 (744), 218, 218, 217; 52
   * - latency, event rate
     - 7 cycles, 500.06 kHz
     - 7 cycles, 500.06 kHz

Each measure's saving, from the unit figures of the two runs
(``runs/excerpts/s14_power_*.txt`` and ``s15_power_*.txt``). The clock tree
below the gates counts with the clock tree, not with its unit.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - measure
     - estimate (mW)
     - registers and logic, s14 to s15 (mW)
     - saving (mW)
   * - correction stages and operands gated, both lanes
     - 1.8
     - 2.321 to 0.904
     - 1.42
   * - code array gated by row, both lanes
     - 0.8
     - 1.712 to 0.905
     - 0.81
   * - window candidates gated, both lanes
     - 0.7
     - 0.638 to 0.294
     - 0.34
   * - calibration port flops gated, read-back held
     - 0.3 to 1.4
     - 3.092 to 0.607
     - 2.49
   * - partition output flops gated
     - 0.2
     - 0.891 to 0.825 (partition level)
     - 0.07
   * - partition clock tree below the trunk
     - not estimated
     - 5.749 to 4.712
     - 1.04
   * - event builder gated
     - 1.1
     - 1.584 to 0.504
     - 1.08
   * - register file and trigger counters gated
     - 0.9
     - 1.043 to 0.185
     - 0.86
   * - top clock tree
     - not estimated
     - 3.422 to 2.731
     - 0.69

The calibration block saved most: on the partition's run ``cfg_addr`` and
``cfg_wdata`` move in every cycle, and with the port flops behind a gate the
read-back multiplexer no longer follows them. At the top, where the address
changes only with an access, that part of the saving does not arise. The
partition's output flops saved little, because their logic moved to the
partition level's repair buffers. The partition's clock tree holds more
buffers than in release 1.4 (the gates' feed trees, the buffers at the gates'
outputs and deeper trees below the gates), but most of them run only while
their gate is open.

What was not met or not run
===========================

* The partitions' SRAM clock pins miss their band by 0.006 ns (above). No ECO
  was run on the routed partition to move the east SRAM branch, since the
  top, its views and every check would have had to be built again after it.
* The partition's insertion delay rose from 1.281 to 1.695 ns. A shallower
  partition tree was asked for and not reached: the deepest gated trees (a
  calibration channel's 132 registers, five levels below its gate) set the
  target, and the other branches are delayed to it.
* The partition's worst setup path is a lane output port, +0.126 ns against
  +0.452 ns in s14 on ``cfg_rdata``. The output ports count from the
  partition's ``clk`` pin, and the output flops are clocked about 0.4 ns later than
  in s14 with the deeper tree. The window decision has +0.370 ns, against
  +0.585 ns in s14, since the code array's row registers were placed in
  other clusters and the read from the array to the window logic runs through
  more repeaters.
* One group of 4 top registers in the spine rows over partition 2 took an east
  branch behind 20 delay buffers in series (2.47 ns of unshared clock delay).
* Gate-level simulation, equivalence and the mutant check ran in sign-off at
  both levels; the four-state Icarus runs and the lock, function and early
  checks ran in CI on a clean clone of commit 53cd4a0 (10 passed, 0 failed).

Excerpts of s15 are in ``runs/excerpts/``: the power breakdowns of both levels
(``s15_power_gsel_part.txt``, ``s15_power_gsel_top.txt``, beside those of s14),
the clock budget report (``s15_clock_budget.txt``), the worst setup path of each
level (``s15_gsel_part_worst_paths.txt``, ``s15_gsel_top_worst_paths.txt``) and
the top's trunk report (``s15_trunk_gsel_top.txt``). ``runs/signoff.csv`` holds
s15's recorded figures. The layout pictures ``runs/gsel_top_routed.png`` and
``runs/gsel_part_routed.png`` are made from s15's final databases by
``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py``.
