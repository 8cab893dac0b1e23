#!/usr/bin/env python3
"""Port budgets of the slice for the hand-off."""

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "top"))
from budget_view import budget, read_budgets  # noqa: E402

CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]*)\}?\s*\]", re.M)


def lef_pins(path):
    """Signal pins of the abstract and their directions, in file order."""
    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", path.read_text(), re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        pins.append((name, direction))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=pathlib.Path, required=True, help="the slice's abstract")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=constraints of the mode")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    pins = lef_pins(args.lef)
    if not pins:
        sys.exit(f"budgets: no signal pins in {args.lef}")

    # Read each mode's budgets as the flat timing reads them
    rows = []
    missing = []
    for entry in args.sdc:
        mode, path = entry.split("=", 1)
        path = pathlib.Path(path)
        period, uncertainty, budgets = read_budgets(path)
        held = {}
        for value, patterns in CASE_ANALYSIS.findall(path.read_text()):
            for pattern in patterns.split():
                held[pattern] = value
        clock = re.search(r"create_clock .*\[get_ports (\w+)\]", path.read_text()).group(1)
        for port, direction in pins:
            setup = budget(budgets, direction, "max", port)
            hold = budget(budgets, direction, "min", port)
            constant = next((value for pattern, value in held.items()
                             if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port)), None)
            if port == clock:
                note = f"clock, period {period:g} ps"
                setup = hold = None
            elif constant is not None:
                note = f"held at {constant} by case analysis, untimed"
                setup = hold = None
            elif setup is None or hold is None:
                missing.append(f"{mode} {port}")
                note = "no budget"
            else:
                note = ""
            rows.append((mode, port, direction, "" if setup is None else f"{setup:g}",
                         "" if hold is None else f"{hold:g}", note))

    # Write the table with the rule it follows
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w", newline="") as file:
        file.write("# Port budgets of the slice, as the flat timing checks every slice instance against them.\n")
        file.write("# Times in ps count from the mean clock arrival at the slice's own registers, outside the\n")
        file.write("# slice. An input must arrive by its setup budget and not before its hold budget. An output's\n")
        file.write("# path to the capturing register, setup included, may take at most its setup budget, and its\n")
        file.write("# shortest path, hold included, at least its hold budget. The clock's uncertainty is taken\n")
        file.write("# inside the slice.\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["mode", "port", "direction", "setup_budget_ps", "hold_budget_ps", "note"])
        writer.writerows(rows)
    print(f"budgets: {len(pins)} ports in {len(args.sdc)} modes, written to {args.out}")
    if missing:
        sys.exit(f"budgets: no budget for {len(missing)} ports: {' '.join(missing[:10])}")


if __name__ == "__main__":
    main()
