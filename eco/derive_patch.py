#!/usr/bin/env python3
"""Functional patch of ECO 1: the cells that turn the released top into the patched RTL.

Both netlists are simulated on the same random values at their cut points (register outputs,
input ports and the tiles' outputs, matched by name). A register of the patched netlist whose
next state differs from the released one's, or that the released netlist lacks, gets the fan-in
cone of its D pin copied from the patched netlist. The copy stops at every net whose simulated
value equals that of a released net, which is then used in its place, so only the logic that the
change needs is added. ABC's combinational equivalence check (cec), with the registers as cut
points, then proves that the patched released netlist equals the patched netlist at every
register, port and tile pin.
"""

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 1 << 18
BLOCKS = 8
DENSITIES = (1, 2, 4, 6, 7)
RARE = 64  # eighths of ones in a block, so that rare decodes are reached


def read_connectivity(path):
    cells = {}
    pins = defaultdict(list)
    ports = []
    places = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "cell":
                cells[fields[1]] = fields[2]
            elif fields[0] == "pin":
                pins[fields[1]].append((fields[2], fields[3], fields[4]))
            elif fields[0] == "port":
                ports.append((fields[1], fields[2], fields[3]))
            elif fields[0] == "at":
                places[fields[1]] = (float(fields[2]), float(fields[3]))
    return cells, pins, ports, places


# Liberty functions
def read_liberty(paths, wanted):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, sequential


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Netlist:
    def __init__(self, cells, pins, ports, places, library):
        self.places = places
        self.cells = cells
        self.pins = pins
        self.ports = ports
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, connections in pins.items():
            for pin, direction, net in connections:
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"FAIL derive: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.input_ports = {net: name for name, direction, net in ports if direction == "INPUT"}
        self.output_ports = {name: net for name, direction, net in ports if direction == "OUTPUT"}

    def kind(self, inst):
        master = self.cells[inst]
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        if master in self.library.sequential:
            return "register" if "D" in self.pin_map(inst) else "gate"
        if master in self.library.functions:
            return "logic"
        return "block"

    def pin_map(self, inst):
        return {pin: net for pin, direction, net in self.pins[inst]}

    def registers(self):
        return sorted(inst for inst in self.cells if self.kind(inst) == "register")

    def cut_key(self, net):
        """Name of the cut point that drives net, or None for logic."""
        if net in self.input_ports:
            return "port " + self.input_ports[net]
        if net not in self.driver:
            return "undriven " + net
        inst, pin = self.driver[net]
        kind = self.kind(inst)
        if kind in ("register", "gate", "block"):
            return f"{kind} {inst} {pin}"
        return None


class Library:
    def __init__(self, functions, sequential):
        self.functions = functions
        self.sequential = sequential
        self.trees = {}

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = compile_function(self.functions[master][pin])
        return self.trees[key]


def cut_value(key, seed):
    digest = hashlib.sha256(f"{seed} {key}".encode()).digest()
    generator = random.Random(int.from_bytes(digest, "big"))
    size = PATTERNS // BLOCKS
    value = 0
    for block in range(BLOCKS):
        density = DENSITIES[generator.randrange(len(DENSITIES))] if block else 4
        words = [generator.getrandbits(size) for _ in range(3)]
        if density == 4:
            word = words[0]
        elif density == 2:
            word = words[0] & words[1]
        elif density == 1:
            word = words[0] & words[1] & words[2]
        elif density == 6:
            word = words[0] | words[1]
        else:
            word = words[0] | words[1] | words[2]
        value |= word << (block * size)
    return value


def simulate(netlist, seed):
    mask = (1 << PATTERNS) - 1
    values = {}
    state = {}

    def value_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = netlist.cut_key(current)
            if key is not None:
                values[current] = cut_value(key, seed)
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            kind = netlist.kind(inst)
            if kind == "one":
                values[current] = mask
                stack.pop()
                continue
            if kind == "zero":
                values[current] = 0
                stack.pop()
                continue
            inputs = {p: n for p, d, n in netlist.pins[inst] if d == "INPUT"}
            missing = [n for n in inputs.values() if n != "-" and n not in values]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit("FAIL derive: combinational loop")
                stack.extend(missing)
                continue
            local = {p: (values[n] if n != "-" else 0) for p, n in inputs.items()}
            tree = netlist.library.tree(netlist.cells[inst], pin)
            values[current] = evaluate(tree, local, mask)
            stack.pop()
        return values[net]

    return value_of


