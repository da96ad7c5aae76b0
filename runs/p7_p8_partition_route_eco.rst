=========================
Hold repair after routing
=========================

Run p6 met hold at global route (+0.113 ns slow, +0.031 ns fast) and missed it
once the routed partition was extracted, at the SRAM write pins of lane 1 and
at a few ADC inputs::

    u_lane1/u_raw_store/u_sram_upper/u_macro/A_ADDR[2]   -0.11 ns slow   -0.07 ns fast
    u_lane0/u_adc_in/sample_data[35]$_DFF_PN0_/D                          -0.04 ns fast

The SRAM clock nets are leaves, so they route on Metal2 and Metal3, while the
estimate takes every clock net at Metal4 resistance. The SRAM clock pins are
therefore clocked later than estimated, against write data launched from the
lane tree. A larger hold margin at global route would cost the ADC inputs their
setup, so the repair was moved onto the routed database instead:
``route_eco.tcl`` extracts parasitics, repairs hold only (setup may not get
worse), legalizes and routes again, then places the fill cells. The final
report and the GDS take its database.

Routing only the touched nets from a fresh session failed. The detailed router
rejected segments of the wires that it read back::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(317.76, 1299.48) end=(318.24, 1245.6), layer Metal2 on net u_lane0/u_correct/stage5_error

Every signal wire is therefore removed and the whole partition routed again
from new guides, with up to three rounds of antenna repair after it.

Run p7 repaired with a margin of 0.02 ns (88 cells added, moved or resized).
Routing everything again moved the parasitics enough to leave new misses of up
to 0.05 ns at the raw store's write data, and three tie nets of the SRAM
bit-mask inputs over the antenna ratio (Metal3, 270 against 200) after a single
repair round. Run p8 used a margin of 0.05 ns (145 cells) and repeated the
antenna repair until it was clean.

========================  ===============  ===============  ===============
routed, extracted         p6               p7               p8
========================  ===============  ===============  ===============
setup WNS slow / fast     +0.160 / +1.815  +0.101 / +1.803  +0.155 / +1.797
hold WNS slow / fast      -0.110 / -0.074  -0.004 / -0.050  +0.105 / +0.004
hold TNS slow / fast      -0.241 / -0.445  -0.004 / -0.165  0 / 0
DRC markers               0                0                0
antenna violations        0                3                0
design area, utilization  695,976 um2 53%  not recorded     697,815 um2 53%
run time (threads)        45 min (8)       22 min (4)       32 min (4)
========================  ===============  ===============  ===============

The p7 and p8 times cover the repair round with its routing, the final report
and the GDS. The fast-corner hold margin left (+0.004 ns) is thin,
and the ADC paths still sit between their hold and setup limits (see
"Rognac-GSEL constraints, Known conflict at the ADC inputs").

The final report of p8 warned 158 times that SPEF nodes of ``clk_adc_west``
and ``clk_adc_east`` could not be found (STA-1652): those nets had the names of
the instances that drive them, so ``clk_adc_west:70`` was read as a pin of the
instance. The nets were renamed and the partition was built again from the
clock tree as run p10 (56 minutes on eight threads). Its tree and global route
repeated p6 exactly, its detailed route differed slightly, and the repair
(126 cells) ended at +0.125 / +1.800 ns of setup and +0.098 / +0.009 ns of hold,
with no DRC marker, no antenna violation and no SPEF warning. Its design area
is 697,679 um2, 52.8% of the 1,021.44 x 1,292.76 um core.

Trunk layers after the repair
=============================

The routing again from a fresh session loses the clock layer range: its global
route reports no clock nets (no GRT-0019 line), and the trunk then takes other
layers. Wire lengths by layer, from the DEF of the flow's own route and of the
final database of p10::

    clk_trunk, 5_route:   Metal4 659.0  Metal5 150.9  Metal3 13.4  Metal2 8.8 um
    clk_trunk, 6_final:   Metal4 637.6  Metal5 18.3   Metal3 160.2 Metal2 17.4 um

Before the repair only pin access lies below Metal4. After it, 160 um of the
partition trunk and, in run p11, 531 um of the top's ``clk_h_west`` run on
Metal3. This is open: the repair has to keep the clock nets' wires or route
them with the clock layer range, and each partition ``clk`` drop at the top
(26 to 29 um on Metal2, in both databases) needs the same range, since the
router takes a net that ends on a macro pin as a leaf.
