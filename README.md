# Rognac-GSEL

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter readout ASIC. Each channel delivers three 14-bit ADC codes (high, medium and low gain) at 34 MS/s. For every trigger the block picks, per channel, the lowest gain that none of an eight-sample window's samples saturates, subtracts the pedestal, multiplies by the gain ratio and sends 20-bit samples in high-gain units over a 32-bit valid/ready stream, 256 words per event. It runs at 136 MHz in IHP SG13G2 as a top level (`gsel_top`) with four identical hardened partitions (`gsel_part`), each holding two lanes, four two-port SRAMs and the calibration registers.

![Routed top level: four partitions along the south edge, the notch in the north-east, the derandomizer SRAMs in the top region](runs/gsel_top_routed.png)

Routed top level from run p22 (grey: partitions and SRAMs; purple: event builder and derandomizer logic; red: readout and trigger; orange: register file). The routed partition of run p20 is in `runs/gsel_part_routed.png` (blue and green: the two lanes; orange: calibration registers).

**Status: both levels are signed off.** `signoff run` gives SIGNOFF PASS for the partition on run p20 (30 checks) and for the top on run p22 (30 checks, DRC, LVS and levels among them), with no pending item of either level. The project's own flat timing across both levels still fails on clock skew and on the readout budgets, and the top's trunk report on 5 short segments. These stand in `signoff/pending` with their figures.

## Targets and results

Figures come from the runs in `runs/README.rst` and from the sign-off runs named in the last column. Runs p20 and p22 were built from the working trees of commits fe5d202 and 2b34791, which differ from this commit only in documents and sign-off settings.

| target | specification | measured | source |
|---|---|---|---|
| setup at slow corner, derated | 7.352 ns (136 MHz), WNS >= 0 | partition +0.374 ns, top +0.109 ns | sign-off of p20 and p22 |
| hold at slow and fast corners | WNS >= 0 | partition +0.032 ns, top +0.086 ns | sign-off of p20 and p22 |
| trigger to first corrected sample | <= 9 cycles | 7 cycles | partition bench, run `latency` |
| sustained trigger rate | >= 500 kHz | 500.06 kHz | top bench, run `workload` |
| window decision | one cycle | one cycle | partition bench (`r1`, `slots`, `deep_slots`) |
| partition size | about 17,500 cells | 19,409 after synthesis without ABC buffers | run p3 |
| top size (partitions aside) | about 11,500 cells | 2,613 after synthesis without ABC buffers; 80,182 placed cells over all levels | run p4; sign-off levels check of p22 |
| partition utilization | 52% | 52.6% routed (standard cells and SRAMs over the core) | sign-off of p20 |
| partition spacing | <= 60 um | 40 um | floorplan check |
| outline | L, 2:1 bounding box, north-east sixth notched | 4,284.16 x 2,142.08 um bounding box, L of 7.648 mm2; partition 1,031.04 x 1,300.32 um | runs p20, p22 |
| routing layers | signals on Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing check |
| static IR drop | 1% per level (2% per rail) | partition 0.054%, top 0.68% | sign-off ir check of p20 and p22 |
| clock skew | 0.7 ns | fails: 1.589 ns over all registers of both levels (slow); 0.72 ns within a partition | flat timing script |
| clock slew | 0.4 ns | partition 0.156 ns, top 0.252 ns (slow) | clock slew script, every corner and mode |
| clock trunks on Metal4/Metal5 at double width | every segment, pin access aside | partition passes; top fails on 5 short segments | trunk report script |
| data transition | 0.8 ns | both levels pass | sign-off electrical check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | passes | TopMetal2 spacing script |
| DRC and LVS | clean | clean at both levels (0 DRC violations at the top, partitions merged) | sign-off drc and lvs of p20 and p22 |

## What is closed and what is open

Closed:
- Specification, interface, plan review table, integration notes, constraints and the checks in `doc/`.
- Reference model (`model/`) and the cases it generates (`tests/cases/`).
- RTL of every unit and wrapper at full size, `DEPTH` 56. The RTL is frozen (see below).
- Partition and top testbenches. Sign-off's function checks pass at both levels: bench, coverage (100% of lines at both levels), mutants (27 of 30 and 20 of 20 in the partition, 27 of 30 and 18 of 20 at the top). Every surviving mutant has a tested reason in `doc/verification.rst`.
- Scan: four chains per partition and four at the top, shifted at their exact lengths through all 20 chains by `scripts/scan_shift.sh` on the final databases, with one capture cycle per level and a check of the reset protocol in shift.
- The partition: `signoff run signoff/gsel_part.toml` gives SIGNOFF PASS on run p20, 30 checks passed and none pending, with its figures recorded in `runs/signoff.csv`.
- The top: `signoff run signoff/gsel_top.toml` gives SIGNOFF PASS on run p22, 30 checks passed and none pending, levels among them (80,182 cells over all levels), with its figures recorded in `runs/signoff.csv`.
- Consistent ADC budgets at both levels (review case S2), the buffered scan enable and test mode, the reset bound in shift, and a repeatable last ECO on each routed database (record "Consistent budgets and last ECO").
Open (each in `signoff/pending` or listed here):
- Flat timing across both levels fails on clock skew (1.589 ns against 0.7 ns) and on the readout budgets, which flat timing counts from the mean over all levels. CTS clocks the derandomizer SRAMs at 0.99 ns, well ahead of every register.
- The top's trunk report fails on 5 segments: a 3.1 um Metal3 jog of the spine and 5.3 um of Metal2 in two drops into partitions.
- The stricter IHP antenna deck was not run on the top's GDS.
- Known weaknesses: the top is far below its planned cell count and the partition is above its own. Nothing was added to reach a size.

## RTL freeze

The RTL is frozen as of commit 7698f3d, its last change, on which runs p20 and p22 were built. The measured partition outline is 1,031.04 x 1,300.32 um (1.341 mm2), and the die is an L in a 4,284.16 x 2,142.08 um bounding box (9.177 mm2) with its north-east sixth (2,142.08 x 714.03 um) notched, which leaves 7.648 mm2. Sign-off's `die_area_um2` counts the bounding box at the top and the outline at the partition, and both values stand as goals in the sign-off configurations. A later RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The test command is:

    make ci

It runs `scripts/ci.sh`: the sign-off checks lock, design, bench, coverage and mutants of both levels, the four-state Icarus runs after reset, the partition through global placement with the flow's checks and the floorplan check, the scan shift simulation of the placed partition, and `signoff run --early` on the placed partition and the synthesized top. `make signoff` rebuilds both levels to GDS and runs the whole sign-off of each and the project's own checks (about two hours on eight threads). Each level's flow saves a database at every stage and reruns a stage only when the content of its inputs changed. After routing, `flow/scripts/route_eco.tcl` repairs hold from the extraction and routes again, and `flow/scripts/hold_eco.tcl` makes the last repair on the final database, routing only the nets it touched. Other targets: `make part-place`, `make part-route`, `make part-views`, `make top-place`, `make top-route`, `make cases` (regenerates `tests/cases/` from the model). The own checks are described in `doc/checks.rst`.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file and may be a link to a cache folder.
