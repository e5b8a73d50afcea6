"""Change set of the ECO: the fan-in cones of every point at which the patched
RTL's netlist differs from release 2.1's, cut wherever the routed start
database already holds the same logic.

A net of the patched netlist is taken from the start when a net of the routed
start computes the same function of the same registers, ports and macro pins.
Candidates come from a bit-parallel simulation of both netlists on random
values of those leaves, and each one is proved by a SAT solver before it is
used, with the nets proved before as cut points. Only the logic above the
reused nets is copied. The proof of the ECO's netlist against the patched RTL
decides whether the whole result is right."""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
IDENT = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"


# NETLIST READER
def plain(name):
    """A name without its escape and with no blank inside."""
    return name[1:] if name.startswith("\\") else name


def read_lef_pins(paths):
    outputs = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return outputs, blocks


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.cells = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1])
            elif words[0] == "assign":
                sys.exit(f"{path}: assign is not read: {statement[:80]}")
            else:
                self.instance(statement, path)

    @staticmethod
    def statements(body):
        current = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|\\|;", body):
            if token.group(0) == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(token.group(0))

    def declare(self, kind, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest)
        names = (match.group(3) if match else rest).split(",")
        for name in names:
            name = plain(name.strip())
            if kind in ("input", "output"):
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                    self.ports.setdefault("@bus", {})[name] = (high, low)
                else:
                    self.ports[name] = kind

    def instance(self, statement, path):
        match = re.match(rf"\s*(\S+)\s+({IDENT})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"{path}: unread statement: {statement[:80]}")
        master, name, pins = match.group(1), plain(match.group(2).strip()), match.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            pin_name, expression = pin.group(1), pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [plain(part.strip()) for part in expression[1:-1].split(",")]
                for index, part in enumerate(parts):
                    connections[f"{pin_name}[{len(parts) - 1 - index}]"] = part
            else:
                connections[pin_name] = plain(expression)
        self.cells[name] = (master, connections)


# STRUCTURE
def function_of(master):
    base = master.split("_ASAP7")[0]
    return re.sub(r"x(p)?\d+f?$", "", base)


def register_base(name):
    return name.split("$")[0]


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


class Structure:
    """The driver of every net, and the order in which to evaluate them."""

    def __init__(self, netlist, outputs, blocks):
        self.netlist = netlist
        self.outputs = outputs
        self.blocks = blocks
        self.driver = {}
        for name, (master, connections) in netlist.cells.items():
            pins = outputs.get(master)
            if pins is None:
                sys.exit(f"no LEF view of {master}")
            for pin, net in connections.items():
                if pin.split("[")[0] in pins:
                    self.driver[net] = (name, pin)

    def leaf_key(self, net):
        """The leaf that NET is, or None for the output of a gate."""
        source = self.driver.get(net)
        if source is None:
            if self.netlist.ports.get(net) == "input":
                return ("port", net)
            return ("open", id(self), net)
        name, pin = source
        master = self.netlist.cells[name][0]
        if is_sequential(master):
            return ("register", register_base(name), pin)
        if master in self.blocks:
            return ("macro", name, pin)
        return None

    def inputs(self, name):
        master, connections = self.netlist.cells[name]
        return {p: n for p, n in connections.items() if p.split("[")[0] not in self.outputs[master]}


# CELL FUNCTIONS
# Liberty gives every combinational output as a sum of products.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin, direction = match.group(1), None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and direction == "output":
                    functions.setdefault(cell, {})[pin] = parse_products(match.group(1))
    return functions


def parse_products(text):
    text = text.strip()
    if text == "0":
        return []
    if text == "1":
        return [[]]
    products = []
    for term in text.split("+"):
        term = term.strip()
        if term.startswith("(") and term.endswith(")"):
            term = term[1:-1]
        literals = []
        for literal in term.split("*"):
            literal = literal.strip()
            negated = literal.startswith("!")
            name = literal[1:] if negated else literal
            if not re.fullmatch(r"[A-Za-z]\w*", name):
                return None
            literals.append((name, negated))
        products.append(literals)
    return products


# SIMULATION
WIDTH = 2048
MASK = (1 << WIDTH) - 1


class Simulation:
    """Values of every net on WIDTH random patterns of the leaves."""

    def __init__(self, structure, functions, seed):
        self.structure = structure
        self.functions = functions
        self.seed = seed
        self.values = {}

    def leaf_value(self, key):
        if key[0] == "open":
            key = ("open",) + key[2:]
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def function(self, name, pin):
        master = self.structure.netlist.cells[name][0]
        products = self.functions.get(master, {}).get(pin)
        if products is None:
            sys.exit(f"no function for {master}/{pin}")
        return products

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.structure.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            name, pin = self.structure.driver[current]
            inputs = self.structure.inputs(name)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            result = 0
            for product in self.function(name, pin):
                term = MASK
                for literal, negated in product:
                    value = self.values[inputs[literal]]
                    term &= (~value & MASK) if negated else value
                result |= term
            self.values[current] = result
            stack.pop()
        return self.values[net]


# PROOF
class Prover:
    """Proves a golden net equal to a start net with a SAT solver, cutting
    both cones at the pairs that it proved before."""

    def __init__(self, golden, start, golden_simulation, start_simulation, solver, limit):
        self.sides = {"golden": (golden, golden_simulation), "start": (start, start_simulation)}
        self.proved = {}
        self.inverted = {}
        self.solver = solver
        self.limit = limit
        self.calls = 0

    def prove(self, golden_net, start_net, inverted=False):
        """Proves golden_net equal to start_net, or to its complement."""
        self.calls += 1
        variables = {}
        clauses = []

        def key_of(side, net):
            """The variable's key, and whether the cone stops at NET. A
            golden net proved before takes the variable of its start net,
            whose cone is encoded in its place, so that no cut loses what
            the two sides share."""
            if side == "golden" and net in self.proved:
                return key_of("start", self.proved[net])
            structure = self.sides[side][0]
            leaf = structure.leaf_key(net)
            if leaf is not None:
                return ("leaf", side) + leaf[2:] if leaf[0] == "open" else ("leaf",) + leaf, True
            return (side, net), False

        def encode(side, net):
            stack = [(side, net)]
            while stack:
                side, current = stack[-1]
                if side == "golden" and current in self.proved:
                    side, current = "start", self.proved[current]
                structure, simulation = self.sides[side]
                key, stops = key_of(side, current)
                if key in variables:
                    stack.pop()
                    continue
                if stops:
                    variables[key] = len(variables) + 1
                    stack.pop()
                    continue
                name, pin = structure.driver[current]
                inputs = structure.inputs(name)
                missing = [n for n in inputs.values() if key_of(side, n)[0] not in variables]
                if missing:
                    if len(variables) > self.limit:
                        raise OverflowError
                    stack.extend((side, n) for n in missing)
                    continue
                output = variables[key] = len(variables) + 1
                terms = []
                for product in simulation.function(name, pin):
                    literals = [(-1 if negated else 1) * variables[key_of(side, inputs[p])[0]] for p, negated in product]
                    term = variables[("term", side, current, len(terms))] = len(variables) + 1
                    for literal in literals:
                        clauses.append([-term, literal])
                    clauses.append([term] + [-literal for literal in literals])
                    terms.append(term)
                for term in terms:
                    clauses.append([-term, output])
                clauses.append([-output] + terms)
                stack.pop()

        try:
            encode("golden", golden_net)
            encode("start", start_net)
        except OverflowError:
            return False
        a = variables[key_of("golden", golden_net)[0]]
        b = variables[key_of("start", start_net)[0]]
        if inverted:
            b = -b
        if a == b:
            self.proved[golden_net] = start_net
            return True
        clauses.append([a, b])
        clauses.append([-a, -b])
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as cnf:
            cnf.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
            path = cnf.name
        try:
            result = subprocess.run([self.solver, "-dimacs", "-T:20", path], capture_output=True, text=True)
        finally:
            os.unlink(path)
        if result.stdout.startswith("s UNSATISFIABLE"):
            if inverted:
                self.inverted[golden_net] = start_net
            else:
                self.proved[golden_net] = start_net
            return True
        if not result.stdout.startswith("s SATISFIABLE"):
            self.undecided = getattr(self, "undecided", 0) + 1
        return False


# CHANGE POINTS
def change_points(report, golden, start):
    """Endpoints of the patched netlist whose function differs, and its new
    registers."""
    points = {}
    registers = {register_base(name): name for name, (master, _) in golden.cells.items() if is_sequential(master)}
    start_registers = {register_base(name) for name, (master, _) in start.cells.items() if is_sequential(master)}
    entries = report["diagnosis"]["failing"]
    if report["diagnosis"]["failing_found"] != len(entries):
        sys.exit("the comparison's list of failing points is cut short")
    if report["diagnosis"].get("undecided"):
        sys.exit("the comparison left points undecided")
    for entry in entries:
        candidate = entry["candidate"]
        if candidate.endswith(":data"):
            base = register_base(candidate[:-len(":data")])
            if base not in registers:
                sys.exit(f"changed register {base} is not in the patched netlist")
            points[("register", base)] = (registers[base], "D")
        elif "/" in candidate:
            name, pin = candidate.rsplit("/", 1)
            points[("macro", f"{name}/{pin}")] = (name, pin)
        elif candidate in golden.ports and golden.ports[candidate] == "output":
            points[("port", candidate)] = (None, candidate)
        else:
            sys.exit(f"unread change point: {candidate}")
    removed = sorted(start_registers - set(registers))
    if removed:
        sys.exit(f"the patch removes registers, which this ECO does not handle: {removed[:5]}")
    new_registers = sorted(set(registers) - start_registers)
    for base in new_registers:
        points[("register", base)] = (registers[base], "D")
    return points, new_registers, registers


def resting_points(golden, structure, blocks, new_registers, registers):
    """The register inputs, macro inputs and output ports whose cones hold a
    new register: the comparison can't judge them, so they all change."""
    loads = {}
    for name, (master, connections) in golden.cells.items():
        for pin, net in connections.items():
            if pin.split("[")[0] not in structure.outputs[master]:
                loads.setdefault(net, []).append((name, pin))
    found = {}
    seen = set()
    stack = [golden.cells[registers[base]][1]["QN"] for base in new_registers]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if golden.ports.get(net) == "output":
            found[("port", net)] = (None, net)
        for name, pin in loads.get(net, []):
            master = golden.cells[name][0]
            if is_sequential(master):
                if pin == "D":
                    found[("register", register_base(name))] = (name, pin)
            elif master in blocks:
                found[("macro", f"{name}/{pin}")] = (name, pin)
            else:
                for out, out_net in golden.cells[name][1].items():
                    if out.split("[")[0] in structure.outputs[master]:
                        stack.append(out_net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start-synth", required=True, help="release 2.1's synthesized netlist")
    parser.add_argument("--start-routed", required=True, help="release 2.1's routed netlist")
    parser.add_argument("--report", required=True, help="the comparison's report")
    parser.add_argument("--resting", required=True, help="the comparison's count of points that rest on new registers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--solver", default="z3", help="a SAT solver that reads DIMACS with -dimacs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tries", type=int, default=8, help="candidates tried for one net")
    parser.add_argument("--cone-limit", type=int, default=200000, help="variables of one proof")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    outputs, blocks = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    golden = Netlist(args.golden)
    start = Netlist(args.start_synth)
    routed = Netlist(args.start_routed)
    report = json.load(open(args.report))
    golden_structure = Structure(golden, outputs, blocks)
    routed_structure = Structure(routed, outputs, blocks)
    routed_registers = {register_base(name): name for name, (master, _) in routed.cells.items() if is_sequential(master)}

    # CANDIDATES IN THE START
    # Every net that a gate of the routed start drives, by its simulated
    # value. Constant values say nothing and are left out, and so are the nets
    # of output ports, whose buffers the ECO may reconnect.
    golden_simulation = Simulation(golden_structure, functions, args.seed)
    routed_simulation = Simulation(routed_structure, functions, args.seed)
    candidates = {}
    for net in routed_structure.driver:
        if routed_structure.leaf_key(net) is not None or routed.ports.get(net) == "output":
            continue
        value = routed_simulation.value(net)
        if value in (0, MASK):
            continue
        candidates.setdefault(value, []).append(net)
    prover = Prover(golden_structure, routed_structure, golden_simulation, routed_simulation, args.solver, args.cone_limit)

    points, new_registers, golden_registers = change_points(report, golden, start)
    failing = len(points) - len(new_registers)
    resting = resting_points(golden, golden_structure, blocks, new_registers, golden_registers)
    expected = int(open(args.resting).read())
    compared = [key for key in resting if not (key[0] == "register" and key[1] in new_registers)]
    if len(compared) != expected:
        sys.exit(f"{len(compared)} points of the start rest on new registers here, and {expected} in the comparison")
    points.update(resting)

    # CONES
    cells = {}
    reused = set()
    leaves = {"register": set(), "port": set(), "macro": set()}

    def source(net):
        """The token of the start or ECO net that carries golden net NET."""
        if net in prover.proved:
            reused.add(prover.proved[net])
            return "net:" + prover.proved[net]
        if net in prover.inverted:
            reused.add(prover.inverted[net])
            return "inv:" + prover.inverted[net]
        driver = golden_structure.driver.get(net)
        if driver is None:
            if golden.ports.get(net) == "input":
                leaves["port"].add(net)
                return "port:" + net
            sys.exit(f"golden net {net} has no driver")
        name, pin = driver
        master, connections = golden.cells[name]
        if is_sequential(master):
            base = register_base(name)
            if base in new_registers:
                return f"new:{args.prefix}{base}/{pin}"
            leaves["register"].add(base)
            return f"pin:{routed_registers[base]}/{pin}"
        if master in blocks:
            leaves["macro"].add(f"{name}/{pin}")
            return f"pin:{name}/{pin}"
        if name not in cells:
            cells[name] = None
            pins = {}
            for p, n in connections.items():
                if p.split("[")[0] in outputs[master]:
                    pins[p] = f"new:{args.prefix}{name}/{p}"
                else:
                    pins[p] = source(n)
            cells[name] = (master, pins)
        return f"new:{args.prefix}{name}/{pin}"

    # MATCHES
    # The cones are visited from their leaves up, so that every proof finds
    # the pairs below it proved already.
    order = []
    visited = set()
    for (kind, key), (instance, pin) in sorted(points.items()):
        net = key if kind == "port" else golden.cells[instance][1].get(pin)
        if net is None:
            continue
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in visited:
                continue
            visited.add(current)
            if golden_structure.leaf_key(current) is not None:
                continue
            stack.append((current, True))
            name, _ = golden_structure.driver[current]
            for child in golden_structure.inputs(name).values():
                if child not in visited:
                    stack.append((child, False))
    for net in order:
        value = golden_simulation.value(net)
        for candidate in candidates.get(value, [])[:args.tries]:
            if prover.prove(net, candidate):
                break
        else:
            for candidate in candidates.get(value ^ MASK, [])[:args.tries]:
                if prover.prove(net, candidate, inverted=True):
                    break

    sys.setrecursionlimit(100000)
    endpoints = []
    for (kind, key), (instance, pin) in sorted(points.items()):
        if kind == "port":
            net = key
            target = "port:" + key
        else:
            master, connections = golden.cells[instance]
            net = connections.get(pin)
            if net is None:
                sys.exit(f"{instance}/{pin} is unconnected in the patched netlist")
            if kind == "register" and register_base(instance) in new_registers:
                target = f"new:{args.prefix}{register_base(instance)}/{pin}"
            elif kind == "register":
                target = f"pin:{routed_registers[register_base(instance)]}/{pin}"
            else:
                target = f"pin:{instance}/{pin}"
        endpoints.append((kind, target, source(net)))

    registers = []
    for base in new_registers:
        name = golden_registers[base]
        master, connections = golden.cells[name]
        clock = connections.get("CLK")
        if golden.ports.get(clock) != "input":
            sys.exit(f"new register {name} is clocked by {clock}, not by an input port")
        registers.append((base, master, clock, {p: n for p, n in connections.items() if p not in ("CLK", "D")}))

    # OUTPUT
    def quote(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# Written by flow/eco_cones.py from the comparison's change points; not edited by hand.\n")
        out.write("set eco_cells {\n")
        for name, (master, pins) in sorted(cells.items()):
            pairs = " ".join(f"{p} {quote(t)}" for p, t in sorted(pins.items()))
            out.write(f"    {{{quote(args.prefix + name)} {master} {{{pairs}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for base, master, clock, _ in registers:
            out.write(f"    {{{quote(args.prefix + base)} {quote(golden_registers[base])} {master} {clock}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for kind, target, driver in endpoints:
            out.write(f"    {{{kind} {quote(target)} {quote(driver)}}}\n")
        out.write("}\n")

    functions = {}
    for master, _ in cells.values():
        functions[function_of(master)] = functions.get(function_of(master), 0) + 1
    summary = {
        "change_points": {kind: sum(1 for k, _ in points if k == kind) for kind in ("register", "port", "macro")},
        "new_registers": len(new_registers),
        "failing_points": failing,
        "points_on_new_registers": expected,
        "cells_copied": len(cells),
        "start_nets_reused": len(reused),
        "cone_nets": len(order),
        "proofs": prover.calls,
        "proofs_undecided": getattr(prover, "undecided", 0),
        "cone_leaves": {kind: len(names) for kind, names in leaves.items()},
        "cells_by_function": dict(sorted(functions.items(), key=lambda item: -item[1])),
        "new_register_names": new_registers,
        "changed_registers": sorted(key for kind, key in points if kind == "register" and key not in new_registers),
        "changed_ports": sorted(key for kind, key in points if kind == "port"),
        "changed_macro_pins": sorted(key for kind, key in points if kind == "macro"),
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"change points {sum(summary['change_points'].values())}, new registers {len(new_registers)}, "
          f"cells copied {len(cells)}, start nets reused {len(reused)}")


if __name__ == "__main__":
    main()
