=====================
Rognac-GSEL interface
=====================

This manual gives what is seen at the ports of ``gsel_top`` and ``gsel_part``
and in the registers, including the outcome wherever two requests can meet on
one address or resource. The value of a corrected sample and its window code
are defined in "Rognac-GSEL specification" (sections Saturation detector and
code format, Code array, Window decision and Correction).

Signals are sampled and driven on the rising edge of their clock. A transfer
or a request is said to be captured at the edge of the flop that first samples
it. ``DEPTH`` is the partition parameter, 56 in this design (64 was planned and
56 is the smaller size that the requirements accept).


Ports
=====

Top level
---------

.. list-table:: gsel_top ports
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 136 MHz (7.352 ns)
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, 10 MHz (100 ns), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - ``ctl_clk`` domain reset, active low
   * - ``adc_frame``
     - in
     - 4
     - ``clk``
     - bit p is 1 in the cycle that carries channel 0 on both lanes of
       partition p
   * - ``adc_lane0`` to ``adc_lane7``
     - in
     - 42 each
     - ``clk``
     - ADC codes of block lane L, unsigned: bits 13:0 high, 27:14 medium, 41:28
       low gain
   * - ``trig``
     - in
     - 1
     - ``clk``
     - trigger request
   * - ``ro_data``
     - out
     - 32
     - ``clk``
     - readout word
   * - ``ro_valid``
     - out
     - 1
     - ``clk``
     - readout word valid
   * - ``ro_ready``
     - in
     - 1
     - ``clk``
     - readout sink ready
   * - ``reg_req``
     - in
     - 1
     - ``ctl_clk``
     - register request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``ctl_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - ``ctl_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 16
     - ``ctl_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``ctl_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - ``ctl_clk``
     - read data, valid while ``reg_ack`` is 1 after a read, 0 after a write
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs

Block lane L carries channels 4L to 4L+3, and partition p serves lanes 2p and
2p+1. The ADC pins feed the partitions' input flops directly, with no top flop
in between. The port budgets are in "Rognac-GSEL integration notes, Port
budgets".

Partition
---------

.. list-table:: gsel_part ports
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - port
     - dir
     - width
     - registered
     - function
   * - ``clk``
     - in
     - 1
     - no
     - main clock
   * - ``rst_n``
     - in
     - 1
     - no
     - raw reset, synchronized inside
   * - ``adc_frame``
     - in
     - 1
     - yes
     - channel 0 marker for both lanes
   * - ``adc_lane0``, ``adc_lane1``
     - in
     - 42 each
     - yes
     - ADC codes, layout as at the top
   * - ``trig``
     - in
     - 1
     - yes
     - one-cycle trigger pulse from the top's sequencer
   * - ``cfg_valid``
     - in
     - 1
     - yes
     - register access strobe
   * - ``cfg_write``
     - in
     - 1
     - yes
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - yes
     - partition register address
   * - ``cfg_wdata``
     - in
     - 16
     - yes
     - write data
   * - ``cfg_rdata``
     - out
     - 16
     - yes
     - read data
   * - ``lane0_valid``, ``lane1_valid``
     - out
     - 1 each
     - yes
     - lane output valid
   * - ``lane0_sample``, ``lane1_sample``
     - out
     - 23 each
     - yes
     - bit 22 parity error, 21:20 window code, 19:0 corrected sample (two's
       complement)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - no
     - test controls
   * - ``scan_in``
     - in
     - 4
     - no
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - no
     - scan chain outputs

A registered input is captured by a flop at the pin, and a registered output
is driven straight from a flop.


ADC stream
==========

Each lane carries one channel-sample per cycle in the channel order 0, 1, 2, 3.
``adc_frame`` must be 1 in every fourth cycle, in the cycle of channel 0, and
the ADC codes are captured in every cycle. Frame n is the n-th group of four
cycles that starts at an ``adc_frame`` cycle, and sample n of channel c is
channel c of frame n.

A trigger's window is samples n0 - ``LAT`` to n0 - ``LAT`` + 7 of each
channel. At the partition, n0 is the most recent frame whose channel-0 cycle was
captured by the input flops at or before the edge E0 that captures ``trig``. At
the top, E0 = T0 + 2 for a request captured by the ``trig`` pin flop at T0, so
n0 is the most recent frame whose channel 0 was at the ADC pins when sampled at
or before T0 + 2.


