#!/usr/bin/env python3
"""Functional patch of a routed netlist"""

import argparse
import gzip
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 65536
MASK = (1 << WIDTH) - 1


def log(message):
    print(f"eco patch: {message}", flush=True)


# Liberty cells: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "unknown",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else "unknown", None)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells.setdefault(name, {"pins": pins, "sequential": sequential})
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced liberty group")


def compile_function(expression, inputs):
    parts = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\d+|\S", expression):
        if token in inputs:
            parts.append(f"v[{inputs.index(token)}]")
        elif token == "0":
            parts.append("0")
        elif token == "1":
            parts.append("M")
        elif token in ("!", "'"):
            parts.append("~")
        elif token == "*" or token == "&":
            parts.append("&")
        elif token == "+" or token == "|":
            parts.append("|")
        elif token in ("(", ")", "^"):
            parts.append(token)
        else:
            raise ValueError(f"liberty function {expression!r}: {token!r}")
    return eval(f"lambda v, M=M: ({' '.join(parts)}) & M", {"M": MASK})


# Proof of equal cones by a SAT solver on a miter
def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\d+|\S", expression)
    position = 0

    def expr():
        nonlocal position
        terms = [term()]
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            terms.append(term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def term():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return ("not", [factor()])
        if token == "(":
            inner = expr()
            assert tokens[position] == ")", expression
            position += 1
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = expr()
    assert position == len(tokens), expression
    return tree


class Miter:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.leaves = {}
        self.nets = {}

    def variable(self):
        self.count += 1
        return self.count

    def gate(self, tree, inputs):
        kind, parts = tree
        if kind == "pin":
            return inputs[parts]
        if kind == "const":
            out = self.variable()
            self.clauses.append([out] if parts else [-out])
            return out
        if kind == "not":
            return -self.gate(parts[0], inputs)
        literals = [self.gate(part, inputs) for part in parts]
        out = self.variable()
        if kind == "and":
            for literal in literals:
                self.clauses.append([-out, literal])
            self.clauses.append([out] + [-literal for literal in literals])
        else:
            for literal in literals:
                self.clauses.append([out, -literal])
            self.clauses.append([-out] + literals)
        return out

    def net(self, design, net, cut=None, stop=None):
        """Variable of a net. cut maps a net to a net of cut.design that
        stands in for it; a net in stop is a free variable, which keeps a
        proof sound (it then holds for every value there) but may lose it."""
        net = design.resolve(net)
        stack = [net]
        known = self.nets.setdefault(design.name, {})
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            if stop is not None and current in stop and current != net:
                known[current] = self.leaves.setdefault(("free", design.name, current), self.variable())
                stack.pop()
                continue
            if cut is not None:
                routed = cut(current)
                if routed is not None:
                    cut.used.add(routed)
                    known[current] = self.net(cut.design, routed)
                    stack.pop()
                    continue
            inst, pin = design.driver.get(current, (None, None))
            if inst is None or inst == "port":
                key = ("port", pin) if inst == "port" else ("undriven", current)
                known[current] = self.leaves.setdefault(key, self.variable())
                stack.pop()
                continue
            master, pins = design.netlist.insts[inst]
            cell = design.cells[master]
            function = cell["pins"][pin][1] if pin in cell["pins"] else None
            if cell["sequential"] or function is None:
                known[current] = self.leaves.setdefault((inst, pin), self.variable())
                stack.pop()
                continue
            inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
            sources = {name: design.resolve(pins[name][0]) for name in inputs if name in pins}
            pending = [source for source in sources.values() if source not in known]
            if pending:
                stack.extend(pending)
                continue
            known[current] = self.gate(parse_cached(function), {name: known[source] for name, source in sources.items()})
            stack.pop()
        return known[net]


PARSED = {}
PROOF_SECONDS = 10
# Routed nets of equal value that are tried for one net of the changed logic
MAX_CANDIDATES = 16
CANDIDATE_PROOFS = 2
CANDIDATE_SECONDS = 3


def parse_cached(function):
    if function not in PARSED:
        PARSED[function] = parse_function(function)
    return PARSED[function]


def prove_equal(miter, first, second, solver, seconds=PROOF_SECONDS):
    miter.clauses.append([first, second])
    miter.clauses.append([-first, -second])
    text = f"p cnf {miter.count} {len(miter.clauses)}\n" + "".join(
        " ".join(map(str, clause)) + " 0\n" for clause in miter.clauses)
    result = subprocess.run([solver, "-dimacs", f"-T:{seconds}", "-in"], input=text, capture_output=True,
                            text=True, timeout=seconds + 60)
    answer = result.stdout.strip().splitlines()[0] if result.stdout.strip() else ""
    if answer == "s UNSATISFIABLE":
        return True
    if answer == "s SATISFIABLE":
        return False
    if answer in ("timeout", "unknown", "s UNKNOWN"):
        return None
    raise RuntimeError(f"eco patch: the SAT solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")


# Flat gate-level netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[().,;{}\[\]:=]|\S")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                while token != ";" and token != "endmodule":
                    position += 1
                    token = tokens[position]
                position += 1
                continue
            if token in ("input", "output", "wire", "inout"):
                kind = token
                statement = []
                position += 1
                while tokens[position] != ";":
                    statement.append(tokens[position])
                    position += 1
                position += 1
                self.declare(kind, statement)
                continue
            if token == "assign":
                statement = []
                position += 1
                while tokens[position] != ";":
                    statement.append(tokens[position])
                    position += 1
                position += 1
                left, right = statement[0], statement[2]
                self.assigns.append((net_name(left), net_name(right)))
                continue
            master = token
            name = net_name(tokens[position + 1])
            position += 2
            assert tokens[position] == "(", f"netlist {path}: instance {name}"
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                assert tokens[position] == ".", f"netlist {path}: pin of {name}"
                pin = tokens[position + 1]
                position += 3
                nets = []
                if tokens[position] == "{":
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] != ",":
                            nets.append(net_name(tokens[position]))
                        position += 1
                    position += 1
                elif tokens[position] != ")":
                    nets.append(net_name(tokens[position]))
                    position += 1
                assert tokens[position] == ")"
                position += 1
                pins[pin] = nets
            position += 1
            assert tokens[position] == ";", f"netlist {path}: end of {name}"
            position += 1
            self.insts[name] = (master, pins)

    def declare(self, kind, statement):
        width = None
        names = []
        index = 0
        while index < len(statement):
            if statement[index] == "[":
                high, low = int(statement[index + 1]), int(statement[index + 3])
                width = (high, low)
                index += 5
                continue
            if statement[index] != ",":
                names.append(net_name(statement[index]))
            index += 1
        if kind in ("input", "output"):
            for name in names:
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


