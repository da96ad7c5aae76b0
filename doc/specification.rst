=========================
Rognac-GSEL specification
=========================

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter
readout ASIC. For each channel it picks one of three ADC gains for an
eight-sample window around a trigger, corrects the window's samples to 20-bit
values in high-gain units and sends them out over a 32-bit valid/ready stream.
It runs on one 136 MHz clock (``clk``, 7.352 ns) in IHP SG13G2. The top level
``gsel_top`` holds four identical hardened partitions ``gsel_part``
(``u_part0`` to ``u_part3``) and the trigger, event, readout and register
logic.

The ports, the registers and the outcome of requests that meet on one resource
are specified in "Rognac-GSEL interface". The numbers of the port budgets are
in "Rognac-GSEL constraints". The targets are those of "Rognac-GSEL
requirements".


Data flow
=========

Partition p serves channels 8p to 8p+7 in two lanes. Its lane 0 is block lane
2p and its lane 1 is block lane 2p+1, and block lane L carries channels 4L to
4L+3. A lane interleaves its four channels at one channel-sample per cycle, so
each channel is sampled at 34 MS/s. A channel-sample is three unsigned 14-bit
codes (high, medium and low gain).

Every cycle, each lane codes the incoming sample's gain need, stores the code in
a flip-flop code array and stores the three ADC codes with parity in a raw store
of two SRAMs. On an accepted trigger, each lane makes one gain decision per
channel, reads the channel's eight window samples from the raw store, corrects
them and passes 32 words to the top. The top collects the eight lanes' 256 words
in a derandomizer and sends a complete event out at one word per cycle.

``DEPTH`` is the number of samples kept per channel. It is 56 in this
design. The plan had 64, and first synthesis showed that 56 comes nearer the
partition's planned size and eases the window decision path (see the run
record "Choice of DEPTH"). ``DEPTH`` is a multiple of 8 because the code array is
banked by eight.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - level
     - function
   * - ``gsel_lane``
     - partition
     - one lane, two instances (``u_lane0``, ``u_lane1``)
   * - ``gsel_adc_in``
     - lane
     - ADC and frame input flops, channel index, sample pointer
   * - ``gsel_sat_detect``
     - lane
     - threshold compare, raw gain code
   * - ``gsel_code_array``
     - lane
     - stored gain codes with look-ahead and look-back marks
   * - ``gsel_raw_store``
     - lane
     - parity generation and the SRAM pair
   * - ``gsel_window``
     - lane
     - window decision
   * - ``gsel_lane_ctrl``
     - lane
     - trigger capture, readout sequence, read addresses
   * - ``gsel_correct``
     - lane
     - parity check, gain select, pedestal, ratio, rounding
   * - ``gsel_calib_regs``
     - partition
     - channel and lane registers, ``cfg_`` bus slave
   * - ``gsel_trigger_seq``
     - top
     - trigger acceptance, counters
   * - ``gsel_event_builder``
     - top
     - staging of the eight lane outputs, derandomizer writes
   * - ``gsel_derandomizer``
     - top
     - two SRAM banks of two event slots each
   * - ``gsel_readout``
     - top
     - event reads, output FIFO, stream port
   * - ``gsel_reg_port``
     - top
     - ``ctl_clk`` side of the register port
   * - ``gsel_regfile``
     - top
     - ``clk`` side of the register port, global registers, address decode,
       master of the four ``cfg_`` buses

SRAMs, clock gates and synchronizers are used only through the wrappers
``gsel_sram_256x32``, ``gsel_sram_256x16``, ``gsel_clock_gate``
(``sg13g2_slgcp_1``), ``gsel_sync`` (two flops) and ``gsel_reset_sync``. The
SRAM wrappers hold the kit macros ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
``RM_IHPSG13_2P_256x16_c2_bm_bist`` with ``A_DLY`` and ``B_DLY`` tied to 1,
the BIST inputs tied off and the bit masks at all ones. Port A writes and port B
reads, and read data are valid after the edge that captures the read address.


Lane
====

Input and frame
---------------

The lane's 42-bit ADC bus (bits 13:0 high, 27:14 medium, 41:28 low) and the
partition's ``adc_frame`` are captured by flops at the partition's pins.
``adc_frame`` is 1 in the cycle that carries channel 0, and the lane channel
index is the number of cycles since the last ``adc_frame``, modulo 4. Frame n
is the n-th group of four cycles that starts at an ``adc_frame`` cycle, and
sample n of channel c is channel c of frame n. The slot of sample n is
n mod ``DEPTH``. Both lanes of a partition share ``adc_frame`` and run in
lockstep.

