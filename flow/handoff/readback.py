#!/usr/bin/env python3
"""Read-back of the hand-off views."""

import argparse
import csv
import os
import pathlib
import re
import shlex
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOP = "eot_top"
SLICE = "eot_slice"
CORNERS = ("slow", "typical", "fast")
SUPPLIES = ("VDD", "VSS")
LABEL_DATATYPE = 2
PIN_DATATYPE = 251
OUTLINE_LAYER = (235, 0)
PIN_PROPERTY = 1

# Outlines and pin places are compared to 1 nm.
GRID_UM = 0.001


class Problems:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"FAIL {text}", flush=True)


def netlist_ports(path, top=None):
    """Port bits of the netlist's top module and their directions."""
    ports = {}
    text = path.read_text()
    top = top or path.stem
    start = re.search(rf"^module {re.escape(top)}\b.*?\);", text, re.M | re.S)
    if not start:
        raise ValueError(f"{path} has no module {top}")
    for line in text[start.end():].splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
        if not match:
            if line.strip():
                break
            continue
        direction, msb, lsb, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def liberty_pins(path):
    """Pins of the model's cell and their directions."""
    return dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', path.read_text()))


def lef_signal_pins(path):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", path.read_text(), re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            pins[name] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    return pins


# Layouts and abstracts

