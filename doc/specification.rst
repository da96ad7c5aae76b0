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

With ``ro_ready`` high, an event leaves in 256 cycles and the next one follows
after one idle cycle, so the readout alone allows 136 MHz / 257 = 529.2 kHz. A
500 kHz trigger is one every 272 cycles.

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
     - P >= 257
     - met, 15 cycles spare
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
holding flops and raises an acknowledge flag. It raises the flag only while it
sees the request and clears it once the request is gone, so an access whose
request fell before it was done completes with no flag. The flag crosses back
through ``gsel_sync``. The ``ctl_clk`` side raises ``reg_ack`` only while
``reg_req`` is 1, and counts the synchronized flag for a request only once it
has seen it at 0 since the request was registered; ``reg_ack`` then falls with
the flag. A request is registered at least one ``ctl_clk`` period after the
previous one fell, and the ``clk`` side clears that request's flag within four
``clk`` edges of the fall, so the flag is 0 at that edge. A flag of an earlier
access, also one that the ``clk`` side repeated after a reset for a request that
the master has dropped since, therefore answers no later request, at any phase
of the two clocks. Address, write data and read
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
trunk stand in the spine and in each partition's centre column. One buffer at
the spine's middle drives both halves of the H, so that the spine meets the H
at a single input pin. Every trunk buffer on an eastward run is mirrored, with
its input pin at its west end, so that the wires into and out of it do not
cross over the cell (record "Release 1.1").

The top's trunk is routed alone, before every other net
(``flow/scripts/trunk_route.tcl`` and ``flow/scripts/trunk_wires.tcl``). After
the tree stage, in a session of its own, every other net is set aside and the
global and detailed routers route only the trunk nets. Their wires are then
held while the other nets are routed, and routed again by the hold repairs on
the routed layout: each trunk net gets a copy of its wires as special wires and
is made special, so that the routers count them as blockages and leave the net
alone, and its own wire is kept aside in the database, since the detailed
router destroys the wires of special nets. Before each extraction the special
wires are removed and a copy of the kept wire is attached, so that extraction
and timing see the trunk as routed; extraction rewrites the wires that it
reads and drops the router's minimum-area patches (release run s13), so each
hold starts again from the kept wire, and the last repair attaches the kept
wire itself, which the netlists and the GDS then carry. Routed together with the other nets (release runs s11 and s12 and trial
c5 of release 1.4), the spine's last segment lost the spine's track to signal
wires, ran on a track that the supply via stacks under the TopMetal1 straps
cross every 75.6 um, and took Metal3 where it could not step round them, at a
different place in every routing pass. The partition's trunk is routed with
its other nets and meets the rule with Metal3 kept out beside its branch
buffers' inputs.

Trees below the trunk
---------------------

Below the first branch buffers the tree is built by CTS, with leaf clusters of
at most 8 (the fanout limit of the library). A partition has one branch buffer
for each lane's registers, one for each lane's code-array clock gates, one for
the calibration clock gates and one for the SRAMs on each side.

The top's own registers in the west and centre of the top region and the
derandomizer SRAMs take their clock from the H's west quarter net, which they
share with the ``clk`` pins of partitions 0 and 1 up to the drop buffers. Their
root buffer stands in the H's row under the quarter's wire, 100 um east of the
quarter's buffer, and drives the branches of the west, the centre and the
derandomizer SRAMs. The quarter then carries one load more than the east
quarter, a ``sg13g2_buf_16`` input of about 0.016 pF, which delays the pins of
partitions 0 and 1 by about 0.008 ns. In release 1.2 these registers took
their clock from the spine ahead of the H, and the 0.8 ns of the H and the drops
had to be added back by 9 delay buffers in series ahead of their split.

Each group of registers in the spine rows over partitions 2 and 3 has its own
branch buffer among its registers, on a stub of the spine's last segment, as
in release 1.2. The buffer stands in the spine's row, mirrored like the
spine's repeaters, so that the stub can continue on the spine's track. Fed from the H's east quarter (trials c1 and c2 of release
1.4), the spine's last segment ended at the H's centre buffer and took a Metal3
jog beside the signal wires that run along the spine, which breaks the trunk's
rule. These groups therefore keep their delay buffers in series, 14 to 16.

