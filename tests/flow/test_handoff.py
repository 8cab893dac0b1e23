#!/usr/bin/env python3
"""Test of the hand-off read-back."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Files that the read-back opens, by folder
VIEWS = {
    "eot_top": ["eot_top.gds", "eot_top.lef", "eot_top.v", "eot_top_slow.lib", "eot_top_typical.lib",
                "eot_top_fast.lib", "eot_top_func.sdc", "eot_top_shift.sdc"],
    "eot_slice": ["eot_slice.gds", "eot_slice.lef", "eot_slice.v", "eot_slice_slow.lib", "eot_slice_typical.lib",
                  "eot_slice_fast.lib", "eot_slice_func.sdc", "eot_slice_shift.sdc"],
    "timing": ["eot_top_final_func.rpt", "eot_top_port_slack_slow.csv", "eot_top_port_slack_typical.csv",
               "eot_top_port_slack_fast.csv"],
}


def copy_views(source, target, broken):
    """Link every view into target, but copy the one that a case breaks."""
    if target.exists():
        shutil.rmtree(target)
    for folder, names in VIEWS.items():
        (target / folder).mkdir(parents=True)
        for name in names:
            if f"{folder}/{name}" == broken:
                shutil.copy(source / folder / name, target / folder / name)
            else:
                (target / folder / name).symlink_to((source / folder / name).resolve())
    return target / broken


def rename_pin(path):
    text = path.read_text()
    text, count = re.subn(r"^(\s*(?:PIN|END) )n_req_valid$", r"\1n_req_valid_renamed", text, flags=re.M)
    assert count == 2, "the top's abstract has no pin n_req_valid"
    path.write_text(text)


def widen_outline(path):
    text = path.read_text()
    text, count = re.subn(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) + 1.0:.3f} BY", text)
    assert count == 1, "the slice's abstract has no SIZE"
    path.write_text(text)


def move_label(path):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.top_cell()
    moved = 0
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            if shape.text_string == "rsp_valid":
                shape.text = shape.text.moved(0, round(5.0 / layout.dbu))
                moved += 1
    assert moved == 1, "the slice's GDS has no label rsp_valid"
    layout.write(str(path))


def alter_arc(path):
    """Make the setup arc of one input 50 ps longer in the slow model."""
    text = path.read_text()
    start = text.index('pin("n_req_valid")')
    arc = text.index("timing_type : setup_rising;", start)
    end = text.index("}\n      }", arc)

    def later(values):
        return "values(" + re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 50:.2f}",
                                  values.group(1)) + ")"

    path.write_text(text[:arc] + re.sub(r"values\(([^)]*)\)", later, text[arc:end]) + text[end:])


def source_file(path):
    path.write_text("source /opt/signoff/sdc.tcl\n" + path.read_text())


CASES = [
    ("renamed pin in the top's abstract", "eot_top/eot_top.lef", rename_pin,
     "eot_top: pin n_req_valid_renamed of the abstract has no label in the GDS"),
    ("widened outline in the slice's abstract", "eot_slice/eot_slice.lef", widen_outline,
     "eot_slice: outline"),
    ("moved pin label in the slice's GDS", "eot_slice/eot_slice.gds", move_label,
     "eot_slice: GDS label rsp_valid on layer 40"),
    ("altered setup arc in the top's slow model", "eot_top/eot_top_slow.lib", alter_arc,
     "slow: n_req_valid setup slack"),
    ("constraints that source a file", "eot_top/eot_top_shift.sdc", source_file,
     "eot_top_shift.sdc sources another file"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("readback", nargs=argparse.REMAINDER, help="the read-back command, after --")
    args = parser.parse_args()
    command = [word for word in args.readback if word != "--"]
    if not command:
        print("FAIL setup: no read-back command given")
        return 1
    for folder, names in VIEWS.items():
        for name in names:
            if not (args.handoff / folder / name).is_file():
                print(f"FAIL setup: {args.handoff / folder / name} is missing; run make handoff first")
                return 1

    passed = 0
    failed = 0

    def run(name, folder):
        result = subprocess.run(command + ["--handoff", str(folder), "--work", str(args.work / f"{name}_timing")],
                                cwd=ROOT, capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        (args.work / f"{name}.log").write_text(output)
        return result.returncode, output

    def expect(name, condition, detail):
        nonlocal passed, failed
        print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}", flush=True)
        if condition:
            passed += 1
        else:
            failed += 1

    # Read back an unbroken copy
    args.work.mkdir(parents=True, exist_ok=True)
    print("test: an unbroken copy of the views", flush=True)
    folder = args.work / "clean"
    copy_views(args.handoff, folder, "")
    status, output = run("clean", folder)
    expect("unbroken views pass", status == 0 and "readback: PASS" in output, f"exit {status}")

    # Break one view a case and expect the read-back to name it
    for number, (name, broken, edit, says) in enumerate(CASES, start=1):
        print(f"test: {name}", flush=True)
        folder = args.work / f"case{number}"
        edit(copy_views(args.handoff, folder, broken))
        status, output = run(f"case{number}", folder)
        found = [line for line in output.splitlines() if line.startswith("FAIL") and says in line]
        expect(name + " fails", status == 1 and bool(found),
               f"exit {status}, {found[0] if found else 'no line with ' + repr(says)}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
