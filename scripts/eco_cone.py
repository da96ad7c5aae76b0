#!/usr/bin/env python3
"""Functional patch for the top's ECO.

Compares the released database with the patched RTL's synthesis by register name and
writes the edits that make the database compute the patched functions: the fan-in cones
of changed and new register inputs, built from the synthesized gates, with every net
that already exists in the database (same function of the same registers and ports)
taken from the database. Gates that the change leaves without a load stay in place,
since no cell of the release is removed, and are listed.

usage: eco_cone.py LIBERTY BASE_DUMP PATCHED_DUMP PATCH_TCL REPORT
"""

import hashlib
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Ports held at a value. None are: a reused net must match in test modes too.
HELD = {}
# the database's scan twin of each synthesized flop
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
PREFIX = "eco13_"


def fail(message):
    print(f"eco_cone: FAIL {message}")
    sys.exit(1)


def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cell = {"functions": {}, "direction": {}, "clocks": set()}
            cells[match.group(1)] = cell
            cell_depth = depth
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match and cell is not None:
            pin = match.group(1)
            pin_depth = depth
        if cell is not None and pin is not None:
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match:
                cell["direction"][pin] = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match:
                cell["functions"][pin] = match.group(1)
            if re.match(r'clock\s*:\s*"?true"?', text):
                cell["clocks"].add(pin)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not names <= set(pins):
        return None
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def parse_function(text):
    """Liberty function to an s-expression over pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            inner = either()
            take()
            return inner
        if token in ("0", "1"):
            return ("const", token == "1")
        return ("pin", token)

    def both():
        node = unary()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, unary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return either()


def smt(node, names):
    if node[0] == "pin":
        return names[node[1]]
    if node[0] == "const":
        return "true" if node[1] else "false"
    if node[0] == "not":
        return f"(not {smt(node[1], names)})"
    return f"({node[0]} {smt(node[1], names)} {smt(node[2], names)})"


class Solver:
    """z3 over stdin: both netlists' nets as definitions over shared leaves."""

    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.symbols = {}
        self.defined = set()
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, key):
        if key not in self.symbols:
            self.symbols[key] = f"s{len(self.symbols)}"
        return self.symbols[key]

    def define(self, netlist, tag, net):
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (tag, current) in self.defined:
                continue
            if expanded:
                order.append(current)
                self.defined.add((tag, current))
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port" or netlist.combinational(driver[0]) is None:
                continue
            inst = driver[0]
            for pin, other in netlist.pins[inst].items():
                if netlist.direction[inst][pin] != "OUTPUT":
                    stack.append((other, False))
        for current in order:
            name = self.symbol((tag, current))
            driver = netlist.driver.get(current)
            if driver is None:
                self.send(f"(define-fun {name} () Bool false)")
            elif driver[0] == "port":
                if driver[1] in HELD:
                    self.send(f"(define-fun {name} () Bool {'true' if HELD[driver[1]] else 'false'})")
                else:
                    self.declare(('leaf', 'port:' + driver[1]))
                    self.send(f"(define-fun {name} () Bool {self.symbol(('leaf', 'port:' + driver[1]))})")
            elif netlist.combinational(driver[0]) is None:
                leaf = ('leaf', f"{driver[0]}/{driver[1]}")
                self.declare(leaf)
                self.send(f"(define-fun {name} () Bool {self.symbol(leaf)})")
            else:
                inst, pin = driver
                text = netlist.cell(inst)["functions"][pin]
                names = {p: self.symbol((tag, n)) for p, n in netlist.pins[inst].items()}
                for p in netlist.cell(inst)["direction"]:
                    names.setdefault(p, "false")
                self.send(f"(define-fun {name} () Bool {smt(parse_function(text), names)})")

    def declare(self, key):
        if key not in self.defined:
            self.defined.add(key)
            self.send(f"(declare-const {self.symbol(key)} Bool)")

    def constant(self, netlist, tag, net, value):
        """True when the net carries the constant value."""
        self.define(netlist, tag, net)
        self.send(f"(push 1) (assert (xor {self.symbol((tag, net))} {'true' if value else 'false'})) (check-sat) (pop 1)")
        return self.answer()

    def answer(self):
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            fail(f"z3 answered '{answer}'")
        return answer == "unsat"

    def equal(self, first, second):
        """True when the two nets, given as (netlist, tag, net), are the same function."""
        for netlist, tag, net in (first, second):
            self.define(netlist, tag, net)
        a = self.symbol((first[1], first[2]))
        b = self.symbol((second[1], second[2]))
        self.send(f"(push 1) (assert (xor {a} {b})) (check-sat) (pop 1)")
        return self.answer()


