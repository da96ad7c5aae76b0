=============================================
Release 1.1: the scan port budget and the H
=============================================

Release 1.0 (run s6, see ``s2_s3_release.rst``) left two items open: the top's
trunk report failed on one Metal3 segment where the spine meets the H, and flat
timing failed func setup at the slow corner by 0.062 ns on a scan input path.
This record gives the diagnosis of both, two top-only trials (t1, t2) and the
release run s7 that followed.

Flat timing: the scan input path
================================

The failing path of s6, from ``flat_func_slow.rpt``:

::

    Startpoint: scan_in[13] (input port clocked by clk)
    Endpoint: u_part3/u_calib_regs/access_data[7]$_DFF_PN0_
       2.000    4.727 ^ input external delay
       ...                                   seven top buffers across the die, 2.0 ns
       0.813    7.563 ^ u_part3/hold9515/X (sg13g2_dlygate4sd3_1)
       0.637    8.200 ^ u_part3/hold9347/X (sg13g2_dlygate4sd3_1)
       0.163    8.363 ^ u_part3/scan_in_1_port_buffer/X (sg13g2_buf_4)
       0.690    9.053 ^ u_part3/u_calib_regs/hold9348/X (sg13g2_dlygate4sd3_1)
                                    -0.062   slack (VIOLATED)

Three hold delay cells, 2.14 ns at the slow corner, sat between the
partition's ``scan_in[1]`` pin and its first flip-flop. The partition timed its
scan ports from the edge at its own ``clk`` pin, like the ports that the top's
registers drive, so hold repair had to delay a scan input by the partition's
whole insertion delay (0.57 ns at the fast corner). But the top joins every
partition scan port straight to a die port, whose budget counts from the mean
register arrival, and the top's registers are balanced to the partitions'. The
scan data therefore never arrive before the partition's mean register arrival,
exactly as the ADC data, which the partition already timed from that reference.

Fix (commit 370719e): the partition's scan ports count from the mean register
arrival in both modes (``constraints/gsel_part_func.sdc``,
``constraints/gsel_part_shift.sdc``, ``signoff/gsel_part.toml``), with 0 to
4.4 ns in ``func``: the top's 2.0 ns at the die port and 2.4 ns for the run
across the die. No budget of the top changed, and the top's sign-off and flat
timing still time the whole path from the die port.

The top's trunk
===============

In s6 the two centre buffers of the H stood side by side, fixed at W/2, and the
detailed router joined their inputs by 17 um of Metal3 on ``clk_spine_2``. In
s5, before they were fixed, it started the west half on Metal3. Each of the
three fixes of release 1.0 moved the segment rather than removing it, because
the spine had to reach two input pins in one row. One centre buffer now drives
both halves of the H (commit 370719e), so the spine meets the H at one pin.

Trial t1: top only, on s6's routed partition, from the clock tree stage to the
final database (7.7 minutes on eight threads). The H's junction routed on
Metal4 and Metal5, but the spine's first repeater now failed:

::

    clk_spine_0  wire  Metal3  0.200  5.960  718.940  1349.360  724.900  1349.560  FAIL below Metal4
    clk_spine_0  via   Metal3-Metal4  ...    718.895  1349.315  719.185  1349.605  FAIL below Metal4
    check_trunk: FAIL gsel_top: 13 trunk nets, 2 first branch buffers, 4 partition pins, ..., 2 faults

``sg13g2_buf_16`` has its input pin at its east end (x 10.26 to 11.44 um of
12 um) and its output at the west. On a trunk that runs east, the wire in
arrives at the west end and must pass over the buffer's own output to reach
the input, while the wire out leaves from the west end eastward over the input:
the two cross over the cell. The router had resolved that crossing on Metal5
at every repeater in s6 and now did not at one of them.