Trigger
=======

``trig`` is sampled by a flop at the pin. A request is an edge T0 at which the
sampled ``trig`` is 1 after a 0 at the edge before. A request is accepted when
all of the following hold:

* ``ARMED``, that is T0 - R >= 4 x ``DEPTH`` + 16, where R is the edge at which
  the top's synchronized ``rst_n`` is released (the second ``clk`` edge that
  samples ``rst_n`` high, or the third if the first sample is metastable). At
  ``DEPTH`` 56 this is 240 cycles.
* T0 - T0prev >= 128, where T0prev is the
  previous accepted request.
* Fewer than two events are held in the
  derandomizer. An event is held from its acceptance until its last word has
  been read from the derandomizer.

An accepted request increments ``TRIG_ACCEPTED`` and produces one event of 256
words. Any other request is dropped and increments ``TRIG_DROPPED``. Both
counters are 16 bits wide. ``TRIG_ACCEPTED`` wraps and ``TRIG_DROPPED`` stops at
0xFFFF.

At the partition, ``trig`` is a one-cycle pulse. A pulse captured while the
lanes are idle starts a readout, and one captured before E0 + 128 of the
readout in progress is ignored. The top's spacing rule means the partitions
do not receive such a pulse.


Lane outputs
============

A trigger captured at E0 gives 32 outputs per lane. Output j (0 to 31) is lane
channel j div 8, window sample j mod 8. ``lane0_valid`` and ``lane1_valid`` are
1 at the edges E0 + 7 + 4j and 0 at all other edges, and both lanes run in
lockstep. The latency figure ``latency_cycles`` is 7, the number of edges from
E0 to the first ``lane0_valid``. The limit is 9.

.. list-table:: lane0_sample and lane1_sample
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - 22
     - parity error of the selected gain's stored code
   * - 21:20
     - window code W (0 high, 1 medium, 2 low, 3 low and saturated)
   * - 19:0
     - corrected sample, two's complement

``lane0_sample`` and ``lane1_sample`` are defined only at the edges where the
matching valid is 1.


Readout stream
==============

A word transfers at an edge where ``ro_valid`` and ``ro_ready`` are both 1.
``ro_data`` and ``ro_valid`` are driven from flops and hold their values while
``ro_valid`` is 1 and ``ro_ready`` is 0. ``ro_data`` is not defined while
``ro_valid`` is 0. With ``ro_ready`` held at 1, the 256 words of an event leave
at 256 consecutive edges.

Events leave in acceptance order. An event starts only after all 256 of its
words are in the derandomizer, and its words leave in the order block lane 0
outputs 0 to 31, then lane 1 and so on to lane 7. That is channel 0 samples 0
to 7, then channel 1, up to channel 31.

.. list-table:: Readout word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - 31
     - 1 in the first word of an event (channel 0, sample 0), else 0
   * - 30
     - parity error of the selected gain's stored code
   * - 29:28
     - window code W
   * - 27:23
     - channel, 0 to 31
   * - 22:20
     - sample in the window, 0 to 7
   * - 19:0
     - corrected sample, two's complement

With triggers every 272 cycles (500 kHz) and ``ro_ready`` at 1, all requests are
accepted. The top testbench's workload run measures ``event_rate_khz``, the
reciprocal of the mean interval between the first words of consecutive events,
with a dropped trigger counted as a missing event.


Register port
=============

The register port is a four-phase handshake on ``ctl_clk``:

#. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable. They must stay stable until the master has seen
   ``reg_ack`` at 1.
#. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read and 0 for a
   write.
#. The master drops ``reg_req``.
#. The block drops ``reg_ack``.
#. The master may raise ``reg_req`` again only after it has seen ``reg_ack``
   at 0.

The access is done once per handshake in the ``clk`` domain. With both domains
out of reset, ``reg_ack`` rises at most 6 ``ctl_clk`` edges after the edge that
registers ``reg_req`` high, and falls at most 6 edges after the edge that
registers it low. A read returns the register's value at the ``clk`` cycle of
the access, which lies between the rise of ``reg_req`` and the rise of
``reg_ack``. The 16 bits are taken in one ``clk`` cycle, and a counter cannot
be read half old and half new. A write has taken effect in all four partitions
before ``reg_ack`` rises.

cfg bus
-------