def blif_cones(netlist, points, names):
    """BLIF lines of the cones of points (name to net), cut at registers, ports and blocks.

    names gives each cut point and each point a name shared by both netlists, so that ABC's cec
    pairs them. Returns the cut points' names and the lines.
    """
    index = {}

    def node(net):
        return index.setdefault(net, f"n{len(index)}")

    lines = []
    inputs = set()
    seen = set()
    stack = list(points.values())
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = netlist.cut_key(net)
        if key is not None:
            name = names.setdefault("in " + key, f"i{len(names)}")
            inputs.add(name)
            lines.append(f".names {name} {node(net)}\n1 1")
            continue
        inst, pin = netlist.driver[net]
        kind = netlist.kind(inst)
        if kind in ("one", "zero"):
            lines.append(f".names {node(net)}" + ("\n1" if kind == "one" else ""))
            continue
        connections = [(p, n) for p, d, n in netlist.pins[inst] if d == "INPUT"]
        tree = netlist.library.tree(netlist.cells[inst], pin)
        rows = []
        for row in range(1 << len(connections)):
            values = {p: (row >> i) & 1 for i, (p, n) in enumerate(connections)}
            if evaluate(tree, values, 1):
                rows.append("".join(str(values[p]) for p, n in connections) + " 1")
        lines.append(".names " + " ".join(node(n) for p, n in connections) + f" {node(net)}")
        lines.extend(rows)
        stack.extend(n for p, n in connections)
    for point in sorted(points):
        name = names.setdefault("out " + point, f"o{len(names)}")
        lines.append(f".names {node(points[point])} {name}\n1 1")
    return inputs, lines


def write_blif(path, inputs, outputs, lines):
    with open(path, "w") as out:
        out.write(".model patch_check\n")
        out.write(".inputs " + " ".join(sorted(inputs)) + "\n")
        out.write(".outputs " + " ".join(outputs) + "\n")
        for line in lines:
            out.write(line + "\n")
        out.write(".end\n")


def sink_points(netlist):
    """Register D pins, output ports and the inputs of tiles and clock gates, by name."""
    points = {}
    for inst in netlist.cells:
        kind = netlist.kind(inst)
        for pin, direction, net in netlist.pins[inst]:
            if direction != "INPUT" or net == "-":
                continue
            if kind == "register" and pin == "D":
                points[f"register {inst}"] = net
            elif kind == "block" and not pin.startswith("scan_"):
                points[f"{kind} {inst} {pin}"] = net
            elif kind == "gate" and pin not in ("CLK", "SE"):
                points[f"{kind} {inst} {pin}"] = net
    for name, net in netlist.output_ports.items():
        if not name.startswith("scan_"):
            points[f"port {name}"] = net
    return points