class Netlist:
    def __init__(self, path, library):
        self.master = {}
        self.kind = {}
        self.location = {}
        self.pins = defaultdict(dict)
        self.direction = defaultdict(dict)
        self.ports = {}
        self.sigtype = {}
        for line in open(path):
            field = line.rstrip("\n").split("\t")
            if field[0] == "I":
                self.master[field[1]] = field[2]
                self.kind[field[1]] = field[3]
                self.location[field[1]] = (float(field[4]), float(field[5]))
            elif field[0] == "P":
                self.pins[field[1]][field[2]] = field[4]
                self.direction[field[1]][field[2]] = field[3]
            elif field[0] == "B":
                self.ports[field[1]] = (field[2], field[3])
            elif field[0] == "N":
                self.sigtype[field[1]] = field[2]
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                if self.direction[inst][pin] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))

    def cell(self, inst):
        return self.library.get(self.master[inst])

    def combinational(self, inst):
        cell = self.cell(inst)
        if cell is None or self.kind[inst] != "CORE":
            return None
        functions = {}
        for pin, text in cell["functions"].items():
            function = compile_function(text, cell["direction"].keys())
            if function is None:
                return None
            functions[pin] = function
        return functions or None

    def physical(self, inst):
        return self.kind[inst] != "CORE" and self.kind[inst] != "BLOCK"


def leaf_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    value = int.from_bytes(digest, "big")
    words = [value]
    while len(words) * 256 < WIDTH:
        digest = hashlib.sha256(digest).digest()
        words.append(int.from_bytes(digest, "big"))
    result = 0
    for word in words:
        result = (result << 256) | word
    return result & MASK