The branches are balanced in two stages. Once the trees are built, each
branch whose sinks arrive early is delayed by buffers at its branch buffer's
output until its mean meets its target, from placement estimates. At the top,
the delay that every branch below the root needs goes ahead of the split.
Before the routed layout's nets are routed again, the extraction is read and
three steps follow. A delay buffer adds 0.11 to 0.14 ns at the slow corner, and
the steps use 0.12 ns.

1. Within each register branch, every group of sinks on one driver that leads
   the branch's mean by more than 0.06 ns is delayed on its own. A leaf buffer
   that drives only the group gets a buffer ahead of its input. Sinks that CTS
   hung on a buffer of a higher level get a buffer of their own, which gives
   them the depth of the leaves. Of ``sg13g2_buf_2`` to ``sg13g2_buf_8``, the
   new buffer takes the drive strength that brings the group nearest the
   branch's mean. A group that trails the mean by more than 0.06 ns gets a
   ``sg13g2_buf_16`` leaf buffer if that brings it nearer. In release 1.2 the
   sinks on a buffer of a higher level arrived up to 0.18 ns ahead of their
   partition's mean.
2. Each register branch is moved onto the register goal by adding or removing
   delay buffers, whole buffers only for three quarters of a buffer's delay
   or more. The buffer that the branch buffer drives, a delay buffer or the
   tree's root, then takes the drive strength of ``sg13g2_buf_2`` to
   ``sg13g2_buf_16`` that comes nearest. A branch is moved no later than lets
   its latest group stay within 0.09 ns after the goal. At the top, the chain ahead of the split is trimmed first, and only
   by whole buffers that every branch below the split can take or lose, the
   derandomizer's against its own target. This corrects a tree stage that
   balanced to a late estimate of the trunk.
3. The SRAM branches are moved onto the register goal less 0.30 ns in the same
   way. In a partition the goal is now the registers' mean.

The register goal of a partition is the latest of its register branches'
means after step 1, and that of the top is R, the partitions' ``clk`` pin
arrival from the top's extraction plus the partition's mean register latency
from its final slow timing view. A net that these steps create or change has
no wires until routing, so it is timed with its pins' half perimeter of signal
wire as a load. Timed without it, a ``sg13g2_buf_1`` chosen for a top branch
came out 0.43 ns later than the steps had reckoned (trial c1). Setup is not
repaired after these steps. The
final report and sign-off check it. The clock uncertainty is 220 ps for setup
and 50 ps for hold.

Clock budget
------------

The skew limit of 0.7 ns holds over every sink of ``clk`` on both levels
together, every register clock pin and every SRAM clock pin of the four
partitions and the top. It is met at the slow corner (1.08 V, 125 C), with each
sink's arrival taken midway between its early and late derated arrival, and
the fast corner is reported beside it. The reference is the partitions' mean
register arrival R, the latency from which the partitions' and the top's port
budgets count.

.. list-table:: Shares of the skew limit, slow corner
   :header-rows: 1
   :widths: 60 40

   * - sinks
     - target against R
   * - a partition's registers
     - -0.12 to +0.12 ns
   * - a partition's SRAM clock pins
     - -0.30 +- 0.06 ns
   * - the four partitions' ``clk`` pins, matched by the trunk
     - within 0.05 ns
   * - the top's registers
     - mean within 0.06 ns, each within 0.12 ns
   * - the derandomizer SRAM clock pins
     - -0.30 +- 0.06 ns

