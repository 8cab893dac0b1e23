"""Floorplan and scan checks of the placed top, and of its final layout.

The same checks serve a placed and a final layout: filler cells count in no
utilization, chains are read as the flops on them in order (a final chain
report also names the inverters at the spine's end), and the trace from one
flop to the next passes through the buffers and inverters that timing repair
adds, clock inverters (CKINVDC) among them. On an ECO's layout the spares
that the ECO used are named (--used-spares) and count as logic.

Run inside OpenROAD's Python:
    openroad -python -no_init -exit flow/checks/check_top.py --config ... --lef ...
"""

import argparse
import os
import csv
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_cells import check_spares, is_spare, read_mix, read_used  # noqa: E402

# Limits of the floorplan and tolerances of the targets
CHANNEL_LIMIT_UM = 12.0
TOP_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
STARTING_UTILIZATION_LIMIT = 70.0
PLACED_UTILIZATION_LIMIT = 90.0
CHAIN_IMBALANCE = 1
SLICE_ORIENTATIONS = {"u_slice_w1": "R0", "u_slice_w0": "R0", "u_slice_e0": "MY", "u_slice_e1": "MY"}
FLOORPLAN_ORDER = ["u_slice_w1", "u_slice_w0", "spine", "u_slice_e0", "u_slice_e1"]
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27
M4_PITCH_UM = 0.048


class Checks:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def report(self, name, passed, figure):
        self.count += 1
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}", flush=True)


def read_config(path):
    settings = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return settings


def setting(settings, name):
    if name not in settings:
        sys.exit(f"check: {name} is not set in the flow's settings")
    return settings[name]


def read_design(lef_files, def_file):
    db = odb.dbDatabase.create()
    for lef in lef_files:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check: cannot read {def_file}")
    return chip.getBlock()


def read_pin_order(path):
    order = {"north": [], "south": []}
    try:
        with open(path) as pin_file:
            rows = [line for line in pin_file if not line.startswith("#")]
        for row in csv.DictReader(rows):
            order[row["edge"]].append((float(row["offset_um"]), row["port"]))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"check: cannot read {path}: {error}")
    return {edge: [port for offset, port in sorted(ports)] for edge, ports in order.items()}


def read_chains(path):
    chains = []
    try:
        with open(path) as chain_file:
            for line in chain_file:
                if line.startswith("#") or not line.strip():
                    continue
                if line.startswith("chain "):
                    fields = line.split()
                    chains.append({"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]),
                                   "inverted": fields[5] == "1", "elements": []})
                elif chains:
                    chains[-1]["elements"].append(line.strip())
                else:
                    sys.exit(f"check: cannot read line of {path}: {line.rstrip()}")
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"check: cannot read {path}: {error}")
    return chains


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def area(shape):
    return (shape[2] - shape[0]) * (shape[3] - shape[1])


def is_cell(inst):
    return not inst.getMaster().isBlock()


