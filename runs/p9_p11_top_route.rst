===================
Top clock and route
===================

Run p9 took the top from its legalized placement through the clock trunk,
CTS, global and detailed routing, the hold repair after routing and the GDS
merge, against the views of the routed partition of run p6. Its steps were
run with the flow's own targets on four threads while the partition's repair
rounds used the other four. Run p11 is ``make top-route`` against the views of
run p10.

Clock trunk and balance
=======================

The trunk of ``top_clock.tcl`` reaches the four partitions' ``clk`` pins
within 38 ps of each other (1.163 to 1.201 ns at the slow corner, extracted,
run p11). The top's registers came out after the partitions' registers before
any delay was added, so none was::

    clock: top registers at 2.755 ns, partition registers at 2.560 ns
    clock: 0 delay buffers on the top branch, top registers at 2.755 ns

After extraction the top's 652 registers lie between 2.27 and 2.64 ns (mean
2.48 ns), against 2.45 ns for the partitions' registers (pin arrival plus the
view's 1.274 ns). The derandomizer SRAMs are clocked at 1.52 ns and the 52
``ctl_clk`` registers at 0.38 to 0.40 ns.

ADC budget
==========

Every path met setup at the top except the 340 ADC inputs of the four
partitions, which miss by up to 1.74 ns at the slow corner::

    clock network delay (propagated)   2.949   (launch: mean of the top's registers)
    input external delay               2.600
    u_part2/clk                        1.188   (capture, at the partition's pin)
    library setup time                -4.375   (from the partition view)
    slack (VIOLATED)                  -1.740

The top's ADC budget counts from the mean arrival at its own registers, which
are balanced to the partitions' registers, while the partition's budget counts
from its ``clk`` pin and carries a hold delay sized for data 1.1 ns ahead of
that pin. The two budgets disagree by one partition insertion delay. The flow
cannot repair this, since the paths run from a port into the partition.
"Rognac-GSEL constraints, Known conflict at the ADC inputs" gives the budgets
that would agree. Hold met everywhere at the top.

Figures
=======

========================  ===============  ===============  ===============
p9                        CTS (estimate)   global route     routed (SPEF)
========================  ===============  ===============  ===============
setup WNS slow / fast     -1.740 / +1.974  -1.570 / +2.037  -1.601 / +2.032
setup TNS slow            -462.3           -404.3           -413.5
hold WNS slow / fast      +0.082 / +0.036  +0.225 / +0.046  +0.181 / +0.025
overflow                                   0
DRC markers, antennas                                       0, 0
========================  ===============  ===============  ===============

========================  ===============  ===============  ===============
p11                       CTS (estimate)   global route     routed (SPEF)
========================  ===============  ===============  ===============
setup WNS slow / fast     -1.746 / +1.976  -1.580 / +2.038  -1.648 / +2.004
setup TNS slow            -466.5           -408.6           -428.7
hold WNS slow / fast      +0.081 / +0.031  +0.222 / +0.046  +0.152 / +0.010
overflow                                   0
DRC markers, antennas                                       0, 0
========================  ===============  ===============  ===============

Every negative figure is an ADC input. Run p11 took 11 minutes, the three
partition views included. ``top_antennas.tcl`` placed 410 diodes
at the partitions' inputs and at the gates their outputs drive, and the flow's
antenna repair added 2 more. Detailed routing took under 3 minutes, and the
hold repair after routing changed 4 cells. The design area at detailed route
was 5,660,594 um2 (62%, partitions counted as macros). Static IR drop at the
top was 2.40 mV on VDD and 2.25 mV on VSS.

The flow's final report at first stopped while deleting routing obstructions::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The L outline leaves system obstructions over the notch. ``top_final.tcl``
makes them ordinary ones before the report, which then wrote the DEF, and the
GDS was merged with the partition's. The report of p9 also warned 561 times
that SPEF nodes of the H nets were read as instance pins (STA-1652), because
the nets ``clk_h_*`` had the names of their drivers, so its clock figures are
not used. The instances were renamed for p11, whose report has no such
warning.

Not repaired
============

``scan_en`` and ``test_mode`` are held by case analysis in the flow's SDC, so
neither the placement repair nor ``buffer_ports`` buffers them. In p10 and p11
``scan_en`` drives every scan flip-flop of a level from one unbuffered net: the
router warns of 2,996 terminals, and the extracted slew reaches 78.8 ns at the
partition's ``SCE`` pins and 459 ns at the top's, against 0.8 ns. The
``test_mode`` nets and the reset nets behind the reset synchronizers' bypass
miss the limit by up to 0.86 ns at the top. The flow has to repair with both
controls free, and both levels have to be placed again for it.
