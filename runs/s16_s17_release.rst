=====================================================================
Release 1.6: register port after a reset, and views with derates
=====================================================================

Release 1.6 changes two things against release 1.5 (commit 53cd4a0, run s15):

* the register port's acknowledge answers only the request that it was raised
  for, also after a reset that the master held ``reg_req`` through
  ("Rognac-GSEL specification, Register port and crossing"; commit 9d19518,
  with the bench's new sweep in commit 6544e91 before it);
* the partition's timing views, and the hand-off views of both levels, carry
  the derates of the paths inside them in the inputs' setup and hold
  constraints (``scripts/view_setup.tcl``, commit 10c6c03), which release run
  s16 showed to be needed.

The partition's RTL and flow are those of release 1.5, and each run rebuilds
its partition figure for figure (the partition's rows of ``runs/signoff.csv``
are unchanged). Both runs ran ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout with an empty build folder, on eight threads, then
``make handoff`` and ``make handoff-check``. In s16 the partition was built
from commit 97fe703, whose partition inputs are the same files as those of
eb1adee, and the checkout then moved to eb1adee before the top was built; every
stage's inputs are named by their content, so the build is that of eb1adee.

Release run s16
===============

Commit eb1adee. Sign-off passed for the partition (28 checks) and the top (29
checks; the record check is not applicable in a recording run). Every own
check passed but two:

* the flat timing, ``func`` at the slow corner: setup -0.008 ns, on the path
  from the top's ``u_regfile/cfg_addr[5]`` into
  ``u_part3/u_calib_regs/access_address[5]``, which the top's sign-off timed
  at +0.393 ns through the partition's view;
* the clock budget: the SRAM clock pins of partitions 0, 2 and 3 reach R -
  0.361 to R - 0.371 ns against the band's edge at R - 0.36 ns (partition 1 at
  R - 0.352 ns passes). The partition is that of s15; only R moved, with the
  top's new tree (3.033 ns against 2.996 ns).

Cause of the flat miss
----------------------

The top times a partition through its Liberty view. For ``cfg_addr[5]`` the
slow view gives a setup constraint of 1.208 ns (rise) and 1.341 ns (fall), and
the top's sign-off applies its late check derate of 1.113 to it (1.345 ns in
its report). The partition's own session, with the long-life derates on its
data path from the pin (three ``sg13g2_dlygate4sd3_1`` of hold repair, an
input buffer and a fourth delay cell, 2.86 ns) and on its clock path to the
capturing register (1.49 ns), gives 1.628 ns and 1.775 ns. Without the
derates it gives 1.234 and 1.365 ns, the view's values: ``write_timing_model``
characterizes the constraints without the SDC's derates, and derating the
constraint as a whole does not derate the two paths inside it.

Timed again the same way, every input of the routed partition reads short
(``scripts/view_setup.tcl`` on s16's partition):

.. list-table:: Inputs' constraints of the partition's views against the derated timing, s16
   :header-rows: 1
   :widths: 28 24 24 24

   * - inputs
     - setup short by, slow (ns)
     - hold short by, fast (ns)
     - count
   * - ``cfg_addr``, ``cfg_wdata``, ``cfg_write``
     - 0.282 to 0.284
     - 0.142 to 0.144
     - 50
   * - ``trig``
     - 0.281 to 0.282
     - 0.143
     - 2
   * - ``adc_frame``, ``adc_lane0``, ``adc_lane1``
     - 0.277 to 0.284
     - 0.094 to 0.108
     - 170
   * - ``scan_in``
     - 0.277 to 0.300
     - 0.103 to 0.109
     - 8
   * - ``cfg_valid``
     - 0.171 to 0.211
     - 0.143
     - 2

Counts are of pin and edge pairs. Release 1.5's views were written the same
way, and its flat run passed with +0.279 ns.

The fix writes each input's setup constraint as the session's derated value
divided by the late check derate, which the user's check derate restores, and
each hold constraint as the session gives it; no constraint is lowered. It
runs in the flow's view sessions and in the hand-off's. The inputs are timed
from the slew of the SDC's driving cell at the pin (``sg13g2_buf_4`` with no
wire), so a slower slew in the top still reads better through the view than
flat (below).

Trial v1
========

A copy of s16's build folder with commit 10c6c03's scripts (before that commit
was made): the partition's
abstract and views stages ran again, and the top from synthesis on, then
sign-off, the own checks and the hand-off.

* The partition's routed views: every constraint raised, setup by up to
  0.245 ns (slow), 0.157 ns (typical), 0.109 ns (fast) and hold by up to
  0.307, 0.192 and 0.129 ns. The placed views, with ideal clocks, keep their
  setup constraints and raise hold by up to 0.021 ns.
