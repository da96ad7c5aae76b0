# Rognac-GSEL

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter readout ASIC. Each channel delivers three 14-bit ADC codes (high, medium and low gain) at 34 MS/s. For every trigger the block picks, per channel, the lowest gain that none of an eight-sample window's samples saturates, subtracts the pedestal, multiplies by the gain ratio and sends 20-bit samples in high-gain units over a 32-bit valid/ready stream, 256 words per event. It runs at 136 MHz in IHP SG13G2 as a top level (`gsel_top`) with four identical hardened partitions (`gsel_part`), each holding two lanes, four two-port SRAMs and the calibration registers.

![Routed top level: four partitions along the south edge, the notch in the north-east, the derandomizer SRAMs in the top region](runs/gsel_top_routed.png)

Routed top level of release run s8, which s9 and s10 rebuilt unchanged as the base of release 1.3 (grey: partitions and SRAMs; purple: event builder and derandomizer logic; red: readout and trigger; orange: register file). The routed partition is in `runs/gsel_part_routed.png` (blue and green: the two lanes; orange: calibration registers), and the ECO's cells in the register file's corner in `runs/gsel_top_eco_detail.png` (black).

**Status: release 1.3 signs off, and so does its base, release 1.2.** Release 1.3 adds the parity flag `STATUS.PARITY_SEEN` and reads `ID` 0x65E2. It is an ECO on the routed top of release 1.2: the frozen RTL, testbench and scripts still rebuild release 1.2, and the change is a pair of patches in `eco/` and a script on the released database. Release run s10, built by `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 4a83bcb with an empty build folder, gives SIGNOFF PASS for the partition (29 checks), the top of release 1.2 (30 checks) and the ECO's top (31 checks, the frozen comparison with the released top among them) in the run itself, and every one of the project's own checks passes on both top databases: flat timing in both modes at both corners, the trunk reports, clock slew, scan shift through all 20 chains, the kit's antenna deck, TopMetal2 spacing and the floorplan checks. `signoff/pending` is empty. Weaknesses that no check fails are listed below.

## Targets and results

Every figure comes from release run s10 (record "Release 1.3" in `runs/s9_s10_release.rst`), built from commit 4a83bcb. Later commits change only documents and records. Where the ECO's top differs from release 1.2's, both are given, base first. The integration notes' insertion delays and the specification's cell counts come from release 1.2's databases, which s9 and s10 rebuilt as s8 had built them. Runs before the release are in `runs/README.rst`.

| target | specification | measured in s10 | source |
|---|---|---|---|
| setup at slow corner, derated | 7.352 ns (136 MHz), WNS >= 0 | partition +0.441 ns; top +0.410 ns, ECO +0.399 ns; flat +0.438 ns, ECO +0.427 ns | sign-off; flat timing script |
| hold at slow and fast corners | WNS >= 0 | partition +0.048 ns, top and ECO +0.083 ns (fast); flat +0.048 ns in both modes (fast) | sign-off; flat timing script |
| trigger to first corrected sample | <= 9 cycles | 7 cycles | partition bench, run `latency` |
| sustained trigger rate | >= 500 kHz | 500.06 kHz, base and ECO | top bench, run `workload` |
| window decision | one cycle | one cycle | partition bench (`r1`, `slots`, `deep_slots`) |
| partition size | about 17,500 cells | 19,395 logic cells after synthesis (20,867 with buffers and ties) | sign-off size check |
| top size (partitions aside) | about 11,500 cells | 2,602 logic cells after synthesis, ECO 2,611; 80,182 over all levels, ECO 80,191 | sign-off size and levels checks |
| partition utilization | 52% | 53.1% routed (standard cells and SRAMs over the core) | sign-off placement check |
| partition spacing | <= 60 um | 40 um | floorplan check |
| outline | L, 2:1 bounding box, north-east sixth notched | 4,284.16 x 2,142.08 um bounding box, L of 7.648 mm2; partition 1,031.04 x 1,300.32 um | sign-off goals |
| routing layers | signals on Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing check |
| static IR drop | 1% per level (2% per rail) | partition 0.047%, top and ECO 0.69% | sign-off ir check |
| clock skew over both levels | 0.7 ns | 0.466 ns slow, 0.232 ns fast (ECO 0.233 ns) | flat timing script |
| clock slew | 0.4 ns | partition 0.162 ns, top and ECO 0.249 ns (slow) | clock slew script, every corner and mode |
| clock trunks on Metal4/Metal5 at double width | every segment, pin access aside | both levels and the ECO pass | trunk report script |
| data transition | 0.8 ns | every level passes | sign-off electrical check |
| antennas | kit's rule deck, no marker | 0 markers at both levels and the ECO, the top with the partitions merged; sign-off antenna passes at all three | sign-off antenna check; kit's deck |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | passes on the base and the ECO (no line wider than 5 um; nearest parallel pair 2.0 um) | TopMetal2 spacing script |
| DRC and LVS | clean | clean at both levels and the ECO (0 DRC violations at the top with the partitions merged) | sign-off drc and lvs |
| ECO: cells added, moved | added at most 39 (29 gates and a flop from the patch, 4 buffers, 5 diodes), moved 0 | 31 added (one a buffer), 0 removed, 0 resized, 0 moved | sign-off frozen check and goals |
| ECO: nets routed again | at most 120 | 86 | sign-off frozen check and goals |
| ECO: release 1.2 kept | ports, pins and their order, outline, placement (no start cell moved or removed), clock tree | unchanged but for the new flop, a new clock sink and the only exception in `signoff/gsel_top_eco.toml` | sign-off frozen check |
| last ECO of the base flow | touches only what violates | 0 nets routed again at either level (s5 to s10) | flow log |

## What is closed and what is open

Closed:
- Specification, interface (with the outcome of every request that meets another and the bench run that checks it, the parity flag of release 1.3 included, except the two cases listed below as not simulated), plan review table with the clock budget's review (S3 to S6), the release runs' findings (S7, S8), the review of release 1.2's scripts (S9 to S11) and of the parity flag (S12 to S14), constraints with the long-life grade item by item, integration notes and the checks, in `doc/`.
- Reference model (`model/`) and the cases it generates (`tests/cases/`).
- RTL of every unit and wrapper at full size, `DEPTH` 56, frozen (see below). Release 1.3's change is `eco/rtl.patch`.
- Partition and top testbenches: bench, coverage (100% of lines at both levels) and mutants pass at both levels and on the patched top. Every surviving mutant has a tested reason in `doc/verification.rst`. The patched testbench (`eco/tb.patch`) adds parity stimulus to four of the top's twelve runs, and every `STATUS` read checks the flag. Four extra draws hold 17 mutants of the new logic: 16 are caught and one is proved equivalent.
- Sign-off of the partition, of release 1.2's top and of release 1.3's ECO in release run s10 (see the status above), as in s9 with the ECO of commit 35ebd78. Release 1.2 also signed off alone in s8.
- The ECO of release 1.3: 31 cells added on the released top, no cell removed, moved or resized, 86 nets routed again, the partitions untouched. `equiv` proves all 705 registers of the ECO's netlist against the patched RTL's synthesis, and the frozen check finds no change but the new flop, its only listed exception.
- Flat timing: passes in both modes at both corners on the base and the ECO, now on netlists that match the extracted databases, with every loaded driver annotated and no SPEF warning (S9). An unclocked register or SRAM clock pin fails it (S10).
- Resets in `shift`: both levels exempt their resets (`rst_n`, and `ctl_rst_n` at the top) from hold, and flat timing does the same, with the scan bench's reset protocol check as their basis (S11, "Timing constraints, Asynchronous paths").
- Clock skew over both levels: 0.466 ns at the slow corner against 0.7 ns, from 1.589 ns in p22.
- The top's trunk: every segment on Metal4 and Metal5 on the base and the ECO, with one centre buffer for the H and the eastward buffers mirrored (S8). The partition's trunk passes too.
- Antennas: the kit's own deck finds no marker on any GDS, the tops' with the partitions merged, and sign-off's antenna check passes at every level.
- The last ECO of the base flow routes no net again when nothing needs repair (0 at both levels in s5 to s10).
- Hand-off views and their checks from the base (`make handoff`, `make handoff-check`) and from the ECO (`HANDOFF_TOP=gsel_top_eco`), with all 20 checks passing for each on the databases of s9 and s10.

Open: nothing is in `signoff/pending`. Known weaknesses, which no check fails:
- Two shares of the clock budget are exceeded while the 0.7 ns limit holds with 0.23 ns to spare (measured in s8, whose databases s9 and s10 repeated): the partitions' registers spread 0.31 ns against their 0.24 ns share, and the top's registers lie from 0.209 ns before the partitions' mean to 0.137 ns after it against "each within 0.12 ns" (their mean, +0.022 ns, meets its share).
- The top's east registers take 16 delay buffers in a chain. The tree stage balances them to an estimate of the partitions' register arrival from placement, 0.126 ns later than the final stage's from the extraction, and the final stage only adds delay, so they stay up to 0.14 ns late.
- The ECO's router moved the wires of 27 nets that the ECO did not touch, the `clk` trunk among them, and these were routed again from new guides. The trunk report and the frozen clock tree check pass on the result, but no check compares those wires with the base's. The ECO's worst setup path, the base's `ro_ready` path into the readout FIFO, lost 0.011 ns.
- The 27 gates and placement buffers of the old read data cones stay in the ECO's layout without a load, so that no cell of release 1.2 is removed. Their inputs still load live nets and switch with them.
- In flat timing at `shift`, `rst_n` into the partitions' reset pins keeps +0.611 ns against its 20 ns bound at the slow corner, the least of any shift path.
- Not simulated: a clearing write of `STATUS` cut by `ctl_rst_n`, and a parity word transferred while `ctl_rst_n` is asserted (the interface gives their outcome).
- The top is far below its planned cell count and the partition above its own; nothing was added to reach a size.

## Release 1.3

Release 1.3 is commit 4a83bcb, built and signed off by release run s10 (`runs/s9_s10_release.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder, on eight threads, in 70 minutes. Release run s9 signed off the ECO of commit 35ebd78, which removed the 27 gates that the change leaves without a load. Release 1.3 keeps them, so that no cell of release 1.2 is removed. It is an ECO on release 1.2's routed top: `make eco-src` applies `eco/rtl.patch` and `eco/tb.patch` to a copy in `build/eco/src`, `make eco-synth` synthesizes the patched RTL, `make eco-route` copies the changed cones into the top's final database by register name, leaving the gates that lose their load in place, (`scripts/eco_cone.py`, `flow/scripts/eco_top.tcl`) and writes its GDS with the same partition GDS and views, and `make eco-signoff` signs it off with `signoff/gsel_top_eco.toml`: the same locked limits, a `[frozen]` table whose start is the top's final database as `make` rebuilds it, and goals of its own on the cells added and moved and the nets routed again.

