"""Floorplan and scan checks of the placed slice, and of its final layout."""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_cells import check_spares, is_spare, read_mix  # noqa: E402

# Tolerances of the targets
UTILIZATION_TOLERANCE = 1.0
CHAIN_IMBALANCE = 1
ALLOWED_ORIENTATIONS = {"R0", "MY"}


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


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def union_area(boxes):
    xs = sorted({edge for shape in boxes for edge in (shape[0], shape[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((shape[1], shape[3]) for shape in boxes if shape[0] <= left and shape[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def is_cell(inst):
    return not inst.getMaster().isBlock()


def is_filler(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def is_physical_only(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER")


def macro_keepouts(block):
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            halo = inst.getHalo()
            x_min, y_min, x_max, y_max = box(inst.getBBox())
            if halo is None:
                keepouts.append((inst, None, (x_min, y_min, x_max, y_max)))
            else:
                keepouts.append((inst, halo, (x_min - halo.xMin(), y_min - halo.yMin(),
                                              x_max + halo.xMax(), y_max + halo.yMax())))
    return keepouts


def placement_blockages(block):
    return [box(blockage.getBBox()) for blockage in block.getBlockages()]


def check_utilization(checks, floorplan, settings):
    dbu = floorplan.getDbUnitsPerMicron()
    core = box(floorplan.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Count the channels and passages as free core, whether blocked or not
    clipped = [(max(area[0], core[0]), max(area[1], core[1]), min(area[2], core[2]), min(area[3], core[3]))
               for inst, halo, area in macro_keepouts(floorplan)]
    keepout_area = union_area([shape for shape in clipped if shape[0] < shape[2] and shape[1] < shape[3]])
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in floorplan.getInsts() if is_cell(inst) and not is_physical_only(inst))
    target = float(setting(settings, "SLICE_CORE_UTILIZATION"))
    utilization = 100.0 * cell_area / (core_area - keepout_area)
    checks.report("starting utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of {(core_area - keepout_area) / dbu / dbu:.0f} um2 of core less SRAMs and halos, "
                  f"target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")


def check_placed_utilization(checks, placed):
    dbu = placed.getDbUnitsPerMicron()
    core = box(placed.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = union_area([area for inst, halo, area in macro_keepouts(placed)] + placement_blockages(placed))
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in placed.getInsts() if is_cell(inst) and not is_filler(inst))
    fill_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in placed.getInsts() if is_cell(inst) and is_filler(inst))
    utilization = 100.0 * cell_area / (core_area - keepout_area)
    checks.report("placed utilization", utilization < 100.0,
                  f"{utilization:.1f}% with taps, scan flops and repair buffers, without fill "
                  f"({cell_area / dbu / dbu:.0f} um2 of cells, {fill_area / dbu / dbu:.0f} um2 of fill)")


def check_keepouts(checks, placed, settings):
    dbu = placed.getDbUnitsPerMicron()
    halo_target = round(float(setting(settings, "SLICE_MACRO_HALO")) * dbu)
    keepouts = macro_keepouts(placed)
    missing = [inst.getName() for inst, halo, area in keepouts
               if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < halo_target]
    checks.report("macro halos", bool(keepouts) and not missing,
                  f"{len(keepouts) - len(missing)} of {len(keepouts)} macros with a halo of at least "
                  f"{halo_target / dbu:g} um" + (f", missing on {missing[:3]}" if missing else ""))
    intruders = []
    for inst in placed.getInsts():
        if is_cell(inst) and inst.isPlaced():
            cell = box(inst.getBBox())
            for macro, halo, area in keepouts:
                if overlaps(cell, area):
                    intruders.append(f"{inst.getName()} in {macro.getName()}")
    checks.report("keep-outs", not intruders,
                  f"{len(intruders)} standard cells inside a macro halo" +
                  (f", such as {intruders[:3]}" if intruders else ""))


def check_macros(checks, placed):
    macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros
             if inst.getOrient() not in ALLOWED_ORIENTATIONS or not inst.isFixed()]
    checks.report("macro orientation", len(macros) == 5 and not wrong,
                  f"{len(macros) - len(wrong)} of {len(macros)} macros fixed in R0 or MY" +
                  (f", wrong: {wrong}" if wrong else ""))


def check_pins(checks, placed):
    die = box(placed.getDieArea())
    off_edge = []
    count = 0
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        shapes = [box(pin_box) for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not shapes or any(shape[2] != die[2] for shape in shapes):
            off_edge.append(bterm.getName())
    checks.report("pin sides", count > 0 and not off_edge,
                  f"{count - len(off_edge)} of {count} signal ports on the east edge" +
                  (f", elsewhere: {off_edge[:5]}" if off_edge else ""))

    # Each pin's centre line on a track of its layer
    off_track = []
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                layer = pin_box.getTechLayer()
                grid = placed.findTrackGrid(layer)
                horizontal = layer.getDirection() == "HORIZONTAL"
                centre = (pin_box.yMin() + pin_box.yMax()) // 2 if horizontal else (pin_box.xMin() + pin_box.xMax()) // 2
                tracks = set(grid.getGridY() if horizontal else grid.getGridX()) if grid else set()
                if centre not in tracks:
                    off_track.append(bterm.getName())
    checks.report("pins on tracks", count > 0 and not off_track,
                  f"{count - len(off_track)} of {count} signal pins centred on a track" +
                  (f", off: {off_track[:5]}" if off_track else ""))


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
                                   "inverted": fields[5] == "1", "flops": []})
                elif chains:
                    chains[-1]["flops"].append(line.strip())
                else:
                    sys.exit(f"check: cannot read line of {path}: {line.rstrip()}")
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"check: cannot read {path}: {error}")
    return chains


def check_scan(checks, placed, chains, settings):
    expected = int(setting(settings, "SLICE_SCAN_CHAINS"))
    lengths = [len(chain["flops"]) for chain in chains]
    balanced = bool(lengths) and max(lengths) - min(lengths) <= CHAIN_IMBALANCE
    checks.report("scan chains", len(chains) == expected and balanced
                  and all(len(chain["flops"]) == chain["length"] for chain in chains),
                  f"{len(chains)} chains of {lengths} flops, target {expected} within {CHAIN_IMBALANCE}")

    # Every flop of the design on exactly one chain, the spare flops aside,
    # which stay off the chains until an ECO takes one
    flops = {inst.getName() for inst in placed.getInsts()
             if re.match(r"^(DFF|SDF)", inst.getMaster().getName()) and not is_spare(inst.getName())}
    spares = [inst.getName() for inst in placed.getInsts()
              if re.match(r"^(DFF|SDF)", inst.getMaster().getName()) and is_spare(inst.getName())]
    plain = [name for name in flops if not placed.findInst(name).getMaster().getName().startswith("SDF")]
    listed = [name for chain in chains for name in chain["flops"]]
    unlisted = flops - set(listed)
    checks.report("flops on chains", not plain and not unlisted and len(listed) == len(set(listed)) == len(flops),
                  f"{len(set(listed))} of {len(flops)} flops on a chain, {len(plain)} without scan, "
                  f"{len(spares)} spare flops left off" + (f", off the chains: {sorted(unlisted)[:3]}" if unlisted else ""))

    # Each chain joined from scan_in through every flop to scan_out, with the
    # data upright at scan_out
    broken = []
    for chain in chains:
        previous = ("port", chain["scan_in"])
        inversions = 0
        for name in chain["flops"]:
            inst = placed.findInst(name)
            scan_input = inst.findITerm("SI") if inst else None
            source, inverted = trace_driver(scan_input)
            if source != previous:
                broken.append(f"{chain['scan_in']} at {name}")
                break
            inversions += inverted + 1
            previous = ("pin", name, "QN")
        else:
            port = placed.findBTerm(chain["scan_out"])
            source, inverted = trace_driver(port)
            if source != previous:
                broken.append(f"{chain['scan_out']} from {previous[1]}")
            elif (inversions + inverted) % 2:
                broken.append(f"{chain['scan_out']} inverted")
    checks.report("chain wiring", bool(chains) and not broken,
                  f"{len(chains) - len(broken)} of {len(chains)} chains joined from scan_in through every flop "
                  f"to scan_out, upright" + (f", broken: {broken}" if broken else ""))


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
        # Repair after the clock tree may put clock inverters (CKINVDC) on a
        # chain, which the chain tracer passes as it does any inverter.
        if re.match(r"^(BUF|HB|INV|CKINV)", master):
            inverted += 1 if master.startswith(("INV", "CKINV")) else 0
            data = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = data[0].getNet() if len(data) == 1 else None
            continue
        return ("pin", inst.getName(), drivers[0].getMTerm().getName()), inverted
    return None, inverted


def check_layers(checks, placed, settings):
    tech = placed.getDataBase().getTech()
    top_name = setting(settings, "SLICE_MAX_ROUTING_LAYER")
    top = tech.findLayer(top_name)
    limit = tech.findLayer("M5")
    checks.report("routing layer setting", top is not None and top.getRoutingLevel() <= limit.getRoutingLevel(),
                  f"signals routed up to {top_name}, limit M5")
    above = set()
    for bterm in placed.getBTerms():
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                layer = pin_box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit.getRoutingLevel():
                    above.add(f"pin {bterm.getName()} on {layer.getName()}")
    for net in placed.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" \
                        and layer.getRoutingLevel() > limit.getRoutingLevel():
                    above.add(f"{net.getName()} strap on {layer.getName()}")
    checks.report("routing layers in layout", not above,
                  "no pin or supply strap above M5" if not above else f"above M5: {sorted(above)[:5]}")


def check_wiring(checks, placed, routed):
    tech = placed.getDataBase().getTech()
    limit = tech.findLayer("M5")
    decoder = odb.dbWireDecoder()
    shapes = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
              odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT)
    segments = {}
    above = set()
    wired = 0
    nets = 0
    for net in placed.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets += 1
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in shapes:
                layer = decoder.getLayer()
            elif operation == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif operation == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            else:
                continue
            segments[layer.getName()] = segments.get(layer.getName(), 0) + 1
            if layer.getRoutingLevel() > limit.getRoutingLevel():
                above.add(f"{net.getName()} on {layer.getName()}")

    # A layout given as routed must carry signal wires, so that an unrouted
    # DEF is never taken for one that keeps to the layers
    levels = sorted(segments, key=lambda name: tech.findLayer(name).getRoutingLevel())
    figure = f"{wired} of {nets} signal nets wired, " + (
        f"wires and vias on {', '.join(levels)}" if levels else "no signal wire in the layout")
    checks.report("signal wiring layers", not above and (wired > 0 or not routed),
                  figure + ", limit M5" + (f"; above M5: {sorted(above)[:5]}" if above else ""))


def main():
    # OpenROAD's Python passes the script's own words after its name
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's settings of the slice")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before scan swap")
    parser.add_argument("--placed", required=True, help="DEF of the placed or the final slice")
    parser.add_argument("--routed", action="store_true", help="the layout is routed and must carry signal wires")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--spares", required=True, help="the stage's list of spare cells with their flags")
    args = parser.parse_args(sys.argv[1:])

    print(f"check: reading {args.floorplan} and {args.placed}", flush=True)
    settings = read_config(args.config)
    floorplan = read_design(args.lef, args.floorplan)
    placed = read_design(args.lef, args.placed)
    chains = read_chains(args.chains)

    checks = Checks()
    check_utilization(checks, floorplan, settings)
    check_placed_utilization(checks, placed)
    check_keepouts(checks, placed, settings)
    check_macros(checks, placed)
    check_pins(checks, placed)
    check_scan(checks, placed, chains, settings)
    check_layers(checks, placed, settings)
    check_wiring(checks, placed, args.routed)
    check_spares(checks, placed, float(setting(settings, "SLICE_SPARE_SHARE")),
                 read_mix(setting(settings, "SLICE_SPARE_MIX"), setting(settings, "SLICE_SPARE_TIE")),
                 {name for chain in chains for name in chain["flops"]}, args.spares)
    print(f"{checks.count - checks.failed} passed, {checks.failed} failed", flush=True)
    sys.exit(1 if checks.failed else 0)


main()
