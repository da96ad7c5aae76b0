#!/usr/bin/env python3
# Copy a netlist for simulation with a clock-to-Q delay on every flip-flop. The kit's
# models have no delays, so a flop behind zero-delay clock repeaters or a clock gate
# would sample its neighbour's new value. 100 ps on each Q lets every clock edge settle.

import re
import sys

FLOP = re.compile(r"^([ \t]*)(sg13g2_s?df\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
INSTANCE = re.compile(r"^([ \t]*)(?!wire\b|input\b|output\b|assign\b|module\b)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
NET = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
Q_PIN = re.compile(r"\.Q\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Verilog keeps nets and instances in one name space, which a database does not.
    nets = set(NET.findall(text))
    renamed = []

    def rename(match):
        name = match.group(3)
        if name not in nets:
            return match.group(0)
        renamed.append(name)
        return f"{match.group(1)}{match.group(2)} {name}_instance{match.group(4)}"

    text = INSTANCE.sub(rename, text)
    for name in renamed:
        print(f"instance {name} renamed, since a net has its name", file=sys.stderr)
    pieces = []
    position = 0
    count = 0
    for match in FLOP.finditer(text):
        end = text.index(");", match.end()) + 2
        statement = text[match.start():end]
        pin = Q_PIN.search(statement)
        pieces.append(text[position:match.start()])
        if pin:
            count += 1
            wire = f"scan_q_{count}"
            indent = match.group(1)
            pieces.append(f"{indent}wire {wire};\n")
            pieces.append(statement[:pin.start()] + f".Q({wire})" + statement[pin.end():])
            pieces.append(f"\n{indent}assign #0.1 {pin.group(1).strip()} = {wire};")
        else:
            pieces.append(statement)
        position = end
    pieces.append(text[position:])
    with open(target, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        output.write("".join(pieces))
    print(count)


if __name__ == "__main__":
    main()