The shares bound the span of arrivals from the earliest SRAM clock pin to the
latest register. The SRAM pins may lie at R - 0.36 ns, the registers at
R + 0.12 ns, and a partition's sinks move with its ``clk`` pin by up to
0.05 ns against the other partitions', so the targets span 0.53 ns of the
0.7 ns. The balancing steps land a branch's mean within about 0.02 ns of its
target once the last delay buffer is sized, and leave each register group
from 0.06 ns before its branch's mean to 0.09 ns after the goal. The 0.19 ns
left covers the change from the extraction that the steps read to the
extraction of the routed layout, and the fast corner, which is reported. With
the gated trees of release 1.5 that change moved the latest groups 0.02 ns
later (trial g5), which a limit of 0.11 ns did not cover.

The SRAM clock pins are the only sinks with a planned offset. The SRAM's own
timing data place its internal clock well after its clock pin. At the slow
corner its read data follow the pin by 5.3 ns before derates (5.90 ns with the
late derate of 1.113, against 7.352 - 0.22 = 7.13 ns), and its write port's
address and data must be held for up to 1.03 ns after the pin. Clocking the pin
0.30 ns ahead of the registers that capture its read data and launch its write
data gives the read path 0.30 ns more and the write port's hold 0.30 ns more,
and costs the write port's setup and the read address, which have 2.6 ns or
more to spare. The derandomizer SRAMs take the same offset as the partitions' SRAMs.

At the slow corner the trunk delivers ``clk`` to the partition pins about
1.2 ns after the die pin, and the partition adds about 1.3 ns to its
registers, so R is about 2.5 ns. The measured insertion delays and skew of the
final layout are listed in "Rognac-GSEL integration notes".

``ctl_clk`` (10 MHz) has a small tree in the top region for the
``ctl_clk`` side of the register port and its synchronizers.

Clock gates
-----------

Every clock gate is a ``gsel_clock_gate`` (``sg13g2_slgcp_1``) with its test
enable on ``scan_en``, so that in ``shift`` every gated register is clocked and
stays on its scan chain. A gate's enable is ORed with the inverted reset of its
domain, because a reset held low from power-up gives an asynchronous clear no
edge in simulation. Each gate's enable covers every load of the registers
behind it. A register that had a load enable keeps it behind the gate, and a
register without one is gated only where its next value equals its present
value whenever the gate is closed. The outputs of both levels are therefore
the same in every cycle as without the gates. The correction unit's pedestal
and ratio, for example, are loaded only at the window decision, with or without
their gate, so a calibration write to a channel under readout takes effect from
the channel's next window.

Where a gate only saves power, holding it open changes no output. The code
array's and the calibration registers' gates also select what is written, as
in release 1.4. A write selects its channel only through the gates, and a
calibration write its channel, so each of those gates carries the channel's
write enable, and the row term of a row gate only narrows it.

.. list-table:: Clock gates of a partition
   :header-rows: 1
   :widths: 26 10 12 52

   * - unit, gate
     - gates
     - registers each
     - enable
   * - code array, row of a channel
     - 28 a lane
     - 16
     - a write to the channel that touches the row (``DEPTH`` 56 gives 7 rows)
   * - code array, history of a channel
     - 4 a lane
     - 8
     - a write to the channel
   * - window decision, candidates
     - 1 a lane
     - 60
     - ``load_candidates``, once for each trigger
   * - correction, calibration operands
     - 1 a lane
     - 30
     - ``window_ready``, once for each channel of a readout
   * - correction, stages 3, 4 and 5
     - 3 a lane
     - 18, 79, 49
     - the valid flag of the stage before
   * - correction, output sample
     - 1 a lane
     - 23
     - the valid flag of stage 5
   * - partition output sample flops
     - 2
     - 23
     - the lane's ready flag
   * - calibration registers of a channel
     - 8
     - 132
     - a write to the channel
   * - calibration port flops: write, address and data
     - 1
     - 25
     - ``cfg_valid``
   * - calibration decoded address and data
     - 1
     - 24
     - the registered ``cfg_valid``

