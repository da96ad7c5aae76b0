=========================
Rognac-GSEL verification
=========================

Both levels are verified against a reference model written from "Rognac-GSEL
specification" and "Rognac-GSEL interface". The model (``model/``) turns ADC
streams, triggers and register accesses into the exact partition outputs and
readout words. Its generators write the stimuli and the expected values into
``tests/cases/``, which the testbenches read. The partition model takes every
register at the edge that "Rognac-GSEL interface, Writes while the value is in
use" gives, so a write in any cycle of a readout has exactly one expected
outcome. At the top, the crossing of the register port and the readout's
latency are known only within the bounds that the interface gives at the ports.
There the model refuses stimulus whose outcome would depend on where in those
bounds an access or a slot release falls, and a request that must meet a slot
release in one cycle is placed by the testbench relative to a word on the
stream.

Testbenches
===========

Both benches are self-checking Verilator benches. Each prints ``BENCH PASS`` or
``BENCH FAIL`` with the first mismatch, and each run takes a fraction of a
second.

.. list-table:: Partition bench (``gsel_part_tb``)
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - latency
     - one trigger, prints ``FIGURE latency_cycles``
   * - r1
     - windows starting before, at and 1 to 3 samples after peaks of 2,1,0 and
       3,2,1,0 and 3,1,0 ("Rognac-GSEL plan review", R1)
   * - r2
     - codes and pedestals swept at the ratio extremes, exact rounded products (R2)
   * - random (seeds 1, 2)
     - pile-up of saturations with calibration, ``LAT`` and ``TEST`` writes during
       events, triggers during a readout
   * - lat
     - ``LAT`` at 11 and ``DEPTH`` - 26, out-of-range writes ignored, writes
       captured three and two edges before a trigger (taken and not taken)
   * - parity
     - ``PARITY_INJECT`` on and off, set two edges and cleared one edge before
       a window sample is captured
   * - readout
     - triggers during a readout are ignored, threshold writes two edges and
       one edge before the marked sample is captured, pedestal and ratio
       writes one edge before and at each lane channel's decision edge
   * - regs
     - reads of every register kind through the cfg bus
   * - reset
     - ``rst_n`` at its minimum length in mid-event, an access in the first cycle
       after it, then sixteen resets with the first ``adc_frame`` on each of the
       four edges after the internal release, each followed by the largest
       ``LAT`` and a trigger at the earliest edge that the top can deliver, in
       each trigger phase
   * - slots, deep_slots
     - every code-array slot decides a window alone, at ``LAT`` 14 and at the
       largest ``LAT`` in every trigger phase

.. list-table:: Top bench (``gsel_top_tb``)
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - workload
     - a trigger every 272 cycles with ``ro_ready`` high, saturating channels,
       parity words in six events, prints ``FIGURE event_rate_khz``, gives the
       activity for power
   * - ready_gaps
     - random ``ro_ready`` gaps, every word once and in order (R3), then
       ``ro_ready`` toggled every cycle, one cycle in three and two in three
   * - early_trig
     - a request in each cycle from 0 to 4 x ``DEPTH`` after the release (R4),
       then a 1 on ``trig`` at R1, R2, R3 and R4 and held across the release,
       after ``rst_n`` alone and after both resets
   * - back_to_back
     - second requests 125 to 131 cycles after an accepted one (R6), a request
       between them that is dropped, and requests on the edge of the last
       derandomizer read of a held event and one edge later
   * - ready_low
     - ``ro_ready`` low for long, derandomizer full, a request that breaks two
       rules at once, drops counted up to the counter's saturation, counter
       reads while it counts
   * - reg_traffic, calibration
     - register reads and writes during events, ``LAT`` in and out of range,
       and a sweep at the largest ``LAT`` that puts a window edge on every
       code-array slot of every lane. ``reg_traffic`` ends with the timed
       ``PARITY_SEEN`` accesses of `Parity flag`_
   * - reset_clk, reset_ctl, reset_both
     - each reset alone in mid-traffic and both together at the minimum length,
       from random traffic, with an access in the first cycle after each reset,
       a trigger in the first ``clk`` cycle after ``ctl_rst_n`` alone, and in
       ``reset_clk`` requests whose port inputs the master changes after K0
       while ``rst_n`` holds the ``clk`` side. ``reset_clk`` and ``reset_ctl``
       check ``PARITY_SEEN`` across their resets, and ``reset_ctl`` ends with
       parity words during ``ctl_rst_n`` and clearing writes that it cuts
   * - r5_rst, r5_ctl
     - each reset at its minimum length starting in every ``clk`` cycle of a
       register write and of a read (R5, S1). Each run then holds a read of
       ``ID`` through its reset after the acknowledge, drops ``reg_req`` after
       the release and at once reads another register (`Register port after a
       reset`_)

