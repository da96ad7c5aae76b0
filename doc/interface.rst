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
sampled ``trig`` is 1 after a 0 at the edge before, so ``trig`` held at 1 for
several cycles is one request. A request is accepted when all of the following
hold:

* ``ARMED``, that is T0 - R >= 4 x ``DEPTH`` + 16, where R is the edge at which
  the top's synchronized ``rst_n`` is released (the second ``clk`` edge that
  samples ``rst_n`` high, or the third if the first sample is metastable). At
  ``DEPTH`` 56 this is 240 cycles.
* T0 - T0prev >= 128, where T0prev is the previous accepted request. A dropped
  request does not restart the count.
* Fewer than two events are held in the derandomizer at T0. An event is held
  from its acceptance until the edge after its last word has been read from the
  derandomizer.

An accepted request increments ``TRIG_ACCEPTED`` and produces one event of 256
words. Any other request is dropped and increments ``TRIG_DROPPED`` by one, also
when more than one rule fails. Both counters are 16 bits wide. ``TRIG_ACCEPTED``
wraps and ``TRIG_DROPPED`` stops at 0xFFFF.

The pin flop is held in reset until R. A 1 on ``trig`` at the first or second
edge that samples ``rst_n`` high is therefore not seen and not counted, and
``trig`` held at 1 across the release makes one request at the third edge.

The edge F at which a slot is released is not seen at the ports, but the words
of its event bound it. With W251 and L the edges at which words 251 and 255 of
the event transfer, W251 + 1 <= F <= L - 3. A request at T0 >= F finds the slot
free. A request at F - 1 meets the last derandomizer read in the same cycle and
finds the slot still held. When words 251 to 255 transfer at consecutive edges,
as they do with ``ro_ready`` at 1, F = L - 3.

At the partition, ``trig`` is a one-cycle pulse. A pulse captured while the
lanes are idle starts a readout, and one captured before E0 + 128 of the
readout in progress is ignored. A pulse at E0 + 128 starts the next readout.
The top's spacing rule means the partitions do not receive a pulse that is
ignored. A trigger gives defined outputs once every sample from w0 - 2 to
w0 + 9 of its window (w0 = n0 - ``LAT``) was captured from A1 on (`Resets at
the ports`_), which ``ARMED`` ensures at the top.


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
at 256 consecutive edges, and the first word of the event of a request at T0
transfers at edge T0 + 145 (``ro_valid`` at 1 after edge T0 + 144), or two
edges after the previous event's last word if that is later.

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
   ``reg_wdata`` valid. They must be stable at the ``ctl_clk`` edge that
   registers the request, and later changes are ignored.
#. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read and 0 for a
   write.
#. The master drops ``reg_req``.
#. The block drops ``reg_ack``.
#. The master may raise ``reg_req`` again only after it has seen ``reg_ack``
   at 0.

K0 is the ``ctl_clk`` edge that registers ``reg_req`` high. The port takes
``reg_we``, ``reg_addr`` and ``reg_wdata`` at K0 and ignores them from then
until ``reg_ack`` has fallen, so a master that changes them during the handshake
still gets the access that it requested, also when the ``clk`` side starts it
only after ``rst_n``. A request still held when ``ctl_rst_n`` is released is
registered again at R4 like a new one, with ``reg_we``, ``reg_addr`` and
``reg_wdata`` as they stand there.

The access is done once per handshake in the ``clk`` domain, starting at the
third ``clk`` edge after K0 at the earliest (the fourth if the first sample is
metastable, and later while the ``clk`` side is in reset). With both domains out
of reset, ``reg_ack`` rises at most 6 ``ctl_clk`` edges after K0, and falls at
most 6 edges after the edge that registers ``reg_req`` low.

A read returns the value that the register holds after one ``clk`` edge. That
edge is the sixth ``clk`` edge after K0 or later and comes before ``reg_ack``
rises. The 16 bits are taken at that one edge, so a counter or ``STATUS`` read
while it changes returns one of the values that it held in that span, never
bits of two of them.