A partition has 88 gates, and 2,593 of its 2,979 registers are behind them (release
run s15). The
registers that stay on the free clock are those that change in almost every
cycle (the ADC input flops, the raw store's write registers, the lane control
counters), the valid flags that open the gates, the two lane registers
(``LAT`` and the parity test bit), and the raw store's SRAM capture flops. The
capture flops change only with a read, in every fourth cycle of a readout, but
they end the longest path of the design and are clocked with the lane's
registers so that the path keeps the SRAM's planned clock lead.

.. list-table:: Clock gates of the top
   :header-rows: 1
   :widths: 26 10 12 52

   * - unit, gate
     - gates
     - registers each
     - enable
   * - event builder, staging of a lane
     - 8
     - 23
     - the lane's valid flag
   * - event builder, write registers
     - 1
     - 56
     - a pair being written, and the edge after it
   * - register file, held request
     - 1
     - 27
     - the start of an access
   * - register file, read capture of a partition
     - 4
     - 16
     - an access open
   * - register file, cfg address and read data
     - 1
     - 24
     - an access open
   * - trigger sequencer, fill counter
     - 1
     - 9
     - the counter not yet at its end
   * - trigger sequencer, trigger counters
     - 1
     - 32
     - a trigger edge

The top has 17 gates with 396 of its 653 ``clk`` registers behind them. With
one gate for all 184 staging flops, the tree below it was 1.3 ns deep (trial
g5), too late for the top's share of the clock budget, so each lane's staging
has its own gate, and the read capture of each partition has one, whose flops
stand by that partition's pins.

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


Power
=====

Power is measured by sign-off at the typical corner (1.20 V, 25 C) on the
activity of the partition's ``test=random,seed=1`` run and of the top's
``workload`` run, with the period of the SDC. The first keeps ADC data and
triggers flowing in both lanes, with a lane's readout running about 71% of the
time. The second offers a trigger every 272 cycles with ``ro_ready`` high.

.. list-table:: Power of release 1.4 (release run s14), mW
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - level
     - clock
     - registers
     - logic
     - SRAMs
     - total
   * - partition
     - 5.81
     - 8.10
     - 4.48
     - 14.16
     - 32.54
   * - top, own
     - 3.42
     - 3.71
     - 0.61
     - 1.18
     - 8.92
   * - top, with the partitions
     -
     -
     -
     -
     - 139.08

The SRAMs set a floor. Each lane writes one word to both of its SRAMs in every
cycle, since a lane takes one channel-sample a cycle, and reads one word in
every fourth cycle of a readout. At the kit's access energies this is 14.16 mW
of each partition, 57 mW of the block, and no measure below changes it. The
derandomizer SRAMs add 1.18 mW.

In release 1.4 the partition's registers were clocked in every cycle except
the calibration registers and the code array (16 gates over 2,016 registers).
Behind the free clock were 963 registers at about 5.8 uW each from their
clock pins alone. The clock tree was 854 ``sg13g2_buf_8`` and 12
``sg13g2_buf_16`` (5.75 mW), one ``sg13g2_buf_8`` for every 3.5 registers,
most of them leaf buffers. The calibration block's logic (1.84 mW) was mostly
its read-back multiplexer, whose select, the decoded address, was loaded in
every cycle from ``cfg_addr`` whether or not a request was made.

.. list-table:: Measures and their estimated savings, from release run s14
   :header-rows: 1
   :widths: 46 16 38

   * - measure
     - estimate, mW
     - basis
   * - correction stages clocked once a sample, operands held between samples
     - 1.8 a partition
     - 187 registers a lane from 100% to about 18% of cycles
   * - code array gated by row
     - 0.8 a partition
     - 448 registers a lane from 27% to about 5% of cycles, less 28 more gates
       a lane
   * - window candidates gated
     - 0.7 a partition
     - 60 registers a lane clocked once a trigger
   * - calibration port flops gated, read-back multiplexer held
     - 0.3 to 1.4 a partition
     - 49 registers, and on the partition's power run most of the 1.84 mW of
       the block's logic, since that run drives ``cfg_addr`` and ``cfg_wdata``
       while ``cfg_valid`` is low. At the top, ``cfg_addr`` changes only with an
       access, and the multiplexer was already still.
   * - output sample flops gated
     - 0.2 a partition
     - 46 registers at about 18% of cycles
   * - leaf clock buffers of size 4 (not taken, see below)
     - 0.35 a partition
     - half the internal power of a size 8 on the 64 free leaves
   * - event builder gated
     - 1.1 at the top
     - 184 staging registers at 12% of cycles, 56 write registers at about 50%
   * - register file and trigger counters gated
     - 0.9 at the top
     - 156 registers clocked only during accesses and triggers

