#!/usr/bin/env python3
"""Held wiring of a metal-only ECO"""

import argparse
import re
import sys

# The router rips up and reroutes wires near the ones that it lays, fixed or
# not. For an ECO that may change only the patch's nets, every other routed
# net is given to the router as a special net, whose wires it never moves,
# and only the patch's nets are copied back from its result.


def log(message):
    print(f"hold nets: {message}", flush=True)


def fail(message):
    print(f"hold nets: FAIL {message}", flush=True)
    sys.exit(1)


def read_layers(path):
    widths = {}
    spacings = {}
    layer = None
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*(WIDTH|SPACING)\s+([\d.]+)\s*;", line)
        if match and layer:
            (widths if match.group(1) == "WIDTH" else spacings).setdefault(layer, float(match.group(2)))
        if re.match(r"\s*END\s+" + re.escape(layer or "-") + r"\s*$", line):
            layer = None
    return widths, spacings


# Sections of a DEF: the text before NETS, the net entries, the text after
def split_nets(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    entries = re.findall(r"^\s*- .*?;\s*$\n?", body, re.M | re.S)
    if sum(len(entry) for entry in entries) != len(body):
        fail("NETS section not read whole")
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    return entry.split(None, 2)[1]


def read_rules(text):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not section:
        return rules
    for rule in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
        layers = {}
        for layer in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule.group(2)):
            layers[layer.group(1)] = (int(layer.group(2)), int(layer.group(3)))
        rules[rule.group(1)] = layers
    return rules


# A routed regular net as special wires, each widened by what the net's
# rule asks beyond the layer's own spacing, so that new wires keep it
def special_entry(entry, units, widths, spacings, rules):
    head, _, wiring = entry.partition("+ ROUTED")
    if not wiring:
        return None
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    layers = rules.get(rule.group(1), {}) if rule else {}
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    if re.search(r"\+ (SHAPE|MASK|TAPER|TAPERRULE|VIRTUAL)\b", wiring):
        fail(f"{entry_name(entry)}: wiring that this script does not read")
    parts = []
    for statement in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        default = (round(widths[layer] * units), round(spacings[layer] * units))
        # A tapered piece has the layer's own width, outside the net's rule
        if tokens[1] == "TAPER":
            width, spacing = default
            index = 2
        else:
            width, spacing = layers.get(layer, default)
        grow = max(0, spacing - default[1])
        half = width // 2 + grow
        points = []
        via = None
        rect = None
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if rect is not None:
                    rect = [int(value) for value in values]
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    points.append((x, y, extension))
                index = close + 1
            elif tokens[index] == "RECT":
                rect = []
                index += 1
            else:
                via = tokens[index]
                index += 1
        if rect:
            x, y, _ = points[-1]
            left, bottom, right, top = x + rect[0] - grow, y + rect[1] - grow, x + rect[2] + grow, y + rect[3] + grow
            if right - left >= top - bottom:
                thickness = (top - bottom + 1) // 2 * 2
                middle = (top + bottom) // 2
                parts.append(f"{layer} {thickness} ( {left} {middle} ) ( {right} {middle} )")
            else:
                thickness = (right - left + 1) // 2 * 2
                middle = (right + left) // 2
                parts.append(f"{layer} {thickness} ( {middle} {bottom} ) ( {middle} {top} )")
        elif len(points) >= 2:
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                first = half if e1 is None else e1 + grow
                second = half if e2 is None else e2 + grow
                if y1 == y2:
                    low, high = sorted([(x1, first), (x2, second)])
                    parts.append(f"{layer} {2 * half} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} {y1} )")
                elif x1 == x2:
                    low, high = sorted([(y1, first), (y2, second)])
                    parts.append(f"{layer} {2 * half} ( {x1} {low[0] - low[1]} ) ( {x1} {high[0] + high[1]} )")
                else:
                    fail(f"{entry_name(entry)}: a diagonal wire")
        if via:
            x, y, _ = points[-1]
            parts.append(f"{layer} 0 ( {x} {y} ) {via}")
    if not parts:
        return None
    return head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(parts) + " ;\n"


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    hold = sub.add_parser("hold", help="write the layout with every net but the patch's held")
    hold.add_argument("--def", dest="layout", required=True)
    hold.add_argument("--nets", required=True, help="the patch's nets, one a line")
    hold.add_argument("--tech-lef", required=True)
    hold.add_argument("--output", required=True)
    splice = sub.add_parser("splice", help="copy the patch's routed nets into the layout")
    splice.add_argument("--def", dest="layout", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--drc", required=True, help="the router's violation report")
    splice.add_argument("--output", required=True)
    args = parser.parse_args()

    patch_nets = [line.strip() for line in open(args.nets) if line.strip()]
    if not patch_nets:
        fail(f"{args.nets} names no net")
    text = open(args.layout).read()
    before, entries, after = split_nets(text)
    names = [entry_name(entry) for entry in entries]
    missing = sorted(set(patch_nets) - set(names))
    if missing:
        fail(f"{len(missing)} patch nets are not in {args.layout}, such as {missing[:3]}")

    if args.command == "hold":
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        widths, spacings = read_layers(args.tech_lef)
        rules = read_rules(text)
        kept = []
        held = []
        wanted = set(patch_nets)
        for name, entry in zip(names, entries):
            if name in wanted:
                if "+ ROUTED" in entry:
                    fail(f"patch net {name} still has wires")
                kept.append(entry)
                continue
            special = special_entry(entry, units, widths, spacings, rules)
            if special is None:
                kept.append(entry)
            else:
                held.append(special)
        count = re.search(r"^SPECIALNETS (\d+) ;\n", before, re.M)
        if not count:
            fail("no SPECIALNETS section before NETS")
        before = before[:count.start()] + f"SPECIALNETS {int(count.group(1)) + len(held)} ;\n" + "".join(held) \
            + before[count.end():]
        with open(args.output, "w") as handle:
            handle.write(before + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + after)
        log(f"{len(held)} routed nets held as special nets, {len(kept)} left to the router "
            f"({len(patch_nets)} of the patch)")
        return

    # Violations among the held nets' converted shapes are not the layout's;
    # every one that names a patch net fails
    report = open(args.drc).read()
    violations = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", report)
    if report.strip() and not violations:
        fail(f"{args.drc} could not be read")
    wanted = set(patch_nets)
    own = [violation for violation in violations
           if any(source.startswith("net:") and source[4:] in wanted for source in violation[1].split())]
    for kind, sources, box in own[:10]:
        print(f"  {kind}: {sources} at {box}")
    if own:
        fail(f"{len(own)} of {len(violations)} violations name a patch net")
    log(f"{len(violations)} violations among held nets, none naming a patch net")

    routed_text = open(args.routed).read()
    _, routed_entries, _ = split_nets(routed_text)
    routed = {entry_name(entry): entry for entry in routed_entries}
    unrouted = [name for name in patch_nets if name not in routed or "+ ROUTED" not in routed[name]]
    if unrouted:
        fail(f"{len(unrouted)} patch nets have no wires in {args.routed}, such as {unrouted[:3]}")
    spliced = [routed[name] if name in wanted else entry for name, entry in zip(names, entries)]
    with open(args.output, "w") as handle:
        handle.write(before + f"NETS {len(spliced)} ;\n" + "".join(spliced) + "END NETS\n" + after)
    log(f"{len(patch_nets)} patch nets copied from {args.routed}, {len(names) - len(patch_nets)} nets as they were")


if __name__ == "__main__":
    main()