In the derivations below, A(n, c) is the edge at which the input flops capture
sample n of lane channel c. Hence A(n, c) = A(n, 0) + c and
A(n+1, 0) = A(n, 0) + 4.

Saturation detector and code format
-----------------------------------

The detector compares each code with the channel's threshold for that gain
(``THR_H``, ``THR_M``, ``THR_L``, 14-bit unsigned). A code at or above its
threshold means that gain is saturated. The raw code r[n] of a sample is:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - r[n]
     - condition
     - gain used
   * - 0
     - high < ``THR_H``
     - high
   * - 1
     - high >= ``THR_H`` and medium < ``THR_M``
     - medium
   * - 2
     - high >= ``THR_H``, medium >= ``THR_M`` and low < ``THR_L``
     - low
   * - 3
     - all three at or above their thresholds
     - low, flagged as saturated

With the reset thresholds (0x3FFF), only a code of 0x3FFF counts as saturated.

Code array
----------

Each lane holds ``DEPTH`` x 4 channels x 2 bits of flip-flops in eight banks,
bank b holding the slots whose index modulo 8 is b. Because ``DEPTH`` is a
multiple of 8, the eight samples of any window lie in eight different banks,
and the window decision needs one read per bank.

A history of the last two raw codes is kept per channel. When r[n] of a channel
is applied:

* Slot n is written with max(r[n-2], r[n-1], r[n]), which is the look-ahead
  mark of the two samples after a saturation.
* Slots n-1 and n-2 are raised to at least r[n], which is the look-back mark of
  the two samples before it.

Once r[n+2] has been applied, slot n holds the stored code s[n] = max(r[n-2],
..., r[n+2]). Because marks are taken from raw codes only, a mark reaches at
most two samples on either side. A single held code with a counter per channel
cannot represent two overlapping marks (Rognac-GSEL design review, R1).

The array has one clock gate per channel, enabled in the channel's cycle,
because a channel's entries change only then.

P_c is the number of edges from A(n, c) to the edge at which r[n] of channel c
has been applied to the array. The planned value is 2 (detector register, then
array write).

Raw store
---------

A lane writes each channel-sample to its SRAM pair on port A at address
{c[1:0], slot[5:0]}. Each 14-bit code is stored with an odd parity bit, so that
the 15 stored bits hold an odd number of ones.

.. list-table:: Raw store word
   :header-rows: 1
   :widths: 20 40 40

   * - bits
     - content
     - SRAM
   * - 13:0
     - high-gain code
     - 256x32
   * - 14
     - parity of the high-gain code
     - 256x32
   * - 28:15
     - medium-gain code
     - 256x32
   * - 29
     - parity of the medium-gain code
     - 256x32
   * - 43:30
     - low-gain code
     - bits 31:30 in the 256x32, 43:32 in the 256x16
   * - 44
     - parity of the low-gain code
     - 256x16
   * - 47:45
     - zero
     - 256x16

While ``TEST.PARITY_INJECT`` is 1, all three parity bits of each written word
are inverted. At ``DEPTH`` 56 the addresses of slots 56 to 63 are not used.

P_w is the number of edges from A(n, c) to the edge at which port A writes that
sample.

Window decision
---------------

A trigger is captured by the partition's ``trig`` flop at edge E0, and ``LAT``
is sampled at that edge. Frame n0 is the most recent frame whose channel-0 cycle
was captured at or before E0, so E0 = A(n0, 0) + phi with phi from 0 to 3. For
each channel, the window is samples w0 to w0+7 with w0 = n0 - ``LAT``, and
the window code is

::

   W = max(s[w0], ..., s[w0+7]) = max(r[w0-2], ..., r[w0+9])

The decision for lane channel c is made in the single cycle that starts at
edge E0 + 32c. It reads one entry from each of the eight banks, takes the
maximum of the eight codes and registers W at edge E0 + 32c + 1. A window code
of 0 selects the high gain, 1 the medium gain, and 2 or 3 the low gain. W
itself is passed on, so that 3 flags a saturated window.

Lane readout order and rhythm
-----------------------------

