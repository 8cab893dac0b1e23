#!/usr/bin/env python3
"""Test of the slice's floorplan and scan checks."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEF_FILES = [PLATFORM / name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram_256x64.lef")]


def run_check(config, floorplan, placed, chains, spares, routed=False):
    command = ["openroad", "-python", "-no_init", "-exit", str(ROOT / "flow/checks/check_slice.py"),
               "--config", str(config), "--lef", *map(str, LEF_FILES),
               "--floorplan", str(floorplan), "--placed", str(placed), "--chains", str(chains),
               "--spares", str(spares)] + (["--routed"] if routed else [])
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return result.returncode, lines, result.stdout + result.stderr


def insert_inverters(text, flop, count):
    """A copy of a DEF with a row of clock inverters put in front of a flop's
    scan input, placed where the flop is."""
    location = re.search(rf"- {re.escape(flop)} \S+ (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text)
    if location is None or text.count(f" ( {flop} SI )") != 1:
        return text, 0
    names = [f"chain_inverter_{index}" for index in range(count)]
    components = "".join(f"    - {name} CKINVDCx8_ASAP7_75t_R + PLACED ( {location.group(1)} {location.group(2)} ) N ;\n"
                         for name in names)
    loads = [f"( {name} A )" for name in names[1:]] + [f"( {flop} SI )"]
    nets = "".join(f"    - chain_inverter_net_{index} ( {name} Y ) {load} + USE SIGNAL ;\n"
                   for index, (name, load) in enumerate(zip(names, loads)))
    text = text.replace(f" ( {flop} SI )", f" ( {names[0]} A )")
    text = text.replace("END COMPONENTS", components + "END COMPONENTS", 1)
    text = text.replace("END NETS", nets + "END NETS", 1)
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build", help="build folder of the slice")
    parser.add_argument("--final", action="store_true", help="test on the final layout instead of the placed one")
    args = parser.parse_args()
    build = args.build / "eot_slice"
    config = ROOT / "flow/slice/config.mk"
    floorplan = build / "2_floorplan.def"
    if args.final:
        placed = build / "11_final.def"
        chains = build / "reports/scan_chains_final.txt"
        spares = build / "11_final.spares"
        inputs = (floorplan, placed, chains, spares, build / "reports/scan_chains.txt")
        needed = "make slice-final and the final chain trace"
    else:
        placed = build / "6_place.def"
        chains = build / "reports/scan_chains.txt"
        spares = build / "6_place.spares"
        inputs = (floorplan, placed, chains, spares)
        needed = "make slice-place"
    for path in inputs:
        if not path.is_file():
            print(f"FAIL setup: {path} is missing; run {needed} first")
            print("0 passed, 1 failed")
            return 1

    passed = 0
    failed = 0

    def expect(name, condition, detail):
        nonlocal passed, failed
        print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}", flush=True)
        if condition:
            passed += 1
        else:
            failed += 1

    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        text = placed.read_text()
        kind = "final" if args.final else "placed"

        def run(layout=placed, chain_file=chains, spare_list=spares, settings=config):
            return run_check(settings, floorplan, layout, chain_file, spare_list, routed=args.final)

        def write(name, content):
            path = scratch / name
            path.write_text(content)
            return path

        def failures(lines):
            return [line for line in lines if line.startswith("FAIL")]

        # The slice passes
        print(f"test: the {kind} slice", flush=True)
        status, lines, output = run()
        expect(f"{kind} slice passes", status == 0 and lines and not failures(lines),
               f"exit {status}, {len(lines)} checks, {failures(lines)}")

        # Two clock inverters in front of a flop's scan input keep its chain
        # upright, and the trace passes them
        flop = [line.strip() for line in chains.read_text().splitlines() if line.startswith("  ")][4]
        print(f"test: two clock inverters in front of {flop}", flush=True)
        pair, count = insert_inverters(text, flop, 2)
        status, lines, output = run(write("pair.def", pair))
        expect("chain through two clock inverters passes", count == 2 and status == 0
               and any(line.startswith("PASS chain wiring") for line in lines),
               f"exit {status}, {failures(lines)}")

        # One clock inverter there leaves the chain inverted at scan_out
        print(f"test: one clock inverter in front of {flop}", flush=True)
        single, count = insert_inverters(text, flop, 1)
        status, lines, output = run(write("single.def", single))
        expect("chain through one clock inverter fails", count == 1 and status == 1
               and any(line.startswith("FAIL chain wiring") and "inverted" in line for line in lines),
               f"exit {status}, {failures(lines)}")

        if args.final:
            # Every filler swapped for a logic cell overfills the core
            print("test: a final layout with every filler swapped for an INVx2", flush=True)
            crowded, count = re.subn(r"(- \S+ )FILLER(?:xp5)?_ASAP7_75t_(R|L) ", r"\1INVx2_ASAP7_75t_\2 ", text)
            status, lines, output = run(write("crowded.def", crowded))
            expect("overfilled core fails", count > 0 and status == 1
                   and any(line.startswith("FAIL placed utilization") for line in lines),
                   f"exit {status}, {count} fillers swapped, {failures(lines)}")

            # The chains as stitched before the clock tree reordered them
            print("test: the final layout with the chains of placement", flush=True)
            status, lines, output = run(chain_file=build / "reports/scan_chains.txt")
            expect("chains of placement fail", status == 1
                   and any(line.startswith("FAIL chain wiring") for line in lines),
                   f"exit {status}, {failures(lines)}")

            # One signal wire lifted from M5 to M6
            print("test: a signal wire on M6", flush=True)
            head, nets = text.split("\nNETS ", 1)
            lifted, count = re.subn(r"(\n\s+NEW )M5( \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)\n)", r"\1M6\2", nets, count=1)
            status, lines, output = run(write("lifted.def", head + "\nNETS " + lifted))
            expect("wire above M5 fails", count == 1 and status == 1
                   and any(line.startswith("FAIL signal wiring layers") for line in lines),
                   f"exit {status}, {failures(lines)}")

            # The final layout with its signal wires taken out
            print("test: a final layout without signal wires", flush=True)
            bare, count = re.subn(r"\n\s+\+ ROUTED [^;]*;", " ;", nets)
            status, lines, output = run(write("bare.def", head + "\nNETS " + bare))
            expect("unrouted layout fails", count > 0 and status == 1
                   and any(line.startswith("FAIL signal wiring layers") for line in lines),
                   f"exit {status}, {count} nets stripped, {failures(lines)}")
        else:
            # A key SRAM turned by 90 degrees fails the orientation check
            print("test: a macro turned by 90 degrees", flush=True)
            turned, count = re.subn(r"(- u_key_sram\S* fakeram_256x128 \+ FIXED \( \d+ \d+ \) )\w+", r"\1W", text)
            bad_placed = scratch / "turned.def"
            bad_placed.write_text(turned)
            status, lines, output = run(bad_placed)
            expect("turned macro fails", count == 1 and status == 1
                   and any(line.startswith("FAIL macro orientation") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

            # A pin moved by half a track fails the track check
            print("test: a pin off its track", flush=True)
            moved, count = re.subn(r"(- cmd_valid \+ NET cmd_valid .*?\+ (?:PLACED|FIXED) \( \d+ )(\d+)",
                                   lambda match: match.group(1) + str(int(match.group(2)) + 24), text, count=1,
                                   flags=re.S)
            bad_placed = scratch / "moved.def"
            bad_placed.write_text(moved)
            status, lines, output = run(bad_placed)
            expect("pin off track fails", count == 1 and status == 1
                   and any(line.startswith("FAIL pins on tracks") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

            # Routing up to M7 in the settings fails the layer check
            print("test: settings that route above M5", flush=True)
            settings = re.sub(r"^SLICE_MAX_ROUTING_LAYER\s*:=.*$", "SLICE_MAX_ROUTING_LAYER := M7",
                              config.read_text(), flags=re.M)
            bad_config = scratch / "config.mk"
            bad_config.write_text(settings)
            status, lines, output = run(settings=bad_config)
            expect("M7 routing fails", status == 1 and any(line.startswith("FAIL routing layer setting") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

            # A target utilization that the floorplan was not sized for fails
            print("test: settings that ask for 40% utilization", flush=True)
            settings = re.sub(r"^SLICE_CORE_UTILIZATION\s*:=.*$", "SLICE_CORE_UTILIZATION := 40",
                              config.read_text(), flags=re.M)
            bad_config = scratch / "utilization.mk"
            bad_config.write_text(settings)
            status, lines, output = run(settings=bad_config)
            expect("wrong utilization fails", status == 1
                   and any(line.startswith("FAIL starting utilization") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

            # A chain file with one flop missing fails the chain checks
            print("test: a chain that leaves out one flop", flush=True)
            chain_lines = chains.read_text().splitlines()
            dropped = next(index for index, line in enumerate(chain_lines) if line.startswith("  "))
            bad_chains = scratch / "chains.txt"
            bad_chains.write_text("\n".join(chain_lines[:dropped] + chain_lines[dropped + 1:]) + "\n")
            status, lines, output = run(chain_file=bad_chains)
            expect("missing flop fails", status == 1 and any(line.startswith("FAIL flops on chains") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

            # A spare cell left movable fails the fixing
            print("test: a spare cell placed but not fixed", flush=True)
            loose, count = re.subn(r"(- spare_c00_s0_NAND2x1_0 NAND2x1_ASAP7_75t_R (?:\+ SOURCE \w+ )?\+ )FIXED", r"\1PLACED", text)
            bad_placed = scratch / "loose.def"
            bad_placed.write_text(loose)
            status, lines, output = run(bad_placed)
            expect("spare not fixed fails", count == 1 and status == 1
                   and any(line.startswith("FAIL spare fixing") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

            # A spare cell that the stage's list shows without dont_touch fails
            print("test: a spare cell without dont_touch", flush=True)
            listing, count = re.subn(r"^(cell spare_c00_s0_XOR2x1_0 \S+ \S+ )1$", r"\g<1>0", spares.read_text(), flags=re.M)
            bad_spares = scratch / "touched.spares"
            bad_spares.write_text(listing)
            status, lines, output = run(spare_list=bad_spares)
            expect("spare without dont_touch fails", count == 1 and status == 1
                   and any(line.startswith("FAIL spare fixing") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

            # A spare input taken off its tie net fails the wiring
            print("test: a spare input left open", flush=True)
            opened, count = re.subn(r" \( spare_c00_s0_NAND2x1_0 A \)", "", text)
            bad_placed = scratch / "open.def"
            bad_placed.write_text(opened)
            status, lines, output = run(bad_placed)
            expect("open spare input fails", count == 1 and status == 1
                   and any(line.startswith("FAIL spare wiring") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

            # Every spare moved to one corner leaves logic beyond reach
            print("test: every spare cell in the south-west corner", flush=True)
            cornered, count = re.subn(r"(- spare_\S+ \S+ (?:\+ SOURCE \w+ )?\+ FIXED \( )\d+ \d+", r"\g<1>1080 1080", text)
            bad_placed = scratch / "cornered.def"
            bad_placed.write_text(cornered)
            status, lines, output = run(bad_placed)
            expect("spares out of reach fail", count > 0 and status == 1
                   and any(line.startswith("FAIL spare reach") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

            # Settings that ask for twice the share fail it
            print("test: settings that ask for a spare share of 4%", flush=True)
            settings = re.sub(r"^SLICE_SPARE_SHARE\s*:=.*$", "SLICE_SPARE_SHARE := 4.0", config.read_text(), flags=re.M)
            bad_config = scratch / "share.mk"
            bad_config.write_text(settings)
            status, lines, output = run(settings=bad_config)
            expect("spare share off target fails", status == 1
                   and any(line.startswith("FAIL spare share") for line in lines),
                   f"exit {status}, {[line for line in lines if line.startswith('FAIL')]}")

        # A missing input is no pass
        print("test: a missing chain file", flush=True)
        status, lines, output = run(chain_file=scratch / "absent.txt")
        expect("missing input fails", status != 0 and not lines, f"exit {status}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
