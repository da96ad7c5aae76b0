=====================================
Partition clock tree and first route
=====================================

Runs p5 and p6 took the partition from its legalized placement through the
clock tree, global and detailed routing to GDS, with the scripts
``part_clock.tcl``, ``post_cts.tcl`` and ``global_route.tcl`` on eight threads.
Timing before routing uses the placement estimate with clock nets at Metal4
resistance, global route its own estimate, and the final database the extracted
SPEF.

Clock tree
==========

The first tree hung every register on two lane branches at the centre and let
CTS build the gate trees from a single net to the 16 clock gates, with 100 um
between buffers. The lane trees came out 6 to 7 buffers deep and the
calibration trees 7 deep behind three levels of gate feed, so the calibration
registers were clocked 0.6 ns after the lane registers::

    clk other    n   853 min 1.360 max 1.563 mean 1.506
    clk calib    n  1056 min 1.979 max 2.016 mean 1.997
    clk sram     n     8 min 0.871 max 0.875 mean 0.873

With 200 um between buffers, a tap for the calibration gates on the trunk
beside them and one fixed buffer for each lane's code-array gates, every
register group came within 0.2 ns.

The ADC inputs then missed hold at the fast corner by 0.5 ns after repair. The
hold delay they need (1.1 ns of budget plus the flip-flops' insertion delay and
hold time) grows by about 2.9 times at the slow corner, where it has to fit the
2.6 ns input budget::

    hold8223/X (sg13g2_dlygate4sd3_1)   0.228 ns fast   0.643 ns slow

That is only possible with an insertion delay below about 0.4 ns at the fast
corner. The ADC flip-flops were given a trunk of their own from the pin to the
south end of the centre column and a two-level tree built by script, which took
them from 0.61 to 0.41 ns at the fast corner. The ADC paths then still sat on
the edge, with 0.15 ns of setup or 0.01 ns of hold missing depending on the
delay steps that repair picked. "Rognac-GSEL constraints, Known conflict at the
ADC inputs" gives the cause.

======================  ===============  ===============
latency, slow corner    first tree       as built
======================  ===============  ===============
lane registers          1.36 to 1.56 ns  1.09 to 1.32 ns
calibration registers   1.98 to 2.02 ns  1.30 to 1.37 ns
code array              1.66 to 1.71 ns  1.21 to 1.25 ns
ADC input flip-flops    1.46 to 1.56 ns  0.67 to 0.79 ns
SRAM clock pins         0.87 ns          0.74 ns
======================  ===============  ===============

The first column uses the platform's clock wire resistance and the second the
Metal4 resistance, so the first column is up to about 0.3 ns pessimistic.

Congestion below the east SRAMs (p5)
====================================

Global routing of p5 failed with 49 overflowing edges, all in the south-east
corner of the partition::

    Metal3          159837         64396           40.29%             2 /  0 /  8
    Metal4          211594         66930           31.63%             0 /  1 /  7
    Metal5          275680         18438            6.69%             2 /  0 / 34
    [ERROR GRT-0116] Global routing finished with congestion.

The placer had filled the 80 um strip of rows south of lane 1's SRAM pair with
the tie cells of the SRAM's BIST and bit-mask inputs (at x = 990 to 1,021 um)
and with the SRAM read capture flip-flops (``read_word``, at y = 4 to 62 um,
while their ``B_DOUT`` pins lie at y = 350 um). Their wires all ran around the
macro's corner into the corridor along its pin edge. Two changes followed:
rows beyond the ends of each rotated SRAM stack are blocked in
``tapcell.tcl``, and ``post_place.tcl`` places every flip-flop that an SRAM
output drives directly at that output pin before legalization, as the
specification asks for the read capture. The second change also raised the
setup slack before hold repair from +0.34 to +0.43 ns.

Routed partition (p6)
=====================

``make part-route`` then ran from the changed placement. Global routing had no
overflow and 25% usage. The GRT stage's antenna repair inserted 63 jumpers and
149 diodes, and detailed routing ended with no violation and no antenna
violation after two repair rounds. The extracted timing met setup but missed
hold at the SRAM write address::

    u_lane1/u_raw_store/u_sram_upper/u_macro/A_ADDR[2]   1.52   1.41   -0.11 (VIOLATED)

========================  ===============  ===============  ===============
figure                    CTS (estimate)   global route     routed (SPEF)
========================  ===============  ===============  ===============
setup WNS slow / fast     -0.154 / +1.721  +0.054 / +1.747  +0.160 / +1.815
setup TNS slow            -1.135           0                0
hold WNS slow / fast      +0.049 / -0.010  +0.113 / +0.031  -0.110 / -0.074
hold TNS slow / fast      0 / -0.046       0 / 0            -0.241 / -0.445
overflow                                   0
DRC markers, antennas                                       0, 0
========================  ===============  ===============  ===============

The design area at global route was 695,976 um2, 53% of the core. Static IR
drop at the end was 5.05 mV on VDD and 4.77 mV on VSS (0.4% of 1.2 V). The run
took 45 minutes: 18 for global routing, most of it in antenna repair and the
flow's metrics report, and 20 for detailed routing. The hold misses after
extraction led to the repair on the routed database in "Hold repair after
routing".
