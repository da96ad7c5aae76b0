# Rognac-GSEL

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter readout ASIC. Each channel delivers three 14-bit ADC codes (high, medium and low gain) at 34 MS/s. For every trigger the block picks, per channel, the lowest gain that none of an eight-sample window's samples saturates, subtracts the pedestal, multiplies by the gain ratio and sends 20-bit samples in high-gain units over a 32-bit valid/ready stream, 256 words per event. It runs at 136 MHz in IHP SG13G2 as a top level (`gsel_top`) with four identical hardened partitions (`gsel_part`), each holding two lanes, four two-port SRAMs and the calibration registers.

![Routed top level: four partitions along the south edge, the notch in the north-east, the derandomizer SRAMs in the top region](runs/gsel_top_routed.png)

Routed top level of release run s14 (grey: partitions and SRAMs; purple: event builder and derandomizer logic; red: readout and trigger; orange: register file; black: the flop of `PARITY_SEEN`). The routed partition of s14 is in `runs/gsel_part_routed.png` (blue and green: the two lanes; orange: calibration registers).

**Status: release 1.4 is closed.** Release 1.4 carries release 1.3's function (`STATUS.PARITY_SEEN`, `ID` 0x65E2) in its RTL and is built from it, with the clock tree brought within every share of the specification's clock budget. Release run s14, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit fe4f639 with an empty build folder, gives SIGNOFF PASS for the partition (29 checks) and the top (30 checks) in the run itself, and every one of the project's own checks passes: scan shift through all 20 chains, both trunk reports, clock slew, flat timing in both modes at both corners, the clock budget, the kit's antenna deck, TopMetal2 spacing and the floorplan checks. `signoff/pending` is empty. Weaknesses that no check fails are listed below.

## Targets and results

Every figure comes from release run s14 (record "Release 1.4" in `runs/s11_release.rst`, which compares it with release 1.3 item by item), built from commit fe4f639. Later commits change only documents and records. Runs before it are in `runs/README.rst`.

| target | specification | measured in s14 | source |
|---|---|---|---|
| setup at slow corner, derated | 7.352 ns (136 MHz), WNS >= 0 | partition +0.452 ns; top +0.200 ns; flat +0.207 ns | sign-off; flat timing script |
| hold at slow and fast corners | WNS >= 0 | partition +0.046 ns, top +0.070 ns (fast); flat +0.046 ns in both modes (fast) | sign-off; flat timing script |
| trigger to first corrected sample | <= 9 cycles | 7 cycles | partition bench, run `latency` |
| sustained trigger rate | >= 500 kHz | 500.06 kHz | top bench, run `workload` |
| window decision | one cycle | one cycle | partition bench (`r1`, `slots`, `deep_slots`) |
| partition size | about 17,500 cells | 19,395 logic cells after synthesis (20,867 with buffers and ties) | sign-off size check |
| top size (partitions aside) | about 11,500 cells | 2,611 logic cells after synthesis; 80,191 over all levels | sign-off size and levels checks |
| partition utilization | 52% | 53.1% routed (standard cells and SRAMs over the core) | sign-off placement check |
| partition spacing | <= 60 um | 40 um | floorplan check |
| outline | L, 2:1 bounding box, north-east sixth notched | 4,284.16 x 2,142.08 um bounding box, L of 7.648 mm2; partition 1,031.04 x 1,300.32 um | sign-off goals |
| routing layers | signals on Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing check |
| static IR drop | 1% per level (2% per rail) | partition 0.053%, top 0.69% | sign-off ir check |
| clock skew over both levels | 0.7 ns | 0.442 ns slow, 0.190 ns fast | flat timing script |
| clock budget shares (against R, slow) | partition registers -0.12 to +0.12; SRAM pins -0.30 +- 0.06; clk pins within 0.05; top registers mean +-0.06, each +-0.12 | partition registers -0.067 to +0.107; SRAM pins -0.335 to -0.275 (partitions), -0.270 to -0.262 (derandomizer); clk pins within 0.008; top registers -0.041 to +0.089, mean +0.004 ns | clock budget script |
| clock slew | 0.4 ns | partition 0.159 ns, top 0.276 ns (slow) | clock slew script, every corner and mode |
| clock trunks on Metal4/Metal5 at double width | every segment, pin access aside | both levels pass (the top's trunk routed alone and held, see the specification's main clock trunk) | trunk report script |
| data transition | 0.8 ns | every level passes | sign-off electrical check |
| antennas | kit's rule deck, no marker | 0 markers at both levels, the top with the partitions merged; sign-off antenna passes at both levels | sign-off antenna check; kit's deck |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | passes (no line wider than 5 um; nearest parallel pair 2.0 um) | TopMetal2 spacing script |
| DRC and LVS | clean | clean at both levels (0 DRC violations at the top with the partitions merged) | sign-off drc and lvs |
| power (typical corner, `workload`) | reported | partition 32.54 mW, top 139.08 mW with the partitions (clock 3.42, registers 3.71, logic 0.61, macros 131.34 mW) | sign-off power check |
| last ECO of the base flow | touches only what violates | 0 nets routed again at either level | flow log |

