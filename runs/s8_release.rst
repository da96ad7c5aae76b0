====================================================
Release 1.2: the partition's views at their corner
====================================================

Release run s7 (record "Release 1.1") signed off both levels, and flat timing
passed, but three shares of the clock budget were exceeded. One of them had a
cause that was found in the figures. The top balances its registers to the
partitions' mean register arrival R, which it takes as the arrival at the
partitions' ``clk`` pins plus the routed partition's mean register latency,
written by the session of its slow timing view. That session read the flow's
``6_final.spef``, which is extracted with nominal RC at every corner. Sign-off,
flat timing and the hand-off views scale the capacitance to the corner's
extraction set (x1.12 slow, x0.88 fast). In s7 the slow view session gave the
latency as 1.218 ns, and the hand-off view of the same database 1.252 ns, so
the top aimed 0.034 ns early. Flat timing found the top's registers 0.050 ns
before R on average and the derandomizer SRAM clock pins 0.366 ns before R,
against the budget's 0.30 +- 0.06 ns. The same views serve the top's own
sign-off, which so timed the partition's arcs on nominal RC at every corner.

Fix (commit a3a529a): ``flow/scripts/abstract.tcl`` extracts the routed
partition in each corner's session with the capacitance scaled as sign-off
scales it, writes that SPEF beside the views, and times the view and the
latency from it.

Trial t3: top only, on s7's routed partition (``make top-route`` in a copy of
s7's build folder, 7.9 minutes on eight threads). The latency became 1.2517 ns,
and the tree stage aimed at 2.659 ns instead of 2.625 ns:

::

    clock: partition registers at 2.659 ns
    clock: clk_branch_top_east_inner 80 sinks, 16 delay buffers, latency 2.697 ns against 2.659 ns
    clock: clk_branch_top_sram 4 sinks, 4 delay buffers, latency 2.398 ns against 2.359 ns
    flat_timing: PASS func slow: setup 0.441 ns, hold 0.114 ns, clk skew 0.466, ctl_clk skew 0.015
    flat_timing: PASS func fast: setup 2.292 ns, hold 0.046 ns, clk skew 0.232, ctl_clk skew 0.007
    check_trunk: PASS gsel_top: 13 trunk nets, 2 first branch buffers, 4 partition pins

Run s8, the release
===================

s8 rebuilt both levels from a clean checkout of commit a3a529a with an empty
build folder, ``make signoff SIGNOFF_ARGS=--record`` on eight threads, in 56
minutes, and repeated t3's top figure for figure. Both levels signed off in the
run:

::

    SIGNOFF PASS gsel_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gsel_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and every own check passed: the trunk reports of both levels, flat timing in
both modes at both corners (func setup +0.441 ns slow, hold +0.046 ns fast;
shift hold +0.010 ns fast), scan shift through all 20 chains, clock slew at
every level, mode and corner (worst 0.249 ns at the top), the kit's antenna
deck on both levels' GDS (0 markers), TopMetal2 spacing and the floorplan
checks. The partition is the same as in s7, since its flow did not change.
``make handoff`` and ``make handoff-check`` on s8's databases passed all 20
checks.

.. list-table:: Before and after (slow corner unless stated)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - s7 (release 1.1)
     - s8 (release 1.2)
   * - clock skew over both levels, slow / fast
     - 0.492 / 0.271 ns
     - 0.466 / 0.232 ns
   * - insertion delay, partition / top (sign-off)
     - 1.303 / 2.539 ns
     - 1.303 / 2.612 ns
   * - setup WNS, partition / top / flat
     - +0.441 / +0.399 / +0.356 ns
     - +0.441 / +0.410 / +0.441 ns
   * - hold WNS (fast), partition / top / flat func / flat shift
     - +0.048 / +0.071 / +0.046 / +0.002 ns
     - +0.048 / +0.083 / +0.046 / +0.010 ns
   * - trunk segments failing, partition / top
     - 0 / 0
     - 0 / 0
   * - antenna markers of the kit's deck, partition / top
     - 0 / 0
     - 0 / 0
   * - nets routed again by the last ECO, partition / top
     - 0 / 0
     - 0 / 0

.. list-table:: Clock budget groups from flat timing's arrivals, s8, against R = 2.590 ns
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - sinks
     - pins
     - earliest (ns)
     - latest (ns)
     - mean (ns)
     - mean - R (ns)
   * - partition registers, all four
     - 11,916
     - 2.406
     - 2.718
     - 2.590
     - 0
   * - partition SRAM clock pins
     - 32
     - 2.261
     - 2.325
     - 2.291
     - -0.299
   * - top registers
     - 652
     - 2.381
     - 2.727
     - 2.612
     - +0.022
   * - derandomizer SRAM clock pins
     - 4
     - 2.315
     - 2.321
     - 2.318
     - -0.272

The derandomizer SRAM clock pins are now within their share, and the top's
registers average 0.022 ns after R, within 0.06 ns. Two shares are still
exceeded while the 0.7 ns limit holds with 0.23 ns to spare: the partitions'
registers spread 0.31 ns against 0.24 ns, and the top's registers lie from
0.209 ns before R to 0.137 ns after it against "each within 0.12 ns". The
tree stage estimates R from placement and the final stage from the
extraction, 0.126 ns apart in s8 (2.659 and 2.533 ns), and the final stage only
adds delay, so the east branch, which the tree stage brought to 2.697 ns, stays
late. It now takes 16 delay buffers in a chain.

Excerpts of s8 are in ``runs/excerpts/``: the worst setup (slow) and hold (fast)
path of each level's sign-off in func mode (``s8_gsel_part_worst_paths.txt``,
``s8_gsel_top_worst_paths.txt``), flat timing's summary with the clock arrivals
by level (``s8_flat_summary.txt``) and its worst setup and hold paths
(``s8_flat_worst_paths.txt``).
