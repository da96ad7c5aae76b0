# Rognac-GSEL

Rognac-GSEL is the multi-gain sample selector of a 32-channel calorimeter readout ASIC. Each channel delivers three 14-bit ADC codes (high, medium and low gain) at 34 MS/s. For every trigger the block picks, per channel, the lowest gain that none of an eight-sample window's samples saturates, subtracts the pedestal, multiplies by the gain ratio and sends 20-bit samples in high-gain units over a 32-bit valid/ready stream, 256 words per event. It runs at 136 MHz in IHP SG13G2 as a top level (`gsel_top`) with four identical hardened partitions (`gsel_part`), each holding two lanes, four two-port SRAMs and the calibration registers.

![Routed top level: four partitions along the south edge, the notch in the north-east, the derandomizer SRAMs in the top region](runs/gsel_top_routed.png)

Routed top level from run p11 (grey: partitions and SRAMs; purple: event builder and derandomizer logic; red: readout and trigger; orange: register file). The routed partition of run p10 is in `runs/gsel_part_routed.png`.

**Status: not signed off.** Both levels are routed to GDS with no router DRC marker and no antenna violation. The first whole `signoff` run of the partition (on run p10) passes 22 checks (among them structure, equivalence, crossings, gate-level simulation, mutants, power and LVS) and fails on hold at the fast corner by 3 ps, on reset removal in shift mode, on the unbuffered scan enable, on 50 unconnected supply pins, on port skew, and on minimum-area DRC errors left by the routing repeated after hold repair. The top misses setup at every ADC input by up to 1.65 ns, because the partition's ADC budget and the top's disagree by one insertion delay. Every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs in `runs/README.rst` and from the sign-off run named in the last column. Runs p10 and p11 were built from the working tree that became commit "Take both levels through clock tree, routing and GDS".

| target | specification | measured | source |
|---|---|---|---|
| setup at slow corner, derated | 7.352 ns (136 MHz), WNS >= 0 | partition +0.125 ns; top -1.648 ns (340 ADC inputs) | runs p10, p11 (routed, extracted) |
| hold at slow and fast corners | WNS >= 0 | partition +0.098 / +0.009 ns in the flow, -0.003 ns fast in sign-off; top +0.152 / +0.010 ns | runs p10, p11; sign-off of p10 |
| trigger to first corrected sample | <= 9 cycles | 7 cycles | partition bench, run `latency` |
| sustained trigger rate | >= 500 kHz | 500.06 kHz | top bench, run `workload` |
| window decision | one cycle | one cycle | partition bench (`r1`, `slots`, `deep_slots`) |
| partition size | about 17,500 cells | 19,409 after synthesis without ABC buffers | run p3 |
| top size (partitions aside) | about 11,500 cells | 2,613 after synthesis without ABC buffers | run p4 |
| partition utilization | 52% | 52.8% routed | run p10 |
| partition spacing | <= 60 um | 40 um | floorplan check, run p11 |
| outline | L, 2:1 bounding box, north-east sixth notched | 4,318.72 x 2,159.36 um L | run p11 |
| routing layers | signals on Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing check, run p10 |
| static IR drop | 1% per level (2% per rail) | partition 5.13 mV (0.43%), top 2.41 mV (0.20%) in the flow's analysis; sign-off's ir check could not count 25 unconnected buffers | runs p10, p11 |
| clock skew | 0.7 ns | 0.80 ns inside a partition, 1.17 ns flat | run p10, flat timing script |
| clock slew | 0.4 ns | 0.190 ns partition, 0.220 ns top (slow) | clock slew script |
| clock trunks on Metal4/Metal5 at double width | every segment, pin access aside | fails: hold repair after routing moved trunk segments onto Metal3 and the drops into the partitions run on Metal2 | trunk report script |
| data transition | 0.8 ns | fails at the scan-enable pins (81.5 ns): the flow never buffered `scan_en` | sign-off electrical check of p10 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um over 50 um | passes | TopMetal2 spacing script |
| DRC and LVS | clean | partition: LVS passes; DRC fails on 24,272 minimum-area errors (Metal2 to Metal4) and 2 Metal2 spacing errors left by the routing repeated after hold repair | sign-off of p10 |

## What is closed and what is open

Closed:
- Specification, interface, plan review table, integration notes, constraints and the checks in `doc/`.
- Reference model (`model/`) and the cases it generates (`tests/cases/`).
- RTL of every unit and wrapper at full size, `DEPTH` 56 (chosen at first synthesis, see the record "Choice of DEPTH").
- Partition and top testbenches. Sign-off's function checks pass at both levels: bench, coverage (100% of lines at both levels), mutants (27 of 30 and 20 of 20 in the partition, 27 of 30 and 18 of 20 at the top).
- Scan: four chains per partition and four at the top, shifted at their exact lengths through all 20 chains by `scripts/scan_shift.sh`, with one capture cycle per level.
- Both levels placed, clock trees built, routed and streamed to GDS. On the partition, sign-off passes structure, equivalence, crossings, parasitics, power, placement, antenna, macros and LVS.

Open (each in `signoff/pending` or listed here):
- The ADC budget conflict between the partition and the top (review case S2). It causes the top's setup misses, the partition's early ADC clock tap and the port skew.
- `scan_en` and `test_mode` are left unbuffered because the flow holds them by case analysis.
- The partition's ADC clock buffers are added after the last `global_connect`, so 50 supply pins float.
- Hold repair after routing reroutes the clock trunks on lower layers.
- Reset removal in shift mode (`rst_n` bypasses its synchronizer when `test_mode` is 1).
- The top's whole sign-off run, gate-level simulation on the final netlists, the `record` check, and RTL freeze.
- Known weaknesses: the mutants that survive are listed in `doc/verification.rst`. The top is far below its planned cell count and the partition is above its own.

## Building and testing

The test command is:

    make ci

It runs `scripts/ci.sh`: the sign-off checks lock, design, bench, coverage and mutants of both levels, the four-state Icarus runs after reset, the partition through global placement with the flow's checks and the floorplan check, the scan shift simulation of the placed partition, and `signoff run --early` on the placed partition and the synthesized top. `make signoff` rebuilds both levels to GDS and runs the whole sign-off of each (it takes hours). Other targets: `make part-place`, `make part-route`, `make part-views`, `make top-place`, `make top-route`, `make cases` (regenerates `tests/cases/` from the model). The own checks are described in `doc/checks.rst`.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3.11 and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. `build/` holds every generated file and may be a link to a cache folder.
