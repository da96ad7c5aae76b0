================================================================================
Release 1.4: the parity flag in the RTL, the clock tree within its budget shares
================================================================================

Release 1.4 merges release 1.3's change (``STATUS.PARITY_SEEN``, ``ID``
0x65E2) into the RTL, testbench and model, and builds the block again from
them. The rebuild is also where the clock tree was brought within the shares
of "Rognac-GSEL specification, Clock budget", which releases 1.2 and 1.3 missed
in two rows.

Causes in release 1.3's trees
=============================

``scripts/clock_budget.py`` on the databases of release run s10 (excerpt
``runs/excerpts/s10_clock_budget.txt``) gave the breakdown by branch that the
shares need. Every branch of the partition was within 0.05 ns of the others in
its mean, but two kinds of sink lay far from their branch:

* Sinks that CTS hung on a buffer of a higher level than the leaves, one
  stage short: ``u_part0/u_lane0/u_correct/ratio[6]`` at R - 0.184 ns on
  ``clkbuf_4_9_0_clk_lane0``, and at the top one to three registers on each of
  ``clkbuf_3_0_0_clk_top_centre``, ``clkbuf_3_1_0_clk_top_centre`` and three
  ``clkbuf_4_*__f_clk_top_west`` at R - 0.209 to R - 0.107 ns.
  ``clock_tree_synthesis -balance_levels`` is accepted but does nothing in this
  OpenROAD build (``CTS-0132 -balance_levels is obsolete``).
* Leaf groups spread over 0.17 ns within a lane's branch, from the wire
  lengths of the tree's binary levels. With the lane branches' means 0.076 ns
  apart, after delay buffers of 0.1 to 0.14 ns each, lane 1's latest groups
  reached R + 0.128 ns.

At the top, the east branch sat behind 16 delay buffers at R + 0.137 ns. The
tree stage balanced it to the trunk's arrival estimated from placement, and
the final stage could only add delay. The west and centre branches shared 9
delay buffers ahead of their split, because they took their clock from the
spine ahead of the H and had to make up the H's 0.8 ns.

Fixes
=====

