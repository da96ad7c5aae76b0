#!/usr/bin/env python3
"""Clock budget of clk over both levels, from flat timing's arrivals in func mode."""

import argparse
import statistics
import sys
from pathlib import Path

SKEW_LIMIT = 0.7
SRAM_LEAD = 0.30
SRAM_TOLERANCE = 0.06
REGISTER_SPREAD = 0.12
PIN_SPREAD = 0.05
TOP_MEAN = 0.06


class InputError(Exception):
    pass


def read_arrivals(path):
    if not path.is_file():
        raise InputError(f"no {path}")
    sinks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise InputError(f"{path} line {number} not understood: {line}")
        clock, owner, name = fields[:3]
        if clock != "clk":
            continue
        sinks.append((owner, name, float(fields[3])))
    if not sinks:
        raise InputError(f"no sink of clk in {path}")
    return sinks


def read_tree(path):
    if not path.is_file():
        raise InputError(f"no {path}")
    pins = {}
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "pin" and len(fields) == 3:
            pins[fields[1]] = float(fields[2])
        elif fields and fields[0] == "sink" and len(fields) == 8:
            sinks[fields[2]] = {"branch": fields[4], "delays": int(fields[5]), "common": fields[6],
                                "unshared": float(fields[7])}
        else:
            raise InputError(f"{path} line {number} not understood: {line}")
    if len(pins) != 4:
        raise InputError(f"{path} gives {len(pins)} partition clk pins, 4 expected")
    return pins, sinks


def is_sram(name):
    return name.endswith("/A_CLK") or name.endswith("/B_CLK")