# Connectivity and simulation of one netlist
class Design:
    def __init__(self, netlist, cells, name):
        self.name = name
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        physical = [inst for inst, (master, pins) in netlist.insts.items() if master not in cells and not pins]
        for inst in physical:
            del netlist.insts[inst]
        for left, right in netlist.assigns:
            self.alias[left] = right
        for inst, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 and cell and pin in cell["pins"] else \
                        f"{pin}[{len(nets) - 1 - bit}]"
                    direction = self.direction(master, pin)
                    if direction == "output":
                        self.driver[net] = (inst, pin_bit)
                    else:
                        self.loads[net].append((inst, pin_bit))
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError(f"{self.name}: no view of {master}")
        entry = cell["pins"].get(pin)
        if entry is None:
            raise KeyError(f"{self.name}: {master} has no pin {pin}")
        return entry[0]

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise ValueError(f"{self.name}: assign loop at {net}")
        return net

    def structure(self):
        hashes = {}

        def digest(*parts):
            return hashlib.blake2b(repr(parts).encode(), digest_size=16).digest()

        def cone(net):
            net = self.resolve(net)
            stack = [net]
            while stack:
                current = stack[-1]
                if current in hashes:
                    stack.pop()
                    continue
                if current not in self.driver:
                    hashes[current] = digest("undriven", current)
                    stack.pop()
                    continue
                inst, pin = self.driver[current]
                if inst == "port":
                    hashes[current] = digest("port", pin)
                    stack.pop()
                    continue
                master, pins = self.netlist.insts[inst]
                cell = self.cells[master]
                function = cell["pins"][pin][1] if pin in cell["pins"] else None
                if cell["sequential"] or function is None:
                    hashes[current] = digest("leaf", inst, pin)
                    stack.pop()
                    continue
                inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
                sources = [self.resolve(pins[name][0]) if name in pins else None for name in inputs]
                pending = [source for source in sources if source is not None and source not in hashes]
                if pending:
                    stack.extend(pending)
                    continue
                if len(inputs) == 1 and function.strip("() ") == inputs[0]:
                    hashes[current] = hashes[sources[0]]
                else:
                    hashes[current] = digest(function, tuple(inputs),
                                             tuple(hashes[source] if source else None for source in sources))
                stack.pop()
            return hashes[net]

        return cone

    def simulate(self, leaf_value):
        values = {}
        functions = {}

        def evaluate(net):
            net = self.resolve(net)
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = 0
                    stack.pop()
                    continue
                inst, pin = self.driver[current]
                if inst == "port":
                    values[current] = leaf_value(("port", pin))
                    stack.pop()
                    continue
                master, pins = self.netlist.insts[inst]
                cell = self.cells[master]
                function = cell["pins"].get(pin, (None, None))[1] if pin in cell["pins"] else None
                if cell["sequential"] or function is None:
                    values[current] = leaf_value((inst, pin))
                    stack.pop()
                    continue
                inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
                pending = []
                arguments = []
                for name in inputs:
                    source = pins.get(name, [None])[0]
                    if source is None:
                        arguments.append(0)
                        continue
                    source = self.resolve(source)
                    if source not in values:
                        pending.append(source)
                    else:
                        arguments.append(values[source])
                if pending:
                    if len(stack) > 10 * len(self.driver):
                        raise ValueError(f"{self.name}: combinational loop at {current}")
                    stack.extend(pending)
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(function, inputs)
                values[current] = functions[key](arguments)
                stack.pop()
            return values[net]

        return evaluate