A write changes the register in all four partitions at one ``clk`` edge W. W is
the seventh ``clk`` edge after K0 or later and comes before ``reg_ack`` rises.
Which uses of the register see the new value is given in `Writes while the
value is in use`_.

cfg bus
-------

The top is the master of each partition's ``cfg_`` bus. An access is
``cfg_valid`` at 1 for one cycle, with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. For an access captured by the partition's port flop at edge C:

* A write changes the register at edge C + 2. Logic that samples the register
  at C + 3 or later sees the new value, and logic that samples it at C + 2 or
  earlier sees the old one.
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
     - 0x65E2
     - constant
   * - 0x001
     - ``STATUS``
     - RO, bit 4 W1C
     - 0
     - bit 0 ``ARMED``, bits 2:1 events held in the derandomizer (0 to 2), bit 3
       readout busy, bit 4 ``PARITY_SEEN``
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

A write of ``LAT`` whose whole 16-bit write data lies outside 11 to ``DEPTH`` -
26 (11 to 38 at ``DEPTH`` 64, 11 to 30 at 56) is ignored by all four
partitions, and ``LAT`` keeps its value. 0x0059 is so ignored, although its bits
5:0 read 25.

``ID`` reads 0x65E2 from release 1.3 on, which added ``PARITY_SEEN``. Release
1.2 reads 0x65E1, and its ``STATUS`` bit 4 reads 0.

Parity flag
-----------

``PARITY_SEEN`` is set at the ``clk`` edge at which a readout word with bit 30 at
1 transfers, that is with ``ro_valid`` and ``ro_ready`` both 1. A word held at
the port while ``ro_ready`` is 0 does not set it, and neither does ``ro_data``
while ``ro_valid`` is 0. A write of ``STATUS`` with bit 4 at 1 clears the flag.
A write with bit 4 at 0 changes nothing, and the other bits of ``STATUS`` stay
read-only. ``rst_n`` clears the flag with the other ``clk``-side registers, and
``ctl_rst_n`` leaves it. With ``TEST.PARITY_INJECT`` at 1 every stored sample
fails its parity check, so the flag can be set on demand.

The register file completes every access at one ``clk`` edge, called D here.
D is the ninth ``clk`` edge after K0, or later if the first edge samples the
request metastable or the ``clk`` side is in reset, and it comes before
``reg_ack`` rises. A write of ``STATUS`` clears the flag at D. A read of
``STATUS`` returns the flag as it stands after edge D - 1.