Parity flag
-----------

``PARITY_SEEN`` ("Rognac-GSEL interface, Parity flag") is checked in four top
runs. The top model follows the flag in bands of edges. An event whose words
carry bit 30 may set it from the earliest transfer of its first word to the
latest of its last, a ``STATUS`` write with bit 4 at 1 may clear it anywhere in
its access window, and a ``clk`` reset clears it. A read's bit 4 is checked
where the bands settle it. The generator stops when a read that a run places to
check the flag is not settled, and every ``STATUS`` read of the twelve runs
checks bit 4.

The cycle-exact cases run at the end of ``reg_traffic`` and ``reset_ctl`` as
directed sequences of the bench, on an event of parity words held at the port
with ``ro_ready`` low. The bench moves one word at a time by driving
``ro_ready`` high for one edge, and checks that a parity word was waiting and
that exactly one word moved. K0 is taken as the ``ctl_clk`` edge after the
master raises ``reg_req``, and ``clk`` edges are counted from it, so D is the
ninth. An attempt whose K0 lies within 0.1 ns of a ``clk`` edge is repeated,
since the count is then not certain. The two timed reads fix D from the read
side, so the timed writes show the order at D and not a clear one edge
earlier.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - flag checks
   * - workload
     - ``PARITY_INJECT`` from the end of the first event's window, so events 1 to
       6 carry parity words. ``STATUS`` reads 1 while they stream, a clearing
       write among them is followed by a read of 1, and after ``PARITY_INJECT``
       is cleared and the parity words are out, a clearing write leaves 0 while
       plain words stream
   * - reg_traffic
     - the held word does not set the flag and one moved word does. A read with
       ``reg_wdata`` at 0xFFFF, a ``STATUS`` write of 0xFFEF and writes of bit 4
       to 0x000, 0x002, 0x003, 0x005, 0x011 and 0x201 leave it. A ``STATUS``
       read with the word moved at D - 1 returns 1 and at D returns 0. A
       clearing write with the word at D - 1 leaves 0, and at D and D + 1
       leaves 1. A clear with the last word on ``ro_data`` and ``ro_valid`` low
       leaves 0
   * - reset_clk
     - parity words from the second event on, ``STATUS`` read as 1 before the
       long ``rst_n`` in mid-readout and as 0 after it, then the flag set once
       more, a fourth ``rst_n`` and a clearing write raised in the first
       ``ctl_clk`` cycle after its release, read back as 0
   * - reset_ctl
     - parity words from the second event on, a ``STATUS`` read of 1 in the
       first cycle after one ``ctl_rst_n`` and a clearing write in the first
       cycle after another, read back as 0, then the directed cases below

The directed cases of ``reset_ctl`` hold ``ctl_rst_n`` for its minimum length of
400 ns. Except in the third case, the reset falls about half a ``clk`` period
away from a ``clk`` edge.

#. A parity word moved at the first ``clk`` edge of the reset, at the 27th
   and at the last one before the release, each after a clearing write. A
   ``STATUS`` read in the first ``ctl_clk`` cycle after the release must
   return 1.
#. A clearing write with the reset asserted between the first and second
   ``clk`` edges after K0, once with a parity word at D - 1 and once at D.
   Neither write may be acknowledged, and the flag must read 0 and 1.
#. A clearing write with the flag set and the reset asserted 0.5 ns after K0,
   at least 1 ns before the next ``clk`` edge. The flag must read 1.
#. A clearing write with the flag set and the reset asserted in each ``clk``
   cycle from the rise of ``reg_req`` to two cycles past the end of an uncut
   handshake, 112 cycles in the run. The flag must read 0 when the reset came
   after the first ``clk`` edge after K0, and 1 when it came before. 105 of
   the 112 writes cleared it.

``tb/part_xcheck.sh`` and ``tb/top_xcheck.sh`` run the benches in Icarus with
four-state logic and fail when a control output (``lane*_valid``, ``cfg_rdata``,
``ro_valid``, ``reg_ack``) is unknown after reset. The top check was seen to
fail with ``+skip_reset``, which leaves both resets unapplied.

Results
=======

These are the sign-off bench, coverage and mutant checks on the current
sources (``DEPTH`` 56, release 1.4 with ``ID`` 0x65E2), with the release-phase
checks in the reset run and the cycle-exact checks of "Rognac-GSEL interface,
Requests that meet" in the runs that it names.