def cell_is_macro(cell):
    return not any(function for _, function in cell["pins"].values())


def leaf_random(key):
    digest = hashlib.shake_256(repr(key).encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


# Places of the routed design
def read_places(path):
    places = {}
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--base", required=True, help="synthesis that the routed netlist was built from")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--rebuild-undecided", action="store_true",
                        help="rebuild endpoints whose proof is undecided, rather than keep them as routed")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    log(f"{len(cells)} cells read from {len(args.liberty)} libraries")
    old = Design(Netlist(args.old), cells, "routed")
    base = Design(Netlist(args.base), cells, "base")
    new_netlist = Netlist(args.new)

    # A register keeps its routed name where synthesis only changed the
    # suffix that names its kind (a counter that now has an enable turns
    # from $_SDFF_PP0_ to $_SDFFE_PP0P_)
    def register_base(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    routed_registers = {}
    for inst, (master, _) in old.netlist.insts.items():
        if master in cells and cells[master]["sequential"]:
            routed_registers.setdefault(register_base(inst), []).append(inst)
    renamed = {}
    for inst, (master, _) in list(new_netlist.insts.items()):
        if inst in old.netlist.insts or master not in cells or not cells[master]["sequential"]:
            continue
        matches = routed_registers.get(register_base(inst), [])
        if len(matches) == 1 and matches[0] not in new_netlist.insts:
            renamed[inst] = matches[0]
    for inst, routed in renamed.items():
        new_netlist.insts[routed] = new_netlist.insts.pop(inst)
    if renamed:
        log(f"{len(renamed)} registers of the changed synthesis take their routed names, "
            f"such as {sorted(renamed.items())[0]}")
    new = Design(new_netlist, cells, "changed")
    log(f"routed netlist {len(old.netlist.insts)} cells, its synthesis {len(base.netlist.insts)}, "
        f"changed synthesis {len(new.netlist.insts)}")
    places = read_places(args.old_def)

    # Compare the two syntheses by the structure of each cone, and check each
    # routed net that is taken over by simulation against its synthesis
    old_value = old.simulate(leaf_random)
    base_value = base.simulate(leaf_random)
    new_value = new.simulate(leaf_random)
    base_cone = base.structure()
    new_cone = new.structure()
    by_cone = defaultdict(list)
    by_value = defaultdict(list)
    for net in list(base.driver):
        routed = old.resolve(net)
        if routed in old.driver and old_value(routed) == base_value(net):
            by_cone[base_cone(net)].append(routed)
    for net in list(old.driver):
        by_value[old_value(net)].append(net)

    # Find the endpoints whose function changed
    def flops(design):
        found = {}
        for inst, (master, pins) in design.netlist.insts.items():
            cell = cells[master]
            if cell["sequential"] and "D" in pins and "QN" in pins:
                found[inst] = master
        return found

    old_flops = flops(old)
    new_flops = flops(new)
    removed = sorted(set(old_flops) - set(new_flops))
    if removed:
        sys.exit(f"eco patch: {len(removed)} registers of the routed netlist are gone, such as {removed[:3]}")
    added = sorted(set(new_flops) - set(old_flops))

    endpoints = []
    for inst in sorted(new_flops):
        endpoints.append((inst, "D"))
    for inst, (master, pins) in new.netlist.insts.items():
        cell = cells[master]
        if master in ("eot_slice",) or (cell_is_macro(cell) and not cell["sequential"]):
            for pin, nets in pins.items():
                if cell["pins"][pin][0] == "input":
                    for bit in range(len(nets)):
                        endpoints.append((inst, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"))
        elif cell["sequential"] and "D" not in pins:
            for pin, (direction, _) in cell["pins"].items():
                if direction == "input" and pin in pins and pin not in ("CLK", "GCLK"):
                    endpoints.append((inst, pin))
    for port, kind in new.netlist.ports.items():
        if kind == "output" and not port.startswith("scan_out"):
            endpoints.append(("port", port))

    def pin_net(design, inst, pin):
        if inst == "port":
            return design.resolve(pin)
        master, pins = design.netlist.insts[inst]
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if pin in pins:
            return design.resolve(pins[pin][0])
        name, bit = match.group(1), int(match.group(2))
        nets = pins[name]
        return design.resolve(nets[len(nets) - 1 - bit])

    # Canonical routed nets: a buffer's or an inverter pair's output stands
    # for its source, and each canonical net lists the routed nets that carry
    # its value
    def repeater_input(design, net):
        inst, pin = design.driver.get(net, (None, None))
        if inst is None or inst == "port":
            return None, False
        master, pins = design.netlist.insts[inst]
        cell = cells[master]
        function = cell["pins"][pin][1] if pin in cell["pins"] else None
        inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
        if cell["sequential"] or function is None or len(inputs) != 1 or inputs[0] not in pins:
            return None, False
        body = function.replace(" ", "")
        if body.strip("()") == inputs[0]:
            return design.resolve(pins[inputs[0]][0]), False
        if body in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
            return design.resolve(pins[inputs[0]][0]), True
        return None, False

    canon = {}

    def canonical(net):
        net = old.resolve(net)
        if net in canon:
            return canon[net]
        path = []
        current = net
        result = net
        while True:
            if current in canon:
                result = canon[current]
                break
            source, inverting = repeater_input(old, current)
            if source is None:
                result = current
                break
            if inverting:
                second, again = repeater_input(old, source)
                if second is None or not again:
                    result = current
                    break
                # the net between the two inverters carries the inverse,
                # and stays its own
                path.append(current)
                current = second
            else:
                path.append(current)
                current = source
            if len(path) > 200:
                break
        for member in path:
            canon[member] = result
        canon[net] = result
        return result

    family = defaultdict(list)
    for net in old.driver:
        family[canonical(net)].append(net)

    # Structural hash of the routed gates by function and canonical inputs
    def gate_key(design, inst, pin, mapped):
        master, pins = design.netlist.insts[inst]
        cell = cells[master]
        function = cell["pins"][pin][1]
        inputs = []
        for name, (direction, _) in sorted(cell["pins"].items()):
            if direction == "input" and name in pins:
                source = mapped(design.resolve(pins[name][0]))
                if source is None:
                    return None
                inputs.append((name, source))
        return (function.replace(" ", ""), tuple(inputs))

    routed_gates = {}
    for net, (inst, pin) in old.driver.items():
        if inst == "port":
            continue
        master, pins = old.netlist.insts[inst]
        cell = cells[master]
        function = cell["pins"][pin][1] if pin in cell["pins"] else None
        if cell["sequential"] or function is None:
            continue
        key = gate_key(old, inst, pin, canonical)
        if key is not None:
            routed_gates.setdefault(key, canonical(net))

    # Find, from the leaves up, the routed net of each net of the changed
    # synthesis: by cone structure, by the structural hash on inputs already
    # found, or among the routed nets of equal simulated value by a SAT proof
    # whose cut points are the routed nets found for the net's inputs.
    # Working upwards keeps each proof to a few gates, where a proof of a
    # whole restructured XOR cone may not end.
    equivalent = {}
    proofs = [0, 0, 0]

    def routed_cut(net):
        return equivalent.get(net)

    routed_cut.design = old
    routed_cut.used = set()

    def leaf_net(net):
        inst, pin = new.driver.get(net, (None, None))
        if inst is None:
            return None
        if inst == "port":
            return old.resolve(pin) if pin in old.driver else None
        if inst not in old.netlist.insts:
            return None
        master, pins = old.netlist.insts[inst]
        if pin in pins:
            return canonical(pins[pin][0])
        return None

    def inputs_of(net):
        inst, pin = new.driver.get(net, (None, None))
        if inst is None or inst == "port" or inst in added:
            return []
        master, pins = new.netlist.insts[inst]
        cell = cells[master]
        if cell["sequential"] or cell_is_macro(cell):
            return []
        return [new.resolve(pins[name][0]) for name, (direction, _) in cell["pins"].items()
                if direction == "input" and name in pins]

    def find_equivalents(roots):
        order = []
        seen = set()
        stack = [(new.resolve(root), False) for root in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen or net in equivalent:
                continue
            seen.add(net)
            stack.append((net, True))
            matches = by_cone.get(new_cone(net), [])
            if matches:
                equivalent[net] = canonical(matches[0])
                continue
            stack.extend((source, False) for source in inputs_of(net) if source not in seen)
        for net in order:
            if net in equivalent:
                continue
            inst, pin = new.driver.get(net, (None, None))
            if inst is None or inst in added:
                continue
            if inst == "port" or not inputs_of(net):
                found = leaf_net(net)
                if found is not None:
                    equivalent[net] = found
                continue
            master, pins = new.netlist.insts[inst]
            source, inverting = repeater_input(new, net)
            if source is not None and not inverting:
                if source in equivalent:
                    equivalent[net] = equivalent[source]
                continue
            key = gate_key(new, inst, pin, equivalent.get)
            if key is not None and key in routed_gates:
                equivalent[net] = routed_gates[key]
                continue
            candidates = by_value.get(new_value(net), [])
            if not candidates or len(candidates) > MAX_CANDIDATES:
                continue
            for candidate in sorted({canonical(candidate) for candidate in candidates})[:CANDIDATE_PROOFS]:
                miter = Miter()
                proofs[0] += 1
                if proofs[0] % 200 == 0:
                    log(f"{proofs[0]} proofs of routed nets of equal value so far, {proofs[1]} held")
                routed_cut.used = set()
                mine = miter.net(new, net, routed_cut)
                # The routed side stops at the nets that the changed side is
                # cut at, so that each proof stays local
                theirs = miter.net(old, candidate, stop=set(routed_cut.used))
                proved = prove_equal(miter, mine, theirs, args.solver, CANDIDATE_SECONDS)
                if proved is None:
                    proofs[2] += 1
                if proved:
                    proofs[1] += 1
                    equivalent[net] = candidate
                    break

    # Compare each endpoint of the changed synthesis with the routed one
    changed = []
    unproved = 0
    undecided = []
    differing = []
    for inst, pin in endpoints:
        if inst in added:
            changed.append((inst, pin))
            continue
        if inst != "port" and (inst not in old.netlist.insts or inst not in base.netlist.insts):
            sys.exit(f"eco patch: {inst} is in the changed synthesis alone")
        routed_net = pin_net(old, inst, pin)
        if old_value(routed_net) != base_value(pin_net(base, inst, pin)):
            sys.exit(f"eco patch: {inst}/{pin} differs between the routed netlist and its synthesis")
        if new_cone(pin_net(new, inst, pin)) == base_cone(pin_net(base, inst, pin)):
            continue
        unproved += 1
        if new_value(pin_net(new, inst, pin)) != old_value(routed_net):
            changed.append((inst, pin))
            continue
        differing.append((inst, pin))
    find_equivalents([pin_net(new, inst, pin) for inst, pin in differing])
    log(f"{len(differing)} endpoints differ in structure alone; {proofs[0]} proofs of routed nets of equal value, "
        f"{proofs[1]} held, {proofs[2]} undecided within {CANDIDATE_SECONDS} s")
    by_hash = 0
    for inst, pin in differing:
        new_net = new.resolve(pin_net(new, inst, pin))
        routed_net = canonical(pin_net(old, inst, pin))
        if equivalent.get(new_net) == routed_net:
            by_hash += 1
            continue
        miter = Miter()
        proved = prove_equal(miter, miter.net(new, new_net, routed_cut), miter.net(old, routed_net), args.solver)
        if proved is None:
            # Equal in simulation and undecided: kept as routed unless asked
            # otherwise. The ECO's equivalence check proves every endpoint
            # of the final netlist against the patched synthesis, and fails
            # on one that this leaves wrong.
            undecided.append(f"{inst}/{pin}")
            if args.rebuild_undecided:
                changed.append((inst, pin))
        elif not proved:
            changed.append((inst, pin))
        else:
            equivalent[new_net] = routed_net
    log(f"{len(endpoints)} endpoints compared, {len(added)} registers added, "
        f"{unproved} existing endpoints differ in structure: {by_hash} match by structure on cut points, "
        f"{len(changed) - len(added)} differ in function and are rebuilt; {len(undecided)} equal in simulation "
        f"stay undecided within {PROOF_SECONDS} s and are "
        f"{'rebuilt' if args.rebuild_undecided else 'kept as routed, for the equivalence check to decide'}")

    # Place hints
    config_places = [place for name, place in places.items() if name.startswith("u_spine.u_config.")]
    config_center = (sum(x for x, _ in config_places) / len(config_places),
                     sum(y for _, y in config_places) / len(config_places))

    # Build each changed endpoint's logic from routed nets where they carry
    # the same value, and from copies of the new cells elsewhere
    made = {}
    new_cells = {}
    new_nets = set()

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def routed_place(net):
        inst, _ = old.driver[net]
        return places.get(inst, config_center)

    roots = [pin_net(new, inst, pin) for inst, pin in changed]
    for inst in added:
        roots.append(new.netlist.insts[inst][1]["D"][0])
    find_equivalents(roots)
    log(f"{proofs[0]} proofs of routed nets of equal value in all, {proofs[1]} held, {proofs[2]} undecided; "
        f"{len(equivalent)} nets of the changed synthesis have a routed equivalent")

    def build(net, hint):
        net = new.resolve(net)
        if net in made:
            return made[net]
        inst, pin = new.driver.get(net, (None, None))
        if inst is not None and inst in added:
            made[net] = f"eco_q_{len(made)}"
            new_nets.add(made[net])
            return made[net]
        found = equivalent.get(net)
        if found is not None:
            choice = min(family.get(found, [found]), key=lambda candidate: (distance(routed_place(candidate), hint), candidate))
            made[net] = choice
            return choice
        if inst is None or inst == "port":
            sys.exit(f"eco patch: net {net} has no driver that can be copied")
        master, pins = new.netlist.insts[inst]
        cell = cells[master]
        copy = f"eco_{re.sub(r'[^A-Za-z0-9]', '_', inst).strip('_')}"
        connections = {}
        for out_pin, (direction, _) in cell["pins"].items():
            if direction == "output" and out_pin in pins:
                out_net = new.resolve(pins[out_pin][0])
                routed = f"eco_net_{len(new_nets)}"
                new_nets.add(routed)
                made[out_net] = routed
                connections[out_pin] = routed
        new_cells[copy] = {"master": master, "pins": connections, "hint": hint}
        for in_pin, (direction, _) in cell["pins"].items():
            if direction == "input" and in_pin in pins:
                connections[in_pin] = build(pins[in_pin][0], hint)
        return made[net]

    rewired = []
    for inst, pin in changed:
        hint = places.get(inst, config_center)
        source = build(pin_net(new, inst, pin), hint)
        if inst in added:
            continue
        rewired.append((inst, pin, pin_net(old, inst, pin), source))

    # Add the new registers as scan flops
    for inst in added:
        master, pins = new.netlist.insts[inst]
        q_net = made.get(new.resolve(pins["QN"][0]))
        if q_net is None:
            q_net = f"eco_q_{len(made)}"
            made[new.resolve(pins["QN"][0])] = q_net
            new_nets.add(q_net)
        scan_master = re.sub(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", r"SDFHx\1_ASAP7_75t_\2", master)
        if scan_master == master:
            sys.exit(f"eco patch: no scan twin for {inst} ({master})")
        d_net = build(pins["D"][0], config_center)
        new_cells[inst] = {"master": scan_master, "pins": {"D": d_net, "QN": q_net}, "hint": config_center,
                           "register": True}

    # Remove the routed cells that drive nothing once the endpoints are rewired
    loads = {net: list(entries) for net, entries in old.loads.items()}
    for inst, pin, old_net, _ in rewired:
        loads[old_net] = [entry for entry in loads.get(old_net, []) if entry != (inst, pin)]
    for cell in new_cells.values():
        for pin, net in cell["pins"].items():
            if net in old.driver and old.direction(cell["master"], pin) == "input":
                loads.setdefault(net, []).append(("eco", pin))
    dead = set()
    queue = [old_net for _, _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net not in old.driver:
            continue
        inst, _ = old.driver[net]
        if inst == "port" or inst in dead:
            continue
        master, pins = old.netlist.insts[inst]
        cell = cells[master]
        if cell["sequential"] or cell_is_macro(cell):
            continue
        outputs = [old.resolve(nets[0]) for pin, nets in pins.items() if cell["pins"][pin][0] == "output"]
        if any(loads.get(output) for output in outputs):
            continue
        dead.add(inst)
        for pin, nets in pins.items():
            if cell["pins"][pin][0] == "input":
                source = old.resolve(nets[0])
                loads[source] = [entry for entry in loads.get(source, []) if entry != (inst, pin)]
                queue.append(source)

    # Spread the new cells between the routed cells they join
    anchors = defaultdict(list)
    for name, cell in new_cells.items():
        for pin, net in cell["pins"].items():
            if net in old.driver:
                anchors[name].append(routed_place(net))
    for inst, pin, _, source in rewired:
        for name, cell in new_cells.items():
            if source in cell["pins"].values() and cell["pins"].get(pin) != source:
                anchors[name].append(places.get(inst, config_center))
    net_cells = defaultdict(list)
    for name, cell in new_cells.items():
        for net in cell["pins"].values():
            if net in new_nets:
                net_cells[net].append(name)
    position = {name: cell["hint"] for name, cell in new_cells.items()}
    for _ in range(50):
        for name, cell in new_cells.items():
            points = list(anchors[name])
            for net in cell["pins"].values():
                for other in net_cells.get(net, []):
                    if other != name:
                        points.append(position[other])
            if points:
                position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Write the edit script
    def odb_name(name, escaped):
        return name.replace("[", "\\[").replace("]", "\\]") if escaped else name

    escaped_insts = set()
    with open(args.new) as handle:
        for match in re.finditer(r"\\(\S+)", handle.read()):
            escaped_insts.add(match.group(1))

    def routed_net_name(net):
        return odb_name(net, net in escaped_insts)

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco/patch.py from the routed netlist and the changed synthesis\n")
        out.write("set eco_new_nets {\n")
        for net in sorted(new_nets):
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_new_cells {\n")
        for name in sorted(new_cells):
            cell = new_cells[name]
            pins = " ".join(f"{pin} {{{routed_net_name(net)}}}" for pin, net in sorted(cell["pins"].items()))
            x, y = position[name]
            out.write(f"  {{{{{odb_name(name, name in escaped_insts)}}} {cell['master']} {x:.3f} {y:.3f} "
                      f"{int(cell.get('register', False))} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for inst, pin, old_net, source in rewired:
            out.write(f"  {{{{{odb_name(inst, inst in escaped_insts)}}} {pin} {{{routed_net_name(old_net)}}} "
                      f"{{{routed_net_name(source)}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for inst in sorted(dead):
            out.write(f"  {{{odb_name(inst, inst in escaped_insts)}}}\n")
        out.write("}\n")

    summary = {
        "registers_added": len(added),
        "endpoints_undecided": undecided,
        "endpoints_changed": [f"{inst}/{pin}" for inst, pin, _, _ in rewired],
        "cells_added": len(new_cells),
        "cells_removed": len(dead),
        "nets_added": len(new_nets),
        "routed_nets_loaded": len({net for cell in new_cells.values() for net in cell["pins"].values()
                                   if net in old.driver}),
        "masters_added": dict(sorted(defaultdict(int, {m: sum(1 for c in new_cells.values() if c["master"] == m)
                                                       for m in {c["master"] for c in new_cells.values()}}).items())),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=2)
    log(f"{len(new_cells)} cells to add ({len(added)} registers), {len(dead)} to remove, "
        f"{len(rewired)} endpoints to rewire, {summary['routed_nets_loaded']} routed nets gain loads")
    for inst, pin, _, _ in rewired[:20]:
        log(f"rewired {inst}/{pin}")


if __name__ == "__main__":
    main()