The estimates add to 3.8 to 4.9 mW a partition, less about 0.15 mW for the
other 26 new gates, against a target of 2.8 mW, and to 2.0 mW at the top's
own, against 1.5 mW. They leave out the clock buffers below the new gates,
which are clocked only when their gate opens. The partitions' figures are
taken on the partition's own power run, whose readouts run about 71% of the
time (a trigger every 180 cycles or so), while the top's workload triggers
every 272 cycles (47%). The total of the block adds the two as sign-off does,
each partition at its own run's power.

Release run s15 measured the partition at 26.58 mW (clock 4.99, registers
4.55, logic 2.88, SRAMs 14.16) and the top at 112.60 mW with the partitions,
of which the top's own cells take 5.12 mW (clock 2.77, registers 1.75, logic
0.60). The saving of each measure is given in the run's record.

The gates sit on their own branches of the clock tree. In a partition the
gates of each lane and those of the calibration block hang on the gate branch
buffers at the partition's centre (``clk_branch_gates_lane0``,
``clk_branch_gates_lane1``, ``clk_branch_gates_calib``). Each gate branch has
more than eight gates, so it gets a tree of its own ahead of them, and its
branch buffer is a ``sg13g2_buf_16`` like the register branches'. At the top
the gates hang on a branch of their own (``clk_branch_top_gates``), which taps
the H's west quarter in the H's row beside the top's root buffer. The gates'
feed tree spans the top region and the spine as far as partition 3, 0.83 ns
deep at the slow corner, and below the root the gated registers came 0.06 ns
later than the partitions' with no delay buffer left to remove (trial g7).
The second tap loads the west quarter with one more ``sg13g2_buf_16`` input,
about 0.008 ns on the ``clk`` pins of partitions 0 and 1. Every branch is
balanced to the same clock budget shares as before.
A register behind a gate is thus reached through its branch, its feed tree,
the gate and the gate's own tree, and the balancing steps delay the other
branches to match. The register file's read capture for partitions 2 and 3
and part of the event builder's staging were placed in the spine rows over
partitions 2 and 3 in release 1.4, so the top's gated trees reach east along
the spine.

The trees below the gates differ in depth, from one buffer level under a code
array row's gate to five under a calibration channel's. Before the branches are
balanced, every gate whose registers lead the latest gate of the same branch by
more than half a buffer delay gets ``sg13g2_buf_2`` buffers ahead of its clock
pin until it is within half a buffer, so that a branch's registers arrive
together. Without that step the gated registers of one branch spread over
0.34 ns in a partition and 0.73 ns at the top (trial g2). The buffers stand
at the gate's output, where they run only while the gate is open. Ahead of the
gates' clock pins they would run in every cycle (trial g3 needed 308 there).

Leaf buffers stay ``sg13g2_buf_8``. Built as ``sg13g2_buf_4`` through CTS's
sink buffer (trial g2), they left seven clock pins of the top's event builder at
176 ps at the typical corner, against sign-off's limit of 150 ps, and CTS left
the partition's leaves at size 8 regardless. Once most registers are behind
gates, the leaves that run in every cycle are few (64 in a partition, 1.25 mW
in trial g2), and a size 4 would save about 0.35 mW a partition.

