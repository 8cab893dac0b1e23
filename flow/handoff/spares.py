#!/usr/bin/env python3
"""Spare cell list of the hand-off, from the final DEF of each level."""

import argparse
import collections
import csv
import io
import json
import pathlib
import re
import sys

PREFIX = "spare_"
CLUSTER = re.compile(r"^spare_c(\d+)_s\d+_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class ListError(Exception):
    pass


def read_spares(path):
    """Every spare component of a DEF as (name, master, status, x, y, orientation), in um."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ListError(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ListError(f"{path} has no units or no COMPONENTS section")
    scale = int(units.group(1))
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise ListError(f"{path} lists {len(entries)} components against a count of {section.group(1)}")
    spares = []
    for entry in entries:
        match = COMPONENT.match(entry)
        if not match:
            raise ListError(f"{path}: cannot read component '{entry[:60]}'")
        name, master, rest = match.groups()
        if not name.startswith(PREFIX):
            continue
        if not CLUSTER.match(name):
            raise ListError(f"{path}: spare {name} names no cluster")
        placement = PLACEMENT.search(rest)
        if placement is None or placement.group(1) != "FIXED":
            status = placement.group(1) if placement else "unplaced"
            raise ListError(f"{path}: spare {name} is {status}, not fixed")
        x, y = int(placement.group(2)) / scale, int(placement.group(3)) / scale
        spares.append((name, master, x, y, placement.group(4)))
    if not spares:
        raise ListError(f"{path} holds no spare cell")
    return spares


def read_used(path, spares):
    """Names of the spares that an ECO used, one a line, each a spare of the level."""
    try:
        names = [line.strip() for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise ListError(f"cannot read {path}: {error}")
    known = {name for name, _, _, _, _ in spares}
    strangers = [name for name in names if name not in known]
    if not names or strangers:
        raise ListError(f"{path} names no spare cell of its level" + (f": {strangers[:3]}" if strangers else ""))
    return set(names)


def read_functions(path, used):
    """The function of each used spare, as the ECO's patch report gives it."""
    try:
        entries = json.loads(pathlib.Path(path).read_text())["spares"]
        functions = {entry["spare"]: entry["function"] for entry in entries}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ListError(f"cannot read the spares of {path}: {error}")
    if set(functions) != used:
        differ = sorted(set(functions) ^ used)
        raise ListError(f"{path} and the used spares differ: {differ[:3]}")
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("LEVEL", "DEF"),
                        help="a level's name and its final DEF")
    parser.add_argument("--used", nargs=2, action="append", default=[], metavar=("LEVEL", "LIST"),
                        help="a level's spares that an ECO used, one a line")
    parser.add_argument("--functions", nargs=2, action="append", default=[], metavar=("LEVEL", "JSON"),
                        help="the ECO's patch report, which gives each used spare's function")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    levels = [level for level, _ in args.level]
    unknown = [level for level, _ in args.used + args.functions if level not in levels]
    if unknown:
        print(f"FAIL spares: no level {unknown[0]} among {levels}", flush=True)
        return 1
    used_lists = dict(args.used)
    function_lists = dict(args.functions)
    rows = []
    try:
        for level, path in args.level:
            spares = read_spares(path)
            used = read_used(used_lists[level], spares) if level in used_lists else set()
            functions = read_functions(function_lists[level], used) if level in function_lists else {}
            kinds = collections.Counter(re.sub(r"_ASAP7.*$", "", master) for _, master, _, _, _ in spares)
            clusters = {CLUSTER.match(name).group(1) for name, _, _, _, _ in spares}
            print(f"spares: {level}: {len(spares)} cells in {len(clusters)} clusters from {path}, {len(used)} used; "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())), flush=True)
            for name, master, x, y, orientation in spares:
                rows.append([level, int(CLUSTER.match(name).group(1)), name, master, f"{x:.3f}", f"{y:.3f}",
                             orientation, int(name in used), functions.get(name, "")])
    except ListError as error:
        print(f"FAIL spares: {error}", flush=True)
        return 1

    # Quote a function that holds a comma
    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["level", "cluster", "name", "master", "x_um", "y_um", "orientation", "used", "function"])
    writer.writerows(rows)
    lines = ["# Spare cells of both levels, written by flow/handoff/spares.py from the final DEFs.",
             "# x_um and y_um are the cell's origin in its level's own coordinates: a slice spare",
             "# stands at that place in every slice instance, as the instance is placed and mirrored.",
             "# A spare that an ECO used is marked 1 under used, with its function where the ECO's",
             "# patch report gives one. It is wired into the logic and is no longer free."]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n" + table.getvalue())
    print(f"spares: {len(rows)} cells written to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
