#!/usr/bin/env python3
"""Manifest of the hand-off."""

import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOP = "eot_top"
SLICE = "eot_slice"

SRAMS = ("the SRAMs' typical-only timing view (fakeram_256x128, fakeram_256x64), derated by 10% "
         "each way in the constraints, so every path through an SRAM is an estimate")


def describe(relative, args):
    """What a file holds, where it comes from and what it rests on."""
    top = args.top_folder or f"{args.build}/{TOP}"
    slice_ = f"{args.build}/{SLICE}"
    top_run = f"run {args.top_run}"
    slice_run = f"run {args.slice_run}"
    rules = [
        (rf"{TOP}/{TOP}\.gds", f"{top}/{TOP}.gds",
         f"Merged layout of the final top ({top_run}) with each slice's own GDS placed in it",
         f"the slice's GDS in {args.top_slice_views}; the SRAMs inside the slices are black boxes"),
        (rf"{TOP}/{TOP}\.lef", f"{top}/11_final.odb",
         "Abstract of the final top written from its database: {lef}",
         f"the final top database of {top_run}"),
        (rf"{TOP}/{TOP}\.v", f"{top}/11_final.v", f"Netlist of the final top ({top_run}), slices as cells",
         "the slice's netlist below for the inside of each slice instance"),
        (rf"{TOP}/{TOP}\.spef", f"{top}/11_final.spef",
         f"Parasitics of the final routed top ({top_run}), read at every corner",
         "the platform's one set of extraction rules; the slices' own parasitics are in the slice's SPEF"),
        (rf"{TOP}/{TOP}_(\w+)\.lib", f"{top}/11_final.odb",
         "Timing model of the top at the {0} corner, functional mode, with the clock's insertion delay, written "
         "from the final database with the top's SPEF and the hand-off's functional constraints without port "
         "drivers; its arcs carry no derates, so apply those of the constraints. It has no clock reconvergence "
         "credit between the top's registers and the reference pin, so its output slacks are up to {credit} ps "
         "below the full top's. Against the model, port delays count from the clock port plus the reference "
         "pin's clock arrival without port drivers, {arrival}",
         f"the slices' {{0}} timing views in {args.top_slice_views}, and through them {SRAMS}"),
        (rf"{TOP}/{TOP}_(\w+)\.sdc", "sdc/eot_top_{0}.sdc",
         "Constraints of the {0} mode as the final timing read them at the slow and fast corners, written out "
         "with the port delays as plain numbers from the reference pin that the header names",
         f"the final top database of {top_run}, whose clock tree gives the reference register"),
        (rf"{SLICE}/{SLICE}\.gds", f"{slice_}/{SLICE}.gds", f"Layout of the final slice ({slice_run})",
         "the SRAMs are black boxes"),
        (rf"{SLICE}/{SLICE}\.lef", f"{args.slice_views}/{SLICE}.lef",
         "Abstract of the final slice from its views rule: {lef}",
         f"the final slice database of {slice_run}"),
        (rf"{SLICE}/{SLICE}\.v", f"{slice_}/11_final.v", f"Netlist of the final slice ({slice_run})", "the SRAM cells"),
        (rf"{SLICE}/{SLICE}\.spef", f"{slice_}/11_final.spef", f"Parasitics of the final routed slice ({slice_run})",
         "the platform's one set of extraction rules"),
        (rf"{SLICE}/{SLICE}_(\w+)\.lib", f"{args.slice_views}/{SLICE}_{{0}}.lib",
         "Timing view of the slice at the {0} corner from its views rule, functional mode without port drivers, "
         "scan_en held low so that it has no arc",
         f"the final slice database and SPEF of {slice_run}, and {SRAMS}"),
        (rf"{SLICE}/{SLICE}_(\w+)\.sdc", "sdc/eot_slice_{0}.sdc",
         "Constraints of the {0} mode as the slice's final timing read them at the slow and fast corners, written "
         "out with the port delays as plain numbers from the reference pin that the header names",
         f"the final slice database of {slice_run}"),
        (r"budgets/eot_slice_budgets\.csv", "sdc/eot_slice_func.sdc, sdc/eot_slice_shift.sdc",
         "Setup and hold budget of every slice port in both modes, as the flat timing checks them",
         "the slice's constraints of each mode"),
        (r"pins/(\w+)\.csv", "flow/top/pins/{0}.csv",
         "Pin order ({0}), the same as flow/top/pin_order.py writes", "the table's floorplan"),
        (r"timing/flat_timing\.rst", f"{top}/reports/flat_timing.rst",
         f"Flat timing of both levels, every slice port against its budgets ({top_run} with {slice_run})",
         "the final netlists and SPEF of both levels and the cells' slow and fast Liberty"),
        (r"timing/flat_(\w+)_(\w+)\.csv", f"{top}/reports/flat/flat_{{0}}_{{1}}.csv",
         "Flat timing of every slice port, {0} mode at the {1} corner", "the same as the flat table"),
        (rf"timing/{TOP}_final_(\w+)\.rpt", f"{top}/reports/11_final_{{0}}.rpt",
         f"Final timing summary of the top, {{0}} mode ({top_run})", f"the slices' timing views and {SRAMS}"),
        (rf"timing/{SLICE}_final\.rpt", f"{slice_}/reports/11_final_timing.rpt",
         f"Final timing summary of the slice ({slice_run})", SRAMS),
        (rf"scan/{TOP}_chains\.txt", f"{top}/reports/scan_chains_final.txt",
         f"Scan chains of the final top in shift order: the slices passed, the spine's flops and one inverter "
         f"for each hop that inverts ({top_run})", "the final top database, traced by flow/scan/chains.tcl"),
        (rf"scan/{SLICE}_chains\.txt", f"{slice_}/reports/scan_chains_final.txt",
         f"Scan chains of the final slice in shift order ({slice_run})",
         "the final slice database, traced by flow/scan/chains.tcl"),
        (r"spares/eot_spares\.csv", f"{slice_}/11_final.def, {top}/11_final.def",
         f"Spare cells of the final slice ({slice_run}) and top ({top_run}): level, cluster, name, master, "
         "place, and whether an ECO used the cell, with its function; a spare left has its inputs tied low and "
         "its output open, written by flow/handoff/spares.py",
         "the final DEFs of both levels; a slice spare stands in every slice instance"),
        (rf"timing/{TOP}_port_slack_(\w+)\.csv", f"{top}/11_final.odb",
         "Setup and hold slack of every top port at the {0} corner, functional mode, with port drivers, and each "
         "port's clock reconvergence credit, which the read-back holds the {0} model to",
         f"the slices' {{0}} timing views and {SRAMS}"),
    ]
    for pattern, source, holds, rests in rules:
        match = re.fullmatch(pattern, relative)
        if match:
            groups = match.groups()
            lef = lef_summary(args.handoff / relative) if "{lef}" in holds else ""
            credit = arrival = ""
            if "{credit}" in holds:
                slacks = args.handoff / "timing" / f"{TOP}_port_slack_{groups[0]}.csv"
                credit = largest_credit(slacks)
                early, late = re.search(r"early_ps (\S+) late_ps (\S+)", slacks.read_text()).groups()
                arrival = f"{float(early):.1f} ps early and {float(late):.1f} ps late"
            return (source.format(*groups), holds.format(*groups, lef=lef, credit=credit, arrival=arrival),
                    rests.format(*groups))
    return None


