=========================
Rognac-GSEL verification
=========================

Both levels are verified against a reference model written from "Rognac-GSEL
specification" and "Rognac-GSEL interface". The model (``model/``) turns ADC
streams, triggers and register accesses into the exact partition outputs and
readout words. Its generators write the stimuli and the expected values into
``tests/cases/``, which the testbenches read. Where the interface leaves a
choice open (a calibration write during a readout, the exact edge at which a
slot is freed), the model accepts each allowed value, or refuses stimulus that
would depend on the choice.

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
     - ``LAT`` at 11 and ``DEPTH`` - 26, out-of-range writes ignored
   * - parity
     - ``PARITY_INJECT`` on and off
   * - readout
     - triggers during a readout are ignored
   * - regs
     - reads of every register kind through the cfg bus
   * - reset
     - ``rst_n`` at its minimum length in mid-event, an access in the first cycle
       after it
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
       prints ``FIGURE event_rate_khz``, gives the activity for power
   * - ready_gaps
     - random ``ro_ready`` gaps, every word once and in order (R3)
   * - early_trig
     - a request in each cycle from 0 to 4 x ``DEPTH`` after the release (R4)
   * - back_to_back
     - second requests 125 to 131 cycles after an accepted one (R6)
   * - ready_low
     - ``ro_ready`` low for long, derandomizer full, drops counted up to the
       counter's saturation
   * - reg_traffic, calibration
     - register reads and writes during events, ``LAT`` in and out of range,
       and a sweep at the largest ``LAT`` that puts a window edge on every
       code-array slot of every lane
   * - reset_clk, reset_ctl, reset_both
     - each reset alone in mid-traffic and both together at the minimum length,
       from random traffic, with an access in the first cycle after each reset
   * - r5_rst, r5_ctl
     - each reset at its minimum length starting in every ``clk`` cycle of a
       register write and of a read (R5, S1)

``tb/part_xcheck.sh`` and ``tb/top_xcheck.sh`` run the benches in Icarus with
four-state logic and fail when a control output (``lane*_valid``, ``cfg_rdata``,
``ro_valid``, ``reg_ack``) is unknown after reset. The top check was seen to
fail with ``+skip_reset``, which leaves both resets unapplied.

Results
=======

These are the sign-off function checks on commit d7672ca (``DEPTH`` 56).

.. list-table::
   :header-rows: 1

   * - check
     - ``gsel_part``
     - ``gsel_top``
   * - bench
     - 12 runs pass
     - 12 runs pass
   * - coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.6%
   * - mutants, all modules / control logic
     - 27 of 30 / 20 of 20
     - 27 of 30 / 18 of 20
   * - gate-level simulation
     - passes on the synthesized and the final netlist of run p10
     - not run

The one branch left uncovered is the ``test_mode`` arm of ``gsel_reset_sync``,
which only a scan-mode run reaches.

Known weaknesses
================

These mutants survive. None of them can be reached from the ports with legal
stimulus by the current benches, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - reason
   * - ``gsel_adc_in``: ``frame`` stuck at 0 in ``frame | last_channel``
     - differs only in the first frame after a reset, whose samples are
       overwritten before ``ARMED``, or with an out-of-rhythm ``adc_frame``,
       which the interface does not allow
   * - ``gsel_window``: ``start2[5]`` stuck at 0
     - used only when a new frame starts in the cycle before and in the trigger
       cycle, which happens only right after a reset release or with an
       out-of-rhythm ``adc_frame``
   * - ``gsel_code_array``: the reset term of the clock-gate enable stuck
     - the extra gated edge comes in the first cycle after release, while the
       entries already hold their reset value
   * - ``gsel_clock_gate``: clock inverted at one code-array gate (top draw)
     - in zero-delay simulation a write on the falling edge gives the same
       values; gate-level timing is judged by sign-off, not by the bench
   * - ``gsel_reset_sync``: second stage never reset (top draw)
     - the first stage is reset, so the release is one edge early at most, inside
       the arming margin
   * - ``gsel_regfile``: ``start`` stuck at 1 (top draw)
     - reloads the held request while the handshake is open, and the held data
       are stable then
   * - ``gsel_correct``: ``sample_valid`` inverted (top draw)
     - the top uses the lane valid only as the load enable of a staging
       register, and the lane sample holds for four cycles, so the register is
       loaded again with the same value before it is written; the partition
       bench sees the mutant at the partition's port

The scan shift simulation (``scripts/scan_shift.sh``) shifts a pattern through
every chain at its exact length and checks one capture cycle. It passes on the
placed partition and on the placed top with the partition netlist in each of
the four partition instances (all 20 chains). It has not been run on the final
databases of runs p10 and p11. Gate-level simulation of the top's final netlist
and flat timing on the final databases are still to be run.
