#!/usr/bin/env python3
"""The hand-off's spare cell list is written from DEFs with fixed spare cells
and fails on a level without spares or with a spare that is not fixed. A
spare that an ECO used is marked with its function, and a used list that
names a cell which is no spare of its level fails."""

import csv
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUT = ROOT / "build" / "tests" / "spare_list"
CASE = ROOT / "tests" / "cases"


def run_list(slice_def, top_def, *extra):
    out = OUT / "spares.csv"
    out.unlink(missing_ok=True)
    command = ["python3", str(ROOT / "flow/handoff/spares.py"), "--level", "slice", str(slice_def),
               "--level", "top", str(top_def), *map(str, extra), "--out", str(out)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    lines = [line for line in out.read_text().splitlines() if line and not line.startswith("#")] \
        if out.is_file() else []
    rows = [tuple(row) for row in csv.reader(lines[1:])]
    return result.returncode, result.stdout + result.stderr, rows


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    def expect(name, condition, detail):
        nonlocal passed, failed
        print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}", flush=True)
        if condition:
            passed += 1
        else:
            failed += 1

    slice_def = CASE / "spare_list_slice.def"
    top_def = CASE / "spare_list_top.def"
    top_text = top_def.read_text()

    def variant(name, text):
        path = OUT / name
        path.write_text(text)
        return path

    print("test: the two small levels", flush=True)
    status, output, rows = run_list(slice_def, top_def)
    expect("fixed spares are listed", status == 0 and len(rows) == 6
           and tuple("top,0,spare_c00_s0_XOR2x1_0,XOR2x1_ASAP7_75t_R,14.202,2.160,N,0,".split(",")) in rows,
           f"exit {status}, {len(rows)} rows")

    print("test: a top whose XOR spare an ECO used", flush=True)
    used = variant("used.txt", "spare_c00_s0_XOR2x1_0\n")
    function = "u_spine.u_logic/A: the routed net, or its inverse while the bit is set"
    patch = variant("patch.json", json.dumps({"spares": [{"spare": "spare_c00_s0_XOR2x1_0", "function": function}]}))
    status, output, rows = run_list(slice_def, top_def, "--used", "top", used, "--functions", "top", patch)
    expect("used spare is marked with its function", status == 0 and len(rows) == 6
           and (*"top,0,spare_c00_s0_XOR2x1_0,XOR2x1_ASAP7_75t_R,14.202,2.160,N,1".split(","), function) in rows
           and tuple("top,0,spare_c00_s0_TIELOx1,TIELOx1_ASAP7_75t_R,14.040,2.160,N,0,".split(",")) in rows
           and "1 used" in output, f"exit {status}, {len(rows)} rows")

    print("test: a used list that names a logic cell", flush=True)
    status, output, rows = run_list(slice_def, top_def, "--used", "top", variant("logic.txt", "u_spine.u_logic\n"))
    expect("used logic cell fails", status != 0 and "names no spare cell of its level" in output and not rows,
           f"exit {status}")

    print("test: functions that name another spare than the used list", flush=True)
    other = variant("other.txt", "spare_c00_s0_TIELOx1\n")
    status, output, rows = run_list(slice_def, top_def, "--used", "top", other, "--functions", "top", patch)
    expect("functions of other spares fail", status != 0 and "and the used spares differ" in output and not rows,
           f"exit {status}")

    print("test: a top without spare cells", flush=True)
    bare = re.sub(r"^\s*- spare_.*\n", "", top_text, flags=re.M).replace("COMPONENTS 4 ;", "COMPONENTS 2 ;")
    status, output, rows = run_list(slice_def, variant("bare.def", bare))
    expect("no spares fails", status != 0 and "holds no spare cell" in output and not rows, f"exit {status}")

    print("test: an unplaced spare", flush=True)
    unplaced = top_text.replace("spare_c00_s0_XOR2x1_0 XOR2x1_ASAP7_75t_R + FIXED ( 14202 2160 ) N",
                                "spare_c00_s0_XOR2x1_0 XOR2x1_ASAP7_75t_R + UNPLACED")
    status, output, rows = run_list(slice_def, variant("unplaced.def", unplaced))
    expect("unplaced spare fails", unplaced != top_text and status != 0 and "is unplaced" in output and not rows,
           f"exit {status}")

    print("test: a spare placed but not fixed", flush=True)
    loose = top_text.replace("XOR2x1_ASAP7_75t_R + FIXED", "XOR2x1_ASAP7_75t_R + PLACED")
    status, output, rows = run_list(slice_def, variant("loose.def", loose))
    expect("spare not fixed fails", loose != top_text and status != 0 and "is PLACED, not fixed" in output,
           f"exit {status}")

    print("test: a missing DEF", flush=True)
    status, output, rows = run_list(slice_def, OUT / "absent.def")
    expect("missing DEF fails", status != 0 and "cannot read" in output, f"exit {status}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