def largest_credit(path):
    """The largest clock reconvergence credit of a port in the full top."""
    credits = [float(value) for value in re.findall(r"^[^#,]+,\w+,[^,]+,([\d.]+),", path.read_text(), re.M)]
    return f"{max(credits):.1f}"


def lef_summary(path):
    text = path.read_text()
    pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S)
    signals = [name for name, body in pins if not re.search(r"USE (POWER|GROUND)", body)]
    supplies = {}
    for name, body in pins:
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = sorted(set(re.findall(r"LAYER (\w+)", body)))
    signal_layers = sorted({layer for name, body in pins if name in signals for layer in re.findall(r"LAYER (\w+)", body)})
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = sorted(set(re.findall(r"LAYER (\w+)", obstruction.group(1)))) if obstruction else []
    size = re.search(r"SIZE (\S+) BY (\S+)", text)
    return (f"{size.group(1)} x {size.group(2)} um, {len(signals)} signal pins on {' '.join(signal_layers)}, "
            + ", ".join(f"supply {name} on {' '.join(layers)}" for name, layers in supplies.items())
            + f", obstructions on {' '.join(blocked) or 'no layer'}")


def digest(path):
    hash_ = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash_.update(block)
    return hash_.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-folder", help="folder of the final top; an ECO's folder in place of the top's")
    parser.add_argument("--top-slice-views", required=True)
    parser.add_argument("--slice-views", required=True)
    parser.add_argument("--tool-version", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # Name the checkout and the runs
    commit = git("rev-parse", "HEAD")
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = ["Chamonix-EOT hand-off", "=====================", ""]
    lines.append(f"Written:   {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by make handoff")
    lines.append(f"Commit:    {commit}, " + (f"tree dirty ({len(changes)} paths changed or untracked)" if changes else "tree clean"))
    for line in changes:
        lines.append(f"           {line}")
    lines.append(f"Build:     {args.build}")
    lines.append(f"Top run:   {args.top_run} ({args.top_folder or f'{args.build}/{TOP}'}/11_final.odb)")
    lines.append(f"Slice run: {args.slice_run} ({args.build}/{SLICE}/11_final.odb)")
    lines.append(f"Layout:    {args.tool_version} (see tools/README.rst)")
    if args.top_slice_views != args.slice_views:
        lines.append(f"Note:      the top was built on the slice views in {args.top_slice_views}, not {args.slice_views}")
    lines += ["", "Timing rests on the SRAMs' typical-only view, so every figure on a path through an SRAM is an "
              "estimate.", ""]

    # List every file with its source and what it rests on
    unknown = []
    for path in sorted(args.handoff.rglob("*")):
        relative = path.relative_to(args.handoff).as_posix()
        if not path.is_file() or relative.split("/")[0] in ("work", "logs") or path == args.out:
            continue
        entry = describe(relative, args)
        if entry is None:
            unknown.append(relative)
            continue
        source, holds, rests = entry
        lines.append(relative)
        lines.append(f"  sha256    {digest(path)}")
        lines.append(f"  bytes     {path.stat().st_size}")
        lines.append(f"  holds     {holds}")
        lines.append(f"  made from {source}")
        lines.append(f"  rests on  {rests}")
        lines.append("")
    if unknown:
        sys.exit(f"manifest: no description for {' '.join(unknown)}")
    args.out.write_text("\n".join(lines))
    print(f"manifest: {sum(1 for line in lines if line.startswith('  sha256'))} files, commit {commit[:7]}"
          f"{' (dirty)' if changes else ''}, written to {args.out}")


if __name__ == "__main__":
    main()
