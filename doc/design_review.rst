=========================
Rognac-GSEL design review
=========================

The plan was reviewed against "Rognac-GSEL requirements" before design work,
by working concrete cases through it and recomputing its budgets. Each entry
below is a fault shown with its failing case. R1 to R10 are the cases of
"Rognac-GSEL plan review". S1 and S2 were found in the corrected plan, and S1
changes the register port fix of R5. S3 to S6 were found when the clock budget
of the specification was reviewed in the same way, before the first run that
used it. That review read only the specification, the plan and the constraints. S7 and
S8 were found in the reports of release run s6, and S9 to S11 in a review of release
1.2's scripts on the databases of release run s8. S12 to S14 were found when the parity flag of release 1.3
was reviewed against the requirements, the interface text, the RTL patch and the ECO's
sign-off configuration, in the same way and before the ECO's first layout. S15 to S20
were found when the clock plan of release 1.4 was reviewed in the same way, from the
requirements and the specification alone, before the first full run that used it. S21
to S29 were found when the clock gating and power plan of release 1.5 was reviewed in
the same way, from the requirements and the specification alone, while the first
trial layout was built. The plan in "Rognac-GSEL specification" includes the fixes.

A test marked passes has passed in the run that it names, or, where it names
none, in the sign-off runs from commit d7672ca on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Look-ahead held as one code and a counter per channel. Raw codes 2, 1,
       0 on samples 20 to 22 need sample 22 marked 2 and sample 23 marked 1,
       which one code cannot hold, so a window starting at 22 or 23 takes the
       wrong gain.
     - serious
     - History of two raw codes per channel. Slot n stores the maximum of raw
       codes n-2 to n, and raw code n raises slots n-1 and n-2. Marks come from
       raw codes only.
     - partition bench r1, windows 1 to 3 samples after peaks of 2,1,0 and
       3,2,1,0 and 3,1,0 (passes). Partition bench random, pile-up against the
       model (passes).
   * - R2
     - An unsigned 6.10 ratio of 48 with code 15,000 and pedestal 400 gives
       700,800, clipped to 524,287 with no flag.
     - serious
     - Ratio unsigned 5.11, below 32. The largest result rounds to 524,248,
       inside the signed 20-bit range for any setting.
     - partition bench r2, codes and pedestals at the ratio extremes with the
       exact rounded product expected (passes).
   * - R3
     - Two-entry readout buffer with reads decided on registered state. A read
       issued at t arrives at t+2, so 2 words leave in 3 cycles, an event
       takes 384 cycles and about 70% of 500 kHz triggers are accepted.
     - serious
     - Four-entry output FIFO. A read is issued only while an entry is free,
       counting reads in flight.
     - top bench workload, ``event_rate_khz`` at least 500 (passes, 500.06). Top bench
       ready_gaps, every word once and in order (passes).
   * - R4
     - A trigger in the first cycle after the ``rst_n`` release reads SRAM
       words that were never written. RTL reads X, and netlist runs from
       random or all-ones memory give different events.
     - serious
     - Requests are refused and counted until 4 x ``DEPTH`` + 16 cycles after
       the release (``ARMED``).
     - top bench early_trig, a request in each cycle from 0 to 4 x ``DEPTH``
       after the release (passes).
   * - R5
     - ``ctl_rst_n`` falls just after the first ``clk`` synchronizer stage has
       taken ``reg_req``, and the ``clk`` side writes cleared address and data
       (0x0000 to address 0). In the mirror case a read is acknowledged while
       ``clk`` logic is in reset.
     - serious
     - Holding flops for address and data with no reset, loaded only while no
       handshake is open. The reset gating of the synchronized request and
       acknowledge is as fixed in S1.
     - top bench r5_rst and r5_ctl, each reset at its minimum length in every
       ``clk`` cycle of a write and of a read (passes).
   * - R6
     - Lanes are idle from cycle 126 after a trigger, but the event builder
       writes the last outputs in cycles 131 to 134. A trigger accepted at 126
       delivers outputs at 133, overwrites staging registers and asks bank A
       for two writes in one cycle.
     - serious
     - A request is accepted only 128 or more cycles after the previous
       accepted one.
     - top bench back_to_back, a second request 125 to 131 cycles after an
       accepted one with all 256 words of both events checked (passes).
   * - R7
     - First outline of 950 x 1,230 um. The SRAMs take 28% of the core and
       2,080 scan flops alone take 0.13 mm2, so the partition lands near 60%
       against 52%.
     - minor
     - Outline sized from the flop count and cell areas, 1,020 x 1,290 um,
       and corrected at first synthesis.
     - floorplan check, utilization of the placed partition (passes, 50% placed
       with the outline sized for 52% after growth). Utilization on the
       routed database: 53.1% in release run s7 (sign-off placement check,
       passes).
   * - R8
     - Four 950 um partitions with 40 um gaps and 20 um margins give 3,960 um,
       not the 4,040 um stated, and an 80 um spine reached into the notch
       keep-out.
     - minor
     - W is derived from the partition row, and the spine ends at the keep-out
       line under the notch.
     - floorplan check, partition spacing and keep-out on the placed top
       (passes).
   * - R9
     - The port list put ``clk`` and ``rst_n`` on the partition's south edge,
       while the trunk enters at the north edge.
     - minor
     - Both are on the north edge, ``clk`` in the middle on Metal4.
     - floorplan check, pin sides (passes). Trunk report, layer and width of
       every trunk segment, on both levels' final databases (passes in release
       run s7; record "Release 1.1").
   * - R10
     - A registered ``test_mode`` sits in a chain and switches the reset bypass
       during shift. A registered ``scan_en`` misses the capture edge.
     - minor
     - Clock, reset and test ports are not registered. ``scan_en`` and
       ``test_mode`` are held by case analysis.
     - scan shift simulation through all 20 chains, with one capture pattern
       per partition (passes on the placed databases and on the final ones of
       release run s7).
   * - S1
     - Gating a synchronized request with an asynchronously asserted copy of
       the other side's reset lets the ``clk`` flops sample the falling
       request differently, which hangs the handshake or starts a stray
       ``cfg_`` access. It also lets ``rst_n`` drop ``reg_ack`` at any time
       relative to ``ctl_clk``.
     - serious
     - Each side's view of the other side's reset passes through a two-flop
       synchronizer, for assertion and release, before it gates anything.
       Loads of the held data are blocked during reset. The minimum reset
       length of 400 ns covers the synchronizer delay.
     - top bench r5_rst, r5_ctl, reset_clk, reset_ctl and reset_both, at
       400 ns from a random start state (passes). These runs cannot show two
       flops sampling one edge differently, so the structure is also left to
       the sign-off crossing check on the final netlist (passes at both levels
       in release run s7).
   * - S2
     - The ADC inputs have no partition hold budget for the top clock trunk.
       The clock reaches the partition's ``clk`` pin about 1 ns after the die
       pin while the data arrive at once, so a partition closed against its
       own ``clk`` pin misses hold by the trunk delay in flat timing. The top
       has no rows south of the partitions to repair it.
     - serious
     - The partition takes the top's ADC budget, 0 to 2.6 ns, from the mean
       clock arrival at its own registers. The top balances its registers to
       the partitions', so this is the top's reference less the trunk delay at
       every corner. The ADC flip-flops stay on the lane trees, and any hold
       delay is placed inside the partition. The budgets are part of its
       sign-off. A first fix counted -1.1 to 2.6 ns from the partition's
       ``clk`` pin on the assumption that the die budget counts from the die's
       ``clk`` port. It counts from the mean register arrival, so that fix put
       the ADC flip-flops on an early tap and left the top 1.65 ns short of
       setup on every ADC input (run p11).
     - partition SDC and sign-off port budgets (early sign-off run in CI).
       Hold and setup on the ADC paths pass in the partition's sign-off (run
       p20, SIGNOFF PASS) and in the top's (run p22, SIGNOFF PASS, setup +0.109 ns at the
       slow corner over all paths, against -1.621 ns on the ADC inputs in run
       p11). In flat timing of both levels the ADC paths have +1.97 ns of
       setup at the slow corner and +0.25 ns of hold at the fast corner
       (passes). Flat timing then failed elsewhere, on clock skew and the
       readout budgets, and passes in release run s7 in both modes at both
       corners (record "Release 1.1").
   * - S3
     - The top balanced its registers to the clock pin arrival plus the middle
       of the partition view's shortest and longest clock tree path. The
       shortest is an SRAM clock pin, which the budget puts 0.30 ns ahead of
       the registers, so the target lies 0.09 to 0.17 ns under the partitions'
       mean register arrival R and outside the top's share of +-0.06 ns.
     - serious
     - The routed partition's mean register latency at the slow corner is
       written beside its timing views, and the top balances its registers to
       the pin arrival plus that latency. The derandomizer SRAMs take their own
       branch, since one tree cannot give them the SRAM offset.
     - flat timing by sink group in runs p24, p26 and the release runs (records
       "Clock budget, trunks and ECO" and "Release 1.0"). In s2 the top's
       registers averaged 2.526 ns against R of 2.55 ns (passes).
   * - S4
     - Delay added separately on each of the top's branches leaves 1.6 to
       1.9 ns of clock path that the SRAM branch and the staging registers do
       not share. The derate then takes about 0.28 ns from the write port's
       planned hold gain of 0.30 ns, and the top's register-to-register paths
       between branches need about 0.59 ns of minimum data delay.
     - minor
     - The top's registers and SRAMs hang on one root buffer at W/3. The delay
       that every branch needs is added ahead of the split, and only the
       remainder on each branch.
     - top hold in sign-off of the release runs: +0.080 ns in s2 (passes).
   * - S5
     - The partition repairs ADC hold against its own mean register arrival,
       which may lie up to 0.04 ns from R. The top's budget counts from its own
       mean, within 0.06 ns of R, and the derate on the 1.2 ns trunk, which the
       partition never sees, adds about 0.10 ns. ADC data may then reach the
       capture flops up to 0.19 ns earlier than the partition allowed for, and
       the top has no rows south of the partitions to repair it.
     - serious
     - No change to the budgets. The ADC hold is measured in flat timing at
       both corners, where it must keep more than 0.19 ns.
     - flat timing of the release runs at the fast corner. In s2 the worst
       hold over both levels was +0.045 ns in func and +0.015 ns in shift, on
       other paths; the ADC paths keep more (passes).
   * - S6
     - At run p15 the calibration registers spread over 0.26 ns, wider than the
       register share of 0.24 ns.
     - minor
     - None needed at the balanced tree, where the calibration registers span
       0.064 ns at CTS (run p23). The spread is measured again on the
       extracted layout.
     - flat timing of s2 by sink group: calibration registers 0.091 ns
       (passes). The lane registers spread 0.31 ns there, past their share,
       and the limit held with 0.116 ns to spare (record "Release 1.0").
   * - S7
     - The partition timed its scan ports from the edge at its own ``clk`` pin,
       as if the top's registers drove them. The top joins each of them
       straight to a die port whose budget counts from the mean register
       arrival, so the partition's hold repair put 2.1 ns (slow corner) of
       delay cells behind each scan input, and the path from the west edge to
       partition 3 failed func setup by 0.062 ns in flat timing (release run
       s6).
     - minor
     - The scan ports count from the partition's mean register arrival in both
       modes, like the ADC inputs, with 0 to 4.4 ns in ``func``: the top's
       2.0 ns and 2.4 ns for the run across the die.
     - flat timing of release run s7: func setup +0.356 ns at the slow corner,
       hold passes in both modes (passes; record "Release 1.1").
   * - S8
     - The trunk's buffers (``sg13g2_buf_16``) have their input pin at the east
       end. On a trunk that runs east, the wires into and out of a buffer cross
       over the cell, and the spine met the H at two input pins in one row. The
       router resolved this below Metal4 at one junction or another (release
       runs s3, s5 and s6; trial t1).
     - minor
     - One centre buffer drives both halves of the H, and every buffer on an
       eastward run is fixed mirrored, with its input at its west end.
     - trunk report on the top's final database in trial t2 and on both
       levels' in release run s7 (passes; record "Release 1.1").
   * - S9
     - Flat timing read the flow's ``6_final.v``, which leaves out the antenna
       diodes, against a SPEF extracted with them. Every run printed 23,048
       reader warnings for nets and instances it could not find, and 1,286
       unannotated and 261 partly annotated drivers, and passed. The slow
       corner's worst hold was on an SRAM input read in part (+0.114 ns).
     - serious
     - Flat timing writes each level's netlist from its final database with
       every cell that has a signal connection. It fails on any line that the
       netlist and SPEF readers print, on a loaded driver without parasitics
       and on a partly annotated driver.
     - flat timing on the databases of s8 and in release runs s9 and s10: no reader
       warning, no partly annotated driver, hold +0.175 ns at the slow corner
       (passes). It fails on a SPEF with one loaded net removed
       ("Rognac-GSEL layout checks, Flat timing").
   * - S10
     - Flat timing passed over a register clock pin without a clock. With
       one register's clock cut, it passed with 12,655 sinks for 12,656.
     - minor
     - Every register and SRAM clock pin without a clock fails the run by
       name. The script's list of test-only exceptions is empty.
     - flat timing fails on the cut clock of
       ``u_derandomizer/read_data_a[0]`` ("Rognac-GSEL layout checks, Flat
       timing").
   * - S11
     - The levels disagreed on ``rst_n`` in ``shift``. The partition's
       constraints set no hold check on it, and the top's timed it as an
       input, so flat timing kept 0.010 ns of hold at the fast corner on
       ``rst_n`` into partition 0's reset synchronizer, a path that neither
       level's sign-off and no user of the views could see.
     - minor
     - Both levels bound their resets in ``shift`` (``rst_n``, and
       ``ctl_rst_n`` at the top) like asynchronous inputs with no hold
       check, because the tester changes them only with the clocks stopped. The reset protocol check of the
       scan shift testbench asserts that ("Timing constraints, Asynchronous
       paths").
     - flat timing on s8 with the new constraints and in release runs s9 and s10:
       worst shift hold +0.048 ns at the fast corner, on another path
       (passes). Scan shift with the reset protocol check in release runs s9 and s10
       (passes).
   * - S12
     - The parity flag's table said that a clearing write while parity words
       stream clears the flag at D. With ``TEST.PARITY_INJECT`` at 1 and
       ``ro_ready`` at 1 a word transfers at D, and the flag stays 1, as the
       set-wins row says.
     - minor
     - The row says the flag is cleared at D unless a parity word transfers
       at D.
     - top ``workload`` and ``reg_traffic`` of the release 1.3 testbench, in
       the ECO's sign-off of release runs s9 and s10 (passes).
   * - S13
     - A clearing write cut by a reset "may or may not clear the flag", while
       the reset table says that a cut write leaves the written data, which a
       reader can take as bit 4 at 1. After ``rst_n`` the flag is 0 in every
       case.
     - minor
     - The interface states both outcomes: 0 after ``rst_n``, unchanged or
       cleared at one D after ``ctl_rst_n`` alone, with a parity word at D
       winning.
     - the ``rst_n`` case by top ``reset_clk`` of the release 1.3 testbench;
       the ``ctl_rst_n`` case is not run ("Rognac-GSEL verification, Release
       1.3 ECO").
   * - S14
     - The requests-that-meet table named the release 1.2 testbench for the
       parity flag's runs, which cannot check the flag.
     - minor
     - The row names the release 1.3 testbench.
     - none needed
   * - S15
     - The SRAM clock pins' band of -0.30 +- 0.06 ns could not be met with
       whole delay buffers. A buffer adds 0.11 to 0.14 ns at the slow
       corner, not 0.10, so a branch lands up to 0.07 ns off its target, and
       with the pins' own spread of 0.05 ns (s8) they reach -0.40 or
       -0.20 ns.
     - major
     - The last delay buffer of every trimmed branch takes the drive strength
       of ``sg13g2_buf_1`` to ``sg13g2_buf_16`` that brings the branch's mean
       nearest its target.
     - clock budget script in release runs s11 to s14 (passes)
   * - S16
     - No step moved a late group earlier. With branch means up to 0.07 ns
       after their target and groups up to 0.10 ns after their branch's mean,
       the top's latest register lands at R + 0.16 ns against 0.12 ns (s8
       already had R + 0.155 ns), and a sink group delayed by a
       ``sg13g2_buf_8`` of its own overshoots by up to 0.15 ns.
     - major
     - A branch is moved no later than lets its latest group stay 0.11 ns
       after the goal. A group that trails its branch's mean by more than
       0.06 ns gets a ``sg13g2_buf_16`` leaf buffer where that brings it
       nearer, and every buffer that delays a group takes the drive strength
       that brings it nearest the mean.
     - clock budget script in release runs s11 to s14 (passes)
   * - S17
     - The steps moved their own targets. Delaying early groups after the
       branches were set raised a top branch's mean by 0.02 to 0.04 ns, and
       the derandomizer SRAMs, set from the top's own mean, would follow it
       out of their band (s8: -0.254 ns, 0.014 ns from its edge).
     - minor
     - The groups are trimmed first, then the branches, then the SRAM
       branches. At the top every target counts from R, the derandomizer's
       at R - 0.30 ns. A second extraction after routing is not taken. The
       clock budget script measures the final layout and fails
       ``make signoff`` on a miss.
     - clock budget script in release runs s11 to s14 (passes)
   * - S18
     - The budget's arithmetic did not add up. Its table of shares summed to
       0.58 ns with the margin included while the text spent 0.58 ns and kept
       0.12 ns more, it left out the 0.12 ns between the SRAM band and the
       register band, and it counted the pins' match twice.
     - minor
     - The specification derives the span from the targets (0.53 ns) and
       gives the steps' residuals against the 0.17 ns left.
     - none needed
   * - S19
     - "Each group's branch buffer among its registers" and "under the east
       quarter's wire" conflict for groups beyond the wire's ends (the clk
       pins of partitions 2 and 3). A branch buffer among those registers
       makes the quarter net a stub of up to 515 um, which would add up to
       0.03 ns to the pins of partitions 2 and 3 and spend most of the pins'
       0.05 ns.
     - major
     - The only tap is the root of the west and centre branches and the
       derandomizer SRAMs, in the H's row within the west quarter wire's
       span. Its output net carries the distance to the branch buffers. The
       east groups stay on the spine's last segment, because with them on
       the east quarter that segment took a Metal3 jog in trials c1 and c2.
       The west quarter's extra load costs about 0.008 ns on the pins of
       partitions 0 and 1. The tap gets no Metal2 and Metal3 keep-out, and
       the trunk report covers the quarter nets.
     - clock budget script (partitions' clk pins within 0.007 ns in s11
       and s12, 0.008 ns in s14) in release runs s11 to s14 (passes). The
       top's trunk report failed in s11 and s12 on the east branch's stub,
       which is not the tap, and passes in s13 and s14 with the trunk routed
       alone ("Release 1.4").
   * - S20
     - The rule for trimming the top's shared chain was not given. With the
       west branch 0.07 ns late, the centre 0.03 ns early and the
       derandomizer on target, removing a shared buffer moves two of the
       three the wrong way by 0.12 ns.
     - minor
     - The shared chain is trimmed only by whole buffers by which every
       branch below the split is late or early, the derandomizer measured
       against its own target. Every other difference is trimmed on the
       branches.
     - clock budget script in release runs s11 to s14 (passes)
   * - S21
     - The calibration port gate takes its enable from the ``cfg_valid`` port.
       With the gate's clock 0.26 to 0.39 ns ahead of the port flops' and
       the OR with the reset in the path, the enable was estimated to need
       0.35 to 0.50 ns more than the port flop's setup, which the review
       took to be all that the partition's budget holds.
     - serious
     - None needed. The partition's ``cfg_`` inputs arrive 4.4 ns after
       the clk pin's edge, and the gate's enable has +0.908 ns of setup
       slack at the slow corner in release run s15.
     - setup in the partition's sign-off in the trials and release
       run s15 (passes)
   * - S22
     - A pedestal or ratio write to the channel under readout: with the
       operand gate on ``window_ready``, samples 3 to 7 of the channel use
       the old value, and without the gate the new one, so a gate held open
       would change an output.
     - serious
     - None needed. The operand registers loaded only on ``window_ready``
       in release 1.4 too, so the outputs do not change. The specification
       now states that a calibration write to a channel under readout
       takes effect from the channel's next window.
     - partition ``regs`` and ``random`` runs (pass), mutants of the gate's
       enable
   * - S23
     - The saving put on the calibration port flops and the read-back
       multiplexer (1.4 mW) assumed a select that moves in every cycle.
       At the top ``cfg_addr`` changes only with an access.
     - minor
     - The estimate is 0.3 to 1.4 mW, the upper figure on the partition's
       power run, which drives ``cfg_addr`` while ``cfg_valid`` is low.
     - partition power in release run s15
   * - S24
     - Other estimates were off: the code array adds 28 gates a lane, not
       24, the other 26 new gates were not subtracted, and the leaf buffer
       saving was counted on release 1.4's free leaves.
     - minor
     - The table is corrected (3.8 to 4.9 mW a partition), and the size 4
       leaves were not kept, since they broke the clock pin slew limit at
       the top in trial g2.
     - partition power in release run s15
   * - S25
     - The block's total adds partitions measured on their own run, a
       readout about 71% of the time, to a top measured on its workload,
       47% of the time.
     - minor
     - The specification says so. Sign-off counts each partition at its own
       run's power.
     - none needed
   * - S26
     - The SRAM capture flops were said to change in almost every cycle.
       They change only with a read, in every fourth cycle of a readout.
     - minor
     - The reason is corrected. They stay on the lane's clock because they
       end the longest path and keep the SRAM's planned clock lead.
     - none needed
   * - S27
     - The top's gate branch was said to hang on the H's west quarter,
       where it would need a delay chain of its own and load the quarter.
     - minor
     - The branch was first hung below the top's root buffer, where it
       shares the root's chain. Its registers then came 0.06 ns late with no
       delay left to remove (trial g7), so it taps the west quarter beside
       the root after all, with its own chain, and the quarter's extra load
       of about 0.008 ns on the pins of partitions 0 and 1 is counted
       against their 0.05 ns share.
     - clock budget script in release run s15
   * - S28
     - The east branch's delay chain of 15 buffers was given no power
       figure, and a gated top register in the spine rows over partitions
       2 and 3 had no stated clock.
     - minor
     - Every top register of release 1.4 in those rows is now behind a gate
       on the gate branch, whose trees reach along the spine. The east branch
       serves only the free registers that the placer puts there (4 in
       release run s15, behind 20 buffers). The clock budget script counts
       the chains.
     - clock budget script in release run s15
   * - S29
     - The partition's gate table added to 88 gates and 2,611 registers,
       not 90 and 2,622, and a channel's calibration registers hold 132
       bits, not 130.
     - minor
     - The table is corrected.
     - none needed