A clearing write cut by ``rst_n`` leaves the flag at 0, since ``rst_n`` clears
it from the assertion. A clearing write cut by ``ctl_rst_n`` alone is done by
the ``clk`` side when the first ``clk`` edge after K0 comes before the reset is
asserted, as the table below gives, also when ``ctl_rst_n`` is still asserted
at D. If that edge samples the request metastable, a reset asserted between it
and the next edge may give either outcome. A request still held at the release
of either reset clears the flag again at its own D. A parity word transferred at
D wins in every case.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - outcome
     - run
   * - parity word transferred at D of a clearing write
     - the flag is 1 after D, since a new error wins over the clear. A word at
       D - 1 is cleared at D, and a word at D + 1 sets the flag again
     - top ``reg_traffic``
   * - read of ``STATUS`` while the flag sets
     - a word transferred at D - 1 or earlier is returned as 1. A word at D
       or later is not returned, and the flag is 1 after that edge
     - top ``reg_traffic``
   * - parity word held with ``ro_ready`` at 0, or left on ``ro_data`` with
       ``ro_valid`` at 0
     - the flag is not set
     - top ``reg_traffic``
   * - write of ``STATUS`` with bit 4 at 0, write with bit 4 at 1 to another
       address, read of ``STATUS`` with ``reg_wdata`` at 0xFFFF
     - the flag keeps its value
     - top ``reg_traffic``
   * - clearing write while parity words stream with ``ro_ready`` at 1
     - the flag is cleared at D unless a parity word transfers at D, and is set
       again by the next parity word
     - top ``workload``
   * - clearing write in the first cycle after ``rst_n`` alone
     - the ``clk`` side starts the access at R5 at the earliest, so D is R11 or
       later. The flag is 0 from the assertion of ``rst_n``, and no word can
       transfer before the first event after ``ARMED``, so it stays 0
     - top ``reset_clk``
   * - clearing write in the first cycle after ``ctl_rst_n`` alone
     - K0 is the ``ctl_clk`` edge R4 at the earliest, and D is the ninth
       ``clk`` edge after it. A flag set before or during the reset holds
       until D and is cleared there
     - top ``reset_ctl``
   * - ``rst_n`` alone in mid-event with the flag set
     - the flag is 0 from the assertion, the rest of the event is discarded,
       and the flag stays 0 until a parity word of a later event transfers
     - top ``reset_clk``
   * - ``ctl_rst_n`` alone with the flag set
     - the flag keeps its value. A read in the first cycle after the release
       returns 1
     - top ``reset_ctl``
   * - parity word transferred while ``ctl_rst_n`` is asserted, at its first
       or last ``clk`` edge or between them
     - the flag is set at that edge. A read in the first cycle after the
       release returns 1
     - top ``reset_ctl``
   * - clearing write cut by ``ctl_rst_n`` in any ``clk`` cycle of its
       handshake
     - the flag is cleared at D if the reset is asserted after the first
       ``clk`` edge after K0, and keeps its value if the reset is asserted
       before that edge. A parity word transferred at D leaves it at 1
     - top ``reset_ctl``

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

A lane takes each calibration and lane register at a fixed edge. C is the edge
at which the partition's port flop captures the write, so the register holds the
new value from C + 2 on. A is the edge at which the ADC input flops capture a
sample, and E0 the edge at which the partition captures ``trig``.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - register written
     - taken by the lane
     - outcome of a write captured at C
   * - ``THR_H``, ``THR_M``, ``THR_L``
     - for the sample captured at A, the value held after edge A
     - samples captured at C + 2 or later are coded with the new value, and those
       captured at C + 1 or earlier with the old one. A window can therefore mix
       codes from both values
   * - ``PED_*``, ``RATIO_*``
     - for lane channel c, once per trigger, the value held after edge
       E0 + 32c + 1, used for all eight samples of the channel
     - with C <= E0 + 32c - 1 the channel's samples all use the new value, and
       with C >= E0 + 32c they all use the old one. Other channels, and the
       gains that the window does not select, are not affected
   * - ``LAT``
     - once per trigger, the value held after edge E0 - 1
     - the trigger uses the new value if C <= E0 - 3 and the old one if
       C >= E0 - 2. A readout in progress keeps the value that its trigger took
   * - ``TEST.PARITY_INJECT``
     - for the sample captured at A, the value held after edge A, when its
       raw-store word is formed
     - samples captured at C + 2 or later are stored with the new setting, and
       each output reports the check of its own stored parity bits. A window
       can mix samples stored with both settings

Seen from the top, the partitions' ``trig`` and ADC input flops capture at
E0 = T0 + 2 and at the edge at which the ADC pins are sampled, and the write
reaches the partitions at the edge W of `Register port`_, with C + 2 = W. A
request at T0 therefore uses the new ``LAT`` if W <= T0 + 1, the new pedestal
and ratio of lane channel c if W <= T0 + 32c + 3, and a new threshold for every
sample captured at W or later. W lies between the seventh ``clk`` edge after K0
and the rise of ``reg_ack``, and within that span the order of the write and a
use of the register is free. A write whose ``reg_ack`` has risen applies to all
requests captured at the ``trig`` pin after that rise, and a request at T0 no
later than the fifth ``clk`` edge after K0 uses the old ``LAT``.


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