The final stage (``flow/scripts/clock_balance.tcl``, run from
``flow/scripts/route_eco.tcl`` on the routed layout's extraction) trims in
three steps: sink groups that lead their branch's mean by more than 0.06 ns get
a buffer of their own (ahead of a leaf buffer, or for sinks on a higher level
in place of the missing stage), groups that trail by as much get a
``sg13g2_buf_16`` leaf buffer where that comes nearer, branches are moved onto
their goal by adding or removing delay buffers with the first buffer below the
branch sized to the remainder, and the SRAM branches follow the registers as
trimmed. The top's west and centre registers and the derandomizer SRAMs take
their clock from the H's west quarter through a root in the H's row, so they
share the H with the partitions' pins. The plan was reviewed before the
release run (design review S15 to S20), and each finding changed the steps.

Trials
======

Trials c1 to c3 ran ``make part-views`` and ``make top-route`` on eight
threads in scratch copies of release run s10's build folder, with the merged
RTL, and their clock figures come from flat timing and
``scripts/clock_budget.py`` on their final databases. The partition of c1 was
also used for the tops of c2 and c3.

c1 fed every top branch from the H's quarters, with the root beside the
spine's second repeater at W/3. The partitions' shares passed (registers
R - 0.112 to R + 0.115 ns). The top's registers reached R + 0.387 ns: the stage
had sized a new delay buffer of the west branch to ``sg13g2_buf_1`` on a net
without wires, which came out 0.43 ns later than reckoned, and the
derandomizer SRAMs' branch likewise (R - 0.231 ns). Both trunk reports failed.
At the top, the root's wires took the repeater's pin access and the spine's
last segment ran 700 um on Metal3. In the partition, the router joined the two
columns of branch inputs with 24 um of Metal3.

::

    clk_spine_2  wire  Metal3  0.200  353.000  1518.140 1342.220  1871.140 1342.420  FAIL below Metal4
    clk_trunk    wire  Metal3  0.200   23.720   501.020  647.960   524.740  648.160  FAIL below Metal4

Fixes: a net that the stage creates or changes is timed with its pins' half
perimeter of signal wire as a load, and no buffer below ``sg13g2_buf_2`` is
chosen. The root moved 100 um east of the west quarter's buffer. Metal3 was
kept out between the partition's two input columns.

c2 passed every share of the budget (top registers R - 0.024 to
R + 0.115 ns, skew 0.465 ns slow, 0.193 ns fast). Its top trunk failed on
33 um of Metal3 in the spine's last segment, which now ended at the H's centre
buffer and met the signal wires that run along the spine. The partition, with
Metal3 kept out between its columns only, came 5 um to the west column on
Metal3. Trunk wires kept from the first routing through the final stage
(incremental global routing) failed in the router (``DRT-0206``,
``pin not visited`` on five trunk nets) and were not pursued.

c3 fed the east groups from the spine's last segment again, as in release
1.3, and took the branches' remainders by sizing rather than whole buffers.
Budget and top trunk passed:

.. list-table:: Clock budget, trial c3 against release 1.3 (ns against R, slow corner)
   :header-rows: 1
   :widths: 40 30 30

   * - sinks
     - release 1.3 (s10)
     - c3
   * - partitions' registers
     - -0.184 to +0.128
     - -0.110 to +0.111
   * - partitions' SRAM clock pins
     - -0.329 to -0.265
     - -0.349 to -0.305
   * - partitions' clk pins, spread
     - 0.012
     - 0.005
   * - top's registers, mean
     - +0.022
     - +0.002
   * - top's registers
     - -0.209 to +0.137
     - -0.040 to +0.094
   * - derandomizer SRAM clock pins
     - -0.275 to -0.269
     - -0.273 to -0.265
   * - skew, slow / fast
     - 0.466 / 0.232
     - 0.460 / 0.190

The partition's trunk needed a keep-out that lets the router reach both input
columns on Metal4 and Metal5 and still routes the signal wires around them.
Release attempts were started from each commit below and stopped once the
partition's first detailed routing showed the keep-out's effect, and trial c4
ran the last one in a scratch copy of s10's partition.

.. list-table:: Metal3 kept out at the partition's branch input columns
   :header-rows: 1
   :widths: 18 44 38

   * - run
     - Metal3 kept out
     - result
   * - c1
     - nowhere
     - trunk joins the columns with 24 um of Metal3
   * - c2
     - between the columns, seven rows
     - routes in 22 passes; trunk reaches the west column with 5 um of Metal3
   * - attempt from 2f267ef
     - between the columns and 12 um beside them, seven rows
     - seven Metal2 shorts left after 20 passes, stopped
   * - attempt from 0cc443b
     - between the columns and 3 um beside them, seven rows
     - one Metal2 short (``VDD`` against ``u_calib_regs/net8064`` at the
       keep-out's edge) left after 17 passes, stopped
   * - attempt from d0c7c0b
     - between the columns over seven rows, 3 um beside them in the three
       rows of the branch buffers
     - routes in 23 passes, stopped in the final stage when c4 had passed
   * - c4, and s11 from a1a4d90
     - between the columns and 3 um beside them, in the three rows of the
       branch buffers only, edges off the supply rails
     - routes in 5 passes like s10; trunk report passes on the final stage's
       database (c4)

A first attempt from commit e7c81d1 was stopped after eight minutes to rename
the trials in the scripts' comments.

Release run s11
===============

Release run s11 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit a1a4d90 with an empty build folder, on eight threads, in 58
minutes. Sign-off passed at both levels (partition 29 checks, top 30), and so
did every own check but the top's trunk report: every share of the clock
budget (partitions' registers R - 0.068 to R + 0.108 ns, top's registers
R - 0.046 to R + 0.082 ns with their mean at R - 0.004 ns, skew 0.444 ns slow
and 0.197 ns fast), flat timing in both modes at both corners, the partition's
trunk, scan shift, clock slew, the antenna deck, TopMetal2 spacing and the
floorplan checks. The top's trunk report failed on the stub of the spine's
last segment to the east registers' branch buffer, two rows above the spine:

::

    clk_spine_2  wire  Metal5  0.400  24.380  2445.420 1382.440  2469.800 1382.840  trunk
    clk_spine_2  wire  Metal3  0.200  52.040  2469.500 1382.540  2521.540 1382.740  FAIL below Metal4
    clk_spine_2  wire  Metal5  0.400  70.500  2521.240 1382.440  2591.740 1382.840  trunk

Its Metal5 track met the supply via stacks of the TopMetal1 straps, 75.6 um
apart, and the router stepped round each of them on Metal5 (segments of
7.24 um at y = 1382.02 um) but one on Metal3. The spine's own track, 710 um on
Metal5 from the second repeater to the H's centre, had no step. In c3 the same
stub had passed. Fix (commit c304dae): the east branch buffers stand in the
spine's row, mirrored like the repeaters, so that the stub continues on the
spine's track.

Release run s12
===============

Release run s12 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit c304dae with an empty build folder, on eight threads, in
62 minutes. Its partition is that of s11, figure for figure. Sign-off passed
at both levels (partition 29 checks, top 30), and every own check passed but
the top's trunk report again, now on the last few micrometres of the stub,
where it reaches the east branch buffer's input in the spine's row:

::

    clk_spine_2  wire  Metal3  0.200  6.920  2786.300 1352.720  2793.220 1352.920  FAIL below Metal4

The stub ran on the spine's track as intended, and the router took Metal3 for
the last 6.9 um to the buffer's input pin, beyond the 3.78 um that the report
counts as pin access. The east branch buffer is the only trunk buffer whose
input the spine reaches from the side within its own row. The drop buffers
and the H's buffers, which pass, take their input from above or in line with
the run. Release 1.4 is therefore not closed.

Trial c5 ran ``make top-route`` on eight threads in a copy of s12's build
folder, with Metal3 kept out for 10 um on both sides of the east branch
buffer's input in the spine's row. The stub then left the spine's track and
ran two rows higher again, where it stepped round the supply via stacks on
Metal3 twice (5.48 um each at y = 1382.54 um), and the trunk report failed with
six faults. The stub's course is the router's choice in a region crowded by
the signal wires along the spine and by the straps' via stacks, and neither
placement of the buffer fixed it. Candidates for the next run are a stub
routed by script as a special wire on the spine's track, or the east groups
fed from the H's east quarter with the spine's last segment kept as long as
before. Every other target is met, and the
databases of s12 were the ones that the hand-off was built from until s14.

``make handoff`` and ``make handoff-check`` on s12's databases passed all 20
checks. The trunk report delivered with the views carries the failing verdict.

The trunk routed alone: trials c6 and c7
========================================

The three failures had one cause: the stub's track is the router's choice
among the signal wires along the spine, and every routing pass chose again.
Run on s12's databases, the trunk report fails on the detailed router's
result (``5_route.odb``, 52 um of Metal3 two rows above the spine, as in s11)
and on the final stage's (``6_routed.odb``, the 6.9 um at the buffer's input),
since the final stage routes every net again. Routed alone on s12's tree
stage, with every other net set aside, the trunk took 10 seconds, kept to the
spine's track, and passed: 7,111 um of wire, of it 7 um of Metal3, all pin
access.

Trial c6 ran ``make top-route`` on eight threads in a copy of s12's build
folder, with the trunk routed alone in a session of its own after the tree
stage (``flow/scripts/trunk_route.tcl``) and held through every later routing
pass (``flow/scripts/trunk_wires.tcl``): each trunk net carries a copy of its
wires as special wires and is special, and its own wire is kept aside, until it
is released before each extraction. Four faults of the method were found in
c6 and fixed before the release run:

- Routed inside the global routing stage's own session, the detailed router
  crashed when the session ended (signal 11 in its pin access data, once the
  design had changed after it ran). The trunk is routed in a session that only
  writes the database.
- Global routing's guides, left on a net that is then special, stopped the
  detailed routing stage (signal 11 in the global router's ``mergeSegments``).
  Holding a net clears its guides.
- The detailed router destroys the wires of special nets, so the first release
  found no wire. The wire is now detached from the net while it is held and
  attached again on release.
- The last hold repair took the held trunk nets for untouched nets that had
  lost their wires, and routed the design once more for nothing. It now
  releases the trunk before it compares the wires.

With these, the top's trunk report passes on ``6_routed.odb`` and
``6_final.odb`` (16 Metal5 and 13 Metal4 segments, no Metal3 beyond pin
access), the detailed router leaves no violation in any pass, and the flow's
final timing is slow setup +0.242 ns, slow hold +0.195 ns, fast hold +0.071 ns
(the flow's extraction, not sign-off). A second run of c6 with the last fix
gave the same figures. The trunk report also fails on a trunk net left held
(seen on the held database, 13 faults).

Trial c7 added, on four threads, the east groups fed from the H's east quarter,
which the held trunk now allowed. The tree stage balanced the east branch with
10 delay buffers in place of 16. With the branch buffer in the H's row, under
the H's wires, the detailed placer's blocked-layers check failed on it
(``DPL-0033``). One row above the H, the global routing stage's pin access
crashed (signal 11 in ``dbITerm::setAccessPoint``) twice. In scratch sessions
on the same database the router's pin access crashed every time with all 13
trunk nets held (three runs), and passed with the trunk released or with any
one of the 13 left unheld (three nets tried, one of them on the H's west
side, far from the moved buffer). The cause lies inside the router's pin
access and was not found, and the east groups stay on the spine's stub. c6
and the release run do not meet the crash; it stays on the open list, since
another placement of the trunk buffers may meet it.

Release run s13
===============

Release run s13 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 84715de with an empty build folder, on eight threads, in
about 70 minutes, with trials c6 and c8 running beside it. The partition signed off (29 checks) and every own check
passed, the top's trunk report among them, with the same timing as c6 in the
flow's final report. Sign-off of the top failed two checks on one cause,
routing and drc (58 markers of ``M2.d``, ``M3.d`` and ``M4.d``, minimum area,
all at the trunk's via stacks):

::

    FAIL  routing      5 of 8 items passed, 194 s
            fail rules/Min_Area/Metal2: 26 in .../routing/violations.txt: clk at 15.840 1351.560 um, ...
    FAIL  drc          3 of 6 items passed, 1376 s
            fail rule/M2.d: 26 of 'Min. Metal2 area (µm²) = 0.144' at (2685.60, 1343.58) in gsel_top, ...

The final stage extracts the routed database before its repairs, and
extraction rewrites the wires it reads and drops the router's minimum-area
patches. Until now every net was routed again after it, so the patches came
back. The trunk, released for that extraction and then held again, kept the
rewritten wires (``clk``: 16 wire entries from the trunk's own routing, 2
after extraction). Fix (commit fe4f639): a release attaches a copy of the kept
wire, each hold starts again from the kept wire, and the last hold repair
attaches the kept wire itself. Trial c8 ran the top's final stages again in a
copy of s13's build folder with the fix: the trunk nets' wires in
``6_final.odb`` have their 16, 52 and 52 entries again, and sign-off's routing
check passes (``signoff run --only routing``).

Release run s14
===============

Release run s14 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit fe4f639 with an empty build folder, on eight threads, in
68 minutes, with trial c8's drc check running beside it until s14's own had
passed. ``make signoff`` ended without an error: SIGNOFF PASS for the partition
(29 checks) and the top (30 checks), and every own check passed, the top's
trunk report among them. The partition is that of s12 and s13, figure for
figure. The spine's last segment runs on the spine's track from the second
repeater to the east branch buffer (excerpt ``runs/excerpts/s14_trunk_gsel_top.txt``):

::

    clk_spine_2  wire  Metal5  0.400  715.140  1438.840 1350.940  2153.980 1351.340  trunk
    clk_spine_2  wire  Metal5  0.400  639.740  2153.580 1351.360  2793.320 1351.760  trunk

``make handoff`` and ``make handoff-check`` on s14's databases passed all 20
checks, the trunk reports delivered with the views among them.

.. list-table:: Release 1.3 (s10, the ECO's top) against release 1.4 (s14)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.3
     - release 1.4
   * - partition setup, slow / hold, fast (sign-off, ns)
     - +0.441 / +0.048
     - +0.452 / +0.046
   * - top setup, slow / hold, fast (sign-off, ns)
     - +0.399 / +0.083
     - +0.200 / +0.070
   * - flat setup, slow / hold, fast, func (ns)
     - +0.427 / +0.048
     - +0.207 / +0.046
   * - flat setup, slow, shift (ns)
     - +0.611
     - +0.520
   * - skew over both levels, slow / fast (ns)
     - 0.466 / 0.233
     - 0.442 / 0.190
   * - partitions' registers against R (ns)
     - -0.184 to +0.128
     - -0.067 to +0.107
   * - partitions' SRAM clock pins against R (ns)
     - -0.329 to -0.265
     - -0.335 to -0.275
   * - partitions' clk pins, spread (ns)
     - 0.013
     - 0.008
   * - top's registers against R, range / mean (ns)
     - -0.209 to +0.137 / +0.022
     - -0.041 to +0.089 / +0.004
   * - derandomizer SRAM clock pins against R (ns)
     - -0.275 to -0.269
     - -0.270 to -0.262
   * - insertion, die pin to clk pins, slow / fast (ns)
     - 1.321 / 0.613
     - 1.345 / 0.623
   * - insertion, clk pin to registers, slow / fast (ns)
     - 1.269 / 0.563
     - 1.281 / 0.564
   * - R, slow / fast (ns)
     - 2.590 / 1.176
     - 2.626 / 1.187
   * - top's delay buffers in series: west, centre, derandomizer, east
     - 10, 11, 13, 16
     - 4 to 5, 4 to 5, 7, 15
   * - top's unshared clock delay: west, centre, derandomizer, east (ns)
     - 1.97-2.18, 1.88-2.09, 1.82, 2.22
     - 1.41-1.54, 1.43-1.49, 1.18, 2.12-2.13
   * - cells: partition logic / placed
     - 19,395 / 25,697
     - 19,395 / 25,691
   * - cells: top logic / placed / all levels
     - 2,611 / 7,028 / 80,191
     - 2,611 / 6,839 / 80,191
   * - cell area: partition / top (um2)
     - 392,961 / 112,319
     - 392,934 / 108,840
   * - power, partition: total / clock / registers / logic / SRAMs (mW)
     - 32.47 / 5.73 / 8.09 / 4.48 / 14.16
     - 32.54 / 5.81 / 8.10 / 4.48 / 14.16
   * - power, top: total / clock / registers / logic / macros (mW)
     - 139.19 / 3.82 / 3.72 / 0.60 / 131.05
     - 139.08 / 3.42 / 3.71 / 0.61 / 131.34
   * - IR drop: partition / top
     - 0.047% / 0.687%
     - 0.053% / 0.689%
   * - DRC, LVS
     - 0 violations, clean
     - 0 violations, clean
   * - scan chains 16 to 18, 19
     - 219, 218, 216; 52
     - 218, 218, 217; 52
   * - trunk reports: partition / top
     - pass / pass
     - pass / pass

The top's macros count each partition at its own run's power (32.54 mW in
s14) and the two derandomizer SRAMs. The top's setup lost 0.199 ns on the same
path as release 1.3's worst, ``ro_ready`` into the readout FIFO
(``u_readout/fifo_data[1]``, excerpt ``runs/excerpts/s14_gsel_top_worst_paths.txt``).
The port's net now carries 88.7 fF to an input buffer of size 2 (release 1.3:
20.8 fF to size 8), which puts about 0.08 ns more on the port net and about
0.08 ns more in the buffer; the capture register clocks earlier and its setup
time grew. The placement of the input buffer changed with the merged RTL's
synthesis. The top's hold lost 0.013 ns. The flat shift mode's worst path, the
``rst_n`` path into partition 3's calibration registers under its 20 ns
``set_max_delay``, lost 0.091 ns against release 1.3 and 0.345 ns against s12:
the top's reset buffers ``place5813``, ``place5810`` and ``place5808`` drive
0.247, 0.195 and 0.194 pF (s12: 0.202, 0.157 and 0.127 pF), since their wires,
routed round the trunk that is now routed first, came out longer. The
partition's clock power rose by 0.07 mW with the group buffers, and the top's
fell by 0.40 mW with the delay buffers taken off. The trunk routed first added
0.023 ns to the die pin's insertion delay to the partitions' pins (1.345 ns
against 1.322 ns in s12).

Why the top keeps delay buffers
===============================

The partition's registers sit 1.281 ns (slow) after its ``clk`` pin: about
0.12 ns of trunk root, 0.06 ns of trunk wire to the centre, the branch buffer,
a delay buffer on some branches and five levels of its lane trees, whose binary
levels CTS builds above the leaf clusters. The top's west and centre
registers, now fed from the H's west quarter, share the clock up to
``clk_h_west_branch`` with partitions 0 and 1. Below that buffer the
partitions' registers take about 1.45 ns (the drop buffer and the partition's
own 1.281 ns), and the top's root, branch buffer and four-level trees about
1.1 ns, so 4 or 5 delay buffers (about 0.45 ns) make up the rest. The
derandomizer SRAMs have no tree below their branch buffer and need 7. The east
groups are fed from the spine ahead of the H, which takes 0.8 ns of H and drops
out of their shared path, and their trees have two levels, so they need 15.
Fed from the H's east quarter in trial c7, their tree stage needed 10, but the
trial stopped in the router's pin access (see c7). A
partition tree with fewer levels would shorten both the partition's insertion
and the top's chains; it was not tried.

Records
=======

Excerpts of s14 are in ``runs/excerpts/``: the clock budget report
(``s14_clock_budget.txt``), the top's worst setup path
(``s14_gsel_top_worst_paths.txt``) and the top's trunk report
(``s14_trunk_gsel_top.txt``). Those of s12 (``s12_clock_budget.txt``,
``s12_gsel_top_worst_paths.txt``) and release 1.3's clock budget for the same
script (``s10_clock_budget.txt``) stay beside them. ``runs/signoff.csv`` holds
s14's recorded figures. The layout pictures ``runs/gsel_top_routed.png`` and
``runs/gsel_part_routed.png`` are made from s14's final databases by
``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py``.
