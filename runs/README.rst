==========
Flow runs
==========

Every figure is at the slow corner (1.08 V, 125 C) with the long-life derates
and 220 ps of setup uncertainty, unless the column says otherwise. Hold is
given at the slow and the fast corner. Before the clock tree the clocks are
ideal, so hold misses at the ADC inputs are expected until the tree is built. From the clock
tree on, clocks are propagated. Routed figures come from the flow's extraction
(SPEF), and the DRC column counts the detailed router's markers.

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
   * - p5
     - gsel_part
     - 56
     - clock tree, placement estimate
     - -0.163
     - -1.727
     - +0.061 / -0.010
     - not run
     - not run
     - -
   * - p5
     - gsel_part
     - 56
     - global route, failed
     - not reported
     - not reported
     - not reported
     - 49
     - not run
     - -
   * - p6
     - gsel_part
     - 56
     - clock tree, placement estimate
     - -0.154
     - -1.135
     - +0.049 / -0.010
     - not run
     - not run
     - -
   * - p6
     - gsel_part
     - 56
     - global route
     - +0.054
     - 0
     - +0.113 / +0.031
     - 0
     - not run
     - 0.696
   * - p6
     - gsel_part
     - 56
     - routed, extracted
     - +0.160
     - 0
     - -0.110 / -0.074
     - 0
     - 0
     - 0.696
   * - p7
     - gsel_part
     - 56
     - routed, hold repair 0.02 ns
     - +0.101
     - 0
     - -0.004 / -0.050
     - 0
     - 0 (3 antenna)
     - -
   * - p8
     - gsel_part
     - 56
     - routed, hold repair 0.05 ns
     - +0.155
     - 0
     - +0.105 / +0.004
     - 0
     - 0
     - 0.698
   * - p10
     - gsel_part
     - 56
     - routed, hold repair 0.05 ns
     - +0.125
     - 0
     - +0.098 / +0.009
     - 0
     - 0
     - 0.698
   * - p9
     - gsel_top
     - 56
     - clock tree, placement estimate
     - -1.740
     - -462.3
     - +0.082 / +0.036
     - not run
     - not run
     - -
   * - p9
     - gsel_top
     - 56
     - global route
     - -1.570
     - -404.3
     - +0.225 / +0.046
     - 0
     - not run
     - -
   * - p9
     - gsel_top
     - 56
     - routed, extracted
     - -1.601
     - -413.5
     - +0.181 / +0.025
     - 0
     - 0
     - -
   * - p11
     - gsel_top
     - 56
     - clock tree, placement estimate
     - -1.746
     - -466.5
     - +0.081 / +0.031
     - not run
     - not run
     - -
   * - p11
     - gsel_top
     - 56
     - global route
     - -1.580
     - -408.6
     - +0.222 / +0.046
     - 0
     - not run
     - -
   * - p11
     - gsel_top
     - 56
     - routed, extracted
     - -1.648
     - -428.7
     - +0.152 / +0.010
     - 0
     - 0
     - -
   * - p12
     - gsel_part
     - 56
     - routed, extracted, hold ECO
     - +0.507
     - 0
     - +0.165 / +0.055
     - 0
     - 0
     - 0.693
   * - p13
     - gsel_top
     - 56
     - routed, extracted
     - +0.154
     - 0
     - +0.141 / +0.054
     - 0
     - 0
     - -
   * - p20
     - gsel_part
     - 56
     - routed, extracted, last ECO
     - +0.415
     - 0
     - +0.136 / +0.048
     - 0
     - 0
     - 0.694
   * - p21
     - gsel_top
     - 56
     - routed, extracted, last ECO
     - +0.275
     - 0
     - +0.206 / +0.044
     - 0
     - 0
     - -
   * - p22
     - gsel_top
     - 56
     - routed, extracted, last ECO
     - +0.318
     - 0
     - +0.292 / +0.062
     - 0
     - 0
     - -
   * - p23
     - gsel_part
     - 56
     - routed, extracted, last ECO
     - +0.584
     - 0
     - +0.161 / +0.051
     - 0
     - 0
     - 0.392
   * - p24
     - gsel_top
     - 56
     - routed, extracted (last ECO stopped)
     - +0.408
     - 0
     - +0.319 / +0.099
     - 0
     - 0
     - -
   * - p25
     - gsel_part
     - 56
     - routed, extracted, last ECO
     - +0.595
     - 0
     - +0.195 / +0.080
     - 0
     - 0
     - 0.392
   * - p26
     - gsel_top
     - 56
     - routed, extracted, last ECO
     - +0.347
     - 0
     - +0.246 / +0.101
     - 0
     - 0
     - -
   * - p27
     - gsel_part
     - 56
     - routed, extracted (scratch folder)
     - not read
     - not read
     - not read
     - 0
     - 0
     - -
   * - p28
     - gsel_top
     - 56
     - clock tree (scratch folder)
     - +0.072
     - 0
     - +0.139 / +0.031
     - not run
     - not run
     - -
   * - s2
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks
     - +0.415 / +0.277
     - 0
     - +0.047 / +0.080 (fast)
     - 0
     - 0
     - 0.393 / 0.110
   * - s3
     - gsel_part / gsel_top
     - 56
     - release run, stopped in the top's DRC
     - +0.415 / not read
     - 0
     - +0.047 / not read
     - 0
     - 0
     - 0.393 / -
   * - s4
     - gsel_part / gsel_top
     - 56
     - release run, top stopped in its clock tree stage
     - +0.415 / -
     - 0
     - +0.047 / -
     - 0
     - 0
     - 0.393 / -
   * - s5
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks
     - +0.415 / +0.267
     - 0
     - +0.047 / +0.084 (fast)
     - 0
     - 0
     - 0.393 / 0.112
   * - s6
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks
     - +0.414 / +0.204
     - 0
     - +0.055 / +0.084 (fast)
     - 0
     - 0
     - 0.393 / 0.114
   * - t1
     - gsel_top
     - 56
     - top-only trial, final database
     - +0.482
     - 0
     - +0.219 / +0.088
     - \-
     - \-
     - \-
   * - t2
     - gsel_top
     - 56
     - top-only trial, final database
     - +0.486
     - 0
     - +0.221 / +0.089
     - \-
     - 0
     - \-
   * - s7
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks
     - +0.441 / +0.399
     - 0
     - +0.048 / +0.071 (fast)
     - 0
     - 0
     - 0.393 / 0.112
   * - t3
     - gsel_top
     - 56
     - top-only trial, final database
     - +0.482
     - 0
     - +0.164 / +0.080
     - \-
     - \-
     - \-
   * - s8
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks
     - +0.441 / +0.410
     - 0
     - +0.048 / +0.083 (fast)
     - 0
     - 0
     - 0.393 / 0.112
   * - e1
     - gsel_top_eco
     - 56
     - ECO trial on s8, provisional patch, sign-off without function and
       decks, failed electrical
     - +0.302
     - 0
     - +0.083 (fast)
     - \-
     - \-
     - 0.112
   * - e2
     - gsel_top_eco
     - 56
     - ECO trial on s8, as e1, failed frozen
     - +0.303
     - 0
     - +0.083 (fast)
     - \-
     - \-
     - 0.112
   * - e3
     - gsel_top_eco
     - 56
     - ECO trial on s8, whole sign-off, failed electrical
     - +0.325
     - 0
     - +0.083 (fast)
     - \-
     - 0
     - 0.112
   * - e4
     - gsel_top_eco
     - 56
     - ECO trial on s8, sign-off without DRC, LVS, coverage and mutants
     - +0.400
     - 0
     - +0.083 (fast)
     - \-
     - \-
     - 0.112
   * - s9
     - gsel_part / gsel_top / gsel_top_eco
     - 56
     - release run, sign-off and own checks of the base and the ECO, 27 dead
       cells removed
     - +0.441 / +0.410 / +0.400
     - 0
     - +0.048 / +0.083 / +0.083 (fast)
     - 0
     - 0
     - 0.393 / 0.112 / 0.112
   * - e5
     - gsel_top_eco
     - 56
     - ECO trial on s8, dead cells kept, sign-off without DRC, bench,
       coverage and mutants
     - +0.399
     - 0
     - +0.083 (fast)
     - \-
     - \-
     - 0.112
   * - s10
     - gsel_part / gsel_top / gsel_top_eco
     - 56
     - release run, sign-off and own checks of the base and the ECO
     - +0.441 / +0.410 / +0.399
     - 0
     - +0.048 / +0.083 / +0.083 (fast)
     - 0
     - 0
     - 0.393 / 0.112 / 0.112

   * - c2
     - gsel_part
     - 56
     - final stage, Metal3 kept out between the input columns
     - +0.550
     - 0
     - +0.189 / +0.049
     - \-
     - 0
     - \-
   * - c3
     - gsel_top
     - 56
     - final stage, root on the H's west quarter
     - +0.351
     - 0
     - +0.189 / +0.074
     - \-
     - 0
     - \-
   * - s11
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks (top trunk fails)
     - +0.452 / +0.218
     - 0
     - +0.046 / +0.067 (fast)
     - 0
     - 0
     - 0.393 / 0.109
   * - s12
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks
     - +0.452 / +0.210
     - 0
     - +0.046 / +0.073 (fast)
     - 0
     - 0
     - 0.393 / 0.109
   * - c6
     - gsel_top
     - 56
     - final stage, trunk routed alone and held
     - +0.242
     - 0
     - +0.195 / +0.071
     - \-
     - 0
     - \-
   * - s13
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks (top's routing and drc fail on
       minimum area at the trunk's via stacks)
     - +0.452 / +0.200
     - 0
     - +0.046 / +0.070 (fast)
     - 0
     - 0
     - 0.393 / 0.109
   * - s14
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks
     - +0.452 / +0.200
     - 0
     - +0.046 / +0.070 (fast)
     - 0
     - 0
     - 0.393 / 0.109
   * - g1
     - gsel_part
     - 56
     - trial, partition sign-off (fanout fails)
     - +0.262
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 0.398
   * - g2
     - gsel_part / gsel_top
     - 56
     - trial, sign-off and own checks (slew, clock pin slew, clock budget
       fail)
     - +0.220 / +0.354
     - 0
     - +0.044 / +0.044 (fast)
     - 0
     - 0
     - 0.401 / 0.114
   * - g5
     - gsel_part / gsel_top
     - 56
     - trial, sign-off and own checks (setup, slew, clock pin slew, clock
       budget fail)
     - -0.172 / +0.178
     - -0.172 / 0
     - +0.026 / +0.060 (fast)
     - 0
     - 0
     - 0.404 / 0.114
   * - g6, g8
     - gsel_part / gsel_top
     - 56
     - trial, sign-off and own checks (flat shift timing and clock budget
       fail)
     - +0.041 / +0.202
     - 0
     - +0.026 / +0.049 (fast)
     - 0
     - 0
     - 0.404 / 0.113
   * - s15
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks (the clock budget's SRAM band
       missed by 0.006 ns)
     - +0.126 / +0.273
     - 0
     - +0.058 / +0.029 (fast)
     - 0
     - 0
     - 0.406 / 0.117
   * - s16
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks (flat timing missed by 0.008 ns,
       the clock budget's SRAM band by 0.011 ns)
     - +0.126 / +0.353
     - 0
     - +0.058 / +0.073 (fast)
     - 0
     - 0
     - 0.406 / 0.100
   * - v1
     - gsel_part / gsel_top
     - 56
     - trial, sign-off and own checks (the clock budget's SRAM band missed
       by 0.012 ns)
     - +0.126 / +0.292
     - 0
     - +0.058 / +0.072 (fast)
     - 0
     - 0
     - 0.406 / 0.100
   * - s17
     - gsel_part / gsel_top
     - 56
     - release run, sign-off and own checks (the clock budget's SRAM band
       missed by 0.012 ns)
     - +0.126 / +0.292
     - 0
     - +0.058 / +0.072 (fast)
     - 0
     - 0
     - 0.406 / 0.100

The cell area of a partition counts standard cells and SRAMs (design area of
the flow's report). The top's figure would count the partitions as macros and
is left out. Runs p1 and p2 were made from the working tree of commit 9d8c21b
with the first flow scripts, p3 and p4 from commit d7672ca with ``make
top-place`` on eight threads. The excerpts in ``runs/excerpts/`` are the
first lines of each stage's timing report.

Runs p5 to p11 were made from the working tree after commit 15f033b with
``make part-route``, ``make part-views`` and ``make top-route`` on eight
threads, or on four while the other level ran, except p9, whose steps were run
with the flow's own targets (see its record). The negative figures of the top
are all ADC inputs.

Runs p12 to p22 were made with ``make part-route``, ``make part-views`` and
``make top-route`` on eight threads, from the working trees between commit
c7bf0f7 and the commit that adds this paragraph, with the two levels side by
side at times. Their record names the runs left out of this table.

Runs p23 to p26 were made with the same targets from the working trees between
commits 6728ee5 and 7ee8123, and p27 and p28 with the flow's own stage targets
in scratch folders. Their record gives the figures of the clock budget.

The release runs s2 to s10 were made with ``make signoff SIGNOFF_ARGS=--record``
from clean checkouts with empty build folders. Their setup, hold and area
figures are sign-off's, the partition's first and the top's second, with the
ECO's top third in s9 and s10. The ECO trials e1 to e5 ran on s8's databases in a copy
of its build folder, and their figures are sign-off's. The
trials t1 and t2 ran ``make top-route`` on eight threads in a scratch copy of
s6's build folder, from the top's clock tree stage on, with s6's routed
partition, and t3 likewise in a copy of s7's; their figures are the flow's
final stage report, and overflow and the detailed-route markers of t1 and t3
were not kept.

Release 1.4's trials c1 to c5 ran ``make part-views``, ``make part-route`` and
``make top-route`` on eight threads in scratch copies of s10's build folder,
from the clock tree stage on. Their figures are the final stage's report from
the flow's extraction. c1's and c4's logs were not kept, c2's top was rerun
as c3 in the same folder, and c5 (a top in a copy of s12's build folder) was
judged by its trunk report alone. Their clock figures are in their record.
c6 and c7 ran ``make top-route`` in copies of s12's build folder, c6 on eight
threads and c7 on four; c7 stopped in global routing and has no row. c8
ran the top's final stages again in a copy of s13's build folder and was
judged by sign-off's routing check alone. The release runs s11 to s14 were
made like s2 to s10.

Release 1.5's trials g1 to g10 ran the flow's stages in scratch copies of the
build folder, from the first stage whose inputs changed, with ``make
part-route``, ``make part-views`` and ``make top-route`` or with the flow's own
stage targets, on eight or six threads. Their figures are sign-off's, each
level's from its own run. g3 and g4 stopped at the partition's tree stage, g7
at the top's, and g9 and g10 ran the top's final stages again on g8's route and
were judged by the clock budget script alone; they have no row. The release run
s15 was made like s2 to s14.

Release 1.6's release runs s16 and s17 were made like s2 to s15. Its trial v1
ran in a copy of s16's build folder with the views' new constraints, from the
partition's abstract stage and the top's synthesis on, then sign-off, the own
checks and the hand-off; its figures are sign-off's and equal s17's.

Records:

* "Trial netlist and first placement" (runs p1 and p2)
* "Choice of DEPTH" (runs p3 and p4)
* "Partition clock tree and first route" (runs p5 and p6)
* "Hold repair after routing" (runs p7 and p8)
* "Top clock and route" (runs p9 and p11)
* "First sign-off runs" (runs p10 and p11)
* "Consistent budgets and last ECO" (runs p12 to p22)
* "Clock budget, trunks and ECO" (runs p23 to p28)
* "Release 1.0" (release runs s2 to s6)
* "Release 1.1: the scan port budget and the H" (trials t1 and t2, release run s7)
* "Release 1.2: the partition's views at their corner" (trial t3, release run s8)
* "Release 1.3: the parity flag as an ECO on the released top" (ECO trials e1 to e5, release runs s9 and s10)
* "Release 1.4: the parity flag in the RTL, the clock tree within its budget shares" (trials c1 to c8, release runs s11 to s14)
* "Release 1.5: power recovery on the locked testbench" (trials g1 to g10, release run s15)
* "Release 1.6: register port after a reset, and views with derates" (release runs s16 and s17, trial v1)
