# Rognac-GSEL

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter readout ASIC. Each channel delivers three 14-bit ADC codes (high, medium and low gain) at 34 MS/s. For every trigger the block picks, per channel, the lowest gain that none of an eight-sample window's samples saturates, subtracts the pedestal, multiplies by the gain ratio and sends 20-bit samples in high-gain units over a 32-bit valid/ready stream, 256 words per event. It runs at 136 MHz in IHP SG13G2 as a top level (`gsel_top`) with four identical hardened partitions (`gsel_part`), each holding two lanes, four two-port SRAMs and the calibration registers.

![Routed top level: four partitions along the south edge, the notch in the north-east, the derandomizer SRAMs in the top region](runs/gsel_top_routed.png)

Routed top level of release run s17 (grey: partitions and SRAMs; purple: event builder and derandomizer logic; red: readout and trigger; orange: register file; black: the flop of `PARITY_SEEN`). The routed partition of s17 is in `runs/gsel_part_routed.png` (blue and green: the two lanes; orange: calibration registers).

**Status: release 1.6 is built but not closed.** Release 1.6 mends the register port, whose acknowledge could answer a master's next access after a reset (issue 26), and writes the timing views' input constraints with the derates of the paths inside them. Release run s17, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 10c6c03 with an empty build folder, gives SIGNOFF PASS for the partition (28 checks) and the top (29 checks) in the run itself, and every own check passes but one share of the clock budget, which release 1.5 missed too: the SRAM clock pins of three partitions reach R - 0.372 ns against the band's edge at R - 0.36 ns, so `make signoff` ends with an error. The miss stands in `signoff/pending` beside four mutants that the locked partition bench leaves. Release 1.4 (commit fe4f639, run s14) remains the last closed release.

## Targets and results

Every figure comes from release run s17 (`runs/s16_s17_release.rst`), built from commit 10c6c03, unless the row names another run. Its partition is that of release run s15 figure for figure; `runs/s15_release.rst` compares release 1.5 with release 1.4 item by item. Runs before it are in `runs/README.rst`.