The top's delay buffers in series ahead of its branches (4 to 5 on the west
and centre branches, 7 on the derandomizer SRAMs' and 15 on the east branch
in release 1.4) are clocked in every cycle, about 10 uW each. The 45 top
registers of release 1.4 in the spine rows over partitions 2 and 3 are now
behind gates, and the east branch serves only the few free registers that
the placer puts there. The chains follow the
partitions' insertion delay, and are reported again for every release.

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
       started completes, with no flag once the request has fallen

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
W = 4 w + 3 x 40 + 2 x 20 um for a partition width w. The first estimate came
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

That gave an outline of 1,020 x 1,290 um (51.3% by the estimate), with
W = 4,240 um and H = 2,120 um.

The flow sizes the partition from its synthesized netlist
(``flow/scripts/part_outline.tcl``). The core height holds one lane's SRAM pair
end to end (702.83 + 419.95 um), 7.56 um between the two and a band of 80 um of
rows at each end, rounded up to 342 rows of 3.78 um (1,292.76 um). The core
area is the standard-cell area without ABC's buffers, with every flip-flop
counted at the area of its scan twin and 15% added for the clock tree and
repair, plus the SRAMs, at 52%: (329,542 x 1.15 + 307,574) / 0.52 = 1,320,283
um2. On the 0.48 um site this gives a core width of 1,021.44 um, and margins of
4.8 um at the sides and 3.78 um at the ends make the partition 1,031.04 x
1,300.32 um. The RTL was frozen at this outline, and the die follows from it.
From release 1.5 the core width is held at 1,021.44 um (``PART_CORE_WIDTH``),
since the clock gates and their buffers would widen the computed core by about
9 um past the die area goal. The script still reports the computed width and
the utilization that the frozen width gives.

.. list-table:: Outline as built
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - partition
     - 1,031.04 x 1,300.32 um (1.341 mm2), core 1,021.44 x 1,292.76 um
   * - partition utilization, routed (release run s8)
     - 53.1% (392,961 um2 of cells and antenna diodes and 307,574 um2 of SRAM
       over 1,320,477 um2)
   * - die bounding box
     - 4,284.16 x 2,142.08 um (9.177 mm2)
   * - notch
     - x > 2,142.08 um and y > 1,428.05 um (2,142.08 x 714.03 um)
   * - die, the L
     - 7.648 mm2
   * - top core
     - x = 10.08 to 4,273.92 um and y = 7.56 to 2,131.92 um, cut back around
       the notch to x = 2,122.08 um (20 um from its west edge) and
       y = 1,406.16 um (21.89 um below its south edge)

The partition's die area and the die's bounding box are goals of the sign-off
configurations.

The spine height follows from the partition. With H = W/2 = 2w + 80, the spine
runs from the partitions' north edges at h + 20 to the keep-out line under the
notch at 2H/3 - 20, which makes it (4w + 160)/3 - 40 - h tall. That is
87.73 um as built, and was 83 um for the first outline. Keeping it at least
80 um tall needs h <= (4w + 160)/3 - 120, which is 1,308.05 um at the built
width, 7.73 um above the built height. The outline script therefore fixes the
height from the SRAM stack and lets the width take any growth, since each
micrometre of width allows 4/3 um more height.

Planned size
------------

The plan estimated 17,500 cells for each partition and 11,500 for the top,
81,500 over the four partitions and the top. The first synthesis at the chosen
``DEPTH`` of 56 (runs p3 and p4) corrected the split. At 64 (runs p1 and p2) a
partition had 21,110 cells. The RTL has not changed since, so every later run
synthesizes to the same netlists.

.. list-table:: Cells by level
   :header-rows: 1
   :widths: 28 12 16 20 24

   * - level
     - planned
     - synthesized
     - synthesized, buffers and ties aside
     - final database, standard cells
   * - ``gsel_part``, each
     - 17,500
     - 20,867
     - 19,395
     - 24,689 (run s8)
   * - ``gsel_top``, its own cells
     - 11,500
     - 2,785
     - 2,602
     - 6,315 (run s8)
   * - all levels, four partitions and the top
     - 81,500
     - 86,253
     - 80,182
     - 105,071