* The top's sign-off puts the ``cfg_addr[5]`` path at +0.406 ns, with a setup
  constraint of 1.603 ns at the pin; the top's repair upsized the path's first
  buffer. The flat run puts it at +0.26 ns. The 0.15 ns between them is the
  slew at the pin (0.355 ns in the top, against the driving cell's in the
  view's session) and the partition's wire from the pin, which the top's
  driver sees only flat.
* Flat timing passed: ``func`` slow setup +0.213 ns, fast hold +0.058 ns
  (s16: -0.008 and +0.025 ns).
* Sign-off passed for the partition (29 checks) and the top (29 checks) but for
  the record check, which compared with release 1.5's recorded figures: the
  top's cell area (100,293 against 116,795 um2) and its excepted endpoints
  (1,614 against 1,610) moved beyond their tolerance. A recording run writes
  them instead.
* The hand-off views: the top's inputs' setup constraints were raised by up to
  0.433 ns (slow) and its hold constraints by up to 0.374 ns (slow) and 0.155
  ns (fast). ``make handoff-check`` passed all 20 checks.

Release run s17
===============

Commit 10c6c03, 77 minutes from an empty build folder to the end of the own
checks on eight threads (the partition's stages and then ``make signoff`` in
the same checkout); ``make handoff`` took 3 minutes and ``make handoff-check``
passed all 20 checks. Sign-off passed for the partition (28 checks) and the
top (29 checks). Every own check passed but the clock budget's SRAM band:

* scan shift through all 20 chains (745, 745, 745 and 744 flops in each
  partition, 218, 218 and 217 on the top's ``clk``, 53 on ``ctl_clk``, one
  more than release 1.5 for ``flag_was_low``);
* both trunk reports, and clock slew in both modes at every corner (worst
  0.174 ns in the partition, 0.181 ns at the top);
* flat timing: ``func`` setup +0.213 ns (slow), hold +0.058 ns (fast);
  ``shift`` setup +1.133 ns (slow), hold +0.058 ns (fast); skew 0.489 ns slow,
  0.215 ns fast;
* the kit's antenna deck (0 markers at both levels), TopMetal2 spacing and
  the floorplan checks;
* the clock budget: every share met but the SRAM clock pins of partitions 0, 2
  and 3, R - 0.360 to R - 0.372 ns against the edge at R - 0.36 ns
  (``runs/excerpts/s17_clock_budget.txt``).

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - s15 (release 1.5)
     - s17 (release 1.6)
   * - partition: setup, hold, power
     - +0.126 ns, +0.058 ns, 26.58 mW
     - the same
   * - top: setup (slow), hold (fast)
     - +0.273 ns, +0.029 ns
     - +0.292 ns, +0.072 ns
   * - top's worst setup path
     - ``ro_ready`` into the readout FIFO
     - ``cfg_write`` into partition 3 (flat +0.213 ns)
   * - flat: ``func`` setup (slow), hold (fast)
     - +0.279 ns, +0.029 ns
     - +0.213 ns, +0.058 ns
   * - top's own power: clock, registers, logic
     - 2.77, 1.75, 0.60 mW (5.12)
     - 2.81, 1.75, 0.50 mW (5.06)
   * - block power
     - 112.60 mW
     - 112.54 mW
   * - top's standard cell area
     - 116,795 um2
     - 100,293 um2
   * - R; SRAM clock pins of the partitions
     - 2.996 ns; R - 0.366 to R - 0.299 ns
     - 3.030 ns; R - 0.372 to R - 0.288 ns
   * - skew over both levels, slow / fast
     - 0.473 / 0.202 ns
     - 0.489 / 0.215 ns

The top's standard cell area fell by 16,500 um2 with no change that aims at
it; s15's databases were not kept on this machine, so the cell kinds of the two
tops were not compared.

Excerpts of this release are in ``runs/excerpts/``: the top's power breakdown
(``s17_power_gsel_top.txt``), the clock budget report
(``s17_clock_budget.txt``), the top's worst setup path in its sign-off and
flat (``s17_gsel_top_worst_paths.txt``) and s16's failing flat path
(``s16_flat_worst_path.txt``). The partition's worst path and power breakdown
are those of s15. ``runs/signoff.csv`` holds s17's recorded figures. The
layout pictures ``runs/gsel_top_routed.png`` and ``runs/gsel_part_routed.png``
are made from s17's final databases by ``scripts/layout_boxes.tcl`` and
``scripts/layout_png.py``.

Issue 26 in this release
========================

* Tests first: commit 6544e91 adds the sweep to the top bench's r5_rst and r5_ctl
  runs ("Rognac-GSEL verification, Register port after a reset"); both
  runs fail on the RTL of that commit at their first sequence.
* The mend, commit 9d19518: ``gsel_reg_port`` counts the synchronized flag for
  a request only once it has seen it at 0 since the request was registered, and
  raises ``reg_ack`` only while ``reg_req`` is 1; ``gsel_regfile`` raises the
  flag only while it sees the request. Both runs and every other run pass, in
  the bench and in gate-level simulation on the synthesized and final
  netlists (sign-off of s17).
* The top was built again from synthesis; no ECO was made. The scripts of
  release 1.3's ECO stay in the tree, outside ``make signoff`` and CI.
* The top's ``shift`` constraints' comment on the resets now agrees with the
  exception below it (commit 237078c); the constraints are unchanged.