Fix (commit 21d029f): every buffer on an eastward run (the spine's root and
repeaters, the H's east repeater and east branch) is fixed at its site
mirrored about its vertical axis, which the cell's ``SYMMETRY X Y`` allows, so
its input lies at its west end; the H's west buffers are fixed in the stock
orientation. Trial t2, the same top-only run with this change (8.7 minutes):

::

    check_trunk: PASS gsel_top: 13 trunk nets, 2 first branch buffers, 4 partition pins

Both trials ended with the top's final stage at +0.48 ns setup (slow) and
+0.09 ns hold (fast) in the flow's report. They used s6's partition, which
still had the old scan budget; the release run rebuilds both.

Run s7, the release
===================

A first release run on commit 370719e (both fixes above, without the mirrored
buffers) was stopped while the partition was routing, once t1 had shown the
repeater's fault. s7 rebuilt both levels from a clean checkout of commit
21d029f with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` on
eight threads, in 64 minutes. Both levels signed off in the run itself:

::

    SIGNOFF PASS gsel_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gsel_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed:

::

    check_trunk: PASS gsel_part: 2 trunk nets, 7 first branch buffers, 0 partition pins
    check_trunk: PASS gsel_top: 13 trunk nets, 2 first branch buffers, 4 partition pins
    flat_timing: PASS func slow: setup 0.356 ns, hold 0.114 ns, clk skew 0.492, ctl_clk skew 0.015
    flat_timing: PASS shift slow: setup 5.594 ns, hold 0.114 ns, clk skew 0.492, ctl_clk skew 0.015
    flat_timing: PASS func fast: setup 2.264 ns, hold 0.046 ns, clk skew 0.271, ctl_clk skew 0.007
    flat_timing: PASS shift fast: setup 6.712 ns, hold 0.002 ns, clk skew 0.271, ctl_clk skew 0.007
    scan shift gsel_part: PASS
    scan shift gsel_top: PASS
    antenna_deck: PASS gsel_part: 0 markers
    antenna_deck: PASS gsel_top: 0 markers
    check_tm2_spacing: PASS gsel_top: 58 TopMetal2 polygons, 0 wider than 5.0 um, ...

with clock slew at every level, mode and corner (worst 0.252 ns at the top, at
the slow corner) and the floorplan checks of both levels. The partition lost
the 12 hold delay cells behind its four scan inputs (288 delay cells against
300 in s6). Flat timing's worst func setup path at the slow corner is now the
readout's ``ro_ready`` into ``u_readout/fifo_data[93]`` (+0.36 ns), and the scan
input path of s6 left the list. ``make handoff`` and ``make handoff-check`` on
s7's databases passed all 20 checks.

Before and after, by class of the closure issue (slow corner unless stated):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - s6 (release 1.0)
     - s7 (release 1.1)
   * - clock skew over both levels, slow / fast
     - 0.498 / 0.276 ns
     - 0.492 / 0.271 ns
   * - insertion delay, partition / top (sign-off)
     - 1.303 / 2.525 ns
     - 1.303 / 2.539 ns
   * - setup WNS, partition / top / flat
     - +0.414 / +0.204 / -0.062 ns
     - +0.441 / +0.399 / +0.356 ns
   * - hold WNS (fast), partition / top / flat func / flat shift
     - +0.055 / +0.084 / +0.054 / +0.001 ns
     - +0.048 / +0.071 / +0.046 / +0.002 ns
   * - trunk segments failing, partition / top
     - 0 / 1 (17 um of Metal3)
     - 0 / 0
   * - antenna markers of the kit's deck, partition / top
     - 0 / 0
     - 0 / 0
   * - nets routed again by the last ECO, partition / top
     - 0 / 0
     - 0 / 0

The clock budget's groups in s7, from flat timing's arrivals at the slow
corner (mean of early and late), against the partitions' mean register arrival
R = 2.589 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - sinks
     - pins
     - earliest (ns)
     - latest (ns)
     - mean (ns)
   * - partition registers, all four
     - 11,916
     - 2.406
     - 2.713
     - 2.589
   * - partition SRAM clock pins
     - 32
     - 2.261
     - 2.320
     - 2.291
   * - top registers
     - 652
     - 2.362
     - 2.612
     - 2.539
   * - derandomizer SRAM clock pins
     - 4
     - 2.221
     - 2.226
     - 2.223

The 0.7 ns limit holds with 0.21 ns to spare, but three shares of the budget
are exceeded, as before: the partitions' registers spread 0.31 ns against
their 0.24 ns share, the top's registers reach 0.23 ns below R against "each
within 0.12 ns" (their mean, 0.050 ns below R, meets its 0.06 ns), and the
derandomizer SRAM clock pins lead R by 0.366 ns against 0.30 +- 0.06 ns (by
0.336 ns in s6). The partitions' SRAM clock pins lead by 0.298 ns, on target.

Flat hold in shift at the fast corner keeps 0.002 ns on ``rst_n`` into the
reset input of partition 0's reset synchronizer. The partition's shift mode
takes ``rst_n`` as changing only while the clock is stopped and sets no removal
check on it, so its timing view has no such arc and the top's sign-off does not
see the path; only flat timing times it, against the top's shift budget of 0 ns
from the mean register arrival.

Excerpts of s7 are in ``runs/excerpts/``: the worst setup (slow) and hold (fast)
path of each level's sign-off in func mode (``s7_gsel_part_worst_paths.txt``,
``s7_gsel_top_worst_paths.txt``), flat timing's summary with the clock
arrivals by level (``s7_flat_summary.txt``) and its worst setup and hold paths
(``s7_flat_worst_paths.txt``).