The split differs from the estimate because the per-channel calibration
registers (three thresholds, three pedestals and three gain ratios per channel)
sit in ``gsel_calib_regs`` inside each partition, beside the lanes that read
them in every cycle, and not in the top's register file. They take about 6,100
of each partition's synthesized cells. The top keeps the register port, the
address decode and the global registers. Nothing was added to or removed from
the design to meet either figure. The logic over all levels, buffers and ties
aside, is 80,182 cells, 1.6% under the estimate of 81,500.

The final databases add about 5,300 cells to each partition and 3,700 to the
top: clock tree buffers, buffers of timing and design-rule repair, hold delay
cells and a tie cell for each tied input. By area the partition's standard
cells grow by 17% from synthesis (329,542 um2, flip-flops at their scan area)
to the routed partition of run p20 (385,242 um2 without the antenna diodes),
against the 15% kept in the outline. Over all levels the final databases of
release run s8 place 105,071 standard cells, 29% above the estimate, which
counted logic only. They also hold 18 SRAMs (four in each partition, two at
the top), and fill cells and antenna diodes (49,292 in each partition and
119,314 at the top).

The synthesized counts are those of ``1_synth.odb`` (sign-off's ``synth_cells``
and ``logic_cells``). The final counts are from the final databases of release
run s8, without fill cells and antenna diodes, as
``scripts/cell_counts.tcl`` prints them for a database given in ``CHECK_DB``.

Placement
---------

.. list-table:: Die regions as built
   :header-rows: 1
   :widths: 16 42 42

   * - region
     - position
     - content
   * - partitions P0 to P3
     - one row along the south edge, lower left corners at x = 20, 1,091.04,
       2,162.08 and 3,233.12 um and y = 20 um, 40 um apart (60 allowed) and
       20 um from the south, west and east edges
     - ``u_part0`` to ``u_part3`` in channel order, unrotated. Their ADC pins
       lie directly above the die's ADC pins
   * - south rows
     - two rows along the south edge, south of the partitions, y = 7.56 to
       15.12 um
     - an input buffer for each of the 340 ADC pins, and the hold delay cells
       that the top's repair puts ahead of them
   * - spine
     - 21 rows across the full width, y = 1,326.78 to 1,406.16 um, between the
       partitions' north edges (1,320.32 um) and the keep-out line under the
       notch (1,408.05 um)
     - the clock trunk and its repeaters, the buffers of the nets between the
       partitions and the top region, and part of the top's logic. No
       pipeline stage is needed between P2 or P3 and the top region
   * - top region
     - north-west piece, x = 10.08 to 2,122.08 um and y = 1,406.16 to
       2,131.92 um (2,112 x 726 um)
     - the derandomizer SRAMs side by side along the north edge at
       y = 1,995.84 um and x = 352.80 and 1,075.63 um, 20 um apart and centred
       on the region, unrotated with their pins facing south. The readout,
       trigger and register port logic lies near the west-edge pins

The 126 signal pins of the west edge start in the spine at y = 1,350.30 um and
follow every 5.88 um up to 2,085.30 um, on Metal3, with ``clk`` lowest on
Metal5. The 340 ADC pins are on Metal2 along the south edge.

Inside a partition, lane 0's SRAM pair stands end to end against the west edge
(R90) and lane 1's against the east edge (R270), so that their pins face the
centre column. Each stack runs from y = 83.16 to 1,213.75 um, the 256x32 to the
south, which leaves bands of rows 79.38 um tall to the south and 82.79 um to
the north. The rows beyond the ends of each stack, which can only be reached
around the macro, are blocked, and a 20 um strip along each pin edge is held
to half density for the pin escapes. Each lane's logic fills the half of the
centre column beside its SRAMs, 726.72 um wide between the SRAM halos, from the
ADC pins in the south to the north-edge pins. The ADC pins lie on Metal2 along
the south edge in channel order. The other signal pins lie on Metal2 along the
north edge, lane 0's west and lane 1's east of ``clk``, which sits at
x = 515.52 um on Metal4 with ``rst_n`` 4.8 um east of it. Signals use Metal1 to
Metal5, and nothing crosses an SRAM below Metal5.

