#!/usr/bin/env python3
"""Power of a level by group and unit, its clock gates and its clock tree, from the
files that sign-off's power check leaves in build/signoff/NAME (power/instances.tsv,
power/clocks.log, activity/activity.tcl)."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path


def read_groups(path):
    groups = {}
    rates = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "GROUP":
            groups[fields[2].replace("\\", "")] = fields[1]
        elif fields and fields[0] == "CLOCK":
            rates[fields[1]] = 2.0 / float(fields[2])
    if not groups or "clk" not in rates:
        sys.exit(f"power_breakdown: no groups or no clk in {path}")
    return groups, rates


def read_activity(path):
    toggles = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in path.read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"power_breakdown: unparsed line in {path}: {line[:80]}")
        toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    if not toggles:
        sys.exit(f"power_breakdown: no activity in {path}")
    return toggles


def gated_registers(path):
    """Registers below each clock gate of a netlist, through clock buffers and inverters."""
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    loads = collections.defaultdict(list)
    outputs = {}
    cells = {}
    for match in instance.finditer(path.read_text()):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in connection.findall(body):
            net = net.strip()
            if pin in ("X", "Y", "GCLK", "Q"):
                outputs[name] = net
            elif net:
                loads[net].append((name, pin))
    if not cells:
        sys.exit(f"power_breakdown: no cells in {path}")
    counts = {}
    for name, cell in cells.items():
        if cell != "sg13g2_slgcp_1":
            continue
        count = 0
        pending = [outputs[name]]
        while pending:
            for load, pin in loads[pending.pop()]:
                kind = cells[load]
                if pin == "CLK" and kind != "sg13g2_slgcp_1":
                    count += 1
                elif pin == "A" and (kind.startswith("sg13g2_buf") or kind.startswith("sg13g2_inv")):
                    # dummy loads that CTS adds for balance drive nothing
                    if load in outputs:
                        pending.append(outputs[load])
        counts[name] = count
    return counts


def unit_of(name, depth):
    parts = name.split("/")[:-1]
    # a clock gate's wrapper counts with the unit that it sits in
    while parts and parts[-1].endswith("gate"):
        parts.pop()
    return "/".join(parts[:depth]) if parts else "(level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()
    for name in ("power/instances.tsv", "power/clocks.log", "activity/activity.tcl", "layout/final.v"):
        if not (args.signoff_dir / name).is_file():
            sys.exit(f"power_breakdown: no {args.signoff_dir / name}")

    groups, rates = read_groups(args.signoff_dir / "power" / "clocks.log")
    clock_rate = rates["clk"]
    other_rates = [rate for name, rate in rates.items() if name != "clk"]
    toggles = read_activity(args.signoff_dir / "activity" / "activity.tcl")
    behind = gated_registers(args.signoff_dir / "layout" / "final.v")
    with open(args.signoff_dir / "power" / "instances.tsv") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit("power_breakdown: no instances")

    totals = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    tree = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    gates = []
    for row in rows:
        name = row["instance"]
        cell = row["cell"]
        watts = float(row["total_w"]) * 1e3
        if cell.startswith("RM_") or cell == "gsel_part":
            group = "macro"
        else:
            group = {"sequential": "registers", "clock": "clock"}.get(groups.get(name), "logic")
        totals[group] += watts
        unit = "(clock tree)" if group == "clock" and cell != "sg13g2_slgcp_1" else unit_of(name, args.depth)
        units[unit][group] += watts
        if group == "clock":
            tree[cell][0] += 1
            tree[cell][1] += watts
        if cell == "sg13g2_slgcp_1":
            rate = toggles.get(name.replace("/", ".") + ".GCLK")
            if rate is None:
                sys.exit(f"power_breakdown: no activity for the gate {name}")
            gates.append((name, rate / clock_rate))
        if group == "registers":
            rate = toggles.get(name.replace("/", ".") + ".CLK")
            if rate is None:
                sys.exit(f"power_breakdown: no activity for the clock pin of {name}")
            entry = registers[unit_of(name, args.depth)]
            if rate > 0.9 * clock_rate:
                column = 0
            elif any(abs(rate - other) < 0.05 * other for other in other_rates):
                column = 2
            else:
                column = 1
            entry[column] += 1
            entry[3 + column] += watts

    print(f"{'group':<12} {'mW':>8}")
    for group in ("clock", "registers", "logic", "macro"):
        print(f"{group:<12} {totals[group]:>8.3f}")
    print(f"{'total':<12} {sum(totals.values()):>8.3f}")

    print()
    print(f"{'unit':<40} {'clock':>7} {'regs':>7} {'logic':>7} {'macro':>7}")
    for unit, values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:<40} {values['clock']:>7.3f} {values['registers']:>7.3f} "
              f"{values['logic']:>7.3f} {values['macro']:>7.3f}")

    print()
    print("registers clocked in every clk cycle (free), behind a clk gate (gated), and on another clock")
    print(f"{'unit':<40} {'free':>5} {'gated':>5} {'other':>5} {'free mW':>8} {'gated mW':>8} {'other mW':>8}")
    for unit, (free, gated, other, free_mw, gated_mw, other_mw) in sorted(registers.items()):
        print(f"{unit:<40} {free:>5} {gated:>5} {other:>5} {free_mw:>8.3f} {gated_mw:>8.3f} {other_mw:>8.3f}")

    print()
    print(f"{'clock gate':<64} {'registers':>9} {'open':>6}")
    for name, share in sorted(gates):
        if name not in behind:
            sys.exit(f"power_breakdown: the gate {name} is not in the netlist")
        print(f"{name:<64} {behind[name]:>9} {share:>6.1%}")

    print()
    print(f"{'clock tree cell':<20} {'count':>6} {'mW':>8}")
    for cell, (count, watts) in sorted(tree.items(), key=lambda item: -item[1][1]):
        print(f"{cell:<20} {count:>6} {watts:>8.3f}")


if __name__ == "__main__":
    main()
