=============================
Clock budget, trunks and ECO
=============================

Runs p23 to p28 built the clock budget of "Rognac-GSEL specification, Clock
budget" into both levels, fixed the trunk segments below Metal4 and the
antenna cases that the kit's strict reading finds, and moved design-rule
repair out of the last ECO. p23 and p25 are partition runs and p24 and p26 top
runs, all with ``make`` on eight threads. p27 (partition, clock tree to final
stage) and p28 (top, clock tree stage) ran in scratch folders to try the last
changes before the release run. Flat timing below reads both levels' final
netlists with the flow's nominal extraction, so its figures are a little
faster than a run of the own checks with the slow-corner extraction.

Causes and fixes
================

Clock skew over both levels (1.589 ns in run p22). The derandomizer SRAMs sat
on CTS's macro tree, 1.3 ns ahead of every register. The top's 656 sinks hung
on one tree from W/3 that spread them over 0.32 ns by location, and the
partition's registers were balanced only by CTS inside each branch, with the
calibration branch 0.15 ns behind the lanes and the SRAMs 0.45 ns ahead. Now
every branch is delayed after CTS to its target in the budget (partition:
latest register branch, SRAMs 0.30 ns ahead of it; top: the partitions' mean
register arrival, which the routed partition's slow view session writes beside
the views). The top's registers hang on west, centre and east branches and the
derandomizer SRAMs on their own branch. The final stage measures every branch
again from the extraction and adds buffers where the placement estimate was
off, and the top's east branch now sits among its sinks, fed from the spine.

::

    clock: clk_branch_lane0 510 sinks, 1 delay buffers, latency 1.287 ns against 1.294 ns
    clock: clk_branch_gates_calib 1152 sinks, 0 delay buffers, latency 1.294 ns against 1.294 ns
    clock: clk_branch_sram_west 4 sinks, 3 delay buffers, latency 1.012 ns against 0.994 ns
    clock: clk_branch_top_west at 2.253 ns against 2.381 ns, 1 delay buffers added
    clock: clk_branch_top_east at 2.597 ns against 2.381 ns, 0 delay buffers added

The last two lines are p26's final stage: the estimate at CTS had put the east
branch 0.05 ns early, the extraction found it 0.22 ns late. That branch's tree
started 1.3 mm from its sinks. In p28 its branch buffer stands among them and
takes 11 delay buffers to come up to the target.

SRAM read path. Moving the SRAM clock pins 0.15 ns later cost the read path
more than planned (+0.09 ns at CTS in the first try of p23), because 42 of 96
capture flops stood up to 260 um from their SRAM pins: timing-driven placement
had buffered those nets before the script that moves capture flops to the pins
ran, and the script skipped every flop behind a buffer. It now moves the
buffers with the flop (90 flops moved), and the read path came back to
+0.27 ns at CTS and +0.58 ns extracted.

Trunk segments (5 failing at the top in p22). The drop buffers were not
legalized one row too far, as the p22 record supposed: all four sat in the
first row above their partition, and the detailed router chose Metal2 for two
of the drops. The top now keeps Metal2 and Metal3 out of the 6 um gap under
each drop buffer until the final report, and the H runs two rows below the
spine, whose last segment shared its Metal5 course (the 3.1 um Metal3 jog).
The top's trunk report passes from p24 on. The partition's trunk then failed
in p23 and p25 on a 6.9 um Metal3 jog at the branch buffers, whose inputs lay
at different x in three rows. They are now fixed in one column per side
before legalization (p27 passes).

Antennas. The kit's own deck finds no marker on p20, p22, p23 or p25. Its
strict copy found 12 SRAM inputs of the partition (ratio 201 to 262) and two
top-level inputs in p20 and p22, and sign-off's antenna check failed p23 on a
shared SRAM enable net with 350 um of Metal2 along the pin edge (ratio 352).
Each SRAM now gets its own buffer on the nets that two macros share, and a
diode beside every SRAM input that a wire of 50 um or more reaches. p25 passes
sign-off's antenna check, and the strict copy finds no marker on it.

Last ECO. ``hold_eco.tcl`` repaired design rules from placement estimates
with 40% margins and routed 500 to 900 nets again (892 in p20), to mend a few
hold misses. The slews near the limit came from antenna diodes and long nets
that the global route stage left without margin. Design rules are now
repaired at global route and in the final stage, which routes every net again
anyway, with 30% margins, and the last ECO repairs hold only. In p25 and p26
it routed no net again. In p25 the final stage had only the upsizing step,
and sign-off found four pins 3% over the slew limit at its maximum RC (the
SRAM capture flops' outputs and an SRAM address pin), so the final stage now
runs design-rule repair as well.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - figure (slow corner unless noted)
     - p20 / p22
     - p23 / p24
     - p25 / p26
     - p27
     - p28
   * - clock skew over both levels (nominal RC)
     - 1.589 ns (slow RC)
     - 0.687 ns
     - 0.691 ns
     - not run
     - not run
   * - spread within a partition, SRAM pins in
     - 0.721 ns
     - 0.356 ns
     - 0.368 ns
     - not run
     - not run
   * - partition register mean / SRAM pins (flat)
     - not kept / 1.89 ns
     - 2.39 / 2.13 ns
     - 2.41 / 2.14 ns
     - not run
     - not run
   * - top registers min to max / derandomizer SRAMs
     - 1.85 to 2.17 / 0.99 ns
     - 2.14 to 2.61 / 1.93 ns
     - 2.22 to 2.72 / 2.05 ns
     - not run
     - CTS only
   * - flat setup / hold WNS
     - -0.280 / +0.167 ns
     - +0.289 / +0.155 ns
     - +0.185 / +0.159 ns
     - not run
     - not run
   * - partition setup / hold (sign-off)
     - +0.374 / +0.032 ns
     - +0.518 / +0.031 ns
     - +0.530 / +0.065 ns
     - not run
     - not run
   * - trunk segments failing (partition / top)
     - 0 / 5
     - 1 / 0
     - 1 / 0
     - 0 / not run
     - not run
   * - sign-off antenna / strict deck markers (partition)
     - pass / 12 inputs
     - fail (1 net) / 1 input
     - pass / 0
     - not run
     - not run
   * - nets routed again by the last ECO (partition / top)
     - 892 / 520
     - 23 / failed
     - 0 / 0
     - not run
     - not run

The p24 last ECO stopped on a ``return`` outside a procedure after it had
written its database. p23's and p25's sign-off runs failed the record check
only because their figures moved, and p25's also on electrical (above). The
release run (record "Release 1.0") rebuilt both levels from a clean checkout
with all of these changes.