| target | specification or job | measured in s17 | source |
|---|---|---|---|
| partition power: clock + registers + logic | at most 15.6 mW (-15% on s14's 18.39) | 12.42 mW (4.99 + 4.55 + 2.88), -32% | sign-off power check |
| partition power, total | at most 29.8 mW | 26.58 mW (SRAMs 14.16 mW, unchanged) | sign-off power check |
| top's own power: clock + registers + logic | at most 6.2 mW (-20% on s14's 7.74) | 5.06 mW (2.81 + 1.75 + 0.50), -35% (s15 5.12) | sign-off power check |
| top power with the partitions | at most 126.5 mW | 112.54 mW (s15 112.60) | sign-off power check |
| setup at slow corner, derated | 7.352 ns (136 MHz), WNS >= 0 | partition +0.126 ns, top +0.292 ns, flat +0.213 ns (s16: flat -0.008 ns, see below) | sign-off; flat timing script |
| hold at slow and fast corners | WNS >= 0 | partition +0.058 ns, top +0.072 ns (fast); flat +0.058 ns (fast), both modes | sign-off; flat timing script |
| trigger to first corrected sample | <= 9 cycles | 7 cycles | partition bench, run `latency` |
| register port after a reset (issue 26) | each read answered once, with its own data; no acknowledge after `reg_req` fell | 180 sequences after `rst_n` and 240 after `ctl_rst_n` pass (both runs fail on the RTL before the mend) | top bench, runs `r5_rst` and `r5_ctl` |
| sustained trigger rate | >= 500 kHz | 500.06 kHz | top bench, run `workload` |
| window decision | one cycle | one cycle | partition bench (`r1`, `slots`, `deep_slots`) |
| partition size | about 17,500 cells | 19,622 logic cells after synthesis (21,006 with buffers and ties) | sign-off size check |
| top size (partitions aside) | about 11,500 cells | 2,626 logic cells after synthesis; 81,114 over all levels | sign-off size and levels checks |
| partition utilization | 52% | 54.1% routed (standard cells and SRAMs over the core, on the outline of RTL freeze) | sign-off placement check |
| partition spacing | <= 60 um | 40 um | floorplan check |
| outline | L, 2:1 bounding box, north-east sixth notched | 4,284.16 x 2,142.08 um bounding box, L of 7.648 mm2; partition 1,031.04 x 1,300.32 um | sign-off goals |
| routing layers | signals on Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing check |
| static IR drop | 1% per level (2% per rail) | partition 0.064%, top 0.56% | sign-off ir check |
| clock skew over both levels | 0.7 ns | 0.489 ns slow, 0.215 ns fast | flat timing script |
| clock budget shares (against R, slow) | partition registers -0.12 to +0.12; SRAM pins -0.30 +- 0.06; clk pins within 0.05; top registers mean +-0.06, each +-0.12 | partition registers -0.092 to +0.118; **SRAM pins -0.372 to -0.288 (missed by 0.012 ns in partitions 0, 2 and 3)**; clk pins within 0.020; top registers -0.082 to +0.115, mean +0.015; derandomizer SRAM pins -0.321 to -0.317 | clock budget script |
| clock slew | 0.4 ns | partition 0.174 ns, top 0.181 ns (slow) | clock slew script, every corner and mode |
| clock trunks on Metal4/Metal5 at double width | every segment, pin access aside | both levels pass | trunk report script |
| data transition | 0.8 ns | every level passes | sign-off electrical check |
| antennas | kit's rule deck, no marker | 0 markers at both levels, the top with the partitions merged; sign-off antenna passes at both levels | sign-off antenna check; kit's deck |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | passes (no line wider than 5 um; nearest parallel pair 2.0 um) | TopMetal2 spacing script |
| DRC and LVS | clean | clean at both levels, the top with the partitions merged | sign-off drc and lvs |
| `ro_ready` into the readout FIFO | the worst top path of s14 (+0.200 ns) | +0.359 ns (s15 +0.273 ns, release 1.3 +0.399 ns) | sign-off setup report |

## What is closed and what is open

