=============================
Rognac-GSEL integration notes
=============================

Rognac-GSEL is delivered to the chip as one hard macro, ``gsel_top``, with its
four partitions and 18 SRAMs merged in. It runs on
``clk`` at 136 MHz and ``ctl_clk`` at 10 MHz from the chip's SPI slave, and it
takes one core supply. The function, ports and registers are specified in
"Rognac-GSEL specification" and "Rognac-GSEL interface".


Views
=====

The repository's Makefile builds the views from the routed databases. The
views are built with ``DEPTH`` at 56.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - ``gsel_top`` with the partitions and the kit SRAMs, for the chip's
       stream-out and DRC/LVS
   * - LEF
     - abstract with the L outline, pins and obstructions
   * - Liberty
     - one timing view for each corner: ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - netlist
     - Verilog netlist after scan insertion, top and partitions
   * - SPEF
     - one for each corner, maximum RC at the slow corner, minimum RC at the
       fast corner and typical RC at the typical corner
   * - SDC
     - one for each mode, ``func`` and ``shift``

Each Liberty view is written in a session with its own corner alone, from an
SDC without a driving cell on the clock ports. With several corners loaded, the
fast view would carry the slow clock-to-output and hide hold misses at the
chip.

The timing views include the long-life grade: a late cell derate of 1.113, an
early one of 0.95, 5% on nets, and maximum transitions of 0.8 ns on data and
0.4 ns on clock nets. The chip's timing of the interface should apply the
same grade. Area, power and timing figures are entered in the README from the
runs that measured them.


Outline, pins and keep-outs
===========================

The block is an L in a bounding box of W x H with W = 2H. The first estimate is
4,240 x 2,120 um, and the first synthesis corrects it. The north-east sixth
(x > W/2, y > 2H/3, about 2,120 x 707 um in the estimate) is a notch left free
for the chip's bias and reference block.

The block keeps its cells at least 20 um from the notch's edges and has no pins
on them. Its power grid includes TopMetal2 straps across the whole outline, and
its LEF obstructs every routing layer inside the outline, so chip routing and
the bias block's connections stay in the notch and outside the block. The
``clk`` trunk runs along the spine at Metal4 and Metal5, with the spine's top
edge on the keep-out line 20 um south of the notch. A sensitive node of the
bias block placed near the notch's south edge should take that into account.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - south
     - ``adc_frame`` and ``adc_lane0`` to ``adc_lane7``, in channel order from
       west to east, each partition's group directly below the partition's
       ADC pins
   * - west
     - ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, ``trig``, ``ro_data``,
       ``ro_valid``, ``ro_ready``, the register port, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``. ``clk`` enters at the height
       of the spine, and the others lie beside the top region
   * - north, east, notch
     - none

The supply pins are the TopMetal2 straps.


Port budgets
============

The chip must meet these budgets at the block's pins. They count from the clock
edge as it arrives on average at the block's port registers. The insertion
delay from the clock pin to those registers is given by the Liberty views, so
the chip adds it when it times the interface. For an input, the maximum is the
latest arrival after that edge and the minimum the earliest. For an output, the
maximum is the time that the chip's path outside the pin may take, and the
minimum the hold that it may need.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
     - mode
   * - ``adc_frame``, ``adc_lane0`` to ``adc_lane7``
     - ``clk``
     - 0, 2.6 ns
     -
     - ``func``
   * - ``trig``
     - ``clk``
     - 0, 4.0 ns
     -
     - ``func``
   * - ``ro_ready``
     - ``clk``
     - 0, 3.3 ns
     -
     - ``func``
   * - ``ro_data``, ``ro_valid``
     - ``clk``
     -
     - 0, 3.3 ns
     - ``func``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``ctl_clk``
     - 0, 40 ns
     -
     - ``func``
   * - ``reg_ack``, ``reg_rdata``
     - ``ctl_clk``
     -
     - 0, 40 ns
     - ``func``
   * - every signal port
     - shift clocks
     - 0, 10 ns
     - 0, 10 ns
     - ``shift``

The views assume that each input is driven by ``sg13g2_buf_4`` or a stronger
cell and that each output drives 10 fF. ``rst_n`` and ``ctl_rst_n`` are
asynchronous. ``scan_en`` and ``test_mode`` are static within a mode.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 136 MHz (7.352 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``ctl_clk``
   * - ``ctl_clk``
     - 10 MHz (100 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``clk``

The block's timing allows 220 ps of clock uncertainty for setup and 50 ps for
hold, and the chip's jitter must fit in it. The block balances its trees
from the ``clk`` pin to its registers and SRAMs. The chip delivers one
``clk`` and one ``ctl_clk`` net to the west-edge pins. The two clocks cross only
inside the register port, through synchronizers.


Resets
======

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``ctl_clk`` domain.
Both are active low, asserted asynchronously and released through synchronizers
inside the block.

#. Start both clocks with both resets asserted.
#. Hold each reset asserted for at least 400 ns while both clocks run.
#. Release the resets in either order.
#. Wait until ``STATUS.ARMED`` reads 1, 4 x ``DEPTH`` + 16 = 240 ``clk``
   cycles (1.8 us) after the ``rst_n`` release. Triggers before that are
   dropped and counted.

Each reset can also be asserted alone at any time, at the same minimum length.
A ``rst_n`` pulse discards the events in the derandomizer and returns all
registers to their reset values, so the chip must load the calibration again. A
``ctl_rst_n`` pulse leaves events and registers as they are. A register access
that a reset interrupts either completes correctly or is not acknowledged, as
given in "Rognac-GSEL interface, Resets at the ports".


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 136 MHz, ``ctl_clk`` 10 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz

The block has 20 full-scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 0 to 15 run through the partitions (partition p on chains 4p to 4p+3)
and are clocked by ``clk``. Chains 16 to 18 are the top's on ``clk``, and chain
19 is the top's on ``ctl_clk``. A capture cycle is applied with ``scan_en`` at
0 and ``test_mode`` at 1 at the shift frequency, and it is not a separate
sign-off mode.

Because ``test_mode`` at 1 passes ``rst_n`` and ``ctl_rst_n`` straight to the
flops' reset pins, both resets must be held high while a chain shifts. The
chain lengths are entered from the scan insertion run that measured them. The
first estimate of 2,700 scan flops per partition gives about 680 flops per
partition chain.


Power
=====

The block has one core supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal
(1.08 V at the slow corner and 1.32 V at the fast one). The SRAMs' supplies are
joined to it inside the block. The supply pins are the TopMetal2 straps across
the die, where the chip's supply connects. TopMetal2
lines wider than 5 um that run side by side for more than 50 um are kept 5 um
apart (the kit's TM2.bR), and chip straps that meet the block's must keep the
same spacing.

Static IR drop inside the block is held to 2% per rail, measured from its
TopMetal2 pins, and shared as 1% at the top and 1% in each partition. The drop
of the chip's grid up to those pins adds to it and belongs to the chip's own
budget. The block's power at the 500 kHz workload is entered from the run that
measured it.