def derive(patched, released, added, changed, by_value, patched_value, banned, prefix):
    """Cells copied from the patched netlist, with nets mapped onto released ones.

    Of the released nets that carry a value, the one whose driver is nearest the register being
    patched is used, so that the new cells' wires stay short.
    """
    new_cells = []
    mapped = {}
    matched_nets = set()
    near = [None]

    def choose(value):
        best = None
        for rank, place, net in by_value.get(value, ()):
            if net in banned:
                continue
            if near[0] is None or place is None:
                distance = 0.0 if place is not None else 1e9
            else:
                distance = abs(place[0] - near[0][0]) + abs(place[1] - near[0][1])
            key = (rank, distance, net)
            if best is None or key < best[0]:
                best = (key, net)
        return best[1] if best else None

    def realize(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            key = patched.cut_key(current)
            if key is not None and key.startswith("register "):
                inst = key.split()[1]
                if inst in added:
                    mapped[current] = f"{prefix}q_{added.index(inst)}"
                else:
                    mapped[current] = released.pin_map(inst)[key.split()[2]]
                stack.pop()
                continue
            # A value with very few ones or zeros is left unmatched: it may be a rare function
            # that the patterns cannot tell from another.
            value = patched_value(current)
            ones = value.bit_count()
            common = RARE <= ones <= PATTERNS - RARE
            match = choose(value) if common else None
            if match is not None:
                mapped[current] = match
                matched_nets.add(match)
                stack.pop()
                continue
            if key is not None:
                raise SystemExit(f"FAIL derive: no released net for cut point {key}")
            inst, pin = patched.driver[current]
            inputs = [(p, n) for p, d, n in patched.pins[inst] if d == "INPUT"]
            missing = [n for p, n in inputs if n not in mapped]
            if missing:
                stack.extend(missing)
                continue
            if patched.cells[inst].startswith("BUF"):
                mapped[current] = mapped[inputs[0][1]]
                stack.pop()
                continue
            name = f"{prefix}{len(new_cells) + 1}"
            connections = [(p, mapped[n]) for p, n in inputs]
            for p, d, n in patched.pins[inst]:
                if d == "OUTPUT":
                    mapped.setdefault(n, f"{name}_{p}")
                    connections.append((p, mapped[n]))
            new_cells.append((name, patched.cells[inst], connections))
            stack.pop()
        return mapped[net]

    # The new registers are not placed yet; their cones take the place of STATUS's registers,
    # beside which they go
    status = [place for inst, place in released.places.items() if inst.startswith("u_status.")]
    reconnect = []
    for index, inst in enumerate(added):
        near[0] = (sum(p[0] for p in status) / len(status), sum(p[1] for p in status) / len(status)) if status else None
        reconnect.append(("new", index, inst, patched.cells[inst], realize(patched.pin_map(inst)["D"])))
    for name in changed:
        inst = name[9:]
        near[0] = released.places.get(inst)
        reconnect.append(("changed", 0, inst, "", realize(patched.pin_map(inst)["D"])))

    # Matches used in each register's cone
    drivers = {}
    for name, master, connections in new_cells:
        for p, n in connections:
            if n == f"{name}_{p}":
                drivers[n] = connections
    matched = {}
    for kind, index, inst, master, d_net in reconnect:
        found = set()
        stack = [d_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in drivers:
                stack.extend(n for p, n in drivers[net] if n != net)
            elif net in matched_nets:
                found.add(net)
        matched[inst] = found
    return new_cells, reconnect, matched


def apply_patch(released, library, new_cells, reconnect, prefix):
    cells = dict(released.cells)
    pins = defaultdict(list, {inst: list(c) for inst, c in released.pins.items()})
    for name, master, connections in new_cells:
        cells[name] = master
        for pin, net in connections:
            direction = "OUTPUT" if net == f"{name}_{pin}" else "INPUT"
            pins[name].append((pin, direction, net))
    for kind, index, inst, master, d_net in reconnect:
        if kind == "new":
            cells[inst] = master
            pins[inst] = [("CLK", "INPUT", "clk"), ("D", "INPUT", d_net),
                          ("QN", "OUTPUT", f"{prefix}q_{index}")]
        else:
            pins[inst] = [(p, d, d_net if p == "D" else n) for p, d, n in pins[inst]]
    return Netlist(cells, pins, released.ports, released.places, library)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--blif", required=True, help="prefix of the two BLIF files for cec")
    args = parser.parse_args()

    released_raw = read_connectivity(args.released)
    patched_raw = read_connectivity(args.patched)
    masters = set(released_raw[0].values()) | set(patched_raw[0].values())
    library = Library(*read_liberty(args.liberty, masters))
    released = Netlist(*released_raw, library)
    patched = Netlist(*patched_raw, library)
    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # Registers
    released_registers = set(released.registers())
    patched_registers = set(patched.registers())
    added = sorted(patched_registers - released_registers)
    lost = sorted(released_registers - patched_registers)
    if lost:
        for inst in lost:
            say(f"released register missing from the patched netlist: {inst}")
        raise SystemExit("FAIL derive: the patch would remove registers")

    # Signatures of every net of both netlists
    released_value = simulate(released, 1)
    patched_value = simulate(patched, 1)
    released_points = sink_points(released)
    patched_points = sink_points(patched)
    changed = []
    for name, net in sorted(patched_points.items()):
        if name.startswith("register ") and name[9:] in added:
            continue
        if name not in released_points:
            if name.startswith("register "):
                raise SystemExit(f"FAIL derive: {name} has no counterpart")
            continue
        if patched_value(net) != released_value(released_points[name]):
            changed.append(name)
    for name in changed:
        if not name.startswith("register "):
            raise SystemExit(f"FAIL derive: {name} changes, and only register inputs may")
    say(f"registers added: {len(added)}")
    say(f"registers whose next state changes in simulation: {len(changed)}")

    # Released nets by value, each with its driver's place. An input port's own net is used
    # last, since every port keeps its single buffer.
    by_value = defaultdict(list)
    for net in sorted(set(released.driver) | set(released.input_ports)):
        inst_pin = released.driver.get(net)
        if inst_pin is None:
            by_value[released_value(net)].append((1, None, net))
        elif released.kind(inst_pin[0]) != "gate":
            by_value[released_value(net)].append((0, released.places.get(inst_pin[0]), net))

    # Simulation can miss a change that only a rare input reaches, and can match a net by
    # chance. ABC's cec decides: a register that it finds different is added to the changed
    # ones, and the matches used in the cone of one that stays different are not used again.
    banned = set()
    for attempt in range(1, 21):
        new_cells, reconnect, matched = derive(patched, released, added, changed, by_value,
                                               patched_value, banned, args.prefix)
        result = apply_patch(released, library, new_cells, reconnect, args.prefix)
        result_points = sink_points(result)
        names = {}
        shared = {name: net for name, net in patched_points.items() if name in result_points}
        missing_points = [name for name in patched_points if name not in result_points]
        if missing_points:
            raise SystemExit(f"FAIL derive: {missing_points[0]} is missing after patching")
        result_inputs, result_lines = blif_cones(result, {n: result_points[n] for n in shared}, names)
        patched_inputs, patched_lines = blif_cones(patched, shared, names)
        inputs = result_inputs | patched_inputs
        outputs = [names["out " + n] for n in sorted(shared)]
        write_blif(args.blif + ".released.blif", inputs, outputs, result_lines)
        write_blif(args.blif + ".patched.blif", inputs, outputs, patched_lines)
        log = args.blif + f".cec{attempt}.log"
        with open(log, "w") as out:
            subprocess.run(["yosys-abc", "-c", f"cec {args.blif}.released.blif {args.blif}.patched.blif"],
                           stdout=out, stderr=subprocess.STDOUT, check=False)
        text = open(log).read()
        if "Networks are equivalent" in text:
            say(f"cec attempt {attempt}: networks are equivalent ({len(shared)} registers, ports and tile pins)")
            break
        match = re.search(r"Verification failed for at least \d+ outputs?:([ \w]+)", text)
        if not match:
            raise SystemExit(f"FAIL derive: cec gave no verdict, see {log}")
        by_name = {name: key[4:] for key, name in names.items() if key.startswith("out ")}
        for output in match.group(1).split():
            point = by_name[output]
            inst = point[9:] if point.startswith("register ") else None
            if inst is None:
                raise SystemExit(f"FAIL derive: {point} differs, and only register inputs may")
            if inst not in added and f"register {inst}" not in changed:
                changed.append(f"register {inst}")
                say(f"cec attempt {attempt}: next state of {inst} changes as well")
            else:
                banned |= matched.get(inst, set())
                say(f"cec attempt {attempt}: {inst} still differs; {len(matched.get(inst, ()))} matches set aside")
    else:
        raise SystemExit("FAIL derive: no equivalent patch in 20 attempts")

    say(f"registers whose next state changes: {len(changed)}")
    for name in sorted(changed):
        say(f"  {name[9:]}")
    say(f"cells added: {len(new_cells)} logic, {len(added)} registers")
    masters_used = defaultdict(int)
    for name, master, connections in new_cells:
        masters_used[master] += 1
    for master, count in sorted(masters_used.items()):
        say(f"  {count:4d} {master}")
    say(f"released nets used as inputs of the patch: "
        f"{len({n for c in new_cells for p, n in c[2] if not n.startswith(args.prefix)})}")

    with open(args.out, "w") as out:
        for name, master, connections in new_cells:
            out.write(f"cell {name} {master} " + " ".join(f"{p}={n}" for p, n in connections) + "\n")
        for kind, index, inst, master, d_net in reconnect:
            if kind == "new":
                out.write(f"register {inst} {master} D={d_net} QN={args.prefix}q_{index}\n")
            else:
                out.write(f"reconnect {inst} D={d_net}\n")
    say("DERIVE PASS")


if __name__ == "__main__":
    main()
