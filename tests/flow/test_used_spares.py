#!/usr/bin/env python3
"""The top's floorplan and scan check and the chain trace count the spares
that an ECO used as logic, and fail when a used spare flop is off its chain.

On the placed top (make top-place, as CI has it) a spare flop and a spare
inverter are stitched into chain 2 in a copy of the layout. With --eco the
test reads the final ECO top (make eco-final) and takes its spare flop off its
chain. TOP_SLICE_VIEWS names the folder of the slice's views, as for make.
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUT = ROOT / "build" / "tests" / "used_spares"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
SLICE_VIEWS = pathlib.Path(os.environ.get("TOP_SLICE_VIEWS", ROOT / "build" / "eot_slice" / "views"))
LEF_FILES = [PLATFORM / name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")]
LEF_FILES.append(SLICE_VIEWS / "eot_slice.lef")
CONFIG = ROOT / "flow/top/config.mk"
PINS = ROOT / "flow/top/pins/eot_top.csv"
SET = re.compile(r"^(spare_c\d+_s\d+)_")


def run_check(floorplan, placed, chains, spares, used=None):
    command = ["openroad", "-python", "-no_init", "-exit", str(ROOT / "flow/checks/check_top.py"),
               "--config", str(CONFIG), "--pins", str(PINS), "--lef", *map(str, LEF_FILES),
               "--floorplan", str(floorplan), "--placed", str(placed), "--chains", str(chains),
               "--spares", str(spares)] + (["--used-spares", str(used)] if used else [])
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return result.returncode, lines


def failures(lines):
    return [line.split(":")[0][5:] for line in lines if line.startswith("FAIL")]


def make(*words, environment=None):
    command = ["make", "-s", "--no-print-directory", f"THREADS={os.environ.get('THREADS', '2')}", *map(str, words)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900,
                          env={**os.environ, **(environment or {})})


def run_trace(folder, used=None):
    """The flow's chain trace of folder/11_final.odb, through its make rule."""
    report = folder / "reports" / "scan_chains_final.txt"
    report.unlink(missing_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)
    (folder / "logs").mkdir(parents=True, exist_ok=True)
    result = make(f"TOP={folder}", "TOP_FINAL_GIVEN=1", f"TOP_USED_SPARES={used or ''}", report)
    log = folder / "logs" / "chains.log"
    lines = (log.read_text() if log.is_file() else "").splitlines()
    summary = [line for line in lines if line.startswith("scan chains: ")]
    errors = [line for line in lines if "scan chains: " in line and "such as" in line]
    return result.returncode, report.is_file(), summary, errors