Closed:
- Specification, interface (with the outcome of every request that meets another and the bench run that checks it), plan review table with the clock plan reviews of releases 1.1 (S3 to S6) and 1.4 (S15 to S20) and the clock gating and power plan of release 1.5 (S21 to S29), the release runs' findings (S7, S8), the review of release 1.2's scripts (S9 to S11) and of the parity flag (S12 to S14), constraints with the long-life grade item by item, integration notes, the checks and the ECO flow, in `doc/`.
- Reference model (`model/`) and the cases it generates (`tests/cases/`), unchanged since release 1.4.
- RTL of every unit and wrapper at full size, `DEPTH` 56, with the clock gates of release 1.5 and the register port's mend of release 1.6, frozen (see below).
- Issue 26, the register port after a reset: the top bench's `r5_rst` and `r5_ctl` runs hold a read through each reset after its acknowledge, drop `reg_req` at each of the first falling `ctl_clk` edges after the release and read another register at once, with the release moved over a `ctl_clk` period in 5 ns steps (commit 6544e91, failing on the RTL of its day); the mend in `gsel_reg_port` and `gsel_regfile` (commit 9d19518) passes them and every other run. The outcome is stated in "Rognac-GSEL interface, Resets at the ports" and the specification's Register port and crossing. The top was built again and signed off with the same limits (release run s17). The comment of the top's `shift` constraints on the resets agrees with their exception.
- Issue 27, documents: throughput between events (529.2 kHz, P >= 257), the first word's edge (T0 + 145), a request held through `ctl_rst_n`, the `LAT` range check on all 16 bits, stopping `ctl_clk`, a partition trigger soon after its reset, the resets in `shift`, and `test_mode` in each level's flow SDC.
- The partition bench is locked as release 1.4 left it; the top bench has release 1.6's sweep. Bench, coverage (100% of lines at both levels) and mutants pass at both levels.
- Timing views whose inputs' setup and hold constraints carry the derates of the paths inside (`scripts/view_setup.tcl`), in the flow's partition views and in the hand-off views of both levels. Release run s16 showed the need: its flat timing missed by 0.008 ns on a `cfg_` path that the top's sign-off put at +0.393 ns (`runs/s16_s17_release.rst`).
- Power breakdown of releases 1.4 and 1.5 by group, unit, gate and clock tree cell (`scripts/power_breakdown.py`, `runs/excerpts/`).
- Release 1.5's plan (clock gates by unit, power section with each measure's estimate) and its independent review (S21 to S29), in `doc/`.
- Sign-off of both levels in release run s17 from commit 10c6c03, and every own check but the partitions' SRAM clock band: scan shift through all 20 chains, both trunk reports, clock slew, flat timing in both modes at both corners, the kit's antenna deck, TopMetal2 spacing and the floorplan checks.
- Power targets of both levels, measured by sign-off in s17 (table above), with the breakdown of s14 and s15 in `runs/s15_release.rst`.
- Port buffers at their pins at both levels (`flow/scripts/post_place.tcl`): the `ro_ready` path is +0.359 ns (s15 +0.273, release 1.3 +0.399).
- The top's east registers behind 15 delay buffers in series: release 1.4's 45 registers in the spine rows over partitions 2 and 3 were register file and event builder flops, now behind gates on the gate branch. The spine rows hold 2 registers that are not behind a gate in s17, on one east branch behind 20 delay buffers (see below).
- Hand-off views and their checks (`make handoff`, `make handoff-check`), all 20 checks passing on the databases of s17; the insertion delays in `doc/integration.rst` come from them.
- CI (`.ci/run` with an empty HOME) on a clean clone of commit 1f93863: 10 passed, 0 failed.

Open:
- One share of the clock budget misses, as in release 1.5 (`signoff/pending`, row `part_sram_clock_band`): the SRAM clock pins of partitions 0, 2 and 3 reach R - 0.372 ns in s17 against the band's edge at R - 0.36 ns. Each partition's east SRAM branch came 0.06 ns earlier after routing than the final stage's extraction placed it. A fix is a trim of that branch's last delay buffer on the routed partition, followed by the top, its views and every check again; the jobs since release 1.5 left the partition's layout as it was.
- Four mutants of the partition's new code survive the locked partition bench (`signoff/pending`, rows `gsel_part_mutant_*`), for the next functional job's bench.