## Release 1.2

Release 1.2 is commit a3a529a, built by release run s8, and is the base that `make signoff` builds before the ECO: the frozen RTL, testbench and scripts rebuild it unchanged, as s9 and s10 showed figure for figure. Release 1.1 (commit 21d029f, run s7) also signed off at both levels with every own check passing (`runs/s7_release.rst`, `runs/s8_release.rst`). Release 1.0 (commit 14033ec, run s6) and the runs before it are recorded in `runs/s2_s3_release.rst`.

## RTL freeze

The RTL is frozen as of commit 7698f3d, its last change. The measured partition outline is 1,031.04 x 1,300.32 um (1.341 mm2), and the die is an L in a 4,284.16 x 2,142.08 um bounding box (9.177 mm2) with its north-east sixth (2,142.08 x 714.03 um) notched, which leaves 7.648 mm2. Both areas are goals of the locked limits (`die_area_um2`). A later RTL change needs a reason from a report, a review or a failing test.

## Building, testing and hand-off

The test command is:

    make ci

It runs `scripts/ci.sh`: the sign-off checks lock, design, bench, coverage and mutants of both levels and of the ECO's patched top, the four-state Icarus runs after reset, the partition through global placement with the flow's checks and the floorplan check, the scan shift simulation of the placed partition, and `signoff run --early` on the placed partition, the synthesized top and the ECO's synthesized top (about 15 minutes).

