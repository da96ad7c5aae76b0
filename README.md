# Rognac-GSEL

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter readout ASIC. Each channel delivers three 14-bit ADC codes (high, medium and low gain) at 34 MS/s. For every trigger the block picks, per channel, the lowest gain that none of an eight-sample window's samples saturates, subtracts the pedestal, multiplies by the gain ratio and sends 20-bit samples in high-gain units over a 32-bit valid/ready stream, 256 words per event. It runs at 136 MHz in IHP SG13G2 as a top level (`gsel_top`) with four identical hardened partitions (`gsel_part`), each holding two lanes, four two-port SRAMs and the calibration registers.

![Routed top level: four partitions along the south edge, the notch in the north-east, the derandomizer SRAMs in the top region](runs/gsel_top_routed.png)

Routed top level of run p22 (grey: partitions and SRAMs; purple: event builder and derandomizer logic; red: readout and trigger; orange: register file). The routed partition is in `runs/gsel_part_routed.png` (blue and green: the two lanes; orange: calibration registers).

**Status: the partition is signed off on the current flow; the top is not.** `signoff run signoff/gsel_part.toml` gives SIGNOFF PASS (29 checks) in release runs s3 and s4, built by `make signoff` from clean checkouts of commits dfb112c and c085832. The top's sign-off failed in s2 and s3 on causes that are fixed, and s4 stopped in the top's clock tree stage on a parasitics error, fixed in commit 26c082a; release run s5 rebuilds both levels from that commit. The top's last SIGNOFF PASS is run p22, under the clock plan before the clock budget. See "What is closed and what is open".

## Targets and results

Figures come from the release runs named in the last column, each built by `make signoff` from a clean checkout with an empty build folder (record "Release 1.0" in `runs/s2_s3_release.rst`): s2 from commit 63545b4, s3 from dfb112c, s4 from c085832.

| target | specification | measured | run |
|---|---|---|---|
| setup at slow corner, derated | 7.352 ns (136 MHz), WNS >= 0 | partition +0.415 ns | sign-off of s4 |
| hold at slow and fast corners | WNS >= 0 | partition +0.047 ns (fast) | sign-off of s4 |
| trigger to first corrected sample | <= 9 cycles | 7 cycles | partition bench, run `latency` (s4) |
| sustained trigger rate | >= 500 kHz | 500.06 kHz | top bench, run `workload` (s3) |
| window decision | one cycle | one cycle | partition bench (`r1`, `slots`, `deep_slots`) |
| partition size | about 17,500 cells | 19,395 logic cells after synthesis (20,867 with buffers and ties) | sign-off size check of s4 |
| top size (partitions aside) | about 11,500 cells | 2,602 logic cells after synthesis; 80,182 over all levels | sign-off size check of s2; levels check of p22 |
| partition utilization | 52% | 53.0% routed (standard cells and SRAMs over the core) | sign-off of s4 |
| partition spacing | <= 60 um | 40 um | floorplan check |
| outline | L, 2:1 bounding box, north-east sixth notched | 4,284.16 x 2,142.08 um bounding box, L of 7.648 mm2; partition 1,031.04 x 1,300.32 um | sign-off goals |
| routing layers | signals on Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing check |
| static IR drop | 1% per level (2% per rail) | partition 0.048% | sign-off ir check of s4 |
| clock skew over both levels | 0.7 ns | 0.584 ns slow, 0.295 ns fast (s2); 0.519 ns slow (s3) | flat timing script |
| clock slew | 0.4 ns | partition 0.159 ns (slow) | clock slew script, every corner and mode (s2) |
| clock trunks on Metal4/Metal5 at double width | every segment, pin access aside | both levels pass in s2; the top failed in s3 (fixed) | trunk report script |
| data transition | 0.8 ns | partition passes (worst 0.709 ns) | sign-off electrical check of s4 |
| antennas | kit's rule deck | partition 0 markers (s2) | kit's antenna deck |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | passes | TopMetal2 spacing script (s2) |
| DRC and LVS | clean | partition clean | sign-off drc and lvs of s4 |

## What is closed and what is open

Closed:
- Specification, interface (with the outcome of every request that meets another, each with its bench run), plan review table with the clock budget's review (S3 to S6), constraints with the long-life grade item by item, integration notes and the checks, in `doc/`.
- Reference model (`model/`) and the cases it generates (`tests/cases/`).
- RTL of every unit and wrapper at full size, `DEPTH` 56, frozen (see below).
- Partition and top testbenches: bench, coverage (100% of lines at both levels) and mutants pass at both levels; every surviving mutant has a tested reason in `doc/verification.rst`.
- The partition: SIGNOFF PASS in release runs s3 and s4, 29 checks, with its own checks passing (scan shift, trunk report, clock slew, the kit's antenna deck).
- The clock budget of the specification, built into both levels: flat skew over every register and SRAM clock pin of both levels 0.584 ns at the slow corner in s2, against 1.589 ns in p22, and the readout budgets pass in flat timing (+0.260 ns setup).
- The last ECO routes no net again when nothing needs repair (0 in s2 to s4, against 892 and 520 in p20 and p22).
- Hand-off views and their checks (`make handoff`, `make handoff-check`).

Open:
- The top is not signed off on the current flow. Release run s5 rebuilds both levels from commit 26c082a; s2 to s4 failed at the top on causes each fixed since (record "Release 1.0").
- The clock budget's shares were exceeded in s2 for the lane registers (0.31 ns against 0.24 ns) and the top's registers, while the 0.7 ns limit held with 0.116 ns to spare.
- Known weaknesses: the top is far below its planned cell count and the partition above its own; nothing was added to reach a size. The top's east registers take up to 15 delay buffers in a chain to reach their target latency.

## Release 1.0

Release 1.0 is made by `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder. Release run s5 on commit 26c082a is its build; runs s2 to s4 failed at the top and are recorded in `runs/s2_s3_release.rst`.

## RTL freeze

The RTL is frozen as of commit 7698f3d, its last change. The measured partition outline is 1,031.04 x 1,300.32 um (1.341 mm2), and the die is an L in a 4,284.16 x 2,142.08 um bounding box (9.177 mm2) with its north-east sixth (2,142.08 x 714.03 um) notched, which leaves 7.648 mm2. Both areas are goals of the locked limits (`die_area_um2`). A later RTL change needs a reason from a report, a review or a failing test.

## Building, testing and hand-off

The test command is:

    make ci

It runs `scripts/ci.sh`: the sign-off checks lock, design, bench, coverage and mutants of both levels, the four-state Icarus runs after reset, the partition through global placement with the flow's checks and the floorplan check, the scan shift simulation of the placed partition, and `signoff run --early` on the placed partition and the synthesized top (about 10 minutes).

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of each and the project's own checks (`scripts/own_checks.sh`, described in `doc/checks.rst`), about 80 minutes on eight threads. Add `SIGNOFF_ARGS=--record` to keep the figures in `runs/signoff.csv`. Each level's flow saves a database at every stage and reruns a stage only when the content of its inputs changed. Other targets: `make part-place`, `make part-route`, `make part-views`, `make top-place`, `make top-route`, `make cases` (regenerates `tests/cases/` from the model).

`make handoff` builds the hand-off views of both levels from the final databases into `build/handoff/`: GDS (the top's with the partitions merged), LEF, Liberty at the slow, typical and fast corners, netlists with and without physical-only cells, SPEF of each corner, SDC of each mode, and each database's trunk segment report. `make handoff-check` reads each view back as a user would. `doc/integration.rst` lists the views and what the chip needs to place the block.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, KLayout, Verilator, Icarus Verilog, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file and may be a link to a cache folder.
