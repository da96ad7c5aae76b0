===========
Release 1.0
===========

Release runs rebuild both levels from a clean checkout with an empty build
folder, with ``make signoff SIGNOFF_ARGS=--record`` on eight threads, and then
run sign-off of each level and the project's own checks. s2 ran on commit
63545b4, s3 on commit dfb112c, s4 on commit c085832, s5 on commit 26c082a and
s6 on commit 14033ec. The release is s6.

Run s2
======

s2 took 70 minutes. The partition gave SIGNOFF PASS (28 checks), and every own
check of the partition passed. The top failed three sign-off checks and the
kit's antenna deck:

::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst scan_out[12] 1.53 ns (at most 0.8)
    fail slew/func/typ_1p20V_25C: 218.62 ps (at most 150), u_regfile/cfg_rdata_capture[57]$_DFF_PN0_/CLK; 5 of 704 pins over
    fail gsel_part: no run of its own has judged this GDS; see 'signoff help levels'
    antenna_deck: FAIL gsel_top: 10 markers

* ``scan_out[12]`` and ``scan_out[15]`` were driven across 3.5 mm from one
  buffer. The capture-flop script, which since p23 follows buffers behind an
  output pin, had also followed the partitions' outputs and moved the scan
  outputs' wire buffers onto the partition pins. It now follows buffers only
  behind SRAM outputs.
* The top's east registers had one CTS tree over a strip 1.3 mm long and
  70 um tall, and CTS left leaf nets up to 1 mm long. The east registers now
  take a branch buffer among themselves, fed from the H's east quarter.
* The top's sign-off started before the partition's had finished, so its
  levels check found no report on the partition's GDS. The same check passed
  when run after it. ``make signoff`` now starts the top's sign-off after the
  partition's.
* The kit's antenna deck found ``reg_wdata[9]`` at a cumulative ratio of 202
  against 200: its input buffer stands 77 um from the west-edge port, and an
  input port's net has no diffusion until the chip connects it. Every input
  buffer 50 um or more from its port now gets a diode.

The own checks of s2 passed otherwise: scan shift through all 20 chains,
trunk reports of both levels, clock slew at every corner and mode, TopMetal2
spacing, floorplan checks, and flat timing in both modes at both corners:

::

    flat_timing: PASS func slow: setup 0.260 ns, hold 0.128 ns, clk skew 0.584, ctl_clk skew 0.008
    flat_timing: PASS func fast: setup 2.241 ns, hold 0.045 ns, clk skew 0.295, ctl_clk skew 0.005
    flat_timing: PASS shift fast: setup 6.698 ns, hold 0.015 ns, clk skew 0.295, ctl_clk skew 0.005