A trigger captured while the lane is idle produces 32 outputs in channel-major
order. Output j (0 to 31) is lane channel j div 8, window sample j mod 8. Port B
reads one SRAM word every fourth cycle, and P_r is the offset at which the SRAM
captures the read address of output j, at edge E0 + P_r + 4j. Output j is
presented at the partition's output flops at edge E0 + 7 + 4j, the only edges
at which ``lane0_valid`` and ``lane1_valid`` are 1. A readout lasts 128 cycles,
and a ``trig`` pulse captured before E0 + 128 is ignored.

One word every fourth cycle per lane is the derandomizer's write rate, since
eight lanes then deliver two words per cycle, one for each bank.

.. list-table:: Planned lane pipeline
   :header-rows: 1
   :widths: 20 80

   * - edge
     - step
   * - E0
     - trigger captured, ``LAT`` sampled
   * - E0 + 1
     - window decision of channel 0 registered, SRAM read address captured
       (P_r = 1)
   * - E0 + 2
     - read data captured by flops placed at the SRAM pins
   * - E0 + 3
     - parity check, gain select, pedestal subtraction
   * - E0 + 4, E0 + 5
     - multiplication by the ratio, two stages
   * - E0 + 6
     - rounding to 20 bits
   * - E0 + 7
     - partition output flops

The decision edge E0 + 32c + 1 and the output edge E0 + 7 + 4j are fixed.
The other steps may move while the RTL is timed, within the offset limits given
under `Depth and LAT range`_.

Correction
----------

For the selected gain g, with the code and pedestal as 14-bit unsigned numbers
and the ratio as an unsigned 16-bit number in 5.11 format (value
``RATIO``/2048, from 0 to 31.9995):

::

   d = code_g - PED_g            15-bit signed
   p = d * RATIO_g
   y = (p + 1024) >>> 11         arithmetic shift, rounds half up

The corrected sample y is a 20-bit two's-complement number. Since
abs(d) <= 16,383 and ``RATIO`` <= 65,535, abs(p) <= 1,073,659,905 and y lies
between -524,248 and 524,248, inside the 20-bit range of -524,288 to 524,287.
No legal setting overflows, and the output needs no clipping (Rognac-GSEL design
review, R2).

The parity-error bit of an output is the odd-parity check of the selected
gain's 15 stored bits. A parity error does not change the correction.

Calibration and lane registers
------------------------------

``gsel_calib_regs`` holds nine registers for each of the partition's eight
channels (three thresholds, three pedestals, three ratios) and the lane
registers ``LAT`` and ``TEST``. Each channel's nine registers sit behind one
clock gate that a write to that channel enables. ``LAT`` takes only values from
11 to ``DEPTH`` - 26, and a write outside that range leaves it unchanged. The
map, reset values and write timing are given in "Rognac-GSEL interface,
Registers".

Depth and LAT range
-------------------

``LAT`` must satisfy 11 <= ``LAT`` <= ``DEPTH`` - 26, which is 11 to 38 at
``DEPTH`` 64 and 11 to 30 at ``DEPTH`` 56. The nominal value of 14 gives
14 x 4 x 7.352 ns = 412 ns, the 0.4 us trigger latency of the requirements.

The bounds follow from the timing of the code array and the raw store against
the readout. Let A(n0, 0) = 0, so that A(n, c) = 4(n - n0) + c and E0 = phi.
The offsets P_c, P_w and P_r are those defined above.

**Code array ready (lower bound).** The decision for channel c uses the array
state after edge E0 + 32c. Slot w0+7 is final only once r[w0+9] has been
applied, so

::

   A(w0+9, c) + P_c <= E0 + 32c
   4(9 - LAT) + c + P_c <= phi + 32c

The worst case is channel 0 with phi = 0, which gives
``LAT`` >= 9 + ceil(P_c / 4). The sample applied during the decision cycle is
then w0+10 or later, at least three samples newer than the newest window sample.
Its look-back raises slots w0+8 and later, none of which the decision reads, so
a look-back write cannot meet a read entry in the same cycle. ``LAT`` >= 11
holds for P_c <= 8. At the planned P_c of 2 the margin is 4(11 - 9) - 2 = 6
cycles.

**Raw store written before it is read.** Sample w0+k of channel c must be
written before output 8c+k reads it:

::

   A(w0+k, c) + P_w < E0 + P_r + 4(8c + k)
   4 LAT > P_w - P_r - phi - 31c