.. list-table::
   :header-rows: 1

   * - check
     - ``gsel_part``
     - ``gsel_top``
   * - bench
     - 12 runs pass
     - 12 runs pass
   * - coverage, lines / branches
     - 100% (282) / 99.4% (155 of 156)
     - 100% (517) / 99.6% (278 of 279)
   * - mutants, all modules / control logic
     - 27 of 30 / 20 of 20
     - 27 of 30 / 18 of 20
   * - gate-level simulation
     - all 12 runs pass on the synthesized and the final netlist (release
       runs s11 to s14)
     - all 12 runs pass on the synthesized and the final netlist (release
       runs s11 to s14)
   * - four-state run after reset
     - ``latency`` and ``reset`` pass
     - passes, 2,930 ``clk`` edges and 512 readout words checked

The one branch left uncovered is the ``test_mode`` arm of ``gsel_reset_sync``,
which only a scan-mode run reaches. The mutant figures are the same as before
the release-phase and cycle-exact checks were added, with the same draw and
the same survivors at both levels. On release 1.4 both draws hold the same
mutants with the same verdicts as release 1.3's sign-off (release run s10),
so the ``reset_ctl`` cases of release 1.4 catch no mutant that survived
before. The twelve top runs take 17 s together in the sign-off bench check
(14 s in release 1.3), within its 40 s.

The extended reset run was repeated on the synthesized and the final netlist
of run p10 from the same four start states, and it passes. It also passes in
the four-state Icarus run. With the cycle-exact checks of release 1.2, every
run of both benches passed the sign-off gate-level check on the synthesized and
final netlists of both levels from the flow folder.

Both benches are at the sign-off command's limit of twelve runs, so new checks
extend an existing run instead of adding one.

Mutant draws over the register file
-----------------------------------

The sign-off draw picks its mutants from each expression's text, so it holds
none of the flag's logic. The mutant check is therefore also run in a
build-folder configuration that keeps every module but ``gsel_top`` and
``gsel_regfile`` (``[[mutants.keep]]`` for the others), with the default draw
and seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - draw
     - all modules
     - control logic
     - flag and ``ID`` mutants
   * - default
     - 29 of 30, 2 equivalent
     - 17 of 20
     - 5 caught
   * - seed 1
     - 26 of 30, 2 equivalent
     - 19 of 20, 1 equivalent
     - 4 caught, 1 equivalent
   * - seed 2
     - 28 of 30, 1 equivalent
     - 18 of 20, 1 equivalent
     - 4 caught
   * - seed 3
     - 26 of 30, 1 equivalent
     - 18 of 20, 2 equivalent
     - 3 caught