Partition boundary
------------------

The partition's ADC pins are on its south edge in channel order. ``clk``,
``rst_n`` and all other ports are on its north edge. Every partition signal
port except ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` is registered inside the partition, by an input flop at the pin or
an output driven straight from a flop. The port budgets are set so that each
crossing is a flop-to-flop path with a known share on each side:

* ADC inputs come from the die pins with no top flop. Their budget counts from
  the mean clock arrival at the partition's own registers, as the top's counts
  from its own, and any hold delay that the ADC flip-flops need sits inside the
  partition, between pin and flip-flop (Rognac-GSEL design review, S2). The top
  adds only its input buffers and hold delay cells in its two rows along the
  south edge.
* ``trig`` and the ``cfg_`` inputs come from top flops in the top region. The
  partition keeps only its port flop's setup and hold, and the top gets the rest
  of the period for the route along the spine to the farthest partition.
* ``lane0_sample``, ``lane1_sample``, their valids and ``cfg_rdata`` leave
  from partition flops. The partition keeps its clock-to-output, and the top
  gets the rest for the spine and its staging flops.
* ``rst_n`` is asynchronous and ends at the partition's reset synchronizer.
* The scan ports carry nothing in ``func`` but stay timed there. The top joins
  each partition scan port straight to a die port, so both levels count them
  from the mean register arrival.

The numbers, per corner, are in "Rognac-GSEL constraints". Both levels sign off
against them, and flat timing across the hierarchy checks that they add up.

Power plan
----------

The partition's grid ends on TopMetal1, which carries its supply pins, and the
top adds TopMetal2 across the whole die. No Metal5 strap runs over the rows.
There a Metal5 strap would lie along the Metal1 rails and block the via stacks
to the rails beneath it, so Metal5 is left to the signals and used only over the
SRAMs. The rotated SRAMs of a partition have their Metal4 supply pins running
east to west, like Metal5, so a Metal5 strap is laid along each pin and the
TopMetal1 straps cross it. The derandomizer SRAMs stand upright, and Metal5
straps cross their Metal4 pins.

.. list-table:: Power grid as built
   :header-rows: 1
   :widths: 12 13 45 30

   * - level
     - layer
     - straps
     - width and pitch
   * - both
     - Metal1
     - rails along every row
     - 0.44 um
   * - partition
     - TopMetal1
     - upright over the whole core, joined to the rails by via stacks, and the
       partition's supply pins
     - 4 um, 75.6 um for each net, VDD and VSS 37.8 um apart, the first 13.6 um
       from the core's west edge
   * - partition
     - Metal5
     - along each Metal4 supply pin of the rotated SRAMs, over its full length
     - the pin's own width, 2.81 to 4.43 um
   * - top
     - TopMetal1
     - upright in the top's own rows (south rows, the gaps between the
       partitions, spine and top region)
     - 4 um, 75.6 um for each net, 37.8 um apart
   * - top
     - Metal5
     - across the derandomizer SRAMs' Metal4 supply pins
     - 3 um, 20 um for each net, VDD and VSS 10 um apart
   * - top
     - TopMetal2
     - across the die from the west edge, joined to the partitions' TopMetal1
       pins where they cross, and the block's supply pins at the west edge and,
       south of the notch, at the east edge
     - 4 um, 75.6 um for each net, 37.8 um apart, and one 2 um strap of each
       net along the south edge

No TopMetal2 line is wider than 5 um, so the 5 um spacing that the kit asks
between wider lines running side by side for more than 50 um (TM2.bR) does not
arise, and the nearest parallel TopMetal2 lines are 2.0 um apart (run p22). The
static IR drop of 2% per rail is shared as 1% in each partition and 1% at the
top, since the drops of the two levels add. Sign-off measured 0.05% in the
partition and 0.69% at the top (release run s8).
