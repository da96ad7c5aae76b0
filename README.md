# Rognac-GSEL

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter readout ASIC. Each channel delivers three 14-bit ADC codes (high, medium and low gain) at 34 MS/s. For every trigger the block picks, per channel, the lowest gain that none of an eight-sample window's samples saturates, subtracts the pedestal, multiplies by the gain ratio and sends 20-bit samples in high-gain units over a 32-bit valid/ready stream, 256 words per event. It runs at 136 MHz in IHP SG13G2 as a top level (`gsel_top`) with four identical hardened partitions (`gsel_part`), each holding two lanes, four two-port SRAMs and the calibration registers.

![Routed top level: four partitions along the south edge, the notch in the north-east, the derandomizer SRAMs in the top region](runs/gsel_top_routed.png)

Routed top level of release run s8 (grey: partitions and SRAMs; purple: event builder and derandomizer logic; red: readout and trigger; orange: register file). The routed partition is in `runs/gsel_part_routed.png` (blue and green: the two lanes; orange: calibration registers).

**Status: release 1.2 signs off at both levels, and every own check passes.** Release run s8, built by `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit a3a529a with an empty build folder, gives SIGNOFF PASS for the partition (29 checks) and the top (30 checks) in the run itself, and every one of the project's own checks passes: flat timing in both modes at both corners, the trunk reports of both levels, clock slew, scan shift through all 20 chains, the kit's antenna deck, TopMetal2 spacing and the floorplan checks. `signoff/pending` is empty. Weaknesses that no check fails are listed below.

## Targets and results

Every figure comes from release run s8 (record "Release 1.2" in `runs/s8_release.rst`), built from commit a3a529a; later commits change only documents and records. The integration notes' insertion delays and the specification's cell counts come from the same run. Runs before the release are in `runs/README.rst`.

| target | specification | measured in s8 | source |
|---|---|---|---|
| setup at slow corner, derated | 7.352 ns (136 MHz), WNS >= 0 | partition +0.441 ns, top +0.410 ns; flat +0.441 ns | sign-off; flat timing script |
| hold at slow and fast corners | WNS >= 0 | partition +0.048 ns, top +0.083 ns (fast); flat +0.046 ns (func), +0.010 ns (shift) | sign-off; flat timing script |
| trigger to first corrected sample | <= 9 cycles | 7 cycles | partition bench, run `latency` |
| sustained trigger rate | >= 500 kHz | 500.06 kHz | top bench, run `workload` |
| window decision | one cycle | one cycle | partition bench (`r1`, `slots`, `deep_slots`) |
| partition size | about 17,500 cells | 19,395 logic cells after synthesis (20,867 with buffers and ties) | sign-off size check |
| top size (partitions aside) | about 11,500 cells | 2,602 logic cells after synthesis; 80,182 over all levels | sign-off size and levels checks |
| partition utilization | 52% | 53.1% routed (standard cells and SRAMs over the core) | sign-off placement check |
| partition spacing | <= 60 um | 40 um | floorplan check |
| outline | L, 2:1 bounding box, north-east sixth notched | 4,284.16 x 2,142.08 um bounding box, L of 7.648 mm2; partition 1,031.04 x 1,300.32 um | sign-off goals |
| routing layers | signals on Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing check |
| static IR drop | 1% per level (2% per rail) | partition 0.047%, top 0.69% | sign-off ir check |
| clock skew over both levels | 0.7 ns | 0.466 ns slow, 0.232 ns fast | flat timing script |
| clock slew | 0.4 ns | partition 0.162 ns, top 0.249 ns (slow) | clock slew script, every corner and mode |
| clock trunks on Metal4/Metal5 at double width | every segment, pin access aside | both levels pass | trunk report script |
| data transition | 0.8 ns | both levels pass | sign-off electrical check |
| antennas | kit's rule deck, no marker | 0 markers at both levels, the top with the partitions merged; sign-off antenna passes at both | sign-off antenna check; kit's deck |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | passes (no line wider than 5 um; nearest parallel pair 2.0 um) | TopMetal2 spacing script |
| DRC and LVS | clean | clean at both levels (0 DRC violations at the top with the partitions merged) | sign-off drc and lvs |
| last ECO | touches only what violates | 0 nets routed again at either level (s5 to s8) | flow log |

## What is closed and what is open

Closed:
- Specification, interface (with the outcome of every request that meets another, each with its bench run), plan review table with the clock budget's review (S3 to S6) and the release runs' findings (S7, S8), constraints with the long-life grade item by item, integration notes and the checks, in `doc/`.
- Reference model (`model/`) and the cases it generates (`tests/cases/`).
- RTL of every unit and wrapper at full size, `DEPTH` 56, frozen (see below).
- Partition and top testbenches: bench, coverage (100% of lines at both levels) and mutants pass at both levels; every surviving mutant has a tested reason in `doc/verification.rst`.
- Sign-off of both levels in release run s8 (see the status above), as in s7.
- Clock skew over both levels: 0.466 ns at the slow corner against 0.7 ns, from 1.589 ns in p22, with the clock budget of the specification built into both levels. Since s8 the partition's views, to which the top balances its registers, are timed on the corner's scaled extraction, like sign-off.
- Flat timing: passes in both modes at both corners in s7 and s8. The readout budgets pass (+0.44 ns); the scan input path that failed in s6 passes since the partition's scan ports take the mean register arrival as their reference (S7).
- The top's trunk: every segment on Metal4 and Metal5 in s7 and s8, with one centre buffer for the H and the eastward buffers mirrored (S8). The partition's trunk passes too.
- Antennas: the kit's own deck finds no marker on either level's GDS, the top's with the partitions merged, and sign-off's antenna check passes at both levels.
- The last ECO: it routes no net again when nothing needs repair (0 at both levels in s5 to s8, against 892 and 520 in p20 and p22). Design rules are repaired at global route and in the final stage.
- Hand-off views and their checks (`make handoff`, `make handoff-check`, all 20 checks passed on the databases of s8).

Open: nothing is in `signoff/pending`. Known weaknesses, which no check fails:
- Two shares of the clock budget are exceeded while the 0.7 ns limit holds with 0.23 ns to spare: the partitions' registers spread 0.31 ns against their 0.24 ns share, and the top's registers lie from 0.209 ns before the partitions' mean to 0.137 ns after it against "each within 0.12 ns" (their mean, +0.022 ns, meets its share). The derandomizer SRAM clock pins lead by 0.272 ns, within 0.30 +- 0.06 ns since s8.
- Flat hold in shift at the fast corner keeps only 0.010 ns, on `rst_n` into partition 0's reset synchronizer. The partition's shift mode sets no removal check on `rst_n` (the tester changes it with the clock stopped), so the top's sign-off does not see this path; only flat timing times it.
- The top's east registers take 16 delay buffers in a chain. The tree stage balances them to an estimate of the partitions' register arrival from placement, 0.126 ns later than the final stage's from the extraction, and the final stage only adds delay, so they stay up to 0.14 ns late.
- The top is far below its planned cell count and the partition above its own; nothing was added to reach a size.

## Release 1.2

Release 1.2 is commit a3a529a, built by release run s8: `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder, on eight threads, in 56 minutes, with SIGNOFF PASS at both levels and every own check passing in that run. The hand-off views come from `make handoff` on the release databases. Release 1.1 (commit 21d029f, run s7) also signed off at both levels with every own check passing, and differs only in the partition views from which the top balances its clock (`runs/s7_release.rst`, `runs/s8_release.rst`). Release 1.0 (commit 14033ec, run s6) and the runs before it are recorded in `runs/s2_s3_release.rst`.