def is_filler(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def is_flop(inst):
    return inst is not None and re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


def is_inverter(inst):
    return inst is not None and re.match(r"^(INV|CKINV)", inst.getMaster().getName()) is not None


def is_physical_only(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER")


def cell_area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


def spine_box(block):
    region = block.findRegion("spine")
    boxes = [box(shape) for shape in region.getBoundaries()] if region is not None else []
    if len(boxes) != 1:
        sys.exit("check: the design has no spine region of one box")
    return boxes[0]


def slices(block):
    found = {name: block.findInst(name) for name in SLICE_ORIENTATIONS}
    missing = [name for name, inst in found.items() if inst is None or not inst.getMaster().isBlock()]
    if missing:
        sys.exit(f"check: slice instances missing: {missing}")
    return found


def check_utilization(checks, floorplan, settings):
    dbu = floorplan.getDbUnitsPerMicron()
    spine = spine_box(floorplan)
    cells = sum(cell_area(inst) for inst in floorplan.getInsts() if is_cell(inst) and not is_physical_only(inst))
    target = float(setting(settings, "TOP_SPINE_WIDTH"))
    width = (spine[2] - spine[0]) / dbu
    utilization = 100.0 * cells / area(spine)
    checks.report("spine width and starting utilization",
                  abs(width - target) < SITE_WIDTH_UM and utilization <= STARTING_UTILIZATION_LIMIT,
                  f"{width:.3f} um wide, setting {target:.3f} um; {utilization:.1f}% of "
                  f"{area(spine) / dbu / dbu:.0f} um2 after the scan swap, limit {STARTING_UTILIZATION_LIMIT:.0f}%")


def report_outline(placed):
    dbu = placed.getDbUnitsPerMicron()
    die = box(placed.getDieArea())
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    print(f"outline: {width:.3f} x {height:.3f} um, {width * height:.0f} um2, ratio {width / height:.2f}", flush=True)


def check_spine(checks, placed):
    dbu = placed.getDbUnitsPerMicron()
    spine = spine_box(placed)
    within = [inst for inst in placed.getInsts()
              if is_cell(inst) and not is_filler(inst) and inside(box(inst.getBBox()), spine)]
    utilization = 100.0 * sum(cell_area(inst) for inst in within) / area(spine)
    checks.report("placed utilization of the spine", utilization <= PLACED_UTILIZATION_LIMIT,
                  f"{utilization:.1f}% with taps and repair buffers, without fill, "
                  f"limit {PLACED_UTILIZATION_LIMIT:.0f}%")

    group = placed.findGroup("spine_cells")
    members = list(group.getInsts()) if group is not None else []
    outside = [inst.getName() for inst in members if not inside(box(inst.getBBox()), spine)]
    checks.report("spine logic in its region", bool(members) and not outside,
                  f"{len(members) - len(outside)} of {len(members)} synthesized cells inside "
                  f"x {spine[0] / dbu:.3f} to {spine[2] / dbu:.3f} um"
                  + (f", outside: {outside[:3]}" if outside else ""))


def check_channels(checks, placed, settings):
    dbu = placed.getDbUnitsPerMicron()
    limit = min(float(setting(settings, "TOP_CHANNEL_WIDTH")), CHANNEL_LIMIT_UM)
    spans = {name: (box(inst.getBBox())[0], box(inst.getBBox())[2]) for name, inst in slices(placed).items()}
    spine = spine_box(placed)
    spans["spine"] = (spine[0], spine[2])
    widths = []
    for west, east in zip(FLOORPLAN_ORDER, FLOORPLAN_ORDER[1:]):
        widths.append((f"{west}|{east}", (spans[east][0] - spans[west][1]) / dbu))
    wrong = [f"{name} {width:.3f}" for name, width in widths if not 0 < width <= limit + 1e-6]
    checks.report("channel widths", not wrong,
                  ", ".join(f"{name} {width:.3f}" for name, width in widths) + f" um, limit {limit:g}"
                  + (f"; out of range: {wrong}" if wrong else ""))


def check_slices(checks, placed):
    dbu = placed.getDbUnitsPerMicron()
    wrong = []
    for name, inst in slices(placed).items():
        x, y = inst.getLocation()
        orientation = inst.getOrient()
        on_grid = x % round(SITE_WIDTH_UM * dbu) == 0 and y % round(ROW_HEIGHT_UM * dbu) == 0 \
            and y % round(M4_PITCH_UM * dbu) == 0
        if orientation != SLICE_ORIENTATIONS[name] or not inst.isFixed() or not on_grid:
            wrong.append(f"{name} {orientation} at {x / dbu:.3f} {y / dbu:.3f}")
    checks.report("slice orientation and grid", not wrong,
                  "w1 and w0 in R0, e0 and e1 in MY, fixed on the site grid and the M4 tracks"
                  + (f"; wrong: {wrong}" if wrong else ""))


def check_keepouts(checks, placed, settings):
    dbu = placed.getDbUnitsPerMicron()
    halo = round(float(setting(settings, "TOP_SLICE_HALO")) * dbu)
    areas = []
    for name, inst in slices(placed).items():
        x_min, y_min, x_max, y_max = box(inst.getBBox())
        areas.append((name, (x_min - halo, y_min - halo, x_max + halo, y_max + halo)))
    intruders = [f"{inst.getName()} in {name}" for inst in placed.getInsts() if is_cell(inst) and inst.isPlaced()
                 for name, keepout in areas if overlaps(box(inst.getBBox()), keepout)]
    checks.report("keep-outs", not intruders,
                  f"{len(intruders)} standard cells over a slice or its {halo / dbu:g} um halo"
                  + (f", such as {intruders[:3]}" if intruders else ""))


def pin_shapes(bterm):
    return [box(pin_box) for pin in bterm.getBPins() for pin_box in pin.getBoxes()]


def check_pins(checks, placed, pin_order):
    dbu = placed.getDbUnitsPerMicron()
    die = box(placed.getDieArea())
    third = (die[2] - die[0]) / 3
    placed_order = {"north": [], "south": []}
    wrong = []
    for bterm in placed.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or not name.startswith(("n_", "s_")):
            continue
        shapes = pin_shapes(bterm)
        edge = "north" if name.startswith("n_") else "south"
        on_edge = bool(shapes) and all(shape[3] == die[3] if edge == "north" else shape[1] == die[1]
                                       for shape in shapes)
        centres = [(shape[0] + shape[2]) / 2 for shape in shapes]
        in_third = bool(centres) and all(die[0] + third <= centre <= die[0] + 2 * third for centre in centres)
        if not on_edge or not in_third:
            wrong.append(name)
        elif centres:
            placed_order[edge].append((centres[0], name))
    count = sum(len(ports) for ports in pin_order.values())
    checks.report("pin sides", count > 0 and not wrong,
                  f"{count - len(wrong)} of {count} n_ and s_ ports on their edge within the middle third, "
                  f"{(die[0] + third) / dbu:.1f} to {(die[0] + 2 * third) / dbu:.1f} um"
                  + (f"; elsewhere: {wrong[:5]}" if wrong else ""))

    # The placed order along each edge is the committed one
    differ = []
    for edge in ("north", "south"):
        placed_names = [name for centre, name in sorted(placed_order[edge])]
        committed = [name for name in pin_order[edge] if name.startswith(("n_", "s_"))]
        if placed_names != committed:
            differ.append(edge)
    checks.report("pin order", not differ,
                  "north and south ports in the committed order" + (f"; differs on {differ}" if differ else ""))


def check_scan_ports(checks, placed, chains):
    found = slices(placed)
    west = (box(found["u_slice_w1"].getBBox())[2], box(found["u_slice_w0"].getBBox())[0])
    east = (box(found["u_slice_e0"].getBBox())[2], box(found["u_slice_e1"].getBBox())[0])
    wrong = []
    for chain in chains:
        for port, span in ((chain["scan_in"], west), (chain["scan_out"], east)):
            bterm = placed.findBTerm(port)
            shapes = pin_shapes(bterm) if bterm is not None else []
            if not shapes or not all(span[0] <= (shape[0] + shape[2]) / 2 <= span[1] for shape in shapes):
                wrong.append(port)
    checks.report("scan port places", bool(chains) and not wrong,
                  "scan_in in the channel at u_slice_w1's port edge, scan_out at u_slice_e1's"
                  + (f"; elsewhere: {wrong}" if wrong else ""))


def trace_driver(term):
    """The port or register pin that drives a pin or an output port, through
    buffers and inverters, and the number of inverters on the way."""
    inverted = 0
    net = term.getNet() if term is not None else None
    for _ in range(64):
        if net is None:
            return None, inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs and not drivers:
            return ("port", inputs[0].getName()), inverted
        if len(drivers) != 1:
            return None, inverted
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"^(BUF|HB|INV|CKINV)", master):
            inverted += 1 if master.startswith(("INV", "CKINV")) else 0
            data = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = data[0].getNet() if len(data) == 1 else None
            continue
        return ("pin", inst.getName(), drivers[0].getMTerm().getName()), inverted
    return None, inverted


def check_scan(checks, placed, chains, settings, used):
    expected = int(setting(settings, "TOP_SCAN_CHAINS"))
    flop_lists = [[name for name in chain["elements"] if is_flop(placed.findInst(name))]
                  for chain in chains]
    others = [name for chain in chains for name in chain["elements"]
              if name not in SLICE_ORIENTATIONS and not is_flop(placed.findInst(name))
              and not is_inverter(placed.findInst(name))]
    checks.report("chain elements", bool(chains) and not others,
                  "every element a slice, a spine flop or an inverter at the spine's end"
                  + (f"; unknown: {others[:3]}" if others else ""))
    lengths = [len(flops) for flops in flop_lists]
    balanced = bool(lengths) and max(lengths) - min(lengths) <= CHAIN_IMBALANCE
    checks.report("scan chains", len(chains) == expected and balanced
                  and all(len(flops) == chain["length"] for flops, chain in zip(flop_lists, chains)),
                  f"{len(chains)} chains of {lengths} spine flops, target {expected} within {CHAIN_IMBALANCE}")

    # Every flop of the spine on exactly one chain, the spare flops aside,
    # which stay off the chains until an ECO takes one
    def left(name):
        return is_spare(name) and name not in used

    flops = {inst.getName() for inst in placed.getInsts() if is_flop(inst) and not left(inst.getName())}
    spares = [inst.getName() for inst in placed.getInsts() if is_flop(inst) and left(inst.getName())]
    taken = sorted(name for name in flops if is_spare(name))
    plain = [name for name in flops if not placed.findInst(name).getMaster().getName().startswith("SDF")]
    listed = [name for names in flop_lists for name in names]
    unlisted = flops - set(listed)
    checks.report("flops on chains", not plain and not unlisted and len(listed) == len(set(listed)) == len(flops),
                  f"{len(set(listed))} of {len(flops)} flops on a chain"
                  + (f" with {len(taken)} used spare flops" if used else "")
                  + f", {len(plain)} without scan, {len(spares)} spare flops left off"
                  + (f", off the chains: {sorted(unlisted)[:3]}" if unlisted else ""))

    # Each chain joined through the slices in floorplan order, as the RTL joins
    # them, and then the spine's flops, with the data upright at scan_out
    broken = []
    slices = ["u_slice_w1", "u_slice_w0", "u_slice_e0", "u_slice_e1"]
    for chain, flop_names in zip(chains, flop_lists):
        bit = re.search(r"\[(\d+)\]", chain["scan_in"]).group(1)
        elements = chain["elements"]
        if elements[:4] != slices:
            broken.append(f"{chain['scan_in']} visits the slices out of order")
            continue
        hops = [(("port", chain["scan_in"]), placed.findInst("u_slice_w1").findITerm(f"scan_in[{bit}]"))]
        for source, load in zip(slices, slices[1:]):
            hops.append((("pin", source, f"scan_out[{bit}]"), placed.findInst(load).findITerm(f"scan_in[{bit}]")))
        previous = ("pin", "u_slice_e1", f"scan_out[{bit}]")
        for name in flop_names:
            inst = placed.findInst(name)
            hops.append((previous, inst.findITerm("SI") if inst else None))
            previous = ("pin", name, "QN")
        hops.append((previous, placed.findBTerm(chain["scan_out"])))
        inversions = 0
        for index, (source, load) in enumerate(hops):
            found, inverted = trace_driver(load)
            inversions += inverted + (1 if source[0] == "pin" and source[2] == "QN" else 0)
            if found != source:
                broken.append(f"{chain['scan_in']} at hop {index} from {source[1]}")
                break
        else:
            if inversions % 2:
                broken.append(f"{chain['scan_in']} reaches scan_out inverted")
    checks.report("chain wiring", bool(chains) and not broken,
                  f"{len(chains) - len(broken)} of {len(chains)} chains joined from scan_in through u_slice_w1, "
                  f"u_slice_w0, u_slice_e0, u_slice_e1 and the spine to scan_out, upright"
                  + (f"; broken: {broken}" if broken else ""))


def check_repeaters(checks, placed):
    regions = {}
    for name in ("u_slice_w0_far", "u_slice_w0_near", "u_slice_e0_far", "u_slice_e0_near"):
        region = placed.findRegion(name)
        shapes = [box(shape) for shape in region.getBoundaries()] if region is not None else []
        if len(shapes) != 1:
            checks.report("channel repeaters", False, f"no channel region {name}")
            return
        regions[name] = shapes[0]

    def buffer(iterm):
        return iterm is not None and re.match(r"^(BUF|HB)", iterm.getInst().getMaster().getName())

    def within(inst, region):
        return inside(box(inst.getBBox()), regions[region])

    found = slices(placed)
    channels = {"u_slice_w0": (box(found["u_slice_w1"].getBBox())[2], box(found["u_slice_w0"].getBBox())[0]),
                "u_slice_e0": (box(found["u_slice_e0"].getBBox())[2], box(found["u_slice_e1"].getBBox())[0])}

    def in_channel(inst, inner):
        x_min, _, x_max, _ = box(inst.getBBox())
        return channels[inner][0] <= x_min and x_max <= channels[inner][1]

    def toward_spine(iterm):
        """The buffers met from an outer slice's pin toward the spine, nearest first."""
        found = []
        for _ in range(16):
            net = iterm.getNet()
            if iterm.isInputSignal():
                following = [term for term in net.getITerms() if term.isOutputSignal()]
            else:
                following = [term for term in net.getITerms() if term.isInputSignal()]
            if len(following) != 1 or not buffer(following[0]):
                break
            inst = following[0].getInst()
            found.append(inst)
            iterm = inst.findITerm("A") if following[0].isOutputSignal() else inst.findITerm("Y")
        return found

    skipped = {"u_slice_w1": ("scan_in",), "u_slice_e1": ()}
    total = 0
    missing = []
    for outer, inner in (("u_slice_w1", "u_slice_w0"), ("u_slice_e1", "u_slice_e0")):
        for iterm in placed.findInst(outer).getITerms():
            name = iterm.getMTerm().getName()
            if iterm.getSigType() != "SIGNAL" or iterm.getNet() is None or name == "clk" \
                    or any(name.startswith(prefix) for prefix in skipped[outer]):
                continue
            total += 1
            # The repeater at the slice is the first buffer in the far region;
            # delay cells that hold repair put between it and the slice's pin
            # must stay in the channel between the two slices, and a later
            # buffer must stand in the near region beside the spine.
            buffers = toward_spine(iterm)
            far = next((index for index, inst in enumerate(buffers) if within(inst, f"{inner}_far")), None)
            if far is None or not all(in_channel(inst, inner) for inst in buffers[:far]) \
                    or not any(within(inst, f"{inner}_near") for inst in buffers[far + 1:]):
                missing.append(f"{outer}/{name}")
    checks.report("channel repeaters", total > 0 and not missing,
                  f"{total - len(missing)} of {total} outer slice signals with a repeater at the slice "
                  f"and one beside the spine" + (f"; without: {missing[:3]}" if missing else ""))


def check_layers(checks, placed, settings):
    tech = placed.getDataBase().getTech()
    top_name = setting(settings, "TOP_MAX_ROUTING_LAYER")
    top = tech.findLayer(top_name)
    limit = tech.findLayer(TOP_LAYER)
    supply_limit = tech.findLayer(TOP_SUPPLY_LAYER)
    checks.report("routing layer setting", top is not None and top.getRoutingLevel() <= limit.getRoutingLevel(),
                  f"signals routed up to {top_name}, limit {TOP_LAYER}")
    above = set()
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in (pin_box for pin in bterm.getBPins() for pin_box in pin.getBoxes()):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > limit.getRoutingLevel():
                above.add(f"pin {bterm.getName()} on {layer.getName()}")
    for net in placed.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" \
                        and layer.getRoutingLevel() > supply_limit.getRoutingLevel():
                    above.add(f"{net.getName()} strap on {layer.getName()}")
    checks.report("routing layers in layout", not above,
                  f"no signal pin above {TOP_LAYER}, no strap above {TOP_SUPPLY_LAYER}"
                  if not above else f"too high: {sorted(above)[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's settings of the top")
    parser.add_argument("--pins", required=True, help="the committed pin order of the top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF of the placed top")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--spares", required=True, help="the stage's list of spare cells with their flags")
    parser.add_argument("--used-spares", help="spare cells that an ECO has taken into the logic, one a line")
    args = parser.parse_args(sys.argv[1:])

    print(f"check: reading {args.floorplan} and {args.placed}", flush=True)
    settings = read_config(args.config)
    pin_order = read_pin_order(args.pins)
    floorplan = read_design(args.lef, args.floorplan)
    placed = read_design(args.lef, args.placed)
    chains = read_chains(args.chains)
    used = read_used(args.used_spares, placed) if args.used_spares else frozenset()

    checks = Checks()
    report_outline(placed)
    check_utilization(checks, floorplan, settings)
    check_spine(checks, placed)
    check_channels(checks, placed, settings)
    check_slices(checks, placed)
    check_keepouts(checks, placed, settings)
    check_pins(checks, placed, pin_order)
    check_scan_ports(checks, placed, chains)
    check_scan(checks, placed, chains, settings, used)
    check_repeaters(checks, placed)
    check_layers(checks, placed, settings)
    check_spares(checks, placed, float(setting(settings, "TOP_SPARE_SHARE")),
                 read_mix(setting(settings, "TOP_SPARE_MIX"), setting(settings, "TOP_SPARE_TIE")),
                 {name for chain in chains for name in chain["elements"]}, args.spares, used)
    print(f"{checks.count - checks.failed} passed, {checks.failed} failed", flush=True)
    sys.exit(1 if checks.failed else 0)


main()
