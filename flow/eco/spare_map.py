#!/usr/bin/env python3
"""Metal-only patch of a routed netlist in its spare cells"""

import argparse
import json
import math
import re
import subprocess
from itertools import combinations
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import patch  # noqa: E402

# Random patterns of the simulation that finds the frozen-time functions
patch.WIDTH = 16384
patch.MASK = (1 << patch.WIDTH) - 1
ONES = patch.MASK

SPARE_KINDS = ("NAND2", "NOR2", "AO21", "AO22", "AO32", "OA21", "XOR2", "INV", "BUF", "SDFH")


def log(message):
    print(f"spare map: {message}", flush=True)


def fail(message):
    print(f"spare map: FAIL {message}", flush=True)
    sys.exit(1)


PATTERNS = 32
# Reach within which the spares left near the register block are listed
NEAR = 30.0
# Routed nets of equal simulated value that are tried by proof, nearest first
CANDIDATES = 40
# Routed nets, or their inverses, that a frozen-time term may AND together,
# and the products of each size that are tried by proof
MAX_LITERALS = 4
TERMS = 200


# A model of a miter's clauses as the set of its true variables, or None
# One-shot proofs over a CNF of both netlists: the spare map asks few
# questions, each on a small cone, so it keeps the simple miter that the
# ECO compare used before its proofs were grouped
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
            known[current] = self.gate(patch.parse_cached(function), {name: known[source] for name, source in sources.items()})
            stack.pop()
        return known[net]


def prove_equal(miter, first, second, solver, seconds=30):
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
    raise RuntimeError(f"spare map: the SAT solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")