The first cycles after a release are counted in edges that sample the released
reset high, R1 being the first. The counts hold when R1 samples it cleanly, and
each moves one edge later when R1 samples it metastable. The partitions' port
flops capture from A1 = R3 on, one edge later if their own synchronizer samples
``rst_n`` metastable.

.. list-table:: First cycles after a reset
   :header-rows: 1
   :widths: 18 41 41

   * - reset released
     - ``trig``
     - register port
   * - ``rst_n`` alone
     - a 1 at R1 or R2 is not seen and not counted. A request from R3 on is
       dropped and counted until ``ARMED``. ``trig`` held at 1 across the
       release is one request at R3
     - a request raised in the first ``ctl_clk`` cycle after the release, or
       held through the reset, is started by the ``clk`` side at R5 at the
       earliest and acknowledged as usual. The partitions capture its ``cfg_``
       access at R7 or later
   * - ``ctl_rst_n`` alone
     - not affected. A request in the first ``clk`` cycle after the release is
       accepted or dropped by the usual rules
     - ``reg_req`` is first registered at the ``ctl_clk`` edge R4. The reset
       synchronizer takes two edges and the port's ready flop one more. The
       access is then done and acknowledged as usual
   * - both
     - as for ``rst_n`` alone
     - as for each reset alone, whichever comes later

.. list-table:: Reset during a register handshake
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - either reset asserted in any cycle of a write handshake
     - no register changes except, possibly, the addressed one, which then
       holds the written data (for ``STATUS`` bit 4 see
       `Parity flag`_). After ``rst_n`` all other registers hold their reset
       values
   * - either reset asserted in any cycle of a read handshake
     - no register changes. The read returns the register's value or is not
       acknowledged
   * - ``reg_req`` still high when ``rst_n`` is released
     - the access is done after the release, on the reset values, and then
       acknowledged
   * - ``reg_req`` still high when ``ctl_rst_n`` is released
     - the request is registered after the release, the access is done and
       acknowledged. A master that presents the same access again so gets a
       write repeated with the same data, or a read with no side effect
   * - ``reg_ack`` at 1 when ``rst_n`` is asserted
     - ``reg_ack`` falls before ``reg_req`` does. A master that still holds
       ``reg_req`` gets the access done again after the release and a new
       ``reg_ack``
   * - ``reg_req`` dropped after its ``reg_ack``, at any time, also after a
       reset that the master held it through
     - no further ``reg_ack`` for that request, even if the ``clk`` side has
       done it again after the release. The master's next access is
       acknowledged once, with its own data. ``reg_ack`` falls while
       ``reg_req`` is 1 only when a reset takes it


Requests that meet
==================