## RTL freeze

The RTL is frozen as of commit 7698f3d, its last change. The measured partition outline is 1,031.04 x 1,300.32 um (1.341 mm2), and the die is an L in a 4,284.16 x 2,142.08 um bounding box (9.177 mm2) with its north-east sixth (2,142.08 x 714.03 um) notched, which leaves 7.648 mm2. Both areas are goals of the locked limits (`die_area_um2`). A later RTL change needs a reason from a report, a review or a failing test.

## Building, testing and hand-off

The test command is:

    make ci

It runs `scripts/ci.sh`: the sign-off checks lock, design, bench, coverage and mutants of both levels, the four-state Icarus runs after reset, the partition through global placement with the flow's checks and the floorplan check, the scan shift simulation of the placed partition, and `signoff run --early` on the placed partition and the synthesized top (about 10 minutes).

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of each and the project's own checks (`scripts/own_checks.sh`, described in `doc/checks.rst`), about an hour on eight threads. Add `SIGNOFF_ARGS=--record` to keep the figures in `runs/signoff.csv`. Each level's flow saves a database at every stage and reruns a stage only when the content of its inputs changed. Other targets: `make part-place`, `make part-route`, `make part-views`, `make top-place`, `make top-route`, `make cases` (regenerates `tests/cases/` from the model).

`make handoff` builds the hand-off views of both levels from the final databases into `build/handoff/`: GDS (the top's with the partitions merged), LEF, Liberty at the slow, typical and fast corners, netlists with and without physical-only cells, SPEF of each corner, SDC of each mode, and each database's trunk segment report. `make handoff-check` reads each view back as a user would. `doc/integration.rst` lists the views and what the chip needs to place the block.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, KLayout, Verilator, Icarus Verilog, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file and may be a link to a cache folder.
