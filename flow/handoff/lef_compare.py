#!/usr/bin/env python3
"""Compare the outline and pins of two abstracts of one block.

Release 1.1's abstract must be pin-compatible with release 1.0's: the same
macro size and origin, the same pins in the same direction and use, and the
same shapes on the same layers. Obstructions may differ. Prints a line per
item and exits 1 on any difference, or when either file holds no macro or
no pin.
"""

import argparse
import re
import sys


def read_abstract(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no MACRO {macro}")
    body = match.group(1)
    outline = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                shapes.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:]
                                                     if re.match(r"^-?[\d.]+$", value))))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": sorted(shapes)}
    if not pins:
        raise ValueError(f"{path}: MACRO {macro} has no pin")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the earlier release")
    parser.add_argument("--candidate", required=True, help="abstract to compare with it")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    try:
        ref_outline, ref_pins = read_abstract(args.reference, args.macro)
        new_outline, new_pins = read_abstract(args.candidate, args.macro)
    except (OSError, ValueError) as error:
        print(f"FAIL abstract compare: {error}")
        return 1

    failures = 0
    for key, value in ref_outline.items():
        same = new_outline[key] == value
        failures += not same
        print(f"{'PASS' if same else 'FAIL'} outline {key}: {value} against {new_outline[key]}")
    missing = sorted(set(ref_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(ref_pins))
    changed = sorted(name for name in set(ref_pins) & set(new_pins) if ref_pins[name] != new_pins[name])
    for label, names in (("missing", missing), ("added", extra), ("changed", changed)):
        failures += bool(names)
        print(f"{'FAIL' if names else 'PASS'} pins {label}: {len(names)}{', such as ' + ', '.join(names[:5]) if names else ''}")
    shapes = sum(len(pin["shapes"]) for pin in ref_pins.values())
    verdict = "PASS" if not failures else "FAIL"
    print(f"{verdict} abstract compare: {len(ref_pins)} pins with {shapes} shapes and the outline of {args.reference}, "
          f"against {args.candidate}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