Each draw meets the bars and holds the same mutants with the same verdicts as
in release 1.3. The 17 mutants of the flag's logic and of the ``ID`` arm are
caught by ``workload``, ``reg_traffic``, ``reset_clk`` and ``early_trig``, except
the ``ID`` arm's address bit 0 stuck at 0, which is proved equivalent. The
survivors lie in logic of release 1.2 (``clk_ready`` stuck at 1 or never reset,
``start`` as the load condition of the held access, ``step == 0`` stuck at 1 in
``issue``, ``cfg_addr[5]`` stuck at 0, and reset and ``test_mode`` pins of
neighbouring instances), except one that the new logic reads.
``cfg_wdata[4]`` inverted at its flop's output makes the flop toggle while it
holds, since the hold path takes the inverted output. Its readers take the
value held after the first edge past the load (the partitions' port flops) and
after the fifth (the clear), so in both the toggle and the inversion cancel.
Every run passes on this mutant, and no stimulus at the ports can show it,
because the load-to-use distances are fixed by the access sequence.

Known weaknesses
================

Eight drawn mutants survive, three at the partition and five at the top. Each
was run against a directed test in the sign-off mutant build, with the bench
started as the mutant check starts it. None of them changes a port under the
stimulus that the interface allows, for the reason given in the table. Outside
that stimulus each one does show, which confirms that the tests reach the
changed logic. That stimulus was run outside the benches, since the interface
gives no expected values for it, and the outputs of the mutant were compared
with those of the unchanged design. A1 is the first edge at which the
partition's logic is out of reset, one edge after the synchronized release.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - mutant
     - reason
     - test tried
   * - ``gsel_adc_in``, ``frame`` stuck at 0 in ``frame | last_channel``
       (partition 5)
     - A new slot then starts only after a channel-3 cycle. This differs only
       when the first ``adc_frame`` after a reset comes at A1, A2 or A3. From
       then on every sample is stored one slot lower in both the code array
       and the raw store, and the window start is taken from the same
       pointer, so a window reads the same samples unless it starts before
       the first frame after the reset. The ``ARMED`` rule starts every window
       at least 29 samples after that frame.
     - The release-phase checks of the reset run pass on the mutant. Triggers
       whose window starts one sample before the first frame change 1, 2 or
       3 of 64 outputs for a first frame at A1, A2 or A3, and none from a
       window start on the first frame onwards.
   * - ``gsel_window``, ``start2[5]`` stuck at 0 (partition 30)
     - ``start2`` is used only when a new frame is seen both in the cycle
       before the trigger edge and in the trigger cycle. Two frame cycles are
       never adjacent in the ``adc_frame`` rhythm. The reset state of the
       input stage counts as one, so the case arises only for a trigger captured at A1 with the
       first frame at A1, whose window lies entirely before the reset and is
       left undefined by "Rognac-GSEL interface, Resets at the ports".
     - A trigger at A1 with the first frame at A1 changes outputs 16 to 31 of
       lane 0 (channels 2 and 3). A trigger one edge earlier, or a first
       frame one edge later, changes nothing. The release-phase checks pass.
   * - ``gsel_code_array``, the ``~rst_n`` term of the clock-gate enable stuck
       at 1 (partition 25, top 29)
     - The gates of all four channels then also open at A1, where
       ``write_enable`` is still 0. At that edge the detector register still
       holds its reset value 0 and every entry and history holds 0, so the
       write changes nothing. No input reaches the detector register before
       A1, so no stimulus can show the mutant.
     - Full-scale codes on three of every seven samples across the release,
       with triggers from A1 on and windows reaching before the first frame,
       change no output.
   * - ``gsel_clock_gate``, clock inverted at the channel-1 code-array gate of
       ``u_part3`` lane 0 (top 17)
     - The channel's entries are then written at the falling edge, half a
       cycle early and with the same data. A window decision would see this
       only if an entry that it reads were written at the edge that registers
       the decision. The ``LAT`` range excludes that, since the newest window
       sample is then at least three samples older than the sample written
       ("Rognac-GSEL specification, Depth and LAT range"), and channel 1 is
       decided 32 cycles after the trigger, which widens its margin further.
     - The calibration run puts a window edge on every slot at the largest
       ``LAT`` and passes. In a partition copy whose ``LAT`` register accepts
       values from 1, the same inversion changes no output for ``LAT`` 5 to
       14. Inverted at the channel-0 gate it changes outputs at ``LAT`` 6 and
       7 only.
   * - ``gsel_reset_sync``, ``stable`` never reset in ``u_part1`` (top 14)
     - The partition's reset then asserts at the first ``clk`` edge after
       ``rst_n`` falls instead of at once, and the release is unchanged. In
       that edge the partition sees ``trig`` and ``cfg_valid`` already held at
       0 by the top's reset, and its registers and pointers are cleared right
       after it. The one raw-store word that it writes is rewritten before
       ``ARMED``. Every top output comes from top flops, which are reset at
       once.
     - The r5_rst run asserts ``rst_n`` in every ``clk`` cycle of a write and
       a read of a channel-15 register, which lies in partition 1, and passes.
       The partition bench sees the change at the partition's port. A copy of
       ``gsel_reset_sync`` without the reset on its second stage fails the
       partition reset run (lane valid still set a quarter period after
       ``rst_n`` fell).
   * - ``gsel_regfile``, ``start`` stuck at 1 as the load condition of
       ``cfg_wdata`` (top 91)
     - ``cfg_wdata`` then follows the holding register in every cycle. A
       partition uses it only with ``cfg_valid``, one cycle after the start of
       an access, and the holding register cannot change between those two
       edges. It loads only while the ``ctl_clk`` side has no open
       handshake, which keeps the request low for a whole ``ctl_clk`` period,
       so the synchronized request that a start needs is low as well. It
       does not load during a ``ctl_rst_n`` reset either.
     - The r5_ctl run asserts ``ctl_rst_n`` in every ``clk`` cycle of a write
       handshake, and it passes with reg_traffic and reset_ctl. A master that
       changes ``reg_wdata`` while ``reg_req`` is high cannot show the mutant,
       since the holding register ignores the port while the handshake is
       open.
   * - ``gsel_correct``, ``sample_valid`` inverted in ``u_part1`` lane 0
       (top 106)
     - The top uses a lane valid only as the load enable of that lane's
       staging register, and the event builder times its writes from block
       lane 0. Block lane 2's staging register then loads on every edge
       except the one that should take the output, and so on the three edges
       after it. The partition holds the sample for four cycles, so the
       register holds the right value by the time lanes 2 and 3 are written.
     - Every top run passes. The partition bench sees the change at the
       partition's port, and a copy of ``gsel_correct`` with the inverted
       valid fails the partition latency run with a valid at edge 58, where no
       output is expected.

Some outcomes of "Rognac-GSEL interface" are checked only in part:

* ``TRIG_ACCEPTED`` wrapping is not run, since 65,536 events take about 17
  million cycles.
* A counter read is held to the values that the counter took between the
  request and the acknowledge. A read torn at a carry would fail that range,
  but a run lands a read on a carry edge only by chance.
* The edge at which a slot is released is checked exactly (F = L - 3) only with
  ``ro_ready`` high. With gaps, only the bounds that the top model keeps are
  checked.
* At the top, a register write against a trigger is checked only outside the
  span in which the interface leaves the order free. The cycle-exact outcomes
  are checked at the partition.
* The variants that move one edge later after a metastable first sample are not
  simulated, since the benches change inputs half a period away from the
  sampling edges. This includes a clearing write cut by ``ctl_rst_n`` between
  the first and second ``clk`` edges after K0 when the first samples the
  request metastable.
* The master of the top bench drops ``reg_req`` while ``ctl_rst_n`` is
  asserted. Only the sweep of `Register port after a reset`_ holds a request
  through ``ctl_rst_n``, a read of ``ID``; a write held through it and repeated
  after the release is not simulated.
* The metastable outcomes of the register port's synchronizers are not
  simulated. The sweep of `Register port after a reset`_ moves the release over
  a ``ctl_clk`` period, and the specification (Register port and crossing)
  argues that the flag is 0 at the edge that registers a new request whatever
  a synchronizer resolves to.
* The bench does not show ``gsel_regfile``'s rule that raises the acknowledge
  flag only while the request is seen: with the rule taken out, every run
  passes. At the rated periods the one-cycle flag that it removes ended at
  least 19 ns before the ``ctl_clk`` edge that registers the next request,
  against about 60 ns with the rule.

Checks seen to fail
-------------------

Every check added against these mutants, and every check added for the
outcomes of "Rognac-GSEL interface, Requests that meet", was run once on a
design or on expected data that it must reject. Faulty copies of the model,
the generator or an RTL file were made in a build folder, and the repository's
files were left as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - failing input and result
   * - release phases in the partition reset run
     - A copy of ``gsel_adc_in`` that takes the channel order from a count
       started at the release, instead of from ``adc_frame``. The sixteen
       release-phase events alone give 768 mismatches in 1024 outputs, which
       are every output of the events whose first frame comes at A1, A2 or
       A3. The full reset run fails at edge 714, the first output after its
       second reset. Every other partition run passes on this copy, so the
       reset run is the only one that catches it.

   * - cycle-exact register use in the partition ``lat``, ``parity`` and
       ``readout`` runs
     - The cases generated again from a copy of the lane model in which a
       write takes effect one edge late (C + 3). ``lat`` fails at edge 1185,
       the first output of the trigger whose ``LAT`` write came three edges
       before it, ``parity`` at edge 546 (an earlier write that also lands on
       the boundary) and, in the new windows, at edges 1151 and 1400, and
       ``readout`` at edge 1024, in the window of the first threshold write
       (code 1 seen, 0 expected). With the write one edge early the three runs
       fail at edges 1319, 514 and 1272.
       With pedestal and ratio taken one edge before or after E0 + 32c + 1,
       ``readout`` fails at edge 1424 or 1456.

   * - requests at R1 and R2 in ``early_trig``
     - Expected data from a copy of the top model that counts a request from
       the first edge after the release. The bench reports ``read of 0x003
       returned 1, expected 2 to 2``.

   * - request on the last derandomizer read in ``back_to_back``
     - Expected data with the outcomes of the two relative requests swapped
       fail the count read after the first round (``returned 17, expected 18
       to 18``). With both expected as dropped, the bench reports an
       unexpected word after the 4,864 expected.

   * - dropped request inside the 128 cycles in ``back_to_back``
     - Expected data from a model copy in which a dropped request restarts the
       count. Word 3584 (the event that the copy drops) is reported as a
       mismatch.

   * - request that breaks two rules in ``ready_low``
     - Expected data that count it twice. The bench reports ``returned 3,
       expected 4 to 4``.

   * - counter reads while ``TRIG_DROPPED`` counts in ``ready_low``
     - Expected ranges replaced by a value just above them. The first such read
       reports ``returned 166, expected 197 to 197``.

   * - trigger in the first ``clk`` cycle after ``ctl_rst_n`` in ``reset_ctl``
     - Expected data without its event. Word 1536 is reported as a mismatch.

   * - port inputs changed after K0 in ``reset_clk``
     - A copy of ``gsel_reg_port`` in the build folder whose holding flops load
       in every cycle. ``reset_clk`` reports ``read of 0x263 returned
       0x3fff, expected 0x0000``, the write that the changed read became. Every
       other top run passes on this copy, because out of reset the ``clk``
       side starts an access within one ``ctl_clk`` period of K0.

   * - parity words during ``ctl_rst_n`` in ``reset_ctl``
     - A copy of ``gsel_regfile`` whose set term also needs ``ctl_running``, the
       ``clk`` side's view of ``ctl_rst_n``. The word at the first edge of the
       reset still sets the flag, since that view turns two edges later, and
       the run stops at the next word: ``parity word in the middle of
       ctl_rst_n: STATUS reads 0x000b, PARITY_SEEN expected 1``.

   * - cut clearing write with a word at D - 1 in ``reset_ctl``
     - A copy whose clear term also needs ``ctl_running``. The run reports
       ``cut clearing write, parity word one edge before D: STATUS reads
       0x001b, PARITY_SEEN expected 0``.

   * - cut clearing write with a word at D in ``reset_ctl``
     - A copy in which a clear wins over a parity word at the same edge. The
       run reports ``cut clearing write, parity word at D: STATUS reads 0x000b,
       PARITY_SEEN expected 1``, and ``reg_traffic`` stops at its own
       clearing write with a word at D.

   * - clearing write cut between K0 and the first ``clk`` edge in
       ``reset_ctl``
     - A copy of ``gsel_reg_port`` whose ``request`` and ``ctl_ready`` flops
       ignore ``ctl_rst_n``, so that a request cut after K0 still reaches the
       ``clk`` side. The run reports ``clearing write cut between K0 and the
       first clk edge: STATUS reads 0x000b, PARITY_SEEN expected 1``. Every
       other top run passes on this copy, ``r5_ctl`` included, since a channel
       write cut by ``ctl_rst_n`` may leave the old or the new value.

   * - clearing writes cut in every cycle in ``reset_ctl``
     - A copy of ``gsel_regfile`` that sets the flag one edge after its view of
       ``ctl_rst_n`` falls. The run reports ``clearing write cut by ctl_rst_n
       at offset 12, 7 clk edges after K0: STATUS reads 0x001b, PARITY_SEEN
       expected 0``, and every other top run passes. On the ``gsel_reg_port``
       copy above, with the three directed cut writes left out of a bench
       copy, the run stops at the first write of the sweep: ``clearing write
       cut by ctl_rst_n at offset 0, before the first clk edge after K0:
       STATUS reads 0x000b, PARITY_SEEN expected 1``.

   * - reset protocol in the scan shift bench
     - ``SCAN_PLUSARGS=+reset_near_edge scripts/scan_shift.sh gsel_part`` on
       the final partition of run p20 releases the reset 1 ns after a shift
       edge. The bench reports ``reset protocol: 1 violations`` and
       ``scan shift gsel_part: FAIL``, while every chain still shifts and
       captures correctly.

The scan shift simulation (``scripts/scan_shift.sh``) shifts a pattern through
every chain at its exact length, checks one capture cycle and asserts the reset
protocol behind the shift constraints: with ``test_mode`` at 1 the reset reaches
every reset pin past the synchronizer, and the constraints give that path no
removal check, so no clock edge may come within a shift period of a reset edge.
It passes on the final partition of run p20 (four chains of 745, 745, 745 and
744 flip-flops, 0 mismatches, 0 protocol violations), and on the final top of
run p22 with the partition's final netlist in all four instances (all 20
chains, 345 port, 14 constant, 890 flop-to-flop and 52 holding flip-flops
checked in the capture cycle, 0 mismatches).

