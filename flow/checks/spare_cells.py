"""Spare cell checks shared by the slice's and the top's floorplan checks."""

import re
import sys

PREFIX = "spare_"
CLUSTER = re.compile(r"^spare_c(\d+)_s(\d+)_")
PHYSICAL_ONLY = ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER")

# The share may lie half a point either side of its target. Sets come whole
# (0.04 points at either level), and the clock tree, repair and hold buffers
# add 8 to 10% of logic after placement, which takes 2% to about 1.85% on a
# final layout.
SHARE_BAND = 0.5
REACH_UM = 25.0


def is_spare(name):
    return name.startswith(PREFIX)


def read_used(path, block):
    """Names of the spare cells that an ECO has taken into the logic, one a line."""
    try:
        with open(path) as listing:
            names = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"check: cannot read {path}: {error}")
    strangers = [name for name in names if not is_spare(name) or block.findInst(name) is None]
    if not names or strangers:
        sys.exit(f"check: {path} names no spare cell of the layout"
                 + (f": {strangers[:3]}" if strangers else ""))
    return frozenset(names)


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in PHYSICAL_ONLY and not is_spare(inst.getName())


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def read_listing(path):
    """Cells and nets of a stage's spare list: {name: (master, placement, dont_touch)}, {name: dont_touch}."""
    cells = {}
    nets = {}
    try:
        with open(path) as listing:
            for line in listing:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "cell" and len(fields) == 5:
                    cells[fields[1]] = (fields[2], fields[3], fields[4] == "1")
                elif fields[0] == "net" and len(fields) == 3:
                    nets[fields[1]] = fields[2] == "1"
                else:
                    sys.exit(f"check: cannot read line of {path}: {line.rstrip()}")
    except OSError as error:
        sys.exit(f"check: cannot read {path}: {error}")
    return cells, nets


def read_mix(text, tie):
    mix = {}
    for entry in text.split():
        match = re.fullmatch(r"(\w+):(\d+)", entry)
        if not match:
            sys.exit(f"check: cannot read '{entry}' of the spare mix")
        mix[match.group(1)] = int(match.group(2))
    mix[tie] = 1
    return mix


def farthest(points):
    """The four extremes of a cluster, from which the Manhattan distance of any
    point to the cluster's farthest cell follows exactly."""
    return [min(sx * x + sy * y for x, y in points) for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))]