def corner_data(folder, corner):
    arrivals = read_arrivals(folder / f"flat_func_{corner}_arrivals.txt")
    pins, tree = read_tree(folder / f"flat_func_{corner}_clock_tree.txt")
    missing = [name for _, name, _ in arrivals if name not in tree]
    if missing:
        raise InputError(f"{len(missing)} sinks of the {corner} arrivals have no clock path, first {missing[0]}")
    partitions = sorted({owner for owner, _, _ in arrivals if owner != "top"})
    if partitions != sorted(pins):
        raise InputError(f"partitions {partitions} against clk pins {sorted(pins)} at {corner}")
    registers = [time for owner, name, time in arrivals if owner != "top" and not is_sram(name)]
    reference = statistics.mean(registers)
    times = [time for _, _, time in arrivals]
    return {"arrivals": arrivals, "pins": pins, "tree": tree, "partitions": partitions,
            "R": reference, "skew": max(times) - min(times)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="flat timing's output folder")
    parser.add_argument("--report", type=Path, help="report file (default FOLDER/clock_budget.rpt)")
    arguments = parser.parse_args()
    report_path = arguments.report or arguments.folder / "clock_budget.rpt"

    try:
        slow = corner_data(arguments.folder, "slow")
        fast = corner_data(arguments.folder, "fast")
    except InputError as error:
        print(f"clock_budget: FAIL {error}")
        return 1

    lines = []
    misses = []
    R = slow["R"]
    lines.append("clk at the slow corner, func mode, each sink midway between early and late arrival")
    lines.append(f"R, the partitions' mean register arrival: {R:.3f} ns slow, {fast['R']:.3f} ns fast")
    lines.append("")
    lines.append(f"{'sinks':<40} {'count':>5} {'min':>7} {'max':>7} {'mean':>7}  {'target':<28} verdict")

    def row(label, values, target, passed):
        verdict = "pass" if passed else "MISS"
        if not passed:
            misses.append(label)
        lines.append(f"{label:<40} {len(values):>5} {min(values):>+7.3f} {max(values):>+7.3f} "
                     f"{statistics.mean(values):>+7.3f}  {target:<28} {verdict}")

    low_sram = -SRAM_LEAD - SRAM_TOLERANCE
    high_sram = -SRAM_LEAD + SRAM_TOLERANCE
    for partition in slow["partitions"]:
        values = [time - R for owner, name, time in slow["arrivals"] if owner == partition and not is_sram(name)]
        row(f"{partition} registers", values, f"-{REGISTER_SPREAD:.2f} to +{REGISTER_SPREAD:.2f}",
            min(values) >= -REGISTER_SPREAD and max(values) <= REGISTER_SPREAD)
    for partition in slow["partitions"]:
        values = [time - R for owner, name, time in slow["arrivals"] if owner == partition and is_sram(name)]
        row(f"{partition} SRAM clock pins", values, f"-{SRAM_LEAD:.2f} +- {SRAM_TOLERANCE:.2f}",
            min(values) >= low_sram and max(values) <= high_sram)
    values = [time - R for time in slow["pins"].values()]
    row("partitions' clk pins", values, f"within {PIN_SPREAD:.2f}", max(values) - min(values) <= PIN_SPREAD)
    top = [time - R for owner, name, time in slow["arrivals"] if owner == "top" and not is_sram(name)]
    row("top registers", top, f"mean +-{TOP_MEAN:.2f}, each +-{REGISTER_SPREAD:.2f}",
        abs(statistics.mean(top)) <= TOP_MEAN and min(top) >= -REGISTER_SPREAD and max(top) <= REGISTER_SPREAD)
    values = [time - R for owner, name, time in slow["arrivals"] if owner == "top" and is_sram(name)]
    if not values:
        print("clock_budget: FAIL no derandomizer SRAM clock pin among the top's sinks")
        return 1
    row("derandomizer SRAM clock pins", values, f"-{SRAM_LEAD:.2f} +- {SRAM_TOLERANCE:.2f}",
        min(values) >= low_sram and max(values) <= high_sram)
    passed = slow["skew"] <= SKEW_LIMIT
    if not passed:
        misses.append("skew over both levels")
    lines.append(f"{'skew over both levels, slow':<40} {'':>5} {'':>7} {'':>7} {slow['skew']:>7.3f}  "
                 f"{'at most ' + format(SKEW_LIMIT, '.2f'):<28} {'pass' if passed else 'MISS'}")
    lines.append(f"{'skew over both levels, fast':<40} {'':>5} {'':>7} {'':>7} {fast['skew']:>7.3f}  reported")

    lines.append("")
    lines.append("insertion delay, ns       slow    fast")
    lines.append(f"{'die pin to clk pins':<24} {statistics.mean(slow['pins'].values()):>6.3f}  "
                 f"{statistics.mean(fast['pins'].values()):>6.3f}")
    partition_slow = slow["R"] - statistics.mean(slow["pins"].values())
    partition_fast = fast["R"] - statistics.mean(fast["pins"].values())
    lines.append(f"{'clk pin to registers':<24} {partition_slow:>6.3f}  {partition_fast:>6.3f}")
    lines.append(f"{'die pin to registers, R':<24} {slow['R']:>6.3f}  {fast['R']:>6.3f}")

    lines.append("")
    lines.append("top branches at the slow corner: delay buffers in series, and the clock delay after the")
    lines.append("last cell shared with the partitions' registers")
    lines.append(f"{'branch':<28} {'sinks':>5} {'delay buffers':>13} {'unshared, ns':>13}  shared up to")
    branches = {}
    for owner, name, time in slow["arrivals"]:
        if owner != "top":
            continue
        path = slow["tree"][name]
        branches.setdefault(path["branch"], []).append(path)
    for branch in sorted(branches):
        paths = branches[branch]
        delays = sorted({path["delays"] for path in paths})
        counts = str(delays[0]) if len(delays) == 1 else f"{delays[0]} to {delays[-1]}"
        unshared = [path["unshared"] for path in paths]
        commons = sorted({path["common"] for path in paths})
        lines.append(f"{branch:<28} {len(paths):>5} {counts:>13} {min(unshared):>6.3f}-{max(unshared):<6.3f}  "
                     f"{', '.join(commons)}")

    lines.append("")
    lines.append("partition branches at the slow corner against R")
    lines.append(f"{'partition':<9} {'branch':<26} {'sinks':>5} {'min':>7} {'max':>7} {'mean':>7} {'delay buffers':>13}")
    for partition in slow["partitions"]:
        groups = {}
        for owner, name, time in slow["arrivals"]:
            if owner == partition:
                groups.setdefault(slow["tree"][name]["branch"], []).append((time - R, slow["tree"][name]["delays"]))
        for branch in sorted(groups):
            values = [value for value, _ in groups[branch]]
            delays = sorted({count for _, count in groups[branch]})
            counts = str(delays[0]) if len(delays) == 1 else f"{delays[0]} to {delays[-1]}"
            lines.append(f"{partition:<9} {branch:<26} {len(values):>5} {min(values):>+7.3f} {max(values):>+7.3f} "
                         f"{statistics.mean(values):>+7.3f} {counts:>13}")

    verdict = "PASS" if not misses else "FAIL " + ", ".join(misses)
    lines.append("")
    lines.append(f"verdict: {verdict}")
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("partition branches at the slow corner against R")]))
    print(f"clock_budget: {verdict} (report {report_path})")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
