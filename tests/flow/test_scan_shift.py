#!/usr/bin/env python3
"""The scan shift simulation passes on the final netlists and fails on broken
copies of them.

Run from the repository's root after the slice and the top have reached their
final netlists. The broken copies are written to the output folder.
"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUNNER = ROOT / "tools" / "run_scan_shift.sh"


def run_shift(level, out, netlist, chains, slice_netlist=None, slice_chains=None):
    command = [str(RUNNER), level, "--netlist", str(netlist), "--chains", str(chains), "--out", str(out)]
    if slice_netlist:
        command += ["--slice-netlist", str(slice_netlist), "--slice-chains", str(slice_chains)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    lines = result.stdout.splitlines()
    (out / "runner.log").write_text(result.stdout + result.stderr)
    return result.returncode, lines


def chain_verdicts(lines):
    verdicts = {}
    for line in lines:
        match = re.match(r"^(PASS|FAIL) chain (\d+)", line)
        if match:
            verdicts[int(match.group(2))] = match.group(1)
    return verdicts


def chain_elements(chains_path):
    chains = []
    for line in pathlib.Path(chains_path).read_text().splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  ") and chains:
            chains[-1].append(line.strip().replace("\\", ""))
    return chains


# Swap an element of a chain report with the one after it
def swap_elements(report, chain, name):
    lines = report.splitlines()
    header = next(index for index, line in enumerate(lines) if line.startswith(f"chain {chain} "))
    index = header + 1
    while index < len(lines) and lines[index].startswith("  "):
        if lines[index].strip().replace("\\", "") == name:
            break
        index += 1
    else:
        raise LookupError(f"no {name} in chain {chain}")
    if index + 1 == len(lines) or not lines[index + 1].startswith("  "):
        raise LookupError(f"{name} ends chain {chain}")
    lines[index], lines[index + 1] = lines[index + 1], lines[index]
    return "\n".join(lines) + "\n"


def instance_pattern(name):
    escaped = "\\\\" + re.escape(name) + r"\s" if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    return re.compile(r"(\n\s*SDFH\w+\s+" + escaped + r"[^;]*?\.SI\()([^)]*)(\))")


def scan_input(text, name):
    match = instance_pattern(name).search(text)
    if not match:
        raise LookupError(f"no scan flop {name} in the netlist")
    return match.group(2)


def connect_scan_input(text, name, net):
    text, count = instance_pattern(name).subn(lambda match: match.group(1) + net + match.group(3), text)
    if count != 1:
        raise LookupError(f"{count} scan flops named {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-netlist", default=ROOT / "build/eot_slice/11_final.v")
    parser.add_argument("--slice-chains", default=ROOT / "build/eot_slice/reports/scan_chains.txt")
    parser.add_argument("--top-netlist", default=ROOT / "build/eot_top/11_final.v")
    parser.add_argument("--top-chains", default=ROOT / "build/eot_top/reports/scan_chains.txt")
    parser.add_argument("--out", default=ROOT / "build/scan/faults")
    args = parser.parse_args()

    inputs = [args.slice_netlist, args.slice_chains, args.top_netlist, args.top_chains]
    for path in map(pathlib.Path, inputs):
        if not path.is_file():
            print(f"FAIL setup: {path} is missing; build the final netlists first")
            print("0 passed, 1 failed")
            return 1
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0

    def expect(name, condition, detail):
        nonlocal passed, failed
        print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}", flush=True)
        if condition:
            passed += 1
        else:
            failed += 1

    def case_folder(name):
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        return folder

    def write(folder, name, text):
        path = folder / name
        path.write_text(text)
        return path

    def expect_chain_failure(name, status, lines, broken, words):
        verdicts = chain_verdicts(lines)
        failures = [line for line in lines if line.startswith(f"FAIL chain {broken}:")]
        others = all(verdicts.get(chain) == "PASS" for chain in range(4) if chain != broken)
        shown = all(word in failures[0] for word in words) if failures else False
        expect(name, status == 1 and verdicts.get(broken) == "FAIL" and others and shown,
               f"exit {status}, {failures[0] if failures else 'no FAIL line for chain ' + str(broken)}")

    def expect_setup_failure(name, status, lines, words):
        failures = [line for line in lines if line.startswith("FAIL")]
        shown = any(all(word in line for word in words) for line in failures)
        expect(name, status == 1 and shown and not chain_verdicts(lines),
               f"exit {status}, {failures[0] if failures else 'no FAIL line'}")

    slice_text = pathlib.Path(args.slice_netlist).read_text()
    slice_chains = chain_elements(args.slice_chains)
    slice_report = pathlib.Path(args.slice_chains).read_text()

    # Pass on the clean slice
    print("test: the clean slice", flush=True)
    status, lines = run_shift("slice", case_folder("slice_clean"), args.slice_netlist, args.slice_chains)
    expect("clean slice passes", status == 0 and "scan shift: eot_slice 4 of 4 chains pass" in lines,
           f"exit {status}, {lines[-1] if lines else 'no output'}")

    # Fail when a flop of chain 1 takes its scan input from chain 2's net
    print("test: a scan input of chain 1 joined to chain 2", flush=True)
    victim = slice_chains[1][100]
    donor = slice_chains[2][200]
    folder = case_folder("slice_crossed")
    text = connect_scan_input(slice_text, victim, scan_input(slice_text, donor))
    status, lines = run_shift("slice", folder, write(folder, "11_final.v", text), args.slice_chains)
    expect_chain_failure("crossed chains fail", status, lines, 1, ["no delay that matches"])

    # Fail when a flop of chain 0 is bypassed, so that the chain is one short
    # and, as every flop inverts, inverted
    print("test: a flop of chain 0 bypassed", flush=True)
    bypassed = slice_chains[0][300]
    following = slice_chains[0][301]
    folder = case_folder("slice_bypassed")
    text = connect_scan_input(slice_text, following, scan_input(slice_text, bypassed))
    status, lines = run_shift("slice", folder, write(folder, "11_final.v", text), args.slice_chains)
    length = len(slice_chains[0])
    expect_chain_failure("bypassed flop fails", status, lines, 0,
                         [f"expected {length} flops", f"observed {length - 1} flops, inverted"])

    # Fail on unknown values when a scan input of chain 3 is left open
    print("test: a scan input of chain 3 left open", flush=True)
    folder = case_folder("slice_open")
    text = connect_scan_input(slice_text, slice_chains[3][400], "")
    status, lines = run_shift("slice", folder, write(folder, "11_final.v", text), args.slice_chains)
    expect_chain_failure("open scan input fails", status, lines, 3, ["saw x", "unknown after the fill"])

    # Fail when the report lists chain 2 one flop short of the netlist
    print("test: a report one flop short on chain 2", flush=True)
    folder = case_folder("slice_short_report")
    lines_in = slice_report.splitlines()
    header = next(index for index, line in enumerate(lines_in) if line.startswith("chain 2 "))
    fields = lines_in[header].split()
    fields[4] = str(int(fields[4]) - 1)
    fields[5] = str(1 - int(fields[5]))
    lines_in[header] = " ".join(fields)
    del lines_in[header + 1]
    report = write(folder, "scan_chains.txt", "\n".join(lines_in) + "\n")
    status, lines = run_shift("slice", folder, args.slice_netlist, report)
    expect_chain_failure("short report fails", status, lines, 2,
                         [f"expected {length - 1} flops", f"observed {length} flops, not inverted"])

    # Fail when the report swaps two neighbouring flops of chain 1, which keeps
    # its length and polarity, so that only the flops' own state shows it
    print("test: a report with two flops of chain 1 swapped", flush=True)
    folder = case_folder("slice_swapped_report")
    first = slice_chains[1][500]
    second = slice_chains[1][501]
    chain_length = len(slice_chains[1])
    report = write(folder, "scan_chains.txt", swap_elements(slice_report, 1, first))
    status, lines = run_shift("slice", folder, args.slice_netlist, report)
    expect_chain_failure("swapped flops in the report fail", status, lines, 1,
                         [f"the stream matches {chain_length} flops",
                          f"2 of {chain_length} flops differ from the report order",
                          f"first {second} (stage 500)", f"{first} (stage 501)"])

    # Fail at setup on an unparsable report and on a missing netlist
    print("test: an unparsable report", flush=True)
    folder = case_folder("slice_bad_report")
    report = write(folder, "scan_chains.txt", slice_report.replace("chain 1 scan_in[1] scan_out[1] ",
                                                                   "chain 1 scan_in[1] scan_out[1] about ", 1))
    status, lines = run_shift("slice", folder, args.slice_netlist, report)
    expect_setup_failure("unparsable report fails", status, lines, ["unparsable line", "chain 1"])

    print("test: a missing netlist", flush=True)
    folder = case_folder("slice_missing")
    status, lines = run_shift("slice", folder, folder / "absent.v", args.slice_chains)
    expect_setup_failure("missing netlist fails", status, lines, ["absent.v is missing"])

    print("test: a netlist that does not compile", flush=True)
    folder = case_folder("slice_syntax")
    text = slice_text.replace("\nendmodule", "\n assign = ;\nendmodule", 1)
    status, lines = run_shift("slice", folder, write(folder, "11_final.v", text), args.slice_chains)
    failures = [line for line in lines if line.startswith("FAIL eot_slice")]
    expect("simulator error fails", status == 1 and failures and not chain_verdicts(lines),
           f"exit {status}, {failures[0] if failures else 'no FAIL line'}")

    # Pass on the clean top, with the slice's netlist in every instance
    print("test: the clean top", flush=True)
    status, lines = run_shift("top", case_folder("top_clean"), args.top_netlist, args.top_chains,
                              args.slice_netlist, args.slice_chains)
    expect("clean top passes", status == 0 and "scan shift: eot_top 4 of 4 chains pass" in lines,
           f"exit {status}, {lines[-1] if lines else 'no output'}")

    # Fail when a spine flop of top chain 2 is bypassed
    print("test: a spine flop of top chain 2 bypassed", flush=True)
    top_text = pathlib.Path(args.top_netlist).read_text()
    top_chains = chain_elements(args.top_chains)
    inverters = {name.lstrip("\\") for name in re.findall(r"^\s*INV\w*\s+(\S+)\s*\(", top_text, re.M)}
    spine = [name for name in top_chains[2] if not name.startswith("u_slice_") and name not in inverters]
    folder = case_folder("top_bypassed")
    text = connect_scan_input(top_text, spine[1001], scan_input(top_text, spine[1000]))
    status, lines = run_shift("top", folder, write(folder, "11_final.v", text), args.top_chains,
                              args.slice_netlist, args.slice_chains)
    top_length = len(spine) + 4 * len(slice_chains[2])
    expect_chain_failure("bypassed spine flop fails", status, lines, 2,
                         [f"expected {top_length} flops", f"observed {top_length - 1} flops, inverted"])

    # Fail when the top report swaps two neighbouring spine flops of chain 3
    print("test: a top report with two spine flops of chain 3 swapped", flush=True)
    spine = [name for name in top_chains[3] if not name.startswith("u_slice_") and name not in inverters]
    chain_length = len(spine) + 4 * len(slice_chains[3])
    first = spine[700]
    second = spine[701]
    stage = 0
    for name in top_chains[3][:top_chains[3].index(first)]:
        if name.startswith("u_slice_"):
            stage += len(slice_chains[3])
        elif name not in inverters:
            stage += 1
    folder = case_folder("top_swapped_report")
    top_report = pathlib.Path(args.top_chains).read_text()
    report = write(folder, "scan_chains.txt", swap_elements(top_report, 3, first))
    status, lines = run_shift("top", folder, args.top_netlist, report, args.slice_netlist, args.slice_chains)
    expect_chain_failure("swapped spine flops in the report fail", status, lines, 3,
                         [f"the stream matches {chain_length} flops",
                          f"2 of {chain_length} flops differ from the report order",
                          f"first {second} (stage {stage})", f"{first} (stage {stage + 1})"])

    # Fail at setup when the top report's inversion column disagrees with its elements
    print("test: a top report whose chain 1 claims no spine inverter", flush=True)
    folder = case_folder("top_inversion_column")
    report_lines = pathlib.Path(args.top_chains).read_text().splitlines()
    header = next(index for index, line in enumerate(report_lines) if line.startswith("chain 1 "))
    fields = report_lines[header].split()
    fields[5] = str(1 - int(fields[5]))
    report_lines[header] = " ".join(fields)
    report = write(folder, "scan_chains.txt", "\n".join(report_lines) + "\n")
    status, lines = run_shift("top", folder, args.top_netlist, report, args.slice_netlist, args.slice_chains)
    expect_setup_failure("inversion column fails", status, lines, ["chain 1", "inversion column"])

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