The testbench runs that check each case are named by their ``+test`` value in
``designs/gsel_top.json`` (top) and ``designs/gsel_part.json`` (partition).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - outcome
     - run
   * - trigger while an event is being read out
     - accepted if the three rules hold. The new event leaves after the
       current one
     - top ``workload``, ``reg_traffic``
   * - request 125 to 127 cycles after an accepted one
     - dropped and counted. A request 128 or more cycles after it is accepted
     - top ``back_to_back``
   * - request inside the 128 cycles after a dropped request
     - decided by the distance to the last accepted request only
     - top ``back_to_back``
   * - request while two events are held
     - dropped and counted. The held events are not affected
     - top ``ready_low``
   * - request in the cycle of the last derandomizer read of a held event
     - dropped and counted, since the slot is released at the next edge. A
       request at that edge is accepted (see `Trigger`_)
     - top ``back_to_back``
   * - request inside the 128 cycles with no free slot
     - dropped, and ``TRIG_DROPPED`` counts it once
     - top ``ready_low``
   * - request before ``ARMED``
     - dropped and counted
     - top ``early_trig``
   * - more than 65,535 dropped requests
     - ``TRIG_DROPPED`` stops at 0xFFFF
     - top ``ready_low``
   * - ``trig`` held at 1 for several cycles
     - one request
     - top ``early_trig``
   * - partition ``trig`` pulse during a readout
     - ignored before E0 + 128, and at E0 + 128 it starts the next readout
     - partition ``readout``
   * - calibration or lane register written while a lane uses it
     - see `Writes while the value is in use`_
     - partition ``readout``, ``lat``, ``parity``, ``random``
   * - register write from ``ctl_clk`` against a trigger or a sample on ``clk``
     - the order is free between the seventh ``clk`` edge after K0 and the
       rise of ``reg_ack``, and fixed outside it (see `Writes while the value
       is in use`_)
     - top ``reg_traffic``, ``calibration``
   * - ``PARITY_SEEN`` set by a word and cleared by a write at one edge, read
       while it sets, and each reset alone
     - see `Parity flag`_
     - top ``reg_traffic``, ``workload``, ``reset_clk``, ``reset_ctl``
   * - clearing write of ``STATUS`` cut by ``ctl_rst_n``, and a parity word
       transferred while ``ctl_rst_n`` is asserted
     - see `Parity flag`_
     - top ``reset_ctl``
   * - read of a counter or ``STATUS`` while it changes
     - one of the values that it held between the sixth ``clk`` edge after K0
       and the rise of ``reg_ack``, with all 16 bits from one edge
     - top ``ready_low``, ``reg_traffic``
   * - ``reg_we``, ``reg_addr`` or ``reg_wdata`` changed after K0
     - ignored until ``reg_ack`` has fallen, also when the ``clk`` side starts
       the access only after ``rst_n`` is released
     - top ``reset_clk``
   * - ``LAT`` written out of range
     - ignored by all four partitions and acknowledged normally
     - top ``reg_traffic``, partition ``lat``
   * - write to a read-only or unmapped address
     - ignored and acknowledged normally
     - top ``reg_traffic``, partition ``regs``
   * - reset in any cycle of a register handshake
     - see `Resets at the ports`_
     - top ``r5_rst``, ``r5_ctl``
   * - access or trigger in the first cycle after a reset
     - see `Resets at the ports`_
     - top ``early_trig``, ``reset_clk``, ``reset_ctl``, ``reset_both``,
       partition ``reset``
   * - ``ro_ready`` at 0 in mid-event
     - ``ro_valid`` and ``ro_data`` hold, and the held word transfers at the
       next edge with ``ro_ready`` at 1. No word is lost or repeated
     - top ``ready_gaps``
   * - ``ro_ready`` at 0 for a long time
     - the output FIFO fills with four words, derandomizer reads stop and
       events stay held. Once two are held, requests are dropped and counted.
       When ``ro_ready`` returns, the words continue in order
     - top ``ready_low``
   * - ``ro_ready`` toggling, at random or in every cycle, also across the
       change from one event to the next
     - each word leaves once and in order, at an edge with ``ro_ready`` at 1
     - top ``ready_gaps``
   * - raw store read and write of one address in one cycle
     - cannot occur for 11 <= ``LAT`` <= ``DEPTH`` - 26 ("Rognac-GSEL
       specification, Depth and LAT range")
     - partition ``deep_slots``, top ``calibration``
   * - code array look-back write and window read of one entry in one cycle
     - cannot occur in the same ``LAT`` range, since the sample written during a
       decision is at least three samples newer than the window
     - partition ``slots``, ``deep_slots``
   * - derandomizer read and write of one address in one cycle
     - cannot occur. A slot is written only by the event that holds it, and
       read only once that event is complete
     - top ``back_to_back``, ``ready_gaps``
   * - two events in the event builder's staging registers
     - cannot occur, since accepted requests are at least 128 cycles apart
     - top ``back_to_back``