## What is closed and what is open

Closed:
- Specification, interface (with the outcome of every request that meets another and the bench run that checks it, the parity flag included), plan review table with the clock plan reviews of releases 1.1 (S3 to S6) and 1.4 (S15 to S20), the release runs' findings (S7, S8), the review of release 1.2's scripts (S9 to S11) and of the parity flag (S12 to S14), constraints with the long-life grade item by item, integration notes, the checks and the ECO flow, in `doc/`.
- Reference model (`model/`) and the cases it generates (`tests/cases/`).
- RTL of every unit and wrapper at full size, `DEPTH` 56, with release 1.3's parity flag merged, frozen (see below).
- Partition and top testbenches: bench, coverage (100% of lines at both levels) and mutants pass at both levels. The top's `reset_ctl` run now also checks a clearing write of `STATUS` cut by `ctl_rst_n` (in every `clk` cycle of its handshake) and parity words transferred while `ctl_rst_n` is asserted, within the limit of 12 runs. Every surviving mutant has a tested reason in `doc/verification.rst`, and the four register-file draws of release 1.3 catch 16 of their 17 mutants of the new logic again, the last proved equivalent.
- Release 1.4: sign-off of both levels and every own check in release run s14 from commit fe4f639 (see the status above).
- Clock budget: every share of the specification's clock budget is met on the final databases, and `scripts/clock_budget.py` fails `make signoff` where one is missed (it fails on release 1.3's databases). The top's west and centre registers and the derandomizer SRAMs share the H with the partitions' pins, which took their delay buffers in series from 9 to 4 or 5 and their unshared clock delay from about 2.1 ns to about 1.5 ns.
- Flat timing in both modes at both corners, on netlists that match the extracted databases, with every loaded driver annotated; an unclocked register or SRAM clock pin fails it.
- Both levels' trunks on Metal4 and Metal5 at double width (the top's routed alone before every other net and held through every later routing pass), clock slew at every pin, antennas with the kit's deck, TopMetal2 spacing, IR drop, DRC and LVS with the partitions merged.
- Hand-off views and their checks (`make handoff`, `make handoff-check`), all 20 checks passing on the databases of s14.

Open: no issue is open.

