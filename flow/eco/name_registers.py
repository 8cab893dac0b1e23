#!/usr/bin/env python3
"""Spare names for the new registers of a synthesis"""

import argparse
import json
import re
import sys

# A metal-only ECO keeps each new register in a spare flop under the spare's
# name, and the sign-off's equivalence pairs registers by name. The patched
# synthesis is copied with each new register named after its spare.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--patch", required=True, help="the spare map's report")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    report = json.load(open(args.patch))
    text = open(args.netlist).read()
    register, flop = report["register"], report["flop"]
    pattern = re.compile(r"(?<=\s)\\" + re.escape(register) + r"(?=\s)")
    count = len(pattern.findall(text))
    if count != 1:
        print(f"name registers: FAIL {register} found {count} times in {args.netlist}")
        sys.exit(1)
    if re.search(r"\s\\?" + re.escape(flop) + r"\s", text):
        print(f"name registers: FAIL {flop} is a name in {args.netlist} already")
        sys.exit(1)
    with open(args.output, "w") as handle:
        handle.write(pattern.sub(flop, text))
    print(f"name registers: {register} is {flop} in {args.output}")


if __name__ == "__main__":
    main()