def read_gds(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def read_lef(path, technology):
    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = []
    options.lefdef_config.pin_property_name = PIN_PROPERTY
    layout = db.Layout()
    layout.read(str(path), options)
    return layout


def outline(layout, cell):
    index = layout.find_layer(*OUTLINE_LAYER)
    if index is None or cell.shapes(index).is_empty():
        return None
    return cell.dbbox_per_layer(index)


def labels(layout, cell):
    """(name, layer) to label points of the cell's own pin labels, in um."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            found.setdefault((text.string, info.layer), []).append(db.DPoint(text.x, text.y))
    return found


def pin_regions(layout, cell):
    """(name, layer) to the region of the abstract's pin shapes."""
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        for shape in cell.shapes(index).each():
            name = shape.property(PIN_PROPERTY)
            if name is None:
                continue
            regions.setdefault((str(name), info.layer), db.Region()).insert(shape.polygon)
    return regions


def check_layout(design, folder, technology, problems):
    """Open the GDS and the abstract, and hold their outlines and pins to each other."""
    gds_path = folder / f"{design}.gds"
    lef_path = folder / f"{design}.lef"
    print(f"readback: {design} layout {gds_path.name} and abstract {lef_path.name}", flush=True)
    gds = read_gds(gds_path)
    lef = read_lef(lef_path, technology)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [design]:
        problems.add(f"{design}: the GDS's top cells are {tops}")
        return None
    if not lef.has_cell(design):
        problems.add(f"{design}: the abstract has no macro {design}")
        return None
    gds_cell = gds.top_cell()
    lef_cell = lef.cell(design)

    # Compare the outlines
    gds_box = outline(gds, gds_cell)
    lef_box = outline(lef, lef_cell)
    if gds_box is None or lef_box is None:
        problems.add(f"{design}: no outline in the {'GDS' if gds_box is None else 'abstract'}")
    else:
        corners = (gds_box.left - lef_box.left, gds_box.bottom - lef_box.bottom,
                   gds_box.right - lef_box.right, gds_box.top - lef_box.top)
        if max(abs(value) for value in corners) > GRID_UM / 2:
            problems.add(f"{design}: outline {gds_box} in the GDS, {lef_box} in the abstract")
        else:
            print(f"readback: {design} outline {lef_box.width():.3f} x {lef_box.height():.3f} um in both")

    # Compare the pin names, signals and supplies
    gds_labels = labels(gds, gds_cell)
    lef_labels = labels(lef, lef_cell)
    gds_names = {name for name, _ in gds_labels}
    lef_names = {name for name, _ in lef_labels}
    for name in sorted(lef_names - gds_names)[:10]:
        problems.add(f"{design}: pin {name} of the abstract has no label in the GDS")
    for name in sorted(gds_names - lef_names)[:10]:
        problems.add(f"{design}: label {name} of the GDS is no pin of the abstract")

    # Hold every label of the GDS to a pin shape of its name and layer
    regions = pin_regions(lef, lef_cell)
    misplaced = []
    for (name, layer), points in sorted(gds_labels.items()):
        region = regions.get((name, layer))
        for point in points:
            spot = db.Region(db.DBox(point, point).enlarged(GRID_UM, GRID_UM).to_itype(lef.dbu))
            if region is None or region.interacting(spot).is_empty():
                misplaced.append(f"{name} on layer {layer} at {point.x:.3f} {point.y:.3f}")
    for text in misplaced[:10]:
        problems.add(f"{design}: GDS label {text} lies on no pin shape of that name in the abstract")
    signals = sorted(name for name in lef_names if name not in SUPPLIES)
    print(f"readback: {design} {len(signals)} signal pins and {len(lef_names & set(SUPPLIES))} supplies in both, "
          f"{sum(len(points) for points in gds_labels.values()) - len(misplaced)} GDS labels on their pins")
    return set(signals)


def check_names(design, folder, layout_pins, problems):
    """Hold the abstract's, the netlist's and the timing views' pins to each other."""
    ports = netlist_ports(folder / f"{design}.v")
    abstract = lef_signal_pins(folder / f"{design}.lef")
    if layout_pins is not None and set(abstract) != layout_pins:
        problems.add(f"{design}: the abstract's signal pins differ from its labels")
    views = {"netlist": ports}
    for corner in CORNERS:
        views[f"{corner} model"] = liberty_pins(folder / f"{design}_{corner}.lib")
    for view, pins in views.items():
        names = set(pins)
        if names != set(abstract):
            extra = sorted(names - set(abstract))[:5]
            short = sorted(set(abstract) - names)[:5]
            problems.add(f"{design}: pins of the {view} differ from the abstract's (only in the {view}: {extra}, "
                         f"only in the abstract: {short})")
            continue
        turned = [name for name in names if pins[name] != abstract[name]]
        if turned:
            problems.add(f"{design}: {len(turned)} pins of the {view} have another direction, such as {turned[0]}")
    print(f"readback: {design} pins of the abstract, netlist and {len(CORNERS)} timing views agree ({len(ports)} ports)")


def check_insertion(design, folder, problems):
    """Each timing view carries the clock's insertion delay."""
    for corner in CORNERS:
        text = (folder / f"{design}_{corner}.lib").read_text()
        found = dict(re.findall(r"timing_type : (max|min)_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([-\d.]+)",
                                text))
        if set(found) != {"max", "min"} or float(found["max"]) <= 0:
            problems.add(f"{design}_{corner}.lib has no clock insertion delay")
            continue
        print(f"readback: {design} {corner} view, clock insertion delay {float(found['min']):.1f} to "
              f"{float(found['max']):.1f} ps")


def check_constraints(design, folder, ports, problems):
    """Each mode's constraints stand alone and name the design's own ports."""
    for mode in ("func", "shift"):
        path = folder / f"{design}_{mode}.sdc"
        text = path.read_text()
        commands = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
        before = len(problems.lines)
        sourced = [line for line in commands if re.match(r"\s*source\b", line)]
        if sourced:
            problems.add(f"{path.name} sources another file: {sourced[0]}")

        # Look for variables and procedures outside the braced names
        words = [line for line in commands if re.search(r"\$|at_mean_arrival", re.sub(r"\{[^}]*\}", "", line))]
        if words:
            problems.add(f"{path.name} depends on a variable or procedure: {words[0]}")
        named = set(re.findall(r"\[get_ports \{([^}]+)\}\]", text))
        unknown = sorted(named - set(ports))
        if unknown:
            problems.add(f"{path.name} names ports the netlist lacks: {unknown[:5]}")
        references = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
        stated = set(re.findall(r"^# reference_pin (\S+)$", text, re.M))
        if references != stated:
            problems.add(f"{path.name}: reference pins {sorted(references)} against the stated {sorted(stated)}")
        if len(problems.lines) == before:
            print(f"readback: {path.name} stands alone, {len(commands)} commands, "
                  f"reference {' '.join(sorted(stated)) or 'none'}")


# Timing model in place of the top

def read_slacks(path):
    """Header figures and rows of a port slack file."""
    header = {}
    rows = {}
    lines = path.read_text().splitlines()
    for line in lines:
        if line.startswith("#"):
            header.update({key: float(value) for key, value in re.findall(r"(\w+_ps) (-?[\d.]+)", line)})
            match = re.search(r"reference_pin (\S+)", line)
            if match:
                header["reference_pin"] = match.group(1)
    for row in csv.DictReader(line for line in lines if not line.startswith("#")):
        rows[row["port"]] = row
    return header, rows


def wrapper_netlist(ports, cell):
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), [direction, []])[1].append(int(match.group(2)))
        else:
            buses[name] = [direction, None]
    lines = [f"module {cell}_wrapper ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{name};")
    lines.append(f"  {cell} u_{cell} ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def wrapper_constraints(text, early, late):
    """The hand-off's functional constraints with plain port delays.

    A delay with a reference pin counts from that pin's clock arrival: the late
    one where the port's data leaves late (an input's maximum, an output's
    minimum) and the early one otherwise. The clock port keeps no driver,
    because the model's arcs start at its pin. The derates stay, because the
    model's arcs are written without them.
    """
    lines = []
    reference = re.compile(r" -reference_pin \[get_pins \{[^}]+\}\]")
    for line in text.splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("current_design"):
            continue
        if line.startswith("set_driving_cell") and line.endswith("[get_ports {clk}]"):
            continue
        match = re.match(r"set_(input|output)_delay (-?[\d.]+) (.*)$", line)
        if match and reference.search(line):
            direction, value, rest = match.group(1), float(match.group(2)), reference.sub("", match.group(3))
            leaves_late = ("-max" in rest.split()) == (direction == "input")
            arrival = late if leaves_late else early
            value = value + arrival if direction == "input" else value - arrival
            line = f"set_{direction}_delay {value:.4f} {rest}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def check_model(folder, timing, work, timer, cells, tolerance, problems):
    """Time each corner's model in place of the top and compare with the full top's port slacks."""
    ports = netlist_ports(folder / f"{TOP}.v")
    constraints = (folder / f"{TOP}_func.sdc").read_text()
    final = (timing / f"{TOP}_final_func.rpt").read_text()
    work.mkdir(parents=True, exist_ok=True)
    summary = []
    for corner in CORNERS:
        print(f"readback: {TOP} {corner} model in place of the top", flush=True)
        header, reference = read_slacks(timing / f"{TOP}_port_slack_{corner}.csv")

        # Tie the reference to the final run where that run timed the corner
        for check, key in (("wns", "wns_ps"), ("hold", "hold_ps")):
            match = re.search(rf"^{corner} {check} (-?[\d.]+) ps$", final, re.M)
            if match and abs(float(match.group(1)) - header[key]) > 0.05:
                problems.add(f"{corner}: the reference's {check} {header[key]:.1f} ps differs from the final "
                             f"run's {match.group(1)} ps")

        # Time the wrapper
        wrapper = work / f"wrapper_{corner}.v"
        sdc = work / f"wrapper_{corner}.sdc"
        output = work / f"model_slack_{corner}.csv"
        log = work / f"model_timing_{corner}.log"
        wrapper.write_text(wrapper_netlist(ports, TOP))
        sdc.write_text(wrapper_constraints(constraints, header["early_ps"], header["late_ps"]))
        output.unlink(missing_ok=True)
        environment = dict(os.environ, CORNER=corner, LIB_FILES=cells[corner], MODEL_LIB=str(folder / f"{TOP}_{corner}.lib"),
                           WRAPPER=str(wrapper), WRAPPER_TOP=f"{TOP}_wrapper", SDC_FILE=str(sdc), OUTPUT=str(output))
        command = shlex.split(timer) + [str(ROOT / "flow/handoff/model_timing.tcl")]
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            problems.add(f"{corner}: the model's timing ran out of time")
            continue
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not output.is_file():
            problems.add(f"{corner}: the model's timing failed, see {log}")
            continue
        _, model = read_slacks(output)

        # Compare every timed port, with the full top's reconvergence credit taken off
        worst = {}
        for port, row in sorted(reference.items()):
            for check in ("setup", "hold"):
                full = row[f"{check}_slack_ps"]
                found = model.get(port, {}).get(f"{check}_slack_ps")
                if found is None:
                    problems.add(f"{corner}: {port} has no {check} slack in the model's timing")
                    continue
                timed = abs(float(found)) < 1e20
                if full == "untimed" or not timed:
                    if (full == "untimed") != (not timed):
                        problems.add(f"{corner}: {port} {check} is timed in only one of the full top and the model")
                    continue
                credit = float(row[f"{check}_crpr_ps"])
                difference = float(found) - (float(full) - credit)
                entry = worst.setdefault(check, {"difference": 0.0, "port": "", "count": 0, "credit": 0.0, "raw": 0.0})
                entry["count"] += 1
                entry["credit"] = max(entry["credit"], credit)
                if abs(float(found) - float(full)) > abs(entry["raw"]):
                    entry.update(raw=float(found) - float(full), raw_port=port)
                if abs(difference) >= abs(entry["difference"]):
                    entry.update(difference=difference, port=port, full=float(full), model=float(found))
                if abs(difference) > tolerance:
                    problems.add(f"{corner}: {port} {check} slack {float(found):.1f} ps in the model against "
                                 f"{float(full):.1f} ps in the full top ({credit:.1f} ps of it reconvergence credit), "
                                 f"{difference:+.1f} ps")
        for check in ("setup", "hold"):
            if check not in worst:
                problems.add(f"{corner}: no port was timed for {check}")
                continue
            entry = worst[check]
            line = (f"{corner} {check}: {entry['count']} ports, largest difference {entry['difference']:+.1f} ps "
                    f"at {entry['port']} (model {entry['model']:.1f} ps, full top {entry['full']:.1f} ps), "
                    f"with the full top's reconvergence credit taken off (up to {entry['credit']:.1f} ps; "
                    f"{entry['raw']:+.1f} ps at {entry['raw_port']} with it kept)")
            summary.append(line)
            print(f"readback: {line}", flush=True)
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True, help="folder for the wrapper and its timing")
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--cells", action="append", default=[], help="CORNER=the cells' Liberty files")
    parser.add_argument("--klayout-tech", type=pathlib.Path, required=True, help="technology with the LEF layer map")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference allowed, in ps")
    args = parser.parse_args()
    cells = dict(entry.split("=", 1) for entry in args.cells)
    problems = Problems()

    missing = [corner for corner in CORNERS if not cells.get(corner, "").split()]
    if missing:
        problems.add(f"no cell libraries for {' '.join(missing)}")
    summary = []
    try:
        for design in (TOP, SLICE):
            folder = args.handoff / design
            pins = check_layout(design, folder, args.klayout_tech, problems)
            check_names(design, folder, pins, problems)
            check_insertion(design, folder, problems)
            check_constraints(design, folder, netlist_ports(folder / f"{design}.v"), problems)
        if not missing:
            summary = check_model(args.handoff / TOP, args.handoff / "timing", args.work, args.timer, cells,
                                  args.tolerance, problems)
    except (OSError, RuntimeError, KeyError, ValueError, AttributeError) as error:
        problems.add(f"cannot read the views: {error}")

    if problems.lines:
        print(f"readback: FAIL, {len(problems.lines)} problems (tolerance {args.tolerance:g} ps)")
        return 1
    print(f"readback: PASS, every slack within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
