==================================
Trial netlist and first placement
==================================

Runs p1 (``gsel_part``) and p2 (``gsel_top``) took the first full RTL, with
``DEPTH`` at 64, through synthesis, floorplan, power grid, scan replacement and
global placement, then the flow's placement repair and legalization.

Synthesis
=========

The partition synthesized to 21,110 cells, 19,602 without the buffers that ABC
inserts, against the planned 17,500. The top without its partitions gave 2,773
cells (2,603 without ABC buffers) against the planned 11,500. The top holds the
trigger sequencer, the event builder's eight staging registers, the readout
FIFO and the register file, and nothing was added to reach the estimate. The
difference is noted in the README.

Partition
=========

The partition outline was computed from the synthesized area at 52% with 15%
kept for the tree, repair and hold buffers: a core of 1,030.1 x 1,292.8 um. The
placed utilization was 50.2%. The worst setup path after global placement was
the window decision::

    u_lane0/u_adc_in/last_channel -> u_lane0/u_window/window_code[0]   -0.212 ns

It runs through the window's bank row selection, the eight code-array bank
multiplexers and the maximum, about 23 levels. The SRAM reads came next with
+0.29 ns. The flow's repair brought the partition to -0.081 ns.

Top
===

The worst path at global placement was the register file's read data select
across the four partitions' ``cfg_rdata`` capture registers (-0.492 ns), which
the placement repair closed (+0.333 ns). The L outline was built with a
polygonal die, and rows exist only inside the L.

Open after these runs: the window path at ``DEPTH`` 64 (see "Choice of
DEPTH"), hold at the ADC inputs before the tree, and the shift mode, which the
flow does not time before the tree.