Known weaknesses, which no check fails:
- Four mutants of the partition's new code survive the locked partition bench; they stand in `signoff/pending` with their reasons (`doc/verification.rst`, Release 1.5). Three need a window that the bench never decides (the top bench catches the first), and one is equivalent in function but the command's proof did not finish.
- Two top registers in the spine rows, which are not behind a gate, sit on an east branch behind 20 delay buffers in series (2.51 ns of clock delay not shared with the partitions in s17; four registers at 2.47 ns in s15), like release 1.4's east branch of 45 registers behind 15.
- The partition's clock tree grew deeper: the gated registers sit below a feed tree, their gate and the gate's own tree, and the other branches are delayed to match, so the partition's insertion delay rose from 1.281 ns (s14) to 1.695 ns. A shallower partition tree, which the job asked to try, was not reached. The top's branches make up the difference with delay buffers in series (in s17 9 to 10 on the west branch, 9 on the centre's, 11 on the derandomizer SRAMs' and 3 to 5 on the gates'), while release 1.4's east branch of 45 registers behind 15 buffers now serves only 2 free registers, since the others are behind gates.
- The window decision is the partition's worst setup path at +0.370 ns, against 0.585 ns in s14: the code array's row registers, each row behind its own gate, were placed in other clusters, and the read from the array to the window logic runs through two more repeaters.
- The ECO flow's router moved the wires of 27 nets that release 1.3's ECO did not touch, the `clk` trunk among them (release run s10). `eco_top.tcl` holds the trunk's wires around its routing passes as the base flow does, which has not run in an ECO yet and does nothing for the other nets. It stays open until an ECO run shows it fixed ("Rognac-GSEL functional ECO flow"). This job ran no ECO.
- The partition's trunk rule is met by a Metal3 keep-out at its branch input columns found in trials, and its trunk is still routed with the other nets. The detailed router's result near the trunks changes with small changes elsewhere.
- The top's global routing stage crashed in its pin access (signal 11) on the access points that the trunk's own routing session stored, once the antenna diodes were placed (trial g2). The stage now clears them before its pin access, which passes. This is also the likely cause of the crash of release 1.4's trial c7, which was not run again.
- Not simulated: a write held through `ctl_rst_n` and repeated after its release (the sweep of release 1.6 holds only reads of `ID` through it), and metastable samples of the register port's synchronizers; the specification argues the acknowledge's outcome for both values of a metastable sample. `r5_ctl` accepts the old or the new value for any write that `ctl_rst_n` cuts.
- `gsel_regfile`'s rule that raises the acknowledge flag only while the request is seen is not shown by the bench: with it taken out every run passes, since at the rated periods the one-cycle flag that it removes ended at least 19 ns before the next request's edge (`doc/verification.rst`, Known weaknesses).
- The views' input constraints are timed from the slew of the SDC's driving cell (`sg13g2_buf_4`, no wire). The top's slower slews still read better through the view than flat: the `cfg_addr[5]` path into partition 3 is +0.406 ns in the top's sign-off and +0.26 ns flat (s17). The flat timing is the check that holds the boundary.
- The partition's `shift` constraints still say that the tester drives every port, the reset included, a quarter period from the shift edge, which the exception below contradicts as the top's did; the comment changes no timing and is left for the partition's next build, since a change of the file builds the partition again.
- The top is far below its planned cell count and the partition above its own; nothing was added to reach a size.

## Release 1.6

Release 1.6 is built from commit 10c6c03 by release run s17 (`runs/s16_s17_release.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder, on eight threads, in 77 minutes. It gives SIGNOFF PASS at both levels, and every own check passes but the partitions' SRAM clock band, so the release is not closed. Release run s16 (commit eb1adee) before it signed off both levels but failed the flat timing by 0.008 ns, which the views' derated constraints of commit 10c6c03 mend. The partition is that of release 1.5 figure for figure. Later commits change only documents and records.

## Release 1.5

Release 1.5 is built from commit 53cd4a0 by release run s15 (`runs/s15_release.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder, on eight threads. It gives SIGNOFF PASS at both levels and meets every power target, and every own check passes but the partitions' SRAM clock band (R - 0.366 ns against R - 0.36 ns), so the release is not closed. Three release attempts before it were stopped by hand, each on a fault that a trial had shown (the record names them). Later commits change only documents and records.

## Release 1.4

Release 1.4 is commit fe4f639, built and signed off by release run s14 (`runs/s11_release.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder, on eight threads, in 68 minutes, with SIGNOFF PASS at both levels and every own check passing. `make handoff` and `make handoff-check` pass all 20 checks on its databases. Later commits change only documents and records. Release runs s11 (commit a1a4d90) and s12 (commit c304dae) failed the top's trunk report, and s13 (commit 84715de) failed the top's sign-off on minimum area at the trunk's via stacks; the record gives each cause and fix.

## Release 1.3

Release 1.3 is commit 4a83bcb, built and signed off by release run s10 (`runs/s9_s10_release.rst`). It is an ECO on release 1.2's routed top, with the change as patches in `eco/` and a script on the released database. To rebuild it, check out commit 4a83bcb and run `make signoff`, which builds release 1.2 and then the ECO and signs off both, and `make handoff HANDOFF_TOP=gsel_top_eco` for its views. Release run s9 signed off an earlier form of the ECO (commit 35ebd78), which removed the 27 gates that the change left without a load.

## Release 1.2

Release 1.2 is commit a3a529a, built by release run s8. A checkout of commit a3a529a rebuilds it with `make signoff`, as s9 and s10 showed figure for figure at commits 35ebd78 and 4a83bcb. Release 1.1 (commit 21d029f, run s7) also signed off at both levels with every own check passing (`runs/s7_release.rst`, `runs/s8_release.rst`). Release 1.0 (commit 14033ec, run s6) and the runs before it are recorded in `runs/s2_s3_release.rst`.

## RTL freeze

The RTL is frozen as of commit 9d19518. The freeze of commit 710c541 was lifted for commit 9d19518 alone, the register port's mend of issue 26, whose failing tests came first (commit 6544e91). The freeze of commit 9dbeb6c was lifted for release 1.5's clock gates alone, in commits 4cc9ca4 and 710c541, each gate with its reason from the power breakdown of release run s14 or from a trial's clock budget ("Rognac-GSEL specification, Clock gates"). The freeze of commit 7698f3d had been lifted for commit 9dbeb6c alone, to merge release 1.3's change (`STATUS.PARITY_SEEN`, `ID` 0x65E2) into `rtl/`. The measured partition outline is 1,031.04 x 1,300.32 um (1.341 mm2), and the die is an L in a 4,284.16 x 2,142.08 um bounding box (9.177 mm2) with its north-east sixth (2,142.08 x 714.03 um) notched, which leaves 7.648 mm2. Both areas are goals of the locked limits (`die_area_um2`). A later RTL change needs a reason from a report, a review or a failing test.

## Building, testing and hand-off

The test command is:

    make ci

It runs `scripts/ci.sh`: the sign-off checks lock, design, bench, coverage and mutants of both levels, the four-state Icarus runs after reset, the partition through global placement with the flow's checks and the floorplan check, the scan shift simulation of the placed partition, and `signoff run --early` on the placed partition and the synthesized top (about 15 minutes).

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of the partition and the top, and the project's own checks (`scripts/own_checks.sh`, described in `doc/checks.rst`): scan shift through every chain, the trunk reports, clock slew, flat timing, the clock budget, the kit's antenna deck, TopMetal2 spacing and the floorplan checks. It takes about 80 minutes on eight threads (77 in release run s17). Add `SIGNOFF_ARGS=--record` to keep the figures in `runs/signoff.csv`. Each level's flow saves a database at every stage and reruns a stage only when the content of its inputs changed. Other targets: `make part-place`, `make part-route`, `make part-views`, `make top-place`, `make top-route`, `make cases` (regenerates `tests/cases/` from the model).

`make handoff` builds the hand-off views of both levels from the final databases into `build/handoff/`: GDS (the top's with the partitions merged), LEF, Liberty at the slow, typical and fast corners, netlists with and without physical-only cells, SPEF of each corner, SDC of each mode, and each database's trunk segment report. `make handoff-check` reads each view back as a user would. `doc/integration.rst` lists the views and what the chip needs to place the block.

The functional ECO flow that made release 1.3 (`scripts/eco_cone.py`, `flow/scripts/eco_dump.tcl`, `flow/scripts/eco_top.tcl`, `flow/gsel_top_eco/`) stays in the repository for the next ECO, outside `make signoff` and CI, and `doc/eco.rst` says how to use it. It last ran at commit 4a83bcb (release 1.3), as committed there; the later change to `eco_top.tcl` has not run (see Known weaknesses). Release 1.6 built the top again instead of an ECO.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, KLayout, Verilator, Icarus Verilog, Python 3.11, the z3 solver (the ECO flow's cone copy proves each reused net with it) and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file and may be a link to a cache folder.