Nothing is in `signoff/pending`. Known weaknesses, which no check fails:
- The ECO flow's router moved the wires of 27 nets that release 1.3's ECO did not touch, the `clk` trunk among them, although `flow/scripts/eco_top.tcl` sets the trunk nets do-not-touch (release run s10). `eco_top.tcl` now holds the trunk's wires around its routing passes as the base flow does, which has not run in an ECO yet and does nothing for the other nets. It stays open until an ECO run shows it fixed ("Rognac-GSEL functional ECO flow").
- The top's east registers (45 in the spine rows over partitions 2 and 3) still take their clock from the spine ahead of the H, behind 15 delay buffers in series, because fed from the H's east quarter the spine's last segment broke the trunk rule in trials c1 and c2, and with the trunk held the router's pin access crashed in trial c7 (where the tree stage needed 10). The partition's own insertion delay (1.281 ns from its `clk` pin to its registers at the slow corner) sets the delay that the top's registers must make up. A shallower partition tree would shorten both, and was not tried.
- The partition's trunk rule is met by a Metal3 keep-out at its branch input columns found in trials, and its trunk is still routed with the other nets. The detailed router's result near the trunks changes with small changes elsewhere, as the trials, the stopped release attempts and release runs s11 and s12 showed (`runs/s11_release.rst`).
- The top's trunk is held as special wires while other nets are routed. With one other placement of the trunk buffers (trial c7, the east groups fed from the H's east quarter), the router's pin access crashed (signal 11) whenever all 13 trunk nets were held, and passed with any one of them left unheld; the cause was not found. Release run s14 does not meet it, but another floorplan may.
- The top's reset distribution from `rst_n` routes round the trunk that is now routed first: flat timing's shift-mode worst path, `rst_n` into partition 3's calibration registers under its 20 ns `set_max_delay`, has +0.520 ns against +0.611 ns in release 1.3 and +0.865 ns in s12, because three of the top's reset buffers drive longer wires.
- The top's worst setup path, `ro_ready` into the readout FIFO, lost 0.199 ns against release 1.3 (+0.200 ns against +0.399 ns): the port's input buffer is now a size 2 at 88.7 fF of port wire (release 1.3: size 8 at 20.8 fF), which adds about 0.16 ns.
- Not simulated: a request held through `ctl_rst_n` and repeated after its release (the bench's master drops `reg_req` during the reset), and metastable samples of the register port's synchronizers. `r5_ctl` accepts the old or the new value for any write that `ctl_rst_n` cuts.
- The top is far below its planned cell count and the partition above its own; nothing was added to reach a size.

## Release 1.4

Release 1.4 is commit fe4f639, built and signed off by release run s14 (`runs/s11_release.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder, on eight threads, in 68 minutes, with SIGNOFF PASS at both levels and every own check passing. `make handoff` and `make handoff-check` pass all 20 checks on its databases. Later commits change only documents and records. Release runs s11 (commit a1a4d90) and s12 (commit c304dae) failed the top's trunk report, and s13 (commit 84715de) failed the top's sign-off on minimum area at the trunk's via stacks; the record gives each cause and fix.

## Release 1.3

Release 1.3 is commit 4a83bcb, built and signed off by release run s10 (`runs/s9_s10_release.rst`). It is an ECO on release 1.2's routed top, with the change as patches in `eco/` and a script on the released database. To rebuild it, check out commit 4a83bcb and run `make signoff`, which builds release 1.2 and then the ECO and signs off both, and `make handoff HANDOFF_TOP=gsel_top_eco` for its views. Release run s9 signed off an earlier form of the ECO (commit 35ebd78), which removed the 27 gates that the change left without a load.

## Release 1.2

Release 1.2 is commit a3a529a, built by release run s8. A checkout of commit a3a529a rebuilds it with `make signoff`, as s9 and s10 showed figure for figure at commits 35ebd78 and 4a83bcb. Release 1.1 (commit 21d029f, run s7) also signed off at both levels with every own check passing (`runs/s7_release.rst`, `runs/s8_release.rst`). Release 1.0 (commit 14033ec, run s6) and the runs before it are recorded in `runs/s2_s3_release.rst`.

## RTL freeze

The RTL is frozen as of commit 9dbeb6c. The freeze of commit 7698f3d was lifted for that commit alone, to merge release 1.3's change (`STATUS.PARITY_SEEN`, `ID` 0x65E2) into `rtl/`, which is the same set of files that release 1.3's ECO was proved against (`make eco-src` at commit 4a83bcb gives an identical `rtl/`). The measured partition outline is 1,031.04 x 1,300.32 um (1.341 mm2), and the die is an L in a 4,284.16 x 2,142.08 um bounding box (9.177 mm2) with its north-east sixth (2,142.08 x 714.03 um) notched, which leaves 7.648 mm2. Both areas are goals of the locked limits (`die_area_um2`). A later RTL change needs a reason from a report, a review or a failing test.

## Building, testing and hand-off

The test command is:

    make ci

It runs `scripts/ci.sh`: the sign-off checks lock, design, bench, coverage and mutants of both levels, the four-state Icarus runs after reset, the partition through global placement with the flow's checks and the floorplan check, the scan shift simulation of the placed partition, and `signoff run --early` on the placed partition and the synthesized top (about 15 minutes).

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of the partition and the top, and the project's own checks (`scripts/own_checks.sh`, described in `doc/checks.rst`): scan shift through every chain, the trunk reports, clock slew, flat timing, the clock budget, the kit's antenna deck, TopMetal2 spacing and the floorplan checks. It takes about an hour on eight threads. Add `SIGNOFF_ARGS=--record` to keep the figures in `runs/signoff.csv`. Each level's flow saves a database at every stage and reruns a stage only when the content of its inputs changed. Other targets: `make part-place`, `make part-route`, `make part-views`, `make top-place`, `make top-route`, `make cases` (regenerates `tests/cases/` from the model).

`make handoff` builds the hand-off views of both levels from the final databases into `build/handoff/`: GDS (the top's with the partitions merged), LEF, Liberty at the slow, typical and fast corners, netlists with and without physical-only cells, SPEF of each corner, SDC of each mode, and each database's trunk segment report. `make handoff-check` reads each view back as a user would. `doc/integration.rst` lists the views and what the chip needs to place the block.

The functional ECO flow that made release 1.3 (`scripts/eco_cone.py`, `flow/scripts/eco_dump.tcl`, `flow/scripts/eco_top.tcl`) stays in the repository for the next ECO, and `doc/eco.rst` says how to use it.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, KLayout, Verilator, Icarus Verilog, Python 3.11, the z3 solver (the ECO flow's cone copy proves each reused net with it) and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file and may be a link to a cache folder.