def simulate(netlist, extra_leaves=()):
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                values[current] = HELD.get(pin, None)
                if values[current] is None:
                    values[current] = leaf_value(f"port:{pin}")
                stack.pop()
                continue
            functions = netlist.combinational(inst)
            if functions is None:
                values[current] = leaf_value(f"{inst}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in netlist.pins[inst].items() if netlist.direction[inst][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            arguments = defaultdict(int)
            for p, n in inputs.items():
                arguments[p] = values[n]
            for p, n in netlist.pins[inst].items():
                if p in functions:
                    values[n] = functions[p](arguments)
            if current not in values:
                values[current] = 0
            stack.pop()
        return values[net]

    for net in list(netlist.driver):
        value(net)
    return values


def sinks(netlist):
    """Register, clock gate and macro inputs, and output ports, keyed by name."""
    result = {}
    for inst, pins in netlist.pins.items():
        if netlist.physical(inst):
            continue
        if netlist.combinational(inst) is not None:
            continue
        cell = netlist.cell(inst)
        clocks = cell["clocks"] if cell else set()
        for pin, net in pins.items():
            if netlist.direction[inst][pin] == "OUTPUT" or pin in clocks:
                continue
            result[f"{inst}/{pin}"] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            result[f"port:{port}"] = net
    return result


def main():
    liberty, base_dump, patched_dump, patch_tcl, report_path = sys.argv[1:6]
    library = read_liberty(liberty)
    base = Netlist(base_dump, library)
    patched = Netlist(patched_dump, library)
    base_values = simulate(base)
    patched_values = simulate(patched)
    report = []
    solver = Solver()

    # changed and new register inputs
    base_sinks = sinks(base)
    patched_sinks = sinks(patched)
    changed = []
    new_insts = []
    for key, net in sorted(patched_sinks.items()):
        if key.startswith("port:"):
            inst, pin = "port", key[5:]
        else:
            inst, pin = key.rsplit("/", 1)
        if key in base_sinks:
            if key.startswith("port:scan_out"):
                continue
            if base_values[base_sinks[key]] != patched_values[net]:
                changed.append(key)
            elif not solver.equal((base, "base", base_sinks[key]), (patched, "patched", net)):
                changed.append(key)
        elif inst != "port" and inst not in base.master:
            if inst not in new_insts:
                new_insts.append(inst)
        elif inst != "port" and pin in ("SCD", "SCE"):
            continue
        else:
            fail(f"{key} is in the patched netlist but not in the database")
    unmatched = [key for key in base_sinks if key not in patched_sinks and key.rsplit("/", 1)[0] in patched.master
                 and key.rsplit("/", 1)[1] not in ("SCD", "SCE")]
    if unmatched:
        fail(f"database inputs without a synthesized twin: {unmatched[:5]}")
    report.append(f"changed register inputs: {len(changed)}")
    report += [f"  {key}" for key in changed]
    report.append(f"new registers: {len(new_insts)}")
    report += [f"  {inst} {patched.master[inst]}" for inst in new_insts]

    # database nets by function
    by_value = defaultdict(list)
    for net, value in base_values.items():
        if base.sigtype.get(net) in ("CLOCK", "POWER", "GROUND") or net not in base.driver:
            continue
        by_value[value].append(net)

    def load_count(net):
        return len([l for l in base.loads[net] if l[0] == "port" or not base.physical(l[0])]) + added_loads.get(net, 0)

    def driver_point(net):
        driver = base.driver[net]
        if driver[0] == "port":
            return None
        return base.location[driver[0]]

    # Of the nets that carry a function, one with room for another load is taken, and of
    # those the one whose driver is nearest the register that the cone serves.
    def candidates(value, point):
        def key(net):
            place = driver_point(net)
            if place is None:
                # an input port's own net, whose only load is its input buffer
                distance = float("inf")
            else:
                distance = abs(place[0] - point[0]) + abs(place[1] - point[1])
            return (load_count(net) >= 8, distance, load_count(net), net)
        return sorted(by_value.get(value, []), key=key)

    edits = []
    added = []
    added_loads = defaultdict(int)
    built = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{PREFIX}{kind}{counter[0]}"

    # Gates that only feed the inputs about to be replaced. They stay in place without a
    # load, so one of them can give up its place on a full net.
    spare_loads = set()
    live = {net: [l for l in base.loads[net] if l[0] == "port" or not base.physical(l[0])] for net in base.driver}
    for key in changed:
        inst, pin = key.rsplit("/", 1)
        live[base.pins[inst][pin]] = [l for l in live[base.pins[inst][pin]] if l != (inst, pin)]
    doomed = set()
    pending = [base.pins[key.rsplit("/", 1)[0]][key.rsplit("/", 1)[1]] for key in changed]
    while pending:
        net = pending.pop()
        driver = base.driver.get(net)
        if live.get(net) or driver is None or driver[0] == "port" or driver[0] in doomed:
            continue
        if base.combinational(driver[0]) is None:
            continue
        outputs = [n for p, n in base.pins[driver[0]].items() if base.direction[driver[0]][p] == "OUTPUT"]
        if any(live.get(n) for n in outputs):
            continue
        doomed.add(driver[0])
        for p, n in base.pins[driver[0]].items():
            if base.direction[driver[0]][p] != "OUTPUT":
                live[n] = [l for l in live.get(n, []) if l[0] != driver[0]]
                spare_loads.add((driver[0], p, n))
                pending.append(n)

    # A database net that already has 8 loads is tapped through a new buffer, which takes
    # over the input of one of those gates, so that the net keeps 8 loads.
    taps = {}
    tap_loads = defaultdict(int)

    def build(net, point):
        target = build_net(net, point)
        if target not in base.driver:
            return target
        if load_count(target) < 8:
            added_loads[target] += 1
            return target
        tap = taps.get(target)
        if tap is None or tap_loads[tap] >= 8:
            moved = sorted(load for load in spare_loads if load[2] == target)
            if not moved:
                fail(f"{target} has 8 loads and none of them can move behind a buffer")
            inst, pin, _ = moved[0]
            spare_loads.discard(moved[0])
            gate = fresh("tap")
            tap = fresh("net")
            edits.append(f"eco_add_inst {{{gate}}} sg13g2_buf_1 {{{target}}}")
            edits.append(f"eco_add_net {{{tap}}}")
            edits.append(f"eco_connect {{{gate}}} X {{{tap}}}")
            edits.append(f"eco_connect {{{gate}}} A {{{target}}}")
            edits.append(f"eco_disconnect {{{inst}}} {pin}")
            edits.append(f"eco_connect {{{inst}}} {pin} {{{tap}}}")
            added.append((gate, "sg13g2_buf_1"))
            taps[target] = tap
            tap_loads[tap] = 1
        tap_loads[tap] += 1
        return tap

    def build_net(net, point):
        if net in built:
            return built[net]
        value = patched_values[net]
        if patched.driver.get(net, ("", ""))[0] not in new_insts:
            for candidate in candidates(value, point)[:8]:
                if solver.equal((base, "base", candidate), (patched, "patched", net)):
                    built[net] = candidate
                    return candidate
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port":
            fail(f"patched net {net} has no twin in the database and no gate to copy")
        inst, pin = driver
        if inst in new_insts:
            name = f"{PREFIX}{inst.rsplit('/', 1)[-1].split('$')[0]}"
            built[net] = name
            return name
        if value in (0, MASK) and solver.constant(patched, "patched", net, value == MASK):
            master = "sg13g2_tiehi" if value else "sg13g2_tielo"
            gate = fresh("tie")
            output = fresh("net")
            edits.append(f"eco_add_inst {{{gate}}} {master} {{{inst}}}")
            edits.append(f"eco_add_net {{{output}}}")
            edits.append(f"eco_connect {{{gate}}} {'L_HI' if value else 'L_LO'} {{{output}}}")
            added.append((gate, master))
            built[net] = output
            return output
        gate = fresh("gate")
        output = fresh("net")
        built[net] = output
        inputs = {}
        for p, n in patched.pins[inst].items():
            if patched.direction[inst][p] != "OUTPUT":
                inputs[p] = build(n, point)
        edits.append(f"eco_add_inst {{{gate}}} {patched.master[inst]} {{{inst}}}")
        edits.append(f"eco_add_net {{{output}}}")
        edits.append(f"eco_connect {{{gate}}} {pin} {{{output}}}")
        for p, n in inputs.items():
            edits.append(f"eco_connect {{{gate}}} {p} {{{n}}}")
        added.append((gate, patched.master[inst]))
        return output

    # new registers, with their scan twin, clock, scan enable and chain position
    stitched = []
    new_points = {}
    for inst in new_insts:
        master = SCAN_TWIN.get(patched.master[inst])
        if master is None:
            fail(f"no scan twin for {patched.master[inst]} of {inst}")
        output_pin = [p for p in patched.pins[inst] if patched.direction[inst][p] == "OUTPUT"]
        q_net = patched.pins[inst][output_pin[0]]
        if q_net in base.sigtype:
            q_net = f"{PREFIX}{q_net}"
        edits.append(f"eco_add_inst {{{inst}}} {master} {{{inst}}}")
        edits.append(f"eco_add_net {{{q_net}}}")
        for pin in output_pin:
            built[patched.pins[inst][pin]] = q_net
            edits.append(f"eco_connect {{{inst}}} {pin} {{{q_net}}}")
        added.append((inst, master))

        # Clock, scan enable and chain place are taken from a register of the same module
        # on the same clock whose clock and scan enable nets have room for one more load.
        module = inst.rsplit("/", 1)[0] + "/" if "/" in inst else ""
        clock_pin = sorted(library[patched.master[inst]]["clocks"])[0]
        clock_port = patched.driver.get(patched.pins[inst][clock_pin], ("", ""))
        neighbours = []
        for other, master_name in base.master.items():
            if not other.startswith(module) or not master_name.startswith("sg13g2_sdfrbpq"):
                continue
            pins = base.pins[other]
            if base.sigtype.get(pins.get("CLK")) != "CLOCK" or "SCD" not in pins:
                continue
            scan_driver = base.driver.get(pins["SCD"], ("port", ""))
            if scan_driver[0] == "port" or base.combinational(scan_driver[0]) is not None:
                continue
            other_patched = patched.pins.get(other, {})
            if patched.driver.get(other_patched.get("CLK"), ("", "")) != clock_port:
                continue
            clock_loads = len(base.loads[pins["CLK"]])
            enable_loads = len(base.loads[pins["SCE"]])
            if clock_loads < 8 and enable_loads < 8:
                neighbours.append((clock_loads + enable_loads, other))
        if not neighbours:
            fail(f"no register beside which {inst} can join a clock leaf and a scan chain")
        neighbour = sorted(neighbours)[0][1]
        pins = base.pins[neighbour]
        edits.append(f"eco_connect {{{inst}}} {clock_pin} {{{pins['CLK']}}}")
        edits.append(f"eco_connect {{{inst}}} SCE {{{pins['SCE']}}}")
        edits.append(f"eco_connect {{{inst}}} SCD {{{pins['SCD']}}}")
        edits.append(f"eco_disconnect {{{neighbour}}} SCD")
        edits.append(f"eco_connect {{{neighbour}}} SCD {{{q_net}}}")
        stitched.append((inst, neighbour, pins["CLK"]))
        new_points[inst] = base.location[neighbour]

    for inst in new_insts:
        cell = library[patched.master[inst]]
        for pin, net in patched.pins[inst].items():
            if patched.direction[inst][pin] == "OUTPUT" or pin in cell["clocks"]:
                continue
            edits.append(f"eco_connect {{{inst}}} {pin} {{{build(net, new_points[inst])}}}")

    ports = [key for key in changed if key.startswith("port:")]
    if ports:
        fail(f"output ports change: {ports[:5]}")
    rewired = []
    for key in changed:
        inst, pin = key.rsplit("/", 1)
        target = build(patched_sinks[key], base.location[inst])
        edits.append(f"eco_disconnect {{{inst}}} {pin}")
        edits.append(f"eco_connect {{{inst}}} {pin} {{{target}}}")
        rewired.append((inst, pin, base.pins[inst][pin], target))

    # Loads after the edits. The gates that only fed the replaced inputs keep their
    # inputs, and so their loads, with nothing on their outputs.
    loads = {net: [l for l in base.loads[net] if l[0] == "port" or not base.physical(l[0])] for net in base.driver}
    for inst, pin, old, new in rewired:
        loads[old] = [l for l in loads[old] if l != (inst, pin)]
    for net, count in added_loads.items():
        loads.setdefault(net, [])
        loads[net] = loads[net] + [("eco", "load")] * count
    live = {net: list(pins) for net, pins in loads.items()}
    unloaded = []
    candidates = [old for _, _, old, _ in rewired]
    while candidates:
        net = candidates.pop()
        if live.get(net):
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in unloaded:
            continue
        inst = driver[0]
        if base.combinational(inst) is None:
            continue
        outputs = [n for p, n in base.pins[inst].items() if base.direction[inst][p] == "OUTPUT"]
        if any(live.get(n) for n in outputs):
            continue
        unloaded.append(inst)
        for p, n in base.pins[inst].items():
            if base.direction[inst][p] != "OUTPUT":
                live[n] = [l for l in live.get(n, []) if l[0] != inst]
                candidates.append(n)

    for inst, neighbour, clock in stitched:
        report.append(f"scan: {inst} joins the chain ahead of {neighbour}, clock leaf {clock}")
    report.append(f"cells added: {len(added)}")
    counts = defaultdict(int)
    for _, master in added:
        counts[master] += 1
    report += [f"  {master} {count}" for master, count in sorted(counts.items())]
    report.append(f"cells of the release left without a load: {len(unloaded)}")
    report += [f"  {inst} {base.master[inst]}" for inst in unloaded]
    report.append(f"database nets reused: {len(added_loads)}")
    crowded = [(net, len(loads[net])) for net in added_loads if len(loads.get(net, [])) > 8]
    report.append(f"reused nets above 8 loads: {len(crowded)} {crowded[:5]}")
    if crowded:
        fail(f"the patch loads {len(crowded)} nets beyond the fanout limit of 8")

    with open(patch_tcl, "w") as out:
        out.write("# generated by scripts/eco_cone.py from the released database and the patched synthesis\n")
        out.write("\n".join(edits) + "\n")
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