The worst case is again channel 0 with phi = 0, which gives
``LAT`` > (P_w - P_r)/4.
``LAT`` >= 11 covers P_w - P_r up to 43.

**Raw store not overwritten (upper bound).** Sample w0+k+``DEPTH`` of channel
c uses the same address, and its write must come after the read:

::

   A(w0+k+DEPTH, c) + P_w > E0 + P_r + 4(8c + k)
   4(DEPTH - LAT) > phi + 31c + P_r - P_w

The index k cancels because reads and writes both advance by one sample every
four cycles. Channel 3's decision and its first read (output 24) are therefore
as tight as its last read (output 31), about 97 cycles after E0. The worst case
is channel 3 with phi = 3:

::

   4(DEPTH - LAT) >= 97 + P_r - P_w

With P_r = P_w this needs ``DEPTH`` - ``LAT`` >= 25. The range limit
``DEPTH`` - 26 holds for P_r - P_w <= 7, with a margin of 7 - (P_r - P_w)
cycles.

**Code array not overwritten.** Slot w0 of channel c is rewritten by sample
w0+``DEPTH``, which must come after the decision has read it:

::

   A(w0+DEPTH, c) + P_c > E0 + 32c
   4(DEPTH - LAT) > phi + 31c - P_c

The worst case needs 4(``DEPTH`` - ``LAT``) > 96 - P_c, which 104 meets for any
P_c.

.. list-table:: LAT range against the pipeline offsets
   :header-rows: 1
   :widths: 34 33 33

   * - condition
     - bound
     - holds at 11 <= LAT <= DEPTH - 26 for
   * - code array ready
     - LAT >= 9 + ceil(P_c / 4)
     - P_c <= 8
   * - raw store written before read
     - LAT > (P_w - P_r) / 4
     - P_w - P_r <= 43
   * - raw store not overwritten
     - 4(DEPTH - LAT) >= 97 + P_r - P_w
     - P_r - P_w <= 7
   * - code array not overwritten
     - 4(DEPTH - LAT) > 96 - P_c
     - any P_c

Within this range a read and a write of one raw store address cannot fall on
the same edge. At a read edge, port A writes a sample n of some channel. If the
channel differs, the addresses differ. If it is the channel being read, the two
conditions above place n strictly between w0+k and w0+k+``DEPTH``, so its slot
differs from that of the sample being read.

Latency
-------

The first corrected sample is at the partition's output flops 7 edges after E0,
against the limit of 9, which leaves 2 cycles. At the top, ``trig`` is sampled
by the pin flop at edge T0, the sequencer's accept flop drives the partitions'
``trig`` from T0 + 1, and E0 = T0 + 2 in all four partitions. The first lane
word of an event is therefore at the partition pins at T0 + 9 and its last at
T0 + 133.


Top
===

Trigger sequencer
-----------------

``trig`` is sampled by a flop at the pin, and a request is a sampled 1 that
follows a sampled 0. A request is accepted only when all three rules hold.

.. list-table:: Acceptance rules
   :header-rows: 1
   :widths: 40 60

   * - rule
     - reason
   * - at least 4 x ``DEPTH`` + 16 cycles since the release of the top's
       synchronized ``rst_n`` (``STATUS.ARMED``)
     - all slots that a window can read have been written since the reset, so
       no window reads an unwritten SRAM word (Rognac-GSEL design review, R4)
   * - at least 128 cycles since the previous accepted request
     - the lanes are idle again and the event builder's four-cycle rhythm is
       used by one event at a time (R6)
   * - fewer than two events held in the derandomizer
     - the event has a slot to be written to

A window reaches back ``LAT`` + 2 <= ``DEPTH`` - 24 samples. The raw store is
full 4 x ``DEPTH`` cycles after a partition's release, and the 16 further
cycles cover the spread of the five reset synchronizers (top and four
partitions) and the input pipeline. At ``DEPTH`` 56 the sequencer arms 240
cycles (1.8 us) after the release.

An accepted request sends one ``trig`` pulse to all four partitions in the same
cycle and increments ``TRIG_ACCEPTED``. A refused request is dropped and counted
in ``TRIG_DROPPED``. While ``rst_n`` holds the top in reset, ``trig`` is ignored
and not counted.

Event builder
-------------

The eight lanes' outputs arrive at the top in the same cycle, every fourth
cycle. They are loaded into eight staging registers, one per block lane, and
written in the next four cycles, two per cycle: an even lane to bank A and an
odd lane to bank B. Each bank therefore takes one write per cycle on port A.

