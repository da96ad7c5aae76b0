# Rognac-GSEL

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter readout ASIC. Each channel delivers three 14-bit ADC codes (high, medium and low gain) at 34 MS/s. For every trigger the block picks, per channel, the lowest gain that none of an eight-sample window's samples saturates, subtracts the pedestal, multiplies by the gain ratio and sends 20-bit samples in high-gain units over a 32-bit valid/ready stream, 256 words per event. It runs at 136 MHz in IHP SG13G2 as a top level (`gsel_top`) with four identical hardened partitions (`gsel_part`), each holding two lanes, four two-port SRAMs and the calibration registers.

![Routed top level: four partitions along the south edge, the notch in the north-east, the derandomizer SRAMs in the top region](runs/gsel_top_routed.png)

Routed top level of release run s6 (grey: partitions and SRAMs; purple: event builder and derandomizer logic; red: readout and trigger; orange: register file). The routed partition is in `runs/gsel_part_routed.png` (blue and green: the two lanes; orange: calibration registers).

**Status: both levels give SIGNOFF PASS on release 1.0; two of the project's own checks are open at the top.** Release run s6, built by `make signoff` from a clean checkout of commit 14033ec with an empty build folder, gives SIGNOFF PASS for the partition (29 checks). The top's sign-off in that run failed only because `signoff/pending` still listed the design-rule miss that s6 had fixed; with the row removed, the top's sign-off on s6's databases gives SIGNOFF PASS (30 checks). Open, in `signoff/pending`: the top's trunk report (one 17 um Metal3 segment where the spine joins the H's centre buffers) and flat timing at the slow corner in func mode (-0.062 ns on one scan input path across the die).

## Targets and results

Every figure comes from release run s6 (record "Release 1.0" in `runs/s2_s3_release.rst`), built from commit 14033ec; later commits change only documents, records and the pending list. The integration notes' insertion delays and the specification's cell counts come from release run s5, built from commit 26c082a with the same RTL. Runs before the release are in `runs/README.rst`.

| target | specification | measured in s6 | source |
|---|---|---|---|
| setup at slow corner, derated | 7.352 ns (136 MHz), WNS >= 0 | partition +0.414 ns, top +0.204 ns; flat -0.062 ns (one scan input path, open) | sign-off; flat timing script |
| hold at slow and fast corners | WNS >= 0 | partition +0.055 ns, top +0.084 ns (fast); flat +0.054 ns (func), +0.001 ns (shift) | sign-off; flat timing script |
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
| clock skew over both levels | 0.7 ns | 0.498 ns slow, 0.276 ns fast | flat timing script |
| clock slew | 0.4 ns | partition 0.16 ns, top 0.248 ns (slow) | clock slew script, every corner and mode |
| clock trunks on Metal4/Metal5 at double width | every segment, pin access aside | partition passes; top fails on one 17 um Metal3 segment | trunk report script |
| data transition | 0.8 ns | both levels pass | sign-off electrical check |
| antennas | kit's rule deck, no marker | 0 markers at both levels, the top with the partitions merged; sign-off antenna passes at both | sign-off antenna check; kit's deck |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | passes (no line wider than 5 um; nearest parallel pair 2.0 um) | TopMetal2 spacing script |
| DRC and LVS | clean | clean at both levels (0 DRC violations at the top with the partitions merged) | sign-off drc and lvs |
| last ECO | touches only what violates | 0 nets routed again at either level (s5 and s6) | flow log |

## What is closed and what is open

