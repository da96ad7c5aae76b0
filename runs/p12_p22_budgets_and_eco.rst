===============================
Consistent budgets and last ECO
===============================

Runs p12 to p22 rebuilt both levels after the first sign-off runs (record "First
sign-off runs"). Every run used ``make`` on eight threads. The partition runs were
p12, p14, p16, p18 and p20, the top runs p13, p15, p17, p19, p21 and p22. The
figures below come from p20 and p22 unless a line says otherwise.

Causes and fixes
================

ADC budgets (review case S2). The partition counted its ADC budget from its own
``clk`` pin with a minimum of -1.1 ns, while the top counts the same 2.6 ns from
the mean register arrival. The partition now takes 0 to 2.6 ns from its own mean
arrival (``at_mean_arrival``), in ``func`` and in ``shift``. The early ADC clock
tap is gone and the ADC flip-flops hang on the lane trees. The top met setup at
once (p13: +0.154 ns against -1.648 ns in p11), and the partition's port skew
passes.

Minimum-area errors. ``route_eco.tcl`` extracted parasitics before it wrote its
database, and extraction rewrites the nets' wires. On the routed partition the wire
data shrank from 1.90 to 0.88 million entries, and the router's patches were lost.
The database is now written first. Sign-off's routing and DRC checks pass from p12
on.

Scan enable. The flow read the ``func`` SDC, in which ``scan_en`` is held at 0, so
nothing buffered its 3,001 pins (81.5 ns slew). The flow now reads
``gsel_part_flow.sdc`` and ``gsel_top_flow.sdc``, which leave ``scan_en`` free. The
scan ports get their buffers after stitching.

Floating supply pins. ``global_connect`` skips dont_touch cells (ODB-0383), so the
trunk buffers stayed off the grid. They now join the supplies before they are
fixed. Sign-off's grid and ir checks pass from p16 on.

Reset in shift. With ``test_mode`` at 1, ``rst_n`` reaches every reset pin past the
synchronizer, and removal failed by 0.97 ns. It is now bounded to 20 ns like an
asynchronous input, with no removal check, and the scan shift bench asserts that the
reset only changes while both clocks are stopped.

Trunk layers. The trunk report failed on the partition's root, whose input lay
8.4 um beside the pin on Metal3, and on the drops into the partitions, which global
routing treats as leaves (they end on a macro pin) and routed 24 to 27 um on
Metal2. The root's input now lies under the pin, and each drop buffer sits in the
row above its partition. The partition's trunk report passes from p14 on.

Last ECO. Routing every net again after hold repair leaves a few hold misses
(-0.016 ns in p14) and some slews near the limit where antenna diodes were added.
``hold_eco.tcl`` repairs the final database and routes only the touched nets
again. Three findings shaped it:

* With no parasitic estimate the resizer falls back to wire-load models, and its
  fanout buffers then drove SRAM pins at 1.38 ns (p15). Design rules are now repaired
  from placement estimates with 40% margins, after one upsizing step for every
  driver that the extraction puts within 12% of the slew limit.
* The router rips up neighbouring wires and can leave them incomplete: the top's
  ``clk`` port net lost its Metal5 run, which broke the SPEF (p13, p17). Every
  untouched net whose wire changed is routed again from new guides.
* The trunk nets are held dont_touch during the ECO. They are released before
  detailed routing, so that antenna repair can add diodes to them (ODB-0373
  stopped p14 otherwise).

The top of run p21 failed the data transition at the partitions' ``test_mode``
pins (1.957 ns), because the top flow still held ``test_mode`` by case analysis.
The top flow now leaves it free as well (run p22).

The top's register branch now taps the spine at W/3 and is balanced to the middle
of the partition's clock tree paths. At the west quarter its registers came 0.37 ns
after the partitions' (p17: 2.894 against 2.525 ns).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - before (p10, p11)
     - after (p20, p22)
   * - partition setup / hold, flow, slow / fast
     - +0.125 / +0.098 / +0.009 ns
     - +0.415 / +0.136 / +0.048 ns
   * - partition sign-off
     - 22 passed, 6 failed, slack open
     - SIGNOFF PASS, 30 checks, setup +0.374 ns, hold +0.032 ns
   * - top setup / hold, flow
     - -1.648 / +0.152 / +0.010 ns
     - +0.318 / +0.292 / +0.062 ns
   * - top sign-off
     - partial, slack, electrical, grid and routing failed
     - SIGNOFF PASS, 30 checks, setup +0.109 ns, hold +0.086 ns, IR 0.68%,
       0 DRC violations
   * - partition routing and DRC
     - 24,272 minimum-area errors, 2 Metal2 spacing
     - clean
   * - trunk report
     - fails at both levels
     - partition passes, top fails on 5 segments (17 in p21)
   * - clock slew, worst
     - not measured
     - partition 0.156 ns, top 0.252 ns (slow)
   * - flat clock skew, slow
     - 1.165 ns (session 1 databases)
     - 1.589 ns
   * - scan shift, 20 chains
     - placed databases only
     - passes on the final databases

Lines from the reports::

    route_eco: after repair, slow setup wns 0.414 tns 0.000 hold wns -0.016 tns -0.027
    hold_eco: 3 drivers upsized: {u_lane1/u_raw_store/read_word\[12\]$_DFF_PN0_} sg13g2_sdfrbpq_2 ...
    hold_eco: 122 untouched nets changed by the router: clk {pedestal_high\[0\]} ...
    clock: top registers at 2.304 ns, partition registers at 2.193 ns

Open and unchecked
==================

* Flat timing (``scripts/flat_timing.tcl`` on p20 and p22) fails: the clock
  skew over all levels is 1.589 ns at the slow corner. CTS clocks the
  derandomizer SRAMs at 0.99 ns, and the top's registers spread to 2.17 ns,
  while the partitions' lie at 1.83 to 2.58 ns. The readout budgets fail too
  (setup -0.280 ns from ``ro_ready``, hold -0.044 ns fast on ``ro_data``),
  because flat timing counts them from the mean over all levels and the top's
  sign-off from the top's registers alone. The SRAM clock pins should hang on
  the register tree after CTS, and the top's tree needs tighter balancing.
* The top's trunk report fails on 5 segments (see above).
* The stricter antenna deck for IHP (which counts a diode only where the gate's
  own metal reaches it) was not run on the top's GDS. Sign-off's antenna check
  passes at both levels.
* ``hold_eco.tcl`` routes 500 to 900 nets again, most of them for design-rule
  repair from placement estimates with 40% margins, which is more than the few
  violations need.