Release 1.3 ECO
===============

Release 1.3 added ``PARITY_SEEN`` as ``STATUS`` bit 4 and changed ``ID`` to
0x65E2 ("Rognac-GSEL interface, Parity flag") as an ECO on release 1.2's
routed top.
Its RTL, testbench and model changes were patches applied to a copy of the
sources, whose model generated the top's cases in that copy. Release 1.4
merged the patches into ``rtl/``, ``tb/`` and ``model/``. The merged ``rtl/`` is
identical to the copy that release run s10 built at commit 4a83bcb. The merged
testbench, model and cases differ from that copy in the folder that the bench
reads its cases from and in the ``reset_ctl`` cases added in release 1.4.

The RTL change adds one flop to ``gsel_regfile`` (``parity_seen``, on the
register file's ``rst_n``), its set and clear terms, and the ports that
``gsel_top`` wires to ``ro_valid``, ``ro_ready`` and ``ro_data[30]``. Of the
existing registers only ``read_data_hold`` bits 0, 1 and 4 get a new next-state
function, through the ``ID`` constant and the new ``STATUS`` bit. A Yosys
equivalence run of the released and the patched ``gsel_regfile`` leaves only
``local_data`` bits 0, 1 and 4 unproven. The checks that release 1.3 added are
those of `Parity flag`_ without the directed ``reset_ctl`` cases. With the
margin around K0 widened to 2.5 ns in a build-folder copy, five timed
attempts of ``reg_traffic`` were repeated and the run still passed.

Results of release 1.3
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - ``gsel_top`` with the patches
   * - bench
     - 12 runs pass
   * - coverage, lines / branches
     - 100% / 99.6%, the same ``test_mode`` arm of ``gsel_reset_sync`` left
   * - mutants, all modules / control logic
     - 27 of 30 / 18 of 20, the same draw and survivors as release 1.2
   * - gate-level simulation
     - all 12 runs pass on the patched RTL's synthesized netlist and on the
       ECO's final netlist, from three random starts and from all ones
       (sign-off of the ECO in release runs s9 and s10)
   * - release 1.2's testbench, unchanged, on the patched RTL (a build-folder
       configuration, after release run s9)
     - 10 of the 12 runs pass. ``early_trig`` and ``reg_traffic`` stop at
       their first ``ID`` read, which returns 0x65E2 for 0x65E1, the intended
       change, so the rest of those two runs is checked only by the patched
       testbench
   * - four-state run (``tb/top_xcheck.sh`` on the patched files)
     - passes, no control output unknown after reset