The top is the master of each partition's ``cfg_`` bus. An access is
``cfg_valid`` at 1 for one cycle, with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. For an access captured by the partition's port flop at edge C:

* A write takes effect at edge C + 2 and is visible from then on.
* A read puts the data on ``cfg_rdata`` at edge C + 2, and ``cfg_rdata`` holds
  them until the next read's data. A write leaves ``cfg_rdata`` unchanged.

The top captures read data at the edge after C + 2, four edges after it
launched the access. Accesses to a partition are at least 4 cycles apart. A
channel-register access goes to one partition only. A write of ``LAT`` or
``TEST`` goes to all four partitions in the same cycle, and a read of either is
taken from partition 0.


Registers
=========

Top register map
----------------

Addresses are 10-bit word addresses. An unmapped address reads 0, and a write
to it or to a read-only register is ignored and acknowledged normally. Unused
high bits of a register read 0.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 12 42

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x65E1
     - constant
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``ARMED``, bits 2:1 events held in the derandomizer (0 to 2), bit 3
       readout busy
   * - 0x002
     - ``TRIG_ACCEPTED``
     - RO
     - 0
     - accepted requests, wraps
   * - 0x003
     - ``TRIG_DROPPED``
     - RO
     - 0
     - dropped requests, stops at 0xFFFF
   * - 0x010
     - ``LAT``
     - RW
     - 14
     - bits 5:0, window offset in samples, 11 to ``DEPTH`` - 26
   * - 0x011
     - ``TEST``
     - RW
     - 0
     - bit 0 ``PARITY_INJECT``
   * - 0x200 + 16c + i
     - channel c register i
     - RW
     - see below
     - channel c (0 to 31) is in partition c div 8 as local channel c mod 8

``ARMED`` is 1 once the first acceptance rule holds. The readout-busy bit is 1
from the first derandomizer read of an event until its last word has been
transferred on the stream.

A write of ``LAT`` outside 11 to ``DEPTH`` - 26 (11 to 38 at ``DEPTH`` 64, 11
to 30 at 56) is ignored by all four partitions, and ``LAT`` keeps its value.

Channel registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 14 44

   * - i
     - name
     - width
     - reset
     - content
   * - 0
     - ``THR_H``
     - 14
     - 0x3FFF
     - high-gain threshold
   * - 1
     - ``THR_M``
     - 14
     - 0x3FFF
     - medium-gain threshold
   * - 2
     - ``THR_L``
     - 14
     - 0x3FFF
     - low-gain threshold
   * - 3
     - ``PED_H``
     - 14
     - 0
     - high-gain pedestal
   * - 4
     - ``PED_M``
     - 14
     - 0
     - medium-gain pedestal
   * - 5
     - ``PED_L``
     - 14
     - 0
     - low-gain pedestal
   * - 6
     - ``RATIO_H``
     - 16
     - 0x0800
     - high-gain ratio, unsigned 5.11 (0x0800 is 1.0)
   * - 7
     - ``RATIO_M``
     - 16
     - 0x0800
     - medium-gain ratio
   * - 8
     - ``RATIO_L``
     - 16
     - 0x0800
     - low-gain ratio
   * - 9 to 15
     -
     -
     -
     - read 0, writes ignored

Partition register map
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``cfg_addr``
     - register
   * - bit 7 = 1
     - channel register. Bits 6:4 give the local channel (bit 6 the lane, bits
       5:4 the lane channel) and bits 3:0 the index i
   * - 0x00
     - ``LAT``
   * - 0x01
     - ``TEST``
   * - other addresses with bit 7 = 0
     - read 0, writes ignored

Writes while the value is in use
--------------------------------

C is the edge at which the partition's port flop captures the write, and the
write takes effect at C + 2.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - register written
     - outcome
   * - ``THR_H``, ``THR_M``, ``THR_L``
     - samples captured at the ADC input flops at C + 3 or later are coded with
       the new value, and those captured at C + 1 or earlier keep the code from
       the old value. The sample captured at C + 2 may take either. A window can
       therefore mix codes from both values
   * - ``PED_*``, ``RATIO_*`` during a readout
     - each corrected sample of that channel uses, for each register, either
       the old or the new value. Other channels are not affected
   * - ``LAT``
     - a trigger captured at E0 uses the new value if C + 2 is before E0 and
       the old one if it is after E0. For C + 2 = E0 the order is free. A
       readout in progress keeps the value that its trigger sampled
   * - ``TEST.PARITY_INJECT``
     - applies to raw-store writes from C + 2 on. A window can mix samples
       written before and after, and each sample reports the check of its
       stored parity bits