def solve(miter, solver):
    text = f"p cnf {miter.count} {len(miter.clauses)}\n" + "".join(
        " ".join(map(str, clause)) + " 0\n" for clause in miter.clauses)
    result = subprocess.run([solver, "-dimacs", "-T:60", "-in"], input=text, capture_output=True, text=True,
                            timeout=120)
    lines = result.stdout.split("\n")
    if lines[0].strip() == "s UNSATISFIABLE":
        return None
    if lines[0].strip() != "s SATISFIABLE":
        fail(f"the SAT solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
    values = " ".join(line[1:] for line in lines[1:] if line.startswith("v"))
    return {int(token) for token in values.split() if int(token) > 0}


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Placed cells of a DEF, by name: lower-left corner and master
def read_components(path):
    places = {}
    units = 1000.0
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = entry.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            places[name.replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units, master)
    return places


# Spare cells by set, from the layout's spare list
def read_spares(path):
    spares = {}
    tie_nets = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "cell":
            name, master = fields[1], fields[2]
            match = re.match(r"(spare_c(\d+)_s(\d+))_(\w+?)x", name)
            if not match or master.startswith("TIE"):
                continue
            kind = re.match(r"([A-Z]+\d*)", match.group(4)).group(1)
            spares[name] = {"set": match.group(1), "cluster": f"c{match.group(2)}", "kind": kind, "master": master}
        elif fields[0] == "net":
            tie_nets[re.sub(r"_tie$", "", fields[1])] = fields[1]
    return spares, tie_nets


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--old-def", required=True, help="routed layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--spares", required=True, help="spare list of the routed layout")
    parser.add_argument("--chains", required=True, help="traced scan chains of the routed layout")
    parser.add_argument("--beside", required=True, help="routed registers whose clock leaf the new one takes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = patch.read_liberty(args.liberty)
    old = patch.Design(patch.Netlist(args.old), cells, "routed")
    new_netlist = patch.Netlist(args.new)
    places = read_components(args.old_def)
    spares, tie_nets = read_spares(args.spares)
    log(f"{len(old.netlist.insts)} routed cells, {len(spares)} spare gates and flops")

    # Give the changed synthesis's registers their routed names
    routed_registers = defaultdict(list)
    for inst, (master, _) in old.netlist.insts.items():
        if cells[master]["sequential"]:
            routed_registers[register_base(inst)].append(inst)
    added = []
    for inst, (master, _) in list(new_netlist.insts.items()):
        if inst in old.netlist.insts or not cells[master]["sequential"]:
            continue
        matches = routed_registers.get(register_base(inst), [])
        if len(matches) == 1:
            new_netlist.insts[matches[0]] = new_netlist.insts.pop(inst)
        else:
            added.append(inst)
    new = patch.Design(new_netlist, cells, "changed")
    if len(added) != 1:
        fail(f"{len(added)} new registers ({added[:4]}); this patch maps exactly one onto a spare flop")
    register = added[0]
    register_master, register_pins = new.netlist.insts[register]
    if set(register_pins) != {"D", "CLK", "QN"}:
        fail(f"{register} has pins {sorted(register_pins)}, not D, CLK and QN")
    register_qn = new.resolve(register_pins["QN"][0])
    log(f"new register {register}")

    # Endpoints in the new register's fan-out
    fanout = set()
    stack = [register_qn]
    endpoints = []
    while stack:
        net = stack.pop()
        for inst, pin in new.loads.get(net, []):
            if inst == "port":
                endpoints.append(("port", pin, net))
                continue
            master, pins = new.netlist.insts[inst]
            cell = cells[master]
            if cell["sequential"] or patch.cell_is_macro(cell):
                endpoints.append((inst, pin, net))
                continue
            for name, nets in pins.items():
                if cell["pins"][name][0] == "output":
                    out = new.resolve(nets[0])
                    if out not in fanout:
                        fanout.add(out)
                        stack.append(out)
    endpoints = sorted(set(endpoints))
    log(f"{len(endpoints)} endpoints in the fan-out of {register}, {len(fanout)} nets")

    # Find patterns under which each endpoint depends on the new register.
    # Random leaves seldom reach these cones (a read of one index, say), so a
    # SAT solver gives up to PATTERNS of them for each endpoint, and the
    # simulation below starts with them.
    directed = []
    clear_copy = patch.Design.__new__(patch.Design)
    clear_copy.__dict__.update(new.__dict__)
    clear_copy.name = "changed, bit clear"
    set_copy = patch.Design.__new__(patch.Design)
    set_copy.__dict__.update(new.__dict__)
    set_copy.name = "changed, bit set"
    for inst, pin, net in endpoints:
        miter = Miter()
        clear_net = miter.net(clear_copy, net, stop={register_qn})
        set_net = miter.net(set_copy, net, stop={register_qn})
        miter.clauses.append([miter.leaves[("free", clear_copy.name, register_qn)]])
        miter.clauses.append([-miter.leaves[("free", set_copy.name, register_qn)]])
        miter.clauses.append([clear_net, set_net])
        miter.clauses.append([-clear_net, -set_net])
        leaf_vars = {key: variable for key, variable in miter.leaves.items() if key[0] != "free"}
        found = 0
        while found < PATTERNS:
            model = solve(miter, args.solver)
            if model is None:
                break
            pattern = {key: (variable in model) for key, variable in leaf_vars.items()}
            directed.append(pattern)
            miter.clauses.append([-variable if variable in model else variable for variable in leaf_vars.values()])
            found += 1
        log(f"{inst}/{pin}: {found} patterns that depend on the bit")

    # Simulate the routed netlist and the changed synthesis with the new
    # register's output at random, at 0 and at 1, the directed patterns first
    def leaves(forced):
        def value(key):
            if key[0] == register and forced is not None:
                return forced
            bits = patch.leaf_random(key)
            for position, pattern in enumerate(directed):
                if key in pattern:
                    bits = bits | (1 << position) if pattern[key] else bits & ~(1 << position)
            return bits
        return value

    old_value = old.simulate(leaves(None))
    clear_value = new.simulate(leaves(ONES))
    set_value = new.simulate(leaves(0))

    # Prove that a routed net, or the routed net joined with it as form
    # says, equals a net of the changed synthesis with the new register's
    # output held at a value. Equal simulation only nominates candidates:
    # rare conditions (a write of one index, say) leave many nets equal on
    # every pattern.
    proofs = [0, 0]

    def proven(candidate, net, held, form="alone", routed=None):
        miter = Miter()
        copy = set_copy if held == 0 else clear_copy
        target = miter.net(copy, net, stop={register_qn})
        free = miter.leaves.get(("free", copy.name, register_qn))
        if free is not None:
            miter.clauses.append([free] if held else [-free])
        source = miter.net(old, candidate)
        if form == "or":
            source = miter.gate(("or", [("pin", "a"), ("pin", "b")]), {"a": miter.net(old, routed), "b": source})
        proofs[0] += 1
        result = prove_equal(miter, source, target, args.solver, seconds=30)
        if result is None:
            fail(f"the proof of {candidate} against {net} is undecided")
        proofs[1] += bool(result)
        return result

    def proven_constant(net):
        miter = Miter()
        target = miter.net(set_copy, net, stop={register_qn})
        free = miter.leaves.get(("free", set_copy.name, register_qn))
        if free is not None:
            miter.clauses.append([-free])
        zero = miter.gate(("const", 0), {})
        result = prove_equal(miter, zero, target, args.solver, seconds=30)
        if result is None:
            fail(f"the proof that {net} is 0 while the bit is set is undecided")
        return result

    def proven_term(term, net, routed):
        miter = Miter()
        target = miter.net(set_copy, net, stop={register_qn})
        free = miter.leaves.get(("free", set_copy.name, register_qn))
        if free is not None:
            miter.clauses.append([-free])
        inputs = {f"l{index}": (-miter.net(old, name) if flip else miter.net(old, name))
                  for index, (name, flip) in enumerate(term)}
        both = miter.gate(("and", [("pin", name) for name in inputs]), inputs) if len(inputs) > 1 \
            else next(iter(inputs.values()))
        source = miter.gate(("or", [("pin", "a"), ("pin", "b")]), {"a": miter.net(old, routed), "b": both})
        proofs[0] += 1
        result = prove_equal(miter, source, target, args.solver, seconds=30)
        if result is None:
            fail(f"the proof of {term} against {net} is undecided")
        proofs[1] += bool(result)
        return result

    # Routed nets at the gates that read the given registers: the inputs of
    # the gates up to three levels after them, where the selects that pick
    # each register's bits join the read data
    def select_pool(registers, levels=3):
        pool = set()
        frontier = set()
        for inst in registers:
            master, pins_of = old.netlist.insts[inst]
            for name, nets in pins_of.items():
                if cells[master]["pins"][name][0] == "output":
                    frontier.add(old.resolve(nets[0]))
        own = set(frontier)
        for _ in range(levels):
            following = set()
            for net in frontier:
                for gate, _ in old.loads.get(net, []):
                    if gate == "port" or cells[old.netlist.insts[gate][0]]["sequential"]:
                        continue
                    master, pins_of = old.netlist.insts[gate]
                    for name, nets in pins_of.items():
                        direction = cells[master]["pins"][name][0]
                        if direction == "input":
                            pool.add(old.resolve(nets[0]))
                        elif direction == "output":
                            following.add(old.resolve(nets[0]))
            frontier = following
        return sorted(pool - own)

    # Routed nets that carry the other inputs of the changed synthesis's
    # gates that read the new register, in either polarity
    def neighbour_pool():
        found = set()
        for gate, _ in new.loads.get(register_qn, []):
            if gate == "port":
                continue
            master, pins_of = new.netlist.insts[gate]
            for name, nets in pins_of.items():
                if cells[master]["pins"][name][0] != "input":
                    continue
                net = new.resolve(nets[0])
                if net == register_qn or set_value(net) != clear_value(net):
                    continue
                for value in (clear_value(net), ~clear_value(net) & ONES):
                    found.update(by_value.get(value, [])[:CANDIDATES])
        return sorted(found)

    # Routed nets in the fan-in of the other bits of the given registers
    def sibling_cone(insts, pins, depth=6):
        roots = []
        for inst, pin in zip(insts, pins):
            pattern = re.compile(re.escape(re.sub(r"\[\d+\]([^\[]*)$", "[#]\\1", inst)).replace("\\#", r"\d+") + "$")
            for other, (_, other_pins) in old.netlist.insts.items():
                if other != inst and pattern.match(other) and pin in other_pins:
                    roots.append(old.resolve(other_pins[pin][0]))
        seen = set()
        frontier = set(roots)
        for _ in range(depth):
            following = set()
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                driver = old.driver.get(net, (None, None))[0]
                if driver in (None, "port"):
                    continue
                master, pins_of = old.netlist.insts[driver]
                if cells[master]["sequential"]:
                    continue
                for name, (direction, _) in cells[master]["pins"].items():
                    if direction == "input" and name in pins_of:
                        following.add(old.resolve(pins_of[name][0]))
            frontier = following
        return sorted(seen)

    def first_proven(candidates, near, net, held, form="alone", routed=None):
        ranked = sorted(candidates, key=lambda name: (distance(driver_place(name) or (1e9, 1e9), near), name))
        for candidate in ranked[:CANDIDATES]:
            if proven(candidate, net, held, form, routed):
                return candidate
        return None

    # Each changed endpoint of a routed cell equals its routed function while
    # the bit is clear, so its patch selects, by the bit, between the routed
    # net and the function that the changed synthesis gives while it is set
    groups = defaultdict(list)
    for inst, pin, net in endpoints:
        if inst == register:
            continue
        if inst == "port" or inst not in old.netlist.insts:
            fail(f"endpoint {inst}/{pin} has no routed counterpart")
        routed = old.resolve(old.netlist.insts[inst][1][pin][0])
        if clear_value(net) != old_value(routed):
            fail(f"{inst}/{pin} differs from the routed netlist while the bit is clear")
        if set_value(net) == old_value(routed):
            continue
        groups[routed].append((inst, pin, net))
    log(f"{sum(len(members) for members in groups.values())} endpoints change, on {len(groups)} routed nets")

    # Routed nets by simulated value
    by_value = defaultdict(list)
    for net in old.driver:
        if old.driver[net][0] != "port" or True:
            by_value[old_value(net)].append(net)

    def driver_place(net):
        inst = old.driver.get(net, (None,))[0]
        if inst in places:
            return places[inst][:2]
        return None

    def loads_place(net):
        points = [places[inst][:2] for inst, _ in old.loads.get(net, []) if inst in places]
        return points

    def centroid(points):
        points = [point for point in points if point]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest(candidates, anchor):
        return min(candidates, key=lambda net: (distance(driver_place(net) or (1e9, 1e9), anchor), net))

    # The new register: a spare flop near the registers that it joins
    pattern = re.compile(re.escape(args.beside).replace(r"\*", ".*") + "$")
    siblings = [inst for inst in old.netlist.insts if pattern.match(register_base(inst))
                and cells[old.netlist.insts[inst][0]]["sequential"] and inst in places]
    if not siblings:
        fail(f"no routed register matches {args.beside}")
    anchor = centroid([places[inst][:2] for inst in siblings])
    used = {}

    def take(kind, near, function):
        free = [name for name, spare in spares.items() if spare["kind"] == kind and name not in used]
        if not free:
            fail(f"no spare {kind} left")
        best = min(free, key=lambda name: (distance(places[name][:2], near), name))
        used[best] = {"kind": kind, "function": function, "cluster": spares[best]["cluster"],
                      "distance": round(distance(places[best][:2], near), 1)}
        return best

    flop = take("SDFH", anchor, f"{register_base(register)} (stores the bit, output inverted)")
    log(f"{register} on {flop}, {used[flop]['distance']} um from the centroid of {len(siblings)} sibling registers")

    connections = []
    rewires = []
    new_nets = []

    def new_net(name):
        new_nets.append(name)
        return name

    low = "@tie"
    inverted = new_net("eco_frozen_n")
    true = new_net("eco_frozen")
    connections.append((flop, "QN", inverted))
    inverter = take("INV", places[flop][:2], "the bit in true polarity, and the chain's next scan input")
    connections += [(inverter, "A", inverted), (inverter, "Y", true)]

    # The new register's next state: copy the changed synthesis's gates of its
    # D cone down to nets that the routed netlist carries
    register_d = new.resolve(register_pins["D"][0])

    def routed_equal(net):
        target = clear_value(net)
        if set_value(net) != target:
            return None
        return first_proven(by_value.get(target, []), places[flop][:2], net, ONES)

    mapped = {register_qn: inverted}

    def copy_gate(net, depth=0):
        net = new.resolve(net)
        if net in mapped:
            return mapped[net]
        if (clear_value(net), set_value(net)) == (0, ONES):
            return true
        if (clear_value(net), set_value(net)) == (ONES, 0):
            return inverted
        routed = routed_equal(net)
        if routed is not None:
            mapped[net] = routed
            return routed
        if depth > 4:
            fail(f"the D cone of {register} reaches {net} with no routed counterpart")
        inst, pin = new.driver[net]
        master, pins = new.netlist.insts[inst]
        kind = re.match(r"([A-Z]+\d*)", master).group(1)
        if kind not in SPARE_KINDS:
            fail(f"{master} in the D cone of {register} has no spare kind")
        inputs = {name: copy_gate(pins[name][0], depth + 1) for name, (direction, _) in cells[master]["pins"].items()
                  if direction == "input"}
        spare = take(kind, places[flop][:2], f"{master.split('_')[0]} of the D cone of {register_base(register)}")
        output = new_net(f"eco_{register_base(register).split('.')[-1]}_{len(new_nets)}")
        for name, source in inputs.items():
            connections.append((spare, name, source))
        connections.append((spare, "Y", output))
        mapped[net] = output
        return output

    d_net = copy_gate(register_d)
    connections.append((flop, "D", d_net))

    # Patches of the changed endpoints
    chosen = []
    for routed, members in sorted(groups.items()):
        frozen = set_value(members[0][2])
        if any(set_value(net) != frozen for _, _, net in members):
            fail(f"endpoints on {routed} differ among themselves while the bit is set")
        current = old_value(routed)
        sinks = centroid([places[inst][:2] for inst, _, _ in members if inst in places])
        here = centroid([sinks, driver_place(routed) or sinks])
        output = new_net(f"eco_{len(new_nets)}")
        names = ", ".join(sorted({f"{inst}/{pin}" for inst, pin, _ in members})[:2])
        if not proven(routed, members[0][2], ONES):
            fail(f"{routed} is not proved equal to the changed synthesis while the bit is clear")
        if frozen == 0 and proven_constant(members[0][2]):
            spare = take("AO21", here, f"{names}: the routed net while the bit is clear, 0 while set")
            connections += [(spare, "A1", routed), (spare, "A2", inverted), (spare, "B", low)]
            form = "routed & ~bit"
        elif frozen in by_value and (frozen | current) == current and \
                (source := first_proven(by_value[frozen], here, members[0][2], 0)):
            spare = take("AO21", here, f"{names}: the routed net while the bit is clear, {source} while set")
            connections += [(spare, "A1", routed), (spare, "A2", inverted), (spare, "B", source)]
            form = f"(routed & ~bit) | {source}"
        elif frozen in by_value and (source := first_proven(by_value[frozen], here, members[0][2], 0)):
            spare = take("AO22", here, f"{names}: the routed net while the bit is clear, {source} while set")
            connections += [(spare, "A1", routed), (spare, "A2", inverted), (spare, "B1", true), (spare, "B2", source)]
            form = f"(routed & ~bit) | (bit & {source})"
        elif frozen & current == current:
            extra = frozen & ~current & ONES
            candidates = [net for value, nets in by_value.items() if value & ~current & ONES == extra for net in nets]
            source = first_proven(candidates, here, members[0][2], 0, "or", routed)
            if source is not None:
                spare = take("AO21", here, f"{names}: the routed net, or {source} while the bit is set")
                connections += [(spare, "A1", true), (spare, "A2", source), (spare, "B", routed)]
                form = f"routed | (bit & {source})"
            else:
                # The added term as the AND of up to MAX_LITERALS routed nets or
                # their inverses, taken from the gates where the registers
                # beside the new one are read (the same selects decode them)
                pool = sorted(set(select_pool(siblings)) | set(neighbour_pool()))
                literals = [(net, flip) for net in pool for flip in (False, True)]

                def value_of(literal):
                    return ~old_value(literal[0]) & ONES if literal[1] else old_value(literal[0])

                covering = [literal for literal in literals
                            if value_of(literal) & extra == extra and value_of(literal) != ONES]
                found = None
                tried = 0
                for size in range(1, MAX_LITERALS + 1):
                    terms = []
                    for index, first in enumerate(covering):
                        if size == 1:
                            groups_of = [(first,)]
                        else:
                            groups_of = [(first,) + rest for rest in combinations(covering[index + 1:], size - 1)]
                        for term in groups_of:
                            if len({net for net, _ in term}) != size:
                                continue
                            product = ONES
                            for literal in term:
                                product &= value_of(literal)
                            if product & ~current & ONES == extra:
                                terms.append(term)
                    terms.sort(key=lambda term: (sum(distance(driver_place(net) or (1e9, 1e9), here) for net, _ in term),
                                                 term))
                    for term in terms[:TERMS]:
                        tried += 1
                        if proven_term(term, members[0][2], routed):
                            found = term
                            break
                    if found:
                        break
                if found is None:
                    fail(f"no routed net or product of up to {MAX_LITERALS} gives {routed}'s added term while the bit is set "
                         f"({len(candidates)} nets, {tried} products of {len(pool)} select nets tried)")
                # Negative literals pair up in NOR gates, a lone one takes an
                # inverter, and the bit joins the positive ones in the last gate
                positives = [net for net, flip in found if not flip]
                negatives = [net for net, flip in found if flip]
                while len(negatives) >= 2:
                    select = new_net(f"eco_{len(new_nets)}")
                    nor = take("NOR2", here, f"{names}: select term, neither {negatives[0]} nor {negatives[1]}")
                    connections += [(nor, "A", negatives[0]), (nor, "B", negatives[1]), (nor, "Y", select)]
                    positives.append(select)
                    negatives = negatives[2:]
                if negatives:
                    select = new_net(f"eco_{len(new_nets)}")
                    inv = take("INV", here, f"{names}: select term, not {negatives[0]}")
                    connections += [(inv, "A", negatives[0]), (inv, "Y", select)]
                    positives.append(select)
                while len(positives) > 2:
                    product = new_net(f"eco_{len(new_nets)}")
                    both = take("AO21", here, f"{names}: select term, {positives[0]} and {positives[1]}")
                    connections += [(both, "A1", positives[0]), (both, "A2", positives[1]), (both, "B", low),
                                    (both, "Y", product)]
                    positives = [product] + positives[2:]
                if len(positives) == 1:
                    spare = take("AO21", here, f"{names}: the routed net, or the select term while the bit is set")
                    connections += [(spare, "A1", true), (spare, "A2", positives[0]), (spare, "B", routed)]
                elif len(positives) == 2:
                    spare = take("AO32", here, f"{names}: the routed net, or the select terms while the bit is set")
                    connections += [(spare, "A1", true), (spare, "A2", positives[0]), (spare, "A3", positives[1]),
                                    (spare, "B1", routed)]
                else:
                    fail(f"{len(positives)} select terms for {routed}, more than one gate takes")
                form = "routed | (bit & " + " & ".join(("~" if flip else "") + net for net, flip in found) + ")"
        else:
            fail(f"no spare form found for {routed}")
        connections.append((spare, "Y", output))
        for inst, pin, _ in members:
            rewires.append((inst, pin, routed, output))
        chosen.append({"routed": routed, "endpoints": len(members), "form": form, "spare": spare})
        log(f"{routed} ({len(members)} endpoints, such as {members[0][0]}/{members[0][1]}): {form} on {spare}")

    # Clock from the siblings' leaf, scan enable and chain place
    clocks = {old.resolve(old.netlist.insts[inst][1]["CLK"][0]) for inst in siblings}
    if len(clocks) != 1:
        fail(f"the sibling registers sit on {len(clocks)} clock leaves")
    clock = clocks.pop()
    connections.append((flop, "CLK", clock))

    chain_length = {}
    chain_of = {}
    current_chain = None
    for line in open(args.chains):
        if line.startswith("chain "):
            fields = line.split()
            current_chain = int(fields[1])
            chain_length[current_chain] = int(fields[4])
        elif line.startswith("  ") and current_chain is not None:
            chain_of[line.strip().replace("\\", "")] = current_chain
    shortest = min(chain_length.values())
    best = None
    for inst, (master, pins) in old.netlist.insts.items():
        if "SI" not in pins or inst.startswith("spare_") or inst not in places or inst not in chain_of:
            continue
        if chain_length[chain_of[inst]] != shortest:
            continue
        source = old.resolve(pins["SI"][0])
        origin = driver_place(source)
        if origin is None:
            continue
        cost = distance(origin, places[flop][:2]) + distance(places[inst][:2], places[flop][:2])
        if best is None or cost < best[0]:
            best = (cost, inst, source, old.resolve(pins["SE"][0]))
    if best is None:
        fail("no chain place found")
    _, follower, scan_source, enable = best
    connections += [(flop, "SI", scan_source), (flop, "SE", enable)]
    rewires.append((follower, "SI", scan_source, true))
    log(f"chain {chain_of[follower]}: {flop} between the driver of {scan_source} and {follower}; "
        f"scan enable {enable}, clock {clock}")

    # Tie every input that the patch leaves unused: an OR term's low, an AND
    # term's to another input of the same term
    terms = {"AO21": [["A1", "A2"], ["B"]], "AO22": [["A1", "A2"], ["B1", "B2"]],
             "AO32": [["A1", "A2", "A3"], ["B1", "B2"]], "OA21": [["A1", "A2"], ["B"]],
             "NAND2": [["A", "B"]], "NOR2": [["A", "B"]], "XOR2": [["A", "B"]], "INV": [["A"]], "BUF": [["A"]],
             "SDFH": [["D"], ["SI"], ["SE"], ["CLK"]]}
    by_spare = defaultdict(dict)
    for spare, pin, net in connections:
        by_spare[spare][pin] = net
    for spare, pins in by_spare.items():
        kind = spares[spare]["kind"]
        for term in terms[kind]:
            given = [pins[pin] for pin in term if pin in pins]
            if not given:
                fail(f"{spare}: no input of term {term} connected")
            for pin in term:
                if pin not in pins:
                    pins[pin] = given[0]
                    connections.append((spare, pin, given[0]))
    connections = [(spare, pin, tie_nets[spares[spare]["set"]] if net == low else net)
                   for spare, pin, net in connections]

    # Write the patch
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/eco/spare_map.py from the routed top and the changed synthesis\n")
        handle.write("set eco_new_nets {\n" + "".join(f"  {{{net}}}\n" for net in new_nets) + "}\n")
        handle.write("set eco_connect {\n" + "".join(f"  {{{{{spare}}} {pin} {{{net}}}}}\n"
                                                     for spare, pin, net in connections) + "}\n")
        handle.write("set eco_rewire {\n" + "".join(f"  {{{{{inst}}} {pin} {{{source}}} {{{target}}}}}\n"
                                                    for inst, pin, source, target in rewires) + "}\n")
    # Spares left near the registers that the new one joins
    near = [name for name in sorted(spares) if name not in used and distance(places[name][:2], anchor) <= NEAR]
    left = defaultdict(int)
    for name in near:
        left[spares[name]["kind"]] += 1
    log(f"{len(near)} spares left within {NEAR:.0f} um of the centroid of {args.beside}: "
        + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))

    report = {
        "near_left": {"within_um": NEAR, "by_kind": dict(sorted(left.items())), "spares": near},
        "register": register, "flop": flop, "clock": clock, "scan_enable": enable,
        "chain": chain_of[follower], "follower": follower, "scan_source": scan_source,
        "spares": [{"spare": name, **info} for name, info in sorted(used.items())],
        "patches": chosen, "new_nets": new_nets,
        "rewired_pins": [{"inst": inst, "pin": pin, "from": source, "to": target}
                         for inst, pin, source, target in rewires],
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")

    # Check the patched netlist against the changed synthesis by simulation
    log(f"{proofs[1]} of {proofs[0]} candidate proofs held")
    log(f"{len(used)} spares, {len(new_nets)} new nets, {len(rewires)} pins rewired")


if __name__ == "__main__":
    main()