The four draws over the register file of `Mutant draws over the register
file`_ were first run on the patched copy, with the same mutants and verdicts.

Checks seen to fail
-------------------

Each faulty copy was made in a build folder and run with the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - faulty copy
     - result
   * - clear wins over a parity word at the same edge
     - ``reg_traffic``: ``parity word at the clearing edge: STATUS reads 0x000b,
       PARITY_SEEN expected 1``
   * - clear one edge early (at D - 1)
     - ``reg_traffic``: ``parity word one edge before the clearing edge``
   * - set without ``ro_ready``
     - ``reg_traffic``: ``parity word held with ro_ready low``
   * - set without ``ro_valid``
     - ``reg_traffic``: ``ro_valid low with a parity word on ro_data``, and
       ``reset_ctl`` at its last ``STATUS`` read
   * - set by every word, without bit 30
     - ``workload``, ``reset_clk``, ``early_trig`` and ``reg_traffic`` at a
       ``STATUS`` read that expects bit 4 at 0
   * - clear without bit 4 of the data
     - ``reg_traffic``: ``writes of bit 4 at 0, or to other addresses``
   * - clear without ``cfg_write``
     - ``reg_traffic``: ``read with reg_wdata at 0xFFFF``. Before that read was
       added every run passed, since the master drives ``reg_wdata`` at 0 for
       its other reads
   * - clear without the decode of address bits 9:2 or 1:0
     - ``reg_traffic`` at the ``STATUS`` read after an earlier write with bit 4
       at 1 to 0x3F9 or to ``ID``
   * - flag not reset by ``rst_n``
     - ``reset_clk`` at the ``STATUS`` read after the long reset
   * - ``ID`` left at 0x65E1
     - ``reg_traffic`` and ``early_trig``
   * - release 1.2 RTL
     - ``workload``, ``early_trig``, ``reg_traffic``, ``reset_clk`` and
       ``reset_ctl`` fail, and the other seven runs pass