Seen from the top, a write whose ``reg_ack`` has risen applies to all requests
captured at the ``trig`` pin after that rise.


Resets at the ports
===================

Both resets are asserted asynchronously, must last at least 400 ns with both
clocks running, and can be asserted alone or together. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - while ``rst_n`` is asserted
     - while ``ctl_rst_n`` is asserted
   * - ``trig``
     - ignored, not counted
     - not affected
   * - ``ro_valid``
     - held at 0, and the events held in the derandomizer are discarded
     - not affected
   * - ``reg_ack``
     - low from the fourth ``ctl_clk`` edge after the assertion at the latest,
       and not raised until the ``ctl_clk`` side has seen the release
     - 0
   * - ``reg_req``
     - registered and held. The access is done after the release
     - not registered
   * - ``adc_*``
     - samples are not used. The raw store counts as empty until ``ARMED``
     - not affected
   * - registers
     - reset values
     - not affected
   * - partition ``trig``, ``cfg_*``
     - not captured. The top sends no ``cfg_`` access before the second edge
       after its own release
     -
   * - partition lane outputs
     - valids 0
     -

After ``rst_n`` is released, requests on ``trig`` are dropped and counted until
``ARMED``. After ``ctl_rst_n`` is released, ``reg_req`` is first registered at
the third ``ctl_clk`` edge that samples ``ctl_rst_n`` high, two edges being
taken by the reset synchronizer.

.. list-table:: Reset during a register handshake
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - either reset asserted in any cycle of a write handshake
     - no register changes except, possibly, the addressed one, which then
       holds the written data. After ``rst_n`` all other registers hold their
       reset values
   * - either reset asserted in any cycle of a read handshake
     - no register changes. The read returns the register's value or is not
       acknowledged
   * - ``reg_req`` still high when ``rst_n`` is released
     - the access is done after the release, on the reset values, and then
       acknowledged
   * - ``reg_req`` still high when ``ctl_rst_n`` is released
     - the request is registered after the release, the access is done and
       acknowledged. A write done before the reset is then repeated with the
       same data, and a read has no side effect
   * - ``reg_ack`` at 1 when ``rst_n`` is asserted
     - ``reg_ack`` falls before ``reg_req`` does. A master that still holds
       ``reg_req`` gets the access done again after the release and a new
       ``reg_ack``


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - trigger while an event is being read out
     - accepted if the three rules hold. The new event leaves after the
       current one
   * - trigger while two events are held
     - dropped and counted. The held events are not affected
   * - trigger before ``ARMED``
     - dropped and counted
   * - two requests less than 128 cycles apart
     - the second is dropped and counted. The 128 cycles count from the last
       accepted request only
   * - ``trig`` held at 1 for several cycles
     - one request
   * - ``ro_ready`` at 0 for a long time
     - ``ro_valid`` and ``ro_data`` hold. The output FIFO fills, derandomizer
       reads stop and events stay held. Once two are held, requests are dropped
       and counted. When ``ro_ready`` returns, the words continue in order with
       none lost or repeated
   * - ``ro_ready`` toggling at random
     - each word leaves once and in order
   * - raw store read and write of one address in one cycle
     - cannot occur for 11 <= ``LAT`` <= ``DEPTH`` - 26 ("Rognac-GSEL
       specification, Depth and LAT range")
   * - code array look-back write and window read of one entry in one cycle
     - cannot occur in the same ``LAT`` range, since the sample written during a
       decision is at least three samples newer than the window
   * - derandomizer read and write of one address in one cycle
     - cannot occur. A slot is written only by the event that holds it, and
       read only once that event is complete
   * - two events in the event builder's staging registers
     - cannot occur, since accepted requests are at least 128 cycles apart
   * - ``LAT`` written out of range
     - ignored by all four partitions and acknowledged normally
   * - write to a read-only or unmapped address
     - ignored and acknowledged normally
   * - read of a counter while it counts
     - the value at the access cycle, with all 16 bits from that cycle
   * - register write while a lane uses the value
     - see `Writes while the value is in use`_