def check_spares(checks, block, share_target, mix, chain_names, listing_path, used=frozenset()):
    dbu = block.getDbUnitsPerMicron()
    spares = [inst for inst in block.getInsts() if is_spare(inst.getName())]
    left = [inst for inst in spares if inst.getName() not in used]
    logic = [inst for inst in block.getInsts() if is_logic(inst)]
    if not spares:
        checks.report("spare share", False, "no spare cell in the layout")
        return

    # Share of the logic cells' area
    spare_area = sum(area(inst) for inst in spares)
    logic_area = sum(area(inst) for inst in logic)
    share = 100.0 * spare_area / logic_area
    kinds = {}
    for inst in spares:
        kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
    checks.report("spare share", abs(share - share_target) <= SHARE_BAND,
                  f"{len(spares)} spare cells of {spare_area / dbu / dbu:.2f} um2, {share:.2f}% of "
                  f"{logic_area / dbu / dbu:.1f} um2 of logic, target {share_target:g}% +/- {SHARE_BAND:g}; "
                  + ", ".join(f"{re.sub(r'_ASAP7.*$', '', name)} {count}" for name, count in sorted(kinds.items()))
                  + (f"; {len(used)} of them used" if used else ""))

    # Every cluster holds the whole mix at least once
    clusters = {}
    unnamed = []
    for inst in spares:
        match = CLUSTER.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), []).append(inst)
        else:
            unnamed.append(inst.getName())
    short = []
    for number, members in sorted(clusters.items()):
        counts = {}
        for inst in members:
            counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
        if any(counts.get(name, 0) < count for name, count in mix.items()):
            short.append(number)
    sets = [len({CLUSTER.match(inst.getName()).group(2) for inst in members}) for members in clusters.values()]
    checks.report("spare mix", not unnamed and not short,
                  f"{len(clusters)} clusters of {min(sets)} to {max(sets)} sets, each with "
                  f"{sum(mix.values())} cells a set" + (f"; short of the mix: clusters {short[:5]}" if short else "")
                  + (f"; outside any cluster: {unnamed[:3]}" if unnamed else ""))

    # Every logic cell within reach of a whole cluster
    extremes = [(number, farthest([centre(inst) for inst in members])) for number, members in clusters.items()]
    worst = (0.0, None, None)
    for inst in logic:
        x, y = centre(inst)
        best = None
        for number, (pp, pm, mp, mm) in extremes:
            distance = max(x + y - pp, x - y - pm, -x + y - mp, -x - y - mm)
            if best is None or distance < best[0]:
                best = (distance, number)
        if best[0] > worst[0]:
            worst = (best[0], inst.getName(), best[1])
    reach = worst[0] / dbu
    checks.report("spare reach", reach <= REACH_UM,
                  f"every logic cell within {reach:.1f} um of every cell of its nearest cluster (Manhattan), "
                  f"limit {REACH_UM:g} um; worst {worst[1]} to cluster {worst[2]}")

    # Inputs on a spare tie net, outputs loading nothing, no spare on a chain
    loose = []
    for inst in left:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal():
                drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
                if len(drivers) != 1 or not is_spare(drivers[0].getInst().getName()) \
                        or drivers[0].getInst().getMaster().getType() not in ("CORE_TIELOW", "CORE_TIEHIGH") \
                        or net.getBTerms():
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()} not tied")
            elif iterm.isOutputSignal() and net is not None:
                loads = [term for term in net.getITerms() if term.isInputSignal()]
                if net.getBTerms() or any(not is_spare(term.getInst().getName()) for term in loads) \
                        or (loads and inst.getMaster().getType() not in ("CORE_TIELOW", "CORE_TIEHIGH")):
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives a load")
    chained = sorted(name for name in chain_names if is_spare(name) and name not in used)
    checks.report("spare wiring", not loose and not chained,
                  (f"of the {len(left)} spares left, " if used else "")
                  + "every spare input on a spare tie cell, no spare output loaded, no spare on a scan chain"
                  + (f"; {len(loose)} faults such as {loose[:3]}" if loose else "")
                  + (f"; on a chain: {chained[:3]}" if chained else ""))

    if used:
        check_used(checks, block, used, chain_names)

    # Fixed in the layout and kept from repair in the database, the used
    # spares fixed but free
    listed_cells, listed_nets = read_listing(listing_path)
    names = {inst.getName() for inst in spares}
    loose = [inst.getName() for inst in spares if not inst.isFixed()]
    untouched = [name for name, (master, placement, keep) in listed_cells.items() if not keep and name not in used]
    untouched += [name for name, keep in listed_nets.items() if not keep]
    kept = [name for name, (master, placement, keep) in listed_cells.items() if keep and name in used]
    differ = sorted(names ^ set(listed_cells))
    differ += [name for name, (master, placement, keep) in listed_cells.items()
               if name in names and block.findInst(name).getMaster().getName() != master]
    tie_nets = {iterm.getNet().getName() for inst in left for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None}
    differ += sorted(tie_nets - set(listed_nets))
    checks.report("spare fixing", not loose and not untouched and not kept and not differ,
                  f"{len(spares) - len(loose)} of {len(spares)} spare cells fixed, "
                  + (f"{len(listed_cells) - len(used)} cells left and {len(listed_nets)} tie nets dont_touch, "
                     f"{len(used)} used cells free in {listing_path}" if used else
                     f"{len(listed_cells)} cells and {len(listed_nets)} tie nets dont_touch in {listing_path}")
                  + (f"; not fixed: {loose[:3]}" if loose else "")
                  + (f"; not dont_touch: {untouched[:3]}" if untouched else "")
                  + (f"; used but dont_touch: {kept[:3]}" if kept else "")
                  + (f"; layout and list differ: {differ[:3]}" if differ else ""))


def check_used(checks, block, used, chain_names):
    # An input of a used spare may stay on its tie cell, since an ECO ties an
    # unused input of an OR term low, but not every input.
    faults = []
    for name in sorted(used):
        inst = block.findInst(name)
        inputs = 0
        tied = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal():
                inputs += 1
                drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
                ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"] if net else []
                if len(drivers) + len(ports) != 1:
                    faults.append(f"{name}/{iterm.getMTerm().getName()} has {len(drivers) + len(ports)} drivers")
                elif drivers and drivers[0].getInst().getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH"):
                    tied += 1
            elif iterm.isOutputSignal():
                loads = [term for term in net.getITerms() if term.isInputSignal()] if net else []
                if not loads and not (net and net.getBTerms()):
                    faults.append(f"{name}/{iterm.getMTerm().getName()} loads nothing")
        if inputs and tied == inputs:
            faults.append(f"{name} has every input tied")
    chained = sorted(name for name in chain_names if name in used)
    checks.report("used spares", not faults,
                  f"{len(used)} spare cells used as logic, each driven and loading a net, "
                  f"{len(chained)} of them on a scan chain" + (f"; {len(faults)} faults such as {faults[:3]}" if faults else ""))
