# Rognac-GSEL

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter readout ASIC. Each channel delivers three 14-bit ADC codes (high, medium and low gain) at 34 MS/s. For every trigger the block picks, per channel, the lowest gain that none of an eight-sample window's samples saturates, subtracts the pedestal, multiplies by the gain ratio and sends 20-bit samples in high-gain units over a 32-bit valid/ready stream, 256 words per event. It runs at 136 MHz in IHP SG13G2 as a top level (`gsel_top`) with four identical hardened partitions (`gsel_part`), each holding two lanes, four two-port SRAMs and the calibration registers.

![Placed top level: four partitions along the south edge, the notch in the north-east, the derandomizer SRAMs in the top region](runs/gsel_top_placed.png)

Placed top level from run p4 (grey: partitions and SRAMs; purple: event builder and derandomizer logic; red: readout and trigger; orange: register file). The placed partition of run p3 is in `runs/gsel_part_placed.png`.

**Status: not signed off.** The design is at the trial-netlist stage: full RTL, testbenches, constraints and both levels placed. Clock trees, routing, GDS and the whole sign-off run have not been made yet.

## Targets and results

Figures come from commit d7672ca (runs p3 and p4, see `runs/README.rst`) and from the sign-off function checks on the same RTL.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at slow corner, derated | 136 MHz (7.352 ns), WNS >= 0 | +0.281 ns partition, +0.575 ns top, after global placement, ideal clocks | runs p3, p4 |
| hold at slow and fast corners | >= 0 | -0.817 / -1.014 ns partition, -0.637 / -0.259 ns top, before the tree and hold repair | runs p3, p4 |
| trigger to first corrected sample | <= 9 cycles | 7 cycles | partition bench, run `latency` |
| sustained trigger rate | >= 500 kHz | 500.06 kHz | top bench, run `workload` |
| window decision | one cycle | one cycle | partition bench (`r1`, `slots`, `deep_slots`) |
| partition size | about 17,500 cells | 19,409 after synthesis without ABC buffers, 22,761 after placement repair | run p3 |
| top size (partitions aside) | about 11,500 cells | 2,613 after synthesis without ABC buffers, 4,849 placed | run p4 |
| partition utilization | 52% | 50% after placement (outline sized for 52% with 15% growth) | run p3 |
| partition spacing | <= 60 um | 40 um | top floorplan, run p4 |
| outline | L, 2:1 bounding box, north-east sixth notched | 4,318.72 x 2,159.36 um L | run p4 |
| routing layers | Metal1 to Metal5 signals | set, not yet routed | flow settings |
| static IR drop | 2% per rail (1% per level) | not measured | |
| clock skew | 0.7 ns | not measured (no tree yet) | |
| clock trunks on Metal4/Metal5 at double width | every segment | not built yet | |
| transition limits | 0.8 ns data, 0.4 ns clock | set in the SDC, not measured | |

## What is closed and what is open

Closed:
- Specification, interface, plan review table and integration notes in `doc/`.
- Reference model (`model/`) and the cases it generates (`tests/cases/`).
- RTL of every unit and wrapper at full size, `DEPTH` 56.
- Partition and top testbenches. The sign-off function checks pass at both levels: bench, coverage (100% of lines, 99.4% of branches in the partition), mutants (27 of 30 and 20 of 20 in the partition, 27 of 30 and 18 of 20 at the top).
- Constraints by mode and the long-life technology script; both levels placed on the designed floorplan with scan flops and clock gates in the netlist.

Open:
- Clock trees, trunks, routing, GDS, hand-off views and the whole sign-off run at both levels.
- Hold at the ADC inputs, which waits for the hold delay inside the partition (review case S2).
- Scan chain stitching is in the flow but the project's own shift simulation through all chains is not written yet.
- Known weaknesses: mutants that survive are listed in `doc/verification.rst`. The top is far below its planned cell count, and the partition is above its own.

## Building and testing

The test command is:

    make ci

It runs `scripts/ci.sh`: the sign-off checks lock, design, bench, coverage and mutants of both levels, the four-state Icarus runs after reset, the partition through global placement with the flow's checks and the floorplan check, and `signoff run --early` on the placed partition and the synthesized top. Other targets: `make part-place`, `make part-abstract`, `make top-place`, `make cases` (regenerates `tests/cases/` from the model).

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file and may be a link to a cache folder.