With triggers at least 128 cycles apart, the last outputs of one event arrive at
E0 + 131 and the first of the next at E0 + 135 or later. Staging registers
and write ports therefore serve one event at a time.

Derandomizer
------------

The derandomizer consists of two ``gsel_sram_256x32`` banks. Bank A holds the
even block lanes and bank B the odd ones. Each bank holds two event slots of 128
words, slot s at addresses 128s to 128s + 127, with the four lanes' 32 words in
lane order inside the slot. An event holds its slot in both banks from its
acceptance until its last word has been read from the derandomizer. The
readout reads only complete events, and a new event is only given a free slot,
so a write and a read of one address in the same cycle cannot occur.

Readout
-------

Events are read in acceptance order, each only after all 256 of its words have
been written. The order is block lane 0 outputs 0 to 31, then lane 1, and so on
to lane 7, that is channels 0 to 31 with samples 0 to 7 each. The reads
therefore alternate between bank A and bank B every 32 words.

Reads go into a four-entry output FIFO whose head drives ``ro_data`` and
``ro_valid`` from flops. A credit count holds the used entries plus the reads
in flight (the SRAM read and its capture take two cycles), and a read is issued
only while the count is below 4. The FIFO therefore cannot overflow, and
``ro_ready`` loads only flop enables. A word that leaves at edge t is replaced
in the FIFO at t + 3 at the earliest, so three entries just sustain one word
per cycle and the fourth gives a cycle of margin. A buffer of two entries sends
only 2 words in 3 cycles (Rognac-GSEL design review, R3).

Throughput
----------

With ``ro_ready`` high, an event leaves in 256 cycles, and the readout alone
allows 136 MHz / 256 = 531.25 kHz. A 500 kHz trigger is one every 272 cycles.

Let F be the number of cycles from T0 to the event's last derandomizer write.
The planned value is about 138 (E0 at T0 + 2, the last lane word at E0 + 131,
one staging cycle and four write cycles). The event's slot is then held for
L = F + 256 cycles, about 394. For triggers every P cycles:

.. list-table:: Sustained trigger rate
   :header-rows: 1
   :widths: 34 33 33

   * - condition
     - requirement
     - at P = 272
   * - spacing rule
     - P >= 128
     - met
   * - readout keeps up, so events do not queue
     - P >= 256
     - met, 16 cycles spare
   * - a slot is free for each request (two slots)
     - L < 2P, so F < 288
     - met, about 150 cycles spare

One slot would need L < P, that is F < 16, which the 133 cycles of the lanes
alone rule out. Two slots are therefore the least that sustains 500 kHz. The
workload run of the top testbench measures the rate as ``event_rate_khz``,
which must be at least 500.

Register port and crossing
--------------------------

The register port is a four-phase handshake on ``ctl_clk``. The
``ctl_clk`` side (``gsel_reg_port``) registers ``reg_req`` and loads
``reg_we``, ``reg_addr`` and ``reg_wdata`` into holding flops. The holding flops
have no reset, and they load only while no handshake is open (registered
request and acknowledge both low) and the ``ctl_clk`` side is out of reset. The
registered request level crosses into ``clk`` through ``gsel_sync``.

The ``clk`` side does the access once per handshake, loads read data into
holding flops and raises an acknowledge flag. The flag crosses back
through ``gsel_sync``, and ``reg_ack`` follows it. Address, write data and read
data cross as held data. They are loaded no later than the request or
acknowledge that qualifies them and are used only after it has passed two
synchronizer flops, so their paths are bounded by a maximum delay of one period
of the receiving clock.

Each side's view of the other side's reset passes through a two-flop
synchronizer, for assertion as well as release, before it gates anything. The
``clk`` side starts no access while it sees ``ctl_clk`` logic in reset, and the
``ctl_clk`` side raises no ``reg_ack`` while it sees ``clk`` logic in reset.
Gating a synchronized request with an asynchronously asserted reset instead
lets the first synchronizer stages sample a falling request differently and lets
``reg_ack`` fall at any time relative to ``ctl_clk`` (Rognac-GSEL design review,
S1).

Register file and cfg bus
-------------------------

``gsel_regfile`` decodes the 10-bit word address. Global registers are in the
low quarter and the channel registers in the upper half, 16 addresses per
channel, with the partition given by the channel number. A channel-register
access goes to one partition's ``cfg_`` bus, a lane-register write goes to all
four partitions in the same cycle, and a lane-register read is taken from
partition 0.