Release 1.3 left a clearing write cut by ``ctl_rst_n`` and a parity word
transferred while ``ctl_rst_n`` is asserted unsimulated. Both are checked in
``reset_ctl`` from release 1.4 on.

Release 1.5
-----------

Release 1.5 adds clock gates ("Rognac-GSEL specification, Clock gates") and
leaves the testbench and its cases as release 1.4 left them, so every figure
below comes from the same benches and cases. Each gate's enable covers every
load of the registers behind it, so no port changes in any cycle, and the
benches need no new expected values.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - ``gsel_part``
     - ``gsel_top``
   * - bench
     - 12 runs pass
     - 12 runs pass
   * - coverage, lines
     - 100%
     - 100%
   * - mutants, all modules / control logic
     - 26 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - gate-level simulation
     - all 12 runs pass on the synthesized and the final netlist (release
       run s15)
     - all 12 runs pass on the synthesized and the final netlist (release
       run s15)
   * - four-state run after reset
     - ``latency`` and ``reset`` pass
     - passes, 2,930 ``clk`` edges and 512 readout words checked

The new RTL changes the sign-off draw, which is taken from each expression's
text. At the top it holds the same survivors as release 1.4 (top 15, 27 and
112 are release 1.4's 14, 29 and 106), and two mutants of the reset term in a
gate's enable are proved equivalent (top 95 and 99). In the partition the two survivors of release 1.4 that are
still drawn remain (partition 6 and 27 are release 1.4's 5 and 25, with the
reasons in `Known weaknesses`_), release 1.4's survivor 30 is no longer drawn,
and four mutants of the new code survive.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - mutant (partition)
     - reason
     - status
   * - ``gsel_code_array``, the channel select of channel 3 stuck at 1 in the
       enable of its row 1 gate in lane 1 (18)
     - A write selects its channel only through the gates, as in release 1.4,
       where the channel's single gate did so. Row 1 of channel 3 then also
       loads the codes of writes to the other channels that touch row 1. No
       partition run decides a window of channel 3 in lane 1 on such a row.
       The top bench catches the same mutant on channel 2 of lane 1 in
       partition 1 (top 28).
     - locked testbench, listed in ``signoff/pending``
   * - ``gsel_calib_regs``, ``access_valid`` stuck at 1 in
       ``access_valid & access_write`` (109)
     - The held write flag, address and data then repeat the last write in
       every cycle until the next request. A repeated write puts the same
       value into the same register, and a read request clears the write
       flag, so no output changes. With the port flops loaded in every cycle,
       as in release 1.4, the same mutant wrote whatever the bench left on
       ``cfg_wdata``.
     - equivalent in function, listed in ``signoff/pending``
   * - ``gsel_code_array``, bit 0 of channel 3's row 0 in lane 0 stuck at 0
       (19)
     - A saturation mark stored for slot 0 of channel 3 in lane 0 is lost. No
       run decides a window on that slot and channel with a code whose low
       bit is set.
     - locked testbench, listed in ``signoff/pending``
   * - ``gsel_code_array``, ``row_write[23]`` stuck at 1 as the load
       condition of bank 7 in channel 3's row 2 in lane 0 (98)
     - Slot 23 of channel 3 is then rewritten whenever a write touches row
       2, that is for samples 16 to 22 of each pass. Slot 23 still holds the
       sample of 49 samples before, which only a window at a ``LAT`` near its
       largest value (30) reads. No run decides such a window on that slot.
     - locked testbench, listed in ``signoff/pending``

These rows stay in ``signoff/pending`` for the next job that may change the
bench. Of the drawn mutants in the gates' own logic, an enable stuck at 0 is
caught at every gate drawn (partition 5, 14 and 93), and so are an inverted
channel write at a calibration gate (partition 91, top 25) and the row term of
a row gate inverted or stuck at 0 (top 92 and 102). A mutant of the reset term
is proved equivalent (partition 29 and 106, top 95 and 99).


Register port after a reset
---------------------------

After either reset the ``clk`` side repeats a request that the master may
already have had acknowledged ("Rognac-GSEL interface, Resets at the ports").
The r5_rst and r5_ctl runs end with a sweep of that case, which the test drives
itself while the run's master stands aside. The run's locked commands are
unchanged; the sweep follows the read loop of each run.

#. The master reads ``ID``, sees ``reg_ack`` with 0x65E2 and keeps ``reg_req``
   at 1.
#. ``rst_n`` (r5_rst) or ``ctl_rst_n`` (r5_ctl) is asserted 3 ns after that
   falling ``ctl_clk`` edge, for 400 to 500 ns, so that the release falls 0 to
   95 ns after a rising edge, in 20 steps of 5 ns (a ``clk`` period is
   7.352 ns).
#. The master drops ``reg_req`` at falling edge d after the release: d = 0 to
   7 after ``rst_n`` and 0 to 10 after ``ctl_rst_n``.
#. At the first later falling edge that shows ``reg_ack`` at 0 it raises a read
   of ``TEST`` or ``STATUS`` (both at d = 0, else alternating with the phase),
   holds it for two edges after the acknowledge and drops it.

At every falling edge the test checks that ``reg_ack`` rises only while the
master holds ``reg_req``, with the data of the open request (``ID`` for the
held one, and for the read ``TEST`` 0 and ``STATUS`` 0 or 1 after ``rst_n``, or
the values read before the sweep after ``ctl_rst_n``), that the read gets
exactly one rise, and that ``reg_ack`` falls while ``reg_req`` is 1 only after
a reset. r5_rst runs 180 such sequences and r5_ctl 240; each run takes about
3.5 s in the sign-off bench.

On the RTL before the mend (commit 6544e91) both runs fail at their first
sequence: after ``rst_n`` the ``TEST`` read is answered by the flag of the
repeated ``ID`` read, and ``reg_ack`` falls while ``reg_req`` is 1; after
``ctl_rst_n`` with the drop at falling edge 3 the ``STATUS`` read does the
same. With the mend both pass, and so do the other ten runs. Two changes made
by hand to the mended RTL were run: without ``flag_was_low`` both runs fail as
before, and without ``reg_req`` in the rise of ``reg_ack`` both fail with
``reg_ack`` rising after ``reg_req`` fell (d = 2 after ``rst_n``, d = 5 after
``ctl_rst_n``). Without the new rule of ``gsel_regfile`` every run passes
(`Known weaknesses`_).

In release run s17 the twelve runs pass in the bench and in gate-level
simulation on the synthesized and the final netlist. The sign-off draw of the
mended top catches 28 of 30 mutants over all modules
and 19 of 20 in control logic, with the survivors of release 1.5 (its top 15,
27 and 112, now drawn as 16, 27 and 113). Two drawn mutants fall in the new logic, ``flag_was_low`` stuck at 0
(top 15) and the rise of ``reg_ack`` stuck at 0 (top 97), and both are caught.
Coverage is 100% of lines and 97.7% of branches.