.. list-table:: Clock arrival by sink group in s2, flat timing, func, slow corner (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - sinks (partition 0; partitions 1 to 3 within 0.01 ns)
     - count
     - min
     - max
     - mean
   * - lane registers
     - 828
     - 2.367
     - 2.673
     - 2.548
   * - code array
     - 960
     - 2.477
     - 2.539
     - 2.516
   * - calibration registers
     - 1056
     - 2.518
     - 2.609
     - 2.566
   * - other partition registers
     - 135
     - 2.446
     - 2.616
     - 2.499
   * - partition SRAM clock pins
     - 8
     - 2.209
     - 2.233
     - 2.220
   * - top registers
     - 652
     - 2.349
     - 2.744
     - 2.526
   * - derandomizer SRAM clock pins
     - 4
     - 2.159
     - 2.159
     - 2.159

Against the shares of the clock budget, the skew limit held with 0.116 ns to
spare, but two shares were exceeded. The lane registers spread 0.31 ns, past
the 0.24 ns share, because the SRAM capture flops, which now stand at the
macros' pins along the partition's edges, end the longest leaf wires (2.67 ns),
and one branch took a trim buffer of 0.1 ns for a shortfall of 0.051 ns. The
top's registers spread 0.40 ns, mostly in the east strip that s3 splits off.

Run s3
======

s3 had the four fixes above. The partition gave SIGNOFF PASS again (29 checks,
the lock check among them, which s2's checkout could not run), and its own
checks passed. The top failed four sign-off checks on two causes, and two own
checks:

::

    fail slow_1p08V_125C: 1 of 6913 loaded nets have no or partial parasitics (unrouted or open?): write_data_b\[6\]
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_top_east_inner/X 16 (at most 8)
    check_trunk: FAIL gsel_top: 14 trunk nets, 2 first branch buffers, 4 partition pins, 5 faults
    flat_timing: FAIL func slow: setup 0.294 ns, hold -0.040 ns, clk skew 0.519, ctl_clk skew 0.013

* ``write_data_b[6]`` had its wire in the final stage's database and none
  after the last ECO, which changed no cell: incremental global routing dropped
  it. The routing, LVS and parasitics checks failed on it, and so did flat
  hold, at the derandomizer input that it feeds (-0.040 ns, timed without a
  wire). The last ECO now compares every net with its wire before the ECO and
  routes lost or changed ones again; on a copy of s3's routed top it found and
  routed this net.
* With its registers together over partition 2, the east branch's tree was
  so small that CTS gave its root buffer all 16 clusters. Every clock buffer
  over the fanout limit of 8 now gets a twin on the same input after CTS.
* The east branch buffer took its clock from the H's east quarter, and that
  stub ran beside the H: the trunk report failed on Metal3 jogs of
  ``clk_h_east_mid`` (3.1 um) and ``clk_h_west`` (5.0 um). It is fed from the
  spine again, as in s2, whose trunk report passed.

The flat clock skew of s3 was 0.519 ns at the slow corner and 0.288 ns at the
fast one. s3 was stopped once these causes were known, during the top's DRC,
after its LVS had failed on the open net. The top's DRC and the own checks
after flat timing did not finish.

Run s4
======

The partition gave SIGNOFF PASS for the third time, with the same figures as
in s3. The top's clock tree stage stopped right after the new fanout split:

::

    clock: 1 clock buffers over the fanout limit split in two
    clock: partition registers at 2.595 ns
    [ERROR EST-0104] inconsistent parasitics state

The twin buffer's new net had no placement estimate when the balancing asked
for clock arrivals. The split now estimates the parasitics again, and the
top's tree stage completed on s4's placement in a scratch folder (``clock: 1
clock buffers over the fanout limit split in two``, then every branch
balanced, setup +0.069 ns and hold +0.032 ns after repair).

Run s5
======

s5 rebuilt both levels from a clean checkout of commit 26c082a with an empty
build folder.

The partition gave SIGNOFF PASS (29 checks, lock included), with setup
+0.415 ns at the slow corner, hold +0.047 ns at the fast one, utilization
53.0% and an IR drop of 0.048%. Its own checks passed: scan shift, trunk
report, clock slew at every corner and mode (worst 0.159 ns), and the kit's
antenna deck (0 markers).

The top did not sign off. Its electrical check failed on one net:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_readout/place5096/A 0.835 ns (at most 0.8), u_readout/_1020_/Y 0.8345 ns (at most 0.8)

``u_readout/_1020_`` (``sg13g2_nand2b_1``) drives 300 um to a buffer. The final
stage upsizes every driver that its extraction puts within 12% of the limit,
but it does so before it routes every net again, and this net came out longer.
An upsizing from the final extraction in the last ECO mended it on a copy of
s5's routed top (``hold_eco: 1 drivers upsized: u_readout/_1020_
sg13g2_nand2b_2``, 3 nets routed again), but the detailed router rewrote 14
trunk nets in that ECO, and routing them again put ``clk_h_west`` on Metal3.
That change is therefore not in the flow, and the miss stands in
``signoff/pending``.

The top's trunk report failed on one segment, as in s3:

::

    clk_h_west  wire  Metal3  0.200  5.960  2137.340  1338.860  2143.300  1339.060  FAIL below Metal4

The H's two centre buffers are both placed at x = W/2, so the legalizer moves
one of them, and the west half leaves it on Metal3. It passed in p24 and s2.

Flat timing passed in both modes at both corners:

::

    flat_timing: PASS func slow: setup 0.147 ns, hold 0.128 ns, clk skew 0.472, ctl_clk skew 0.015
    flat_timing: PASS func fast: setup 2.264 ns, hold 0.045 ns, clk skew 0.268, ctl_clk skew 0.007
    flat_timing: PASS shift fast: setup 6.682 ns, hold 0.001 ns, clk skew 0.268, ctl_clk skew 0.007

.. list-table:: Clock arrival by sink group in s5, flat timing, func, slow corner (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - sinks (partition 0; partitions 1 to 3 within 0.02 ns)
     - count
     - min
     - max
     - mean
   * - lane registers
     - 828
     - 2.376
     - 2.682
     - 2.557
   * - code array
     - 960
     - 2.486
     - 2.548
     - 2.525
   * - calibration registers
     - 1056
     - 2.527
     - 2.618
     - 2.575
   * - other partition registers
     - 135
     - 2.455
     - 2.625
     - 2.508
   * - partition SRAM clock pins
     - 8
     - 2.218
     - 2.242
     - 2.229
   * - top registers
     - 652
     - 2.366
     - 2.615
     - 2.542
   * - derandomizer SRAM clock pins
     - 4
     - 2.211
     - 2.214
     - 2.213

The skew limit of 0.7 ns holds with 0.228 ns to spare. The top's registers now
average within 0.02 ns of the partitions' (R = 2.56 ns), and the SRAM clock pins
lead R by 0.33 to 0.35 ns. The lane registers still spread 0.31 ns, past their
share of 0.24 ns, for the reason given under s2.

The top's remaining own checks passed: scan shift through all 20 chains, clock
slew at every corner and mode (worst 0.239 ns), the kit's antenna deck on the
top's GDS with the partitions merged (0 markers), TopMetal2 spacing and the
floorplan checks. The top's sign-off passed every other check, DRC with the
partitions merged, LVS and levels (80,182 cells over all levels) among them,
with setup +0.267 ns, hold +0.084 ns and an IR drop of 0.69%. The run took 56
minutes. ``make handoff`` and ``make handoff-check`` on its databases passed all
20 checks; the top's trunk report is delivered with its FAIL verdict.

.. list-table:: Before and after, by class
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - p20 / p22
     - s5
   * - clock skew over both levels, slow / fast
     - 1.589 / 0.728 ns
     - 0.472 / 0.268 ns
   * - insertion delay to the partitions' registers, slow
     - 1.83 to 2.58 ns (range, flat)
     - 2.38 to 2.68 ns (range, flat)
   * - partition setup / hold (sign-off)
     - +0.374 / +0.032 ns
     - +0.415 / +0.047 ns
   * - top setup / hold (sign-off)
     - +0.109 / +0.086 ns
     - +0.267 / +0.084 ns
   * - flat setup / hold, slow corner
     - -0.280 / +0.167 ns
     - +0.147 / +0.128 ns
   * - trunk segments failing (partition / top)
     - 0 / 5
     - 0 / 1
   * - kit's antenna deck markers (partition / top)
     - 0 / 0
     - 0 / 0
   * - strict antenna reading, partition inputs over the limit
     - 12
     - 0 (p25)
   * - nets routed again by the last ECO (partition / top)
     - 892 / 520
     - 0 / 0

Run s6, the release
===================

s6 rebuilt both levels from a clean checkout of commit 14033ec, which fixes the
H's two centre buffers side by side and repairs design rules in the final
stage with 40% margins. The partition gave SIGNOFF PASS (29 checks; setup
+0.414 ns, hold +0.055 ns, utilization 53.1%). The top's design-rule miss of s5
was gone, and its sign-off in the run failed only on the list of open items:

::

    fail pending/*: nothing fails under the pending row gsel_top:electrical: remove the row

With that row removed, the top's sign-off was run again on s6's databases, with
``--record``, and gave SIGNOFF PASS: 30 checks, with setup +0.204 ns, hold +0.084 ns, an IR
drop of 0.69%, DRC with the partitions merged (0 violations), LVS, and levels
(80,182 cells over all levels).

The top's trunk report failed on one segment: the two centre buffers now stand
side by side, and the router joined their inputs with 17 um of Metal3 on
``clk_spine_2``. This is the third well-founded attempt at the junctions of the
top's trunk (see ``signoff/pending``); each moved the segment below Metal4
rather than removing it.

Flat timing passed in shift at both corners and in func at the fast corner,
and failed setup at the slow corner by 0.062 ns, on the path from the scan
input port of partition 3's chain across the die to its first flip-flop, which
the func mode times against the scan ports' 2.0 ns budget:

::

    flat_timing: FAIL func slow: setup -0.062 ns, hold 0.164 ns, clk skew 0.498, ctl_clk skew 0.015
    flat_timing: PASS func fast: setup 2.266 ns, hold 0.054 ns, clk skew 0.276, ctl_clk skew 0.007

The other own checks passed: scan shift through all 20 chains, the
partition's trunk report, clock slew at every corner and mode (worst 0.248 ns
at the top), the kit's antenna deck on both levels' GDS (0 markers, the top's
with the partitions merged), TopMetal2 spacing and the floorplan checks. The
run took about an hour.