The ``cfg_`` bus is registered at both ends. An access is ``cfg_valid`` for one
cycle. The partition's port flop captures it at edge C, a write takes effect
after edge C + 2, and read data are on ``cfg_rdata`` from edge C + 2 until the
next read's data. The top captures the read data one edge later, 4 edges after
it launched the access, and accesses are at least 4 cycles apart.


Clocks
======

Main clock trunk
----------------

``clk`` reaches the partitions through a designed trunk on Metal4 and Metal5 at
double width and double spacing. It enters at the west edge at the height of
the spine and runs along the spine to its middle (x = W/2). From there a
balanced H branches to x = W/4 and 3W/4, each branch splits to the centre lines
of the two partitions on its side and drops into each partition's ``clk`` pin,
which sits in the middle of the partition's north edge on Metal4. Inside the
partition the trunk continues to the first branch buffers at the partition's
centre.

.. list-table:: Trunk lengths, first floorplan
   :header-rows: 1
   :widths: 50 50

   * - segment
     - length
   * - west pin to spine middle
     - 2,120 um
   * - spine middle to W/4 or 3W/4
     - 1,060 um
   * - W/4 or 3W/4 to a partition centre line
     - 530 um
   * - partition north edge to first branch buffers
     - 645 um

The four paths are equal by construction, and the partitions' first branch
buffers see the same insertion delay apart from variation. Repeaters on the
trunk stand in the spine and in each partition's centre column.

Trees below the trunk
---------------------

Below the first branch buffers the tree is built by CTS, one half per lane, with
leaf clusters of at most 8 (the fanout limit of the library). The top's own
``clk`` registers hang on a trunk branch, balanced to the insertion delay that
the partitions' timing views give. The skew budget is 0.7 ns, and the clock
uncertainty is 220 ps for setup and 50 ps for hold.

The SRAM clock pins take an earlier tap. The SRAM read is the longest path in
the design: 5.3 ns clock to data at the slow corner before derates is 5.90 ns
after the late derate of 1.113, against 7.352 - 0.22 = 7.13 ns. That leaves
1.23 ns for the route to the capture flops and their setup, and the earlier tap
adds up to the 0.7 ns skew budget to it. The write side of the SRAM loses what
the tap gains, and its address and data come from flops placed beside it.

``ctl_clk`` (10 MHz) has a small tree in the top region for the
``ctl_clk`` side of the register port and its synchronizers.

Clock gates
-----------

``gsel_clock_gate`` (``sg13g2_slgcp_1``, test enable from ``scan_en``) gates
each channel's calibration registers, enabled by a write to the channel, and
each channel's code array entries, enabled in the channel's cycle. A partition
thus has 16 clock gates.

Shift mode
----------

In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clock ports carry
25 MHz (40 ns). The clock gates pass the clock through their test enable.

Long-life grade
---------------

The grade is written as the technology script. It only tightens the kit and
applies in every mode.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - late cell derate
     - 1.113 (5% OCV and 6% aging)
   * - early cell derate
     - 0.95
   * - net derate
     - 5% early and late
   * - maximum transition, data nets
     - 0.8 ns, or the library's limit where lower
   * - maximum transition, clock nets
     - 0.4 ns, or the library's limit where lower
   * - clock trunks
     - Metal4 and Metal5 at double width, from the block's clock port to each
       partition's first branch buffers


Resets
======

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``ctl_clk`` domain.
Both are active low, asserted asynchronously and released through
``gsel_reset_sync``, which ``test_mode`` bypasses. The raw ``rst_n`` enters each
partition and is synchronized there. Both clocks must run while either reset is
asserted. Each domain can be reset alone.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - logic reset
     - logic that keeps running
   * - ``rst_n``
     - trigger sequencer (``ARMED`` and both counters cleared), event builder,
       derandomizer state (held events are discarded), readout and FIFO,
       ``clk`` side of the register port, lanes (pointers, readout, code
       array), calibration and lane registers (reset values)
     - ``ctl_clk`` side of the register port. It sees the reset through its
       synchronizer, drops ``reg_ack`` and keeps an open request, which is done
       after the release
   * - ``ctl_rst_n``
     - ``ctl_clk`` side of the register port: registered request, acknowledge
       synchronizer, ``reg_ack``. The holding flops keep their contents and do
       not load
     - all ``clk`` logic, events and registers. The ``clk`` side sees the reset
       through its synchronizer and starts no further access. An access already
       started completes, and its flag clears when the request falls