Closed:
- Specification, interface (with the outcome of every request that meets another, each with its bench run), plan review table with the clock budget's review (S3 to S6), constraints with the long-life grade item by item, integration notes and the checks, in `doc/`.
- Reference model (`model/`) and the cases it generates (`tests/cases/`).
- RTL of every unit and wrapper at full size, `DEPTH` 56, frozen (see below).
- Partition and top testbenches: bench, coverage (100% of lines at both levels) and mutants pass at both levels; every surviving mutant has a tested reason in `doc/verification.rst`.
- Sign-off of both levels on release run s6 (see the status above).
- Clock skew over both levels: 0.498 ns at the slow corner against 0.7 ns, from 1.589 ns in p22, with the clock budget of the specification built into both levels.
- Readout budgets in flat timing: they pass in s6 (the readout's worst setup path keeps +0.26 ns); the two references lie within 0.02 ns of each other.
- Antennas: the kit's own deck finds no marker on either level's GDS, the top's with the partitions merged, and sign-off's antenna check passes at both levels.
- The last ECO: it routes no net again when nothing needs repair (0 at both levels in s5 and s6, against 892 and 520 in p20 and p22). Design rules are repaired at global route and in the final stage.
- Hand-off views and their checks (`make handoff`, `make handoff-check`, all 20 checks passed on the databases of s5 and of the release run s6).

Open (in `signoff/pending`):
- The top's trunk report: one segment at the junction of the spine and the H below Metal4 in each of s3, s5 and s6 (17 um of Metal3 in s6), after three different fixes; it passed in p24 and s2. The partition's trunk passes.
- Flat timing at the slow corner in func mode: -0.062 ns on the path from partition 3's scan input port to its chain's first flip-flop, which func mode times against the scan ports' 2.0 ns budget. It passed in s5 (+0.147 ns).
- The clock budget's shares: the lane registers spread 0.31 ns against their 0.24 ns share, while the 0.7 ns limit holds with 0.2 ns to spare.
- Known weaknesses: the top is far below its planned cell count and the partition above its own; nothing was added to reach a size. The top's east registers take 15 delay buffers in a chain to reach their target latency. Flat hold in shift at the fast corner keeps only 0.001 ns. The top's sign-off on s6 was run a second time after the pending list was corrected, so the release's SIGNOFF PASS of the top does not come from the `make signoff` run alone.

## Release 1.0

Release 1.0 is commit 14033ec, built by release run s6: `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder, on eight threads, in about an hour. The partition gives SIGNOFF PASS in that run; the top gives SIGNOFF PASS on the run's databases once `signoff/pending` no longer listed the miss that s6 fixed. The two open own checks are above. The hand-off views come from `make handoff` on the release databases. Runs s2 to s5 are recorded with their causes in `runs/s2_s3_release.rst`.

## RTL freeze

The RTL is frozen as of commit 7698f3d, its last change. The measured partition outline is 1,031.04 x 1,300.32 um (1.341 mm2), and the die is an L in a 4,284.16 x 2,142.08 um bounding box (9.177 mm2) with its north-east sixth (2,142.08 x 714.03 um) notched, which leaves 7.648 mm2. Both areas are goals of the locked limits (`die_area_um2`). A later RTL change needs a reason from a report, a review or a failing test.

## Building, testing and hand-off

The test command is:

    make ci

It runs `scripts/ci.sh`: the sign-off checks lock, design, bench, coverage and mutants of both levels, the four-state Icarus runs after reset, the partition through global placement with the flow's checks and the floorplan check, the scan shift simulation of the placed partition, and `signoff run --early` on the placed partition and the synthesized top (about 10 minutes).

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of each and the project's own checks (`scripts/own_checks.sh`, described in `doc/checks.rst`), about an hour on eight threads. Add `SIGNOFF_ARGS=--record` to keep the figures in `runs/signoff.csv`. Each level's flow saves a database at every stage and reruns a stage only when the content of its inputs changed. Other targets: `make part-place`, `make part-route`, `make part-views`, `make top-place`, `make top-route`, `make cases` (regenerates `tests/cases/` from the model).

`make handoff` builds the hand-off views of both levels from the final databases into `build/handoff/`: GDS (the top's with the partitions merged), LEF, Liberty at the slow, typical and fast corners, netlists with and without physical-only cells, SPEF of each corner, SDC of each mode, and each database's trunk segment report. `make handoff-check` reads each view back as a user would. `doc/integration.rst` lists the views and what the chip needs to place the block.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, KLayout, Verilator, Icarus Verilog, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file and may be a link to a cache folder.