def build_case(database, out, **names):
    """Copies of a database with a spare flop stitched in and taken off its chain."""
    for folder in ("stitched", "off_chain"):
        shutil.rmtree(out / folder, ignore_errors=True)
    names = {"INPUT": database, "OUT": out, **names}
    result = make("used-spare-case", environment={f"USED_SPARE_{name}": str(value) for name, value in names.items()})
    (out / "case.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0 and (out / "off_chain" / "11_final.odb").is_file()


def chain_report(text, chain, after=None, extra=(), remove=()):
    """A chain report with elements put in after one element of a chain, or
    taken out, and the chain's flop and inverter counts set to match."""
    lines = text.splitlines()
    header = next(index for index, line in enumerate(lines) if line.startswith(f"chain {chain} "))
    end = next((index for index in range(header + 1, len(lines)) if lines[index].startswith("chain ")), len(lines))
    body = [line for line in lines[header + 1:end] if line.strip() not in remove]
    if after is not None:
        position = next(index for index, line in enumerate(body) if line.strip() == after) + 1
        body[position:position] = [f"  {name}" for name in extra]
    fields = lines[header].split()
    change = 1 if after is not None else -1
    fields[4] = str(int(fields[4]) + change)
    fields[5] = str(int(fields[5]) + change)
    return "\n".join(lines[:header] + [" ".join(fields)] + body + lines[end:]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", action="store_true", help="test on the final ECO top instead of the placed top")
    parser.add_argument("--top", type=pathlib.Path, help="the top's folder, or the ECO's with --eco")
    parser.add_argument("--floorplan", type=pathlib.Path, help="the top's DEF after the scan swap")
    args = parser.parse_args()
    top = args.top or ROOT / "build" / "eot_top"
    floorplan = args.floorplan or top / "3_scan_swap.def"
    if args.eco:
        out = OUT / "eco"
        database = top / "11_final.odb"
        chains = top / "reports/scan_chains_final.txt"
        spares = top / "11_final.spares"
        inputs = (floorplan, database, top / "11_final.def", chains, spares, top / "used_spares.txt",
                  top / "reports/patch.json")
        needed = "make eco-final"
    else:
        out = OUT / "placed"
        database = top / "6_place.odb"
        chains = top / "reports/scan_chains_placed.txt"
        spares = top / "6_place.spares"
        inputs = (floorplan, database, top / "6_place.def", chains, spares)
        needed = "make top-check"
    for path in (*inputs, *LEF_FILES):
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

    def expect_failure(name, checks, status, lines, mention=""):
        missing = [check for check in checks if check not in failures(lines)]
        told = [line for line in lines if line.startswith(f"FAIL {checks[0]}:") and mention in line]
        expect(name, status == 1 and not missing and bool(told),
               f"exit {status}, {failures(lines)}" + (f"; {told[0][5:]}" if mention and told else ""))

    chain_text = chains.read_text()
    spare_text = spares.read_text()
    out.mkdir(parents=True, exist_ok=True)

    if args.eco:
        # Read the spare flop and its chain from the patch, and the inverter
        # and flop after it from the chain report
        patch = json.loads((top / "reports/patch.json").read_text())
        flop = patch["flop"]
        chain = patch["chain"]
        used = top / "used_spares.txt"
        lines = chain_text.splitlines()
        position = lines.index(f"  {flop}") if f"  {flop}" in lines else len(lines)
        inverter, after = ([line.strip() for line in lines[position + 1:position + 3]] + ["", ""])[:2]
        if after.replace("\\", "") != patch["follower"]:
            print(f"FAIL setup: {chains} does not put {flop} before {patch['follower']}")
            print("0 passed, 1 failed")
            return 1
        print(f"test: {flop} on chain {chain} before {after}, {inverter} behind it", flush=True)

        print("test: the ECO top", flush=True)
        (out / "eco").mkdir(exist_ok=True)
        (out / "eco" / "11_final.odb").unlink(missing_ok=True)
        (out / "eco" / "11_final.odb").symlink_to(database.resolve())
        status, written, summary, errors = run_trace(out / "eco", used)
        retraced = (out / "eco/reports/scan_chains_final.txt").read_text() if written else ""
        expect("ECO chains trace", status == 0 and retraced == chain_text, f"exit {status}, {summary[:1]}")
        status, lines = run_check(floorplan, top / "11_final.def", chains, spares, used)
        expect("ECO top passes", status == 0 and lines and not failures(lines),
               f"exit {status}, {len(lines)} checks, {failures(lines)}")
        stitched_chains = chains
    else:
        # Take the first spare flop and an inverter of its set, and stitch
        # them in between two flops in the middle of chain 2
        flop = re.search(r"^cell (spare_c\d+_s\d+_SDFHx1_0) ", spare_text, re.M).group(1)
        inverter = f"{SET.match(flop).group(1)}_INVx1_1"
        chain = 2
        lines = chain_text.splitlines()
        header = lines.index(next(line for line in lines if line.startswith(f"chain {chain} ")))
        flops = [line.strip() for line in lines[header + 1:header + 200] if not line.strip().startswith("u_slice_")]
        before, after = flops[100], flops[101]
        used = out / "used_spares.txt"
        used.write_text(f"{flop}\n{inverter}\n")
        print(f"test: {flop} and {inverter} on chain {chain} between {before} and {after}", flush=True)

        print("test: building the copies of the placed top", flush=True)
        if not build_case(database, out, FLOP=flop, INVERTER=inverter, BEFORE=before, AFTER=after,
                          TIE=f"{SET.match(flop).group(1)}_tie"):
            print(f"FAIL setup: the copies could not be built (see {out / 'case.log'})")
            print(f"{passed} passed, {failed + 1} failed")
            return 1
        stitched_chains = out / "stitched_chains.txt"
        stitched_chains.write_text(chain_report(chain_text, chain, before, (flop, inverter)))
        free = out / "stitched.spares"
        free.write_text(re.sub(rf"^(cell (?:{flop}|{inverter}) \S+ \S+) 1$", r"\1 0", spare_text, flags=re.M))

        print("test: the spare flop on its chain, named as used", flush=True)
        status, written, summary, errors = run_trace(out / "stitched", used)
        retraced = (out / "stitched/reports/scan_chains_final.txt").read_text() if written else ""
        expect("stitched chains trace", status == 0 and f"  {flop}\n  {inverter}\n  {after}\n" in retraced,
               f"exit {status}, {summary[:1]}")
        status, lines = run_check(floorplan, out / "stitched/11_final.def", stitched_chains, free, used)
        expect("stitched top passes", status == 0 and lines and not failures(lines),
               f"exit {status}, {len(lines)} checks, {failures(lines)}")

        print("test: the spare flop on its chain, not named as used", flush=True)
        status, written, summary, errors = run_trace(out / "stitched")
        expect("spare left on a chain fails the trace", status != 0 and not written
               and any("1 spare flops left on a chain" in line for line in errors), f"exit {status}, {errors[:1]}")
        status, lines = run_check(floorplan, out / "stitched/11_final.def", stitched_chains, free)
        expect_failure("spare left on a chain fails the check", ("flops on chains", "spare wiring", "spare fixing"),
                       status, lines)

        print("test: a used spare kept dont_touch, and a spare named as used but left tied", flush=True)
        tied = out / "used_tied.txt"
        tied.write_text(f"{flop}\n{inverter}\n{SET.match(flop).group(1)}_NAND2x1_0\n")
        status, lines = run_check(floorplan, out / "stitched/11_final.def", stitched_chains, spares, tied)
        expect_failure("kept and tied used spares fail", ("used spares", "spare fixing"), status, lines)

    # Take the flop off its chain: its SI tied, the next flop's SI back on
    # the chain, as the case's copy has it
    if args.eco:
        print("test: building the copy of the ECO top", flush=True)
        if not build_case(database, out, FLOP=flop, AFTER=after, TIE=f"{SET.match(flop).group(1)}_tie"):
            print(f"FAIL setup: the copy could not be built (see {out / 'case.log'})")
            print(f"{passed} passed, {failed + 1} failed")
            return 1
        short_chains = out / "short_chains.txt"
        short_chains.write_text(chain_report(chain_text, chain, remove=(flop, inverter)))
        listing = spares
    else:
        short_chains = chains
        listing = free

    print("test: the spare flop off its chain", flush=True)
    status, written, summary, errors = run_trace(out / "off_chain", used)
    expect("used flop off its chain fails the trace", status != 0 and not written
           and any("1 flops not on exactly one chain" in line and flop in line for line in errors),
           f"exit {status}, {errors[:1]}")
    status, lines = run_check(floorplan, out / "off_chain/11_final.def", stitched_chains, listing, used)
    expect_failure("used flop off its chain fails the wiring", ("chain wiring",), status, lines,
                   f"scan_in[{chain}] at hop")
    status, lines = run_check(floorplan, out / "off_chain/11_final.def", short_chains, listing, used)
    expect_failure("used flop off the chain report fails", ("flops on chains",), status, lines, flop)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