No port accepts a transfer while the logic behind it is in reset. While the top
is in reset, ``trig`` is ignored and ``ro_valid`` is 0. ``reg_ack`` is not
raised while the ``ctl_clk`` side sees either side in reset, and the
``ctl_clk`` side does not register ``reg_req`` while it is in reset. A
partition captures no trigger or ``cfg_`` access while in reset. Because the
top and partition synchronizers can release one edge apart, the top sends no
``cfg_`` access before the second edge after its own release, and no trigger
before ``ARMED``. The outcome of each reset at the ports is given in
"Rognac-GSEL interface, Resets at the ports".

Minimum length
--------------

Each reset must be asserted for at least 400 ns (four ``ctl_clk`` periods).

``rst_n`` must be seen by the ``ctl_clk`` side. The first ``ctl_clk`` edge
after the assertion comes up to 100 ns later. If that edge samples a metastable
value, the next one must still find the reset asserted, so the pulse must span
two edges (200 ns). The synchronized view is then asserted by the third edge
and ``reg_ack`` is low by the fourth, at most 400 ns after the assertion. A
reset of 400 ns therefore ends only after ``reg_ack`` has fallen. The ``clk``
pipelines that ``rst_n`` must clear are short by comparison. The two-flop reset
synchronizers take about 22 ns with a period of phase, and the lane pipeline of
7 edges, the ``cfg_`` round trip of 4 edges and the readout loop of 3 edges all
fit inside 100 ns.

``ctl_rst_n`` must hold the ``ctl_clk`` side in reset until the ``clk`` side
has seen it and closed any handshake in progress. The ``clk`` side's two-flop
synchronizer takes up to three ``clk`` periods (22 ns), it sees the request
fall through ``gsel_sync`` in the same time, and an access in progress with its
``cfg_`` round trip and the clearing of the acknowledge flag takes about six
more (44 ns). That is about 70 ns, after which the ``ctl_clk`` side's
acknowledge synchronizer reads a cleared flag when it leaves reset. The same
400 ns is specified for both resets so that one sequence serves the chip, and
it leaves 330 ns of margin here.


Scan
====

``gsel_part`` has four scan chains of the ``clk`` domain, and the top has four
of its own, three on ``clk`` and one on ``ctl_clk``. Scan flops, chains and the
``scan_out`` wiring are inserted by the flow, and the RTL declares the ports
with ``scan_out`` tied low.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 35 35

   * - chains
     - domain
     - connection
   * - 0 to 15
     - ``clk``
     - partition p takes ``scan_in[4p+3:4p]`` and drives
       ``scan_out[4p+3:4p]``
   * - 16 to 18
     - ``clk``
     - top
   * - 19
     - ``ctl_clk``
     - top

``scan_en`` and ``test_mode`` are not registered and are held by case
analysis in each mode. A registered ``test_mode`` would sit in a chain and
switch the reset bypass during shift, and a registered ``scan_en`` would miss
the capture edge (Rognac-GSEL design review, R10). No chain ends at the first
stage of a synchronizer.


Floorplan
=========

Outline and size
----------------

The die is an L in a W x H bounding box with W = 2H. The notch for the chip's
bias and reference block is the east half of the north third (x > W/2,
y > 2H/3). No cells lie within 20 um of the notch and no pins on its edges.

The partition sets the size. Each partition is placed at 52% utilization
(standard cells and macros over the core, on the routed database), and
W = 4 w + 3 x 40 + 2 x 20 um for a partition width w. The first estimate comes
from the planned cell count:

.. list-table:: Partition area, first estimate
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - 2,700 scan flops at 63.5 um2
     - 0.171 mm2
   * - 14,800 other cells at about 10 um2
     - 0.148 mm2
   * - clock tree and repair, 15% of the cells
     - 0.048 mm2
   * - two 256x32 SRAMs (702.83 x 136.97 um each)
     - 0.193 mm2
   * - two 256x16 SRAMs (419.95 x 136.97 um each)
     - 0.115 mm2
   * - total
     - 0.675 mm2
   * - core at 52%
     - 1.30 mm2

