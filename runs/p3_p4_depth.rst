===============
Choice of DEPTH
===============

The requirements accept 56 to 64 samples per channel and ask for the value
that brings the partition nearest its planned 17,500 cells. Run p1 at ``DEPTH``
64 gave 19,602 cells without ABC buffers and a window decision path 0.212 ns
short after global placement. A trial at 56 from the same scripts gave fewer
cells and a positive slack, so ``DEPTH`` was set to 56 and runs p3 and p4 were
made from committed files.

.. list-table::
   :header-rows: 1

   * - figure
     - DEPTH 64 (p1, p2)
     - DEPTH 56 (p3, p4)
   * - partition cells after synthesis
     - 21,110
     - 20,867
   * - partition cells without ABC buffers
     - 19,602
     - 19,409
   * - partition cells after placement repair
     - not recorded
     - 22,761
   * - partition setup WNS, global placement
     - -0.212 ns
     - +0.281 ns
   * - partition setup WNS, legalized
     - -0.081 ns
     - +0.199 ns
   * - top setup WNS, global placement
     - -0.492 ns
     - +0.575 ns
   * - LAT range
     - 11 to 38
     - 11 to 30

At 56 the worst partition path is the SRAM read into its capture flops::

    u_lane0/u_raw_store/u_sram_lower/u_macro/B_DOUT[22]   6.054 ns (clock to data, derated)
    u_lane0/u_raw_store/place7513/X (sg13g2_buf_2)       +0.382 ns
    read_word[22] setup                                   0.406 ns, slack +0.281 ns

The placer put a buffer between the SRAM pin and its capture flop. Placing the
capture flops at the SRAM pins, as planned, recovers about 0.38 ns and is left
for the clock tree pass. The window decision path is no longer among the
worst.

The top's worst path moved to the readout FIFO data (+0.575 ns). Both levels
meet the placed target of -0.37 ns.

The partition is still 1,900 cells over its plan at ``DEPTH`` 56, and the top
is 8,900 under. The four partitions and the top total 95,893 placed cells
against the planned 81,500.
