#!/usr/bin/env python3
"""Test of the ECO netlist check"""

import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/eco/patch.py"
CASE = ROOT / "tests/cases"
LIBRARY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY = [LIBRARY / name for name in (
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]
SYNTHESIS = CASE / "eco_check_synthesis.v"
ROUTED = CASE / "eco_check_routed.v"
REGISTERS = CASE / "eco_check_registers.txt"

passed = 0
failed = 0


def run_check(netlist, registers=REGISTERS):
    command = [sys.executable, str(SCRIPT), "--check", str(netlist), "--new", str(SYNTHESIS),
               "--liberty", *map(str, LIBERTY), "--threads", "1"]
    if registers:
        command += ["--register-map", str(registers)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def report(name, good, output):
    global passed, failed
    if good:
        passed += 1
        print(f"PASS {name}")
    else:
        failed += 1
        print(f"FAIL {name}, the check printed:")
        print("\n".join(f"    {line}" for line in output.splitlines()[-12:]))


def expect_failure(name, status, output, line, edited):
    """A faulty netlist must end the check with status 1 and the given FAIL
    line, and the edit that makes it faulty must have taken effect."""
    if not edited:
        report(f"{name} (the edit found nothing to change)", False, "")
        return
    report(name, status == 1 and any(text.startswith(f"FAIL {line}") for text in output.splitlines()), output)


def main():
    missing = [path for path in [SYNTHESIS, ROUTED, REGISTERS, *LIBERTY] if not path.is_file()]
    if missing:
        print(f"FAIL setup: {missing[0]} is missing")
        return 1
    if shutil.which("z3") is None:
        print("FAIL setup: the SAT solver z3 is not installed")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        scratch = pathlib.Path(folder)
        routed = ROUTED.read_text()

        def write(name, text):
            path = scratch / name
            path.write_text(text)
            return path

        # Check the case's ECO netlist as written
        print("test: the ECO netlist of the case", flush=True)
        status, output = run_check(ROUTED)
        report("ECO netlist passes", status == 0 and "\nPASS 5 endpoints" in f"\n{output}", output)

        # Drop one input of the 24-bit match, which random simulation
        # rarely tells apart, so that the solver must find it
        print("test: a match that lost one input", flush=True)
        text = routed.replace(".A(a[22]), .B(a[23])", ".A(a[22]), .B(a[22])")
        status, output = run_check(write("short_match.v", text))
        expect_failure("short match fails", status, output, "u_count_reg$_DFF_P_/D: differs", text != routed)

        # Drive the spare flop's scan enable from a functional input, so that
        # it takes its scan input in function mode
        print("test: a spare flop whose scan enable is a functional input", flush=True)
        text = routed.replace("spare_flop_0 (.CLK(clk), .D(b), .SE(scan_enable)", "spare_flop_0 (.CLK(clk), .D(b), .SE(b)")
        status, output = run_check(write("scan_enabled.v", text))
        expect_failure("spare flop in scan mode fails", status, output, "spare_flop_0/SE: differs", text != routed)

        # Leave out the map that names the spare flop for the new register
        print("test: no map from the new register to its spare flop", flush=True)
        status, output = run_check(ROUTED, registers=None)
        expect_failure("unmapped register fails", status, output,
                       "u_frozen_reg$_DFFE_PP_/D: no such instance in the ECO netlist", True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