The outline is 1,020 x 1,290 um (1.316 mm2, 51.3% by this estimate), which
gives W = 4,240 um and H = 2,120 um. These figures are an estimate. The first
synthesis corrects them, and the measured utilization is entered from the run
that measured it.

The RTL is frozen at the outline measured on the routed partition of run p20:
1,031.04 x 1,300.32 um (1.341 mm2, 53% utilization), which gives a die of
4,284.16 x 2,142.08 um. The L leaves 7.648 mm2 of that 9.177 mm2 bounding box
once the notch (2,142.08 x 714.03 um) is taken out. Both areas are goals of the
sign-off configurations.

The spine height follows from the partition. With H = W/2 = 2w + 80, the spine
runs from the partitions' north edges at h + 20 to the keep-out line under the
notch at 2H/3 - 20, which makes it (4w + 160)/3 - 40 - h tall, 83 um for the
first outline. Keeping it at least 80 um tall needs h <= (4w + 160)/3 - 120,
which is 1,293 um at w = 1,020. If the first synthesis enlarges the partition,
the width grows and not the height, since each micrometre of width allows 4/3
um more height.

Placement
---------

.. list-table:: Die regions, first estimate
   :header-rows: 1
   :widths: 25 35 40

   * - region
     - position
     - content
   * - partitions P0 to P3
     - one row along the south edge, west to east in channel order, 40 um apart
       (60 allowed), 20 um from the south, west and east edges
     - ``u_part0`` to ``u_part3``. Their ADC pins lie directly above the die's
       ADC pins
   * - spine
     - top-level rows along the partitions' north edges across the full width,
       ending at the keep-out line under the notch, about 80 um tall
     - clock trunk, repeaters, and any pipeline stage between P2 or P3 and the
       top region. A stage added for one partition is added for all four
   * - top region
     - north-west piece, about 2,100 x 700 um usable, cells 20 um from the
       notch's west edge
     - derandomizer SRAMs side by side along the north edge with pins facing
       south (1,406 x 137 um together). Readout, trigger and register port
       logic against the west edge near their pins

Inside a partition, lane 0's SRAM pair stands end to end along the west edge
and lane 1's along the east edge, rotated so that the pins face the centre. A
pair is 1,123 um long, which leaves 167 um of the partition's height for halos
and channels. Each lane's logic fills the half of the centre column (746 um wide
before halos) beside its SRAMs, from the ADC pins in the south to the north-edge
pins. Signals use Metal1 to Metal5, and nothing crosses an SRAM below Metal5.

Partition boundary
------------------

The partition's ADC pins are on its south edge in channel order. ``clk``,
``rst_n`` and all other ports are on its north edge. Every partition signal
port except ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` is registered inside the partition, by an input flop at the pin or
an output driven straight from a flop. The port budgets are set so that each
crossing is a flop-to-flop path with a known share on each side:

* ADC inputs come from the die pins with no top flop. Their minimum and maximum
  arrival are given relative to the partition's own ``clk`` pin with the trunk
  latency subtracted at each corner, and the hold delay is placed inside the
  partition, since the top has no rows south of the partitions (Rognac-GSEL
  design review, S2).
* ``trig`` and the ``cfg_`` inputs come from top flops in the top region. The
  partition keeps only its port flop's setup and hold, and the top gets the rest
  of the period for the route along the spine to the farthest partition.
* ``lane0_sample``, ``lane1_sample``, their valids and ``cfg_rdata`` leave
  from partition flops. The partition keeps its clock-to-output, and the top
  gets the rest for the spine and its staging flops.
* ``rst_n`` is asynchronous and ends at the partition's reset synchronizer, and
  the scan ports are timed in ``shift`` only.

The numbers, per corner, are in "Rognac-GSEL constraints". Both levels sign off
against them, and flat timing across the hierarchy checks that they add up.

Power plan
----------

Each partition has Metal1 rails, Metal5 straps and TopMetal1 straps. Its SRAMs'
supply pins run upright on Metal4, and Metal5 straps cross them to reach
TopMetal1. The partition's supply pins are on TopMetal1. The top adds Metal5 and
TopMetal1 in its own rows, Metal5 straps across the derandomizer SRAMs' pins,
and TopMetal2 straps across the whole die. TopMetal2 lines wider than 5 um that
run side by side for more than 50 um are kept 5 um apart, straps and rings
included. The static IR drop of 2% per rail is shared as 1% in each partition
and 1% at the top, since the drops of the two levels add.