`make signoff` rebuilds both levels of release 1.2 to GDS, builds the ECO of release 1.3 on the top's final database, runs the whole sign-off of the partition, the top and the ECO, and the project's own checks on the base and on the ECO's top (`scripts/own_checks.sh`, `scripts/own_checks.sh --top-results build/flow/gsel_top_eco/results`, described in `doc/checks.rst`), about an hour to an hour and a half on eight threads. Add `SIGNOFF_ARGS=--record` to keep the figures in `runs/signoff.csv`. Each level's flow saves a database at every stage and reruns a stage only when the content of its inputs changed. Other targets: `make part-place`, `make part-route`, `make part-views`, `make top-place`, `make top-route`, `make eco-src`, `make eco-synth`, `make eco-route`, `make eco-signoff`, `make eco-own-checks`, `make cases` (regenerates `tests/cases/` from the model).

`make handoff` builds the hand-off views of both levels from the final databases into `build/handoff/`: GDS (the top's with the partitions merged), LEF, Liberty at the slow, typical and fast corners, netlists with and without physical-only cells, SPEF of each corner, SDC of each mode, and each database's trunk segment report. `make handoff HANDOFF_TOP=gsel_top_eco` builds them with release 1.3's top into `build/handoff_eco/`. `make handoff-check` (with the same variable for the ECO) reads each view back as a user would. `doc/integration.rst` lists the views and what the chip needs to place the block.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, KLayout, Verilator, Icarus Verilog, Python 3.11, the z3 solver (the ECO's cone copy proves each reused net with it), GNU patch and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file and may be a link to a cache folder.
