#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "top_ir.py")

# Known answer of grid.def, in mV, from the network by hand. The source box is the M9 strap's
# width (2 um), so 49 um of M9 (9.8 ohm) carries all 0.35 mA: 3.43 mV. The block side then adds
# 2.5 ohm of V8 at 0.25 mA, 5 um of M8 (2 ohm) and a 15 ohm stack at 0.125 mA each: 6.180 mV at
# the landings. A 10 um strap end (50 ohm) with 0.0625 mA spread along it adds R*I/2 at its tip
# and R*I/3 on average. The rail side adds 30 um of M9 and a V8 via at 0.1 mA, 20 um of M8 and a
# 30 ohm stack at 0.05 mA, to 6.180 mV at both rail ends. The rail is M1 (10 ohm/um) and M2
# (5 ohm/um) in parallel over 40 um (133.33 ohm), with 0.05 mA at a quarter from each end, which
# adds R*I*(3/16 + 1/16) at each cell.
EXPECTED = {
    "worst_mv": 6.180 + 133.3333 * 0.05 * 0.25,
    "partitions_mv": {"u_block": 6.180 + 50 * 0.0625 / 2},
    "partitions_mean_mv": {"u_block": 6.180 + 50 * 0.0625 / 3},
    "partitions_landing_mv": {"u_block": 6.180},
    "current_ma": 0.35,
}
TOLERANCE_MV = 1e-3


def case_arguments(cases, **changes):
    files = {
        "def": "grid.def",
        "sources": "sources.toml",
        "report": "blk_report.json",
    }
    files.update({key: value for key, value in changes.items() if key in files})
    arguments = ["--def", os.path.join(cases, files["def"]),
                 "--lef", os.path.join(cases, "tech.lef"), "--lef", os.path.join(cases, "cells.lef"),
                 "--rc", os.path.join(cases, "rc.tcl"), "--sheet", "M8=0.4", "--sheet", "M9=0.4",
                 "--sources", os.path.join(cases, files["sources"]),
                 "--instance-power", os.path.join(cases, "instances.tsv"),
                 "--block", "blk=" + os.path.join(cases, files["report"]), "--nets", "VDD"]
    return arguments + changes.get("extra", [])


def run(arguments):
    result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def check_known_answer(cases, work):
    summary = os.path.join(work, "grid.json")
    status, output = run(case_arguments(cases, extra=["--json", summary]))
    if status != 0 or "TOP IR PASS" not in output:
        return f"exit {status}, expected 0 and TOP IR PASS\n{output}"
    figures = json.load(open(summary))["nets"]["VDD"]
    errors = []
    for key, expected in EXPECTED.items():
        if isinstance(expected, dict):
            for name, value in expected.items():
                got = figures[key].get(name)
                if got is None or abs(got - value) > TOLERANCE_MV:
                    errors.append(f"{key} {name}: {got} against {value:.4f}")
        elif abs(figures[key] - expected) > TOLERANCE_MV:
            errors.append(f"{key}: {figures[key]} against {expected:.4f}")
    return "; ".join(errors)


def expect_failure(arguments, status_wanted, message):
    status, output = run(arguments)
    if status != status_wanted:
        return f"exit {status}, expected {status_wanted}\n{output}"
    if message not in output:
        return f"no '{message}' in the output\n{output}"
    if "TOP IR FAIL" not in output:
        return f"no TOP IR FAIL line\n{output}"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Known-answer and bad-input cases of the top IR drop check.")
    parser.add_argument("--cases", required=True, help="folder of the cases")
    args = parser.parse_args()
    cases = args.cases
    with tempfile.TemporaryDirectory() as work:
        checks = [
            ("known answer", lambda: check_known_answer(cases, work)),
            ("over the limit", lambda: expect_failure(
                case_arguments(cases, extra=["--limit-pct", "1.0"]), 1, "FAIL")),
            ("power given for a report without one", lambda: check_given_power(cases)),
            ("report without power", lambda: expect_failure(
                case_arguments(cases, report="blk_report_no_power.json"), 2, "has no power_mw figure")),
            ("M8-M9 via removed over the block", lambda: expect_failure(
                case_arguments(cases, **{"def": "grid_no_m8_m9_via.def"}), 2, "not connected to a source")),
            ("no source for the net", lambda: expect_failure(
                case_arguments(cases, sources="sources_vss_only.toml"), 2, "no sources for net VDD")),
            ("source off the grid", lambda: expect_failure(
                case_arguments(cases, sources="sources_off_grid.toml"), 2, "is on no wire of the net")),
            ("unknown via", lambda: expect_failure(
                case_arguments(cases, **{"def": "grid_unknown_via.def"}), 2, "neither a via nor a keyword")),
            ("cell off its rail", lambda: expect_failure(
                case_arguments(cases, **{"def": "grid_cell_off_rail.def"}), 2, "have no M1 rail of VDD")),
            ("net without wires", lambda: expect_failure(
                case_arguments(cases, extra=["--nets", "VDD", "VSS"]), 2, "net VSS has no special wiring")),
            ("solver stopped early", lambda: expect_failure(
                case_arguments(cases, extra=["--max-iterations", "3"]), 2, "did not converge")),
            ("missing file", lambda: expect_failure(
                case_arguments(cases, extra=["--rc", os.path.join(cases, "absent.tcl")]), 2, "cannot read the RC file")),
        ]
        passed = failed = 0
        for name, check in checks:
            problem = check()
            if problem:
                failed += 1
                print(f"FAIL {name}: {problem}")
            else:
                passed += 1
                print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def check_given_power(cases):
    status, output = run(case_arguments(cases, report="blk_report_no_power.json", extra=["--block-mw", "blk=0.175"]))
    if status != 0:
        return f"exit {status}, expected 0\n{output}"
    if "0.175 mW  given on the command line" not in output or "7.847 mV" not in output:
        return f"the given power is not printed or not used\n{output}"
    return ""


if __name__ == "__main__":
    sys.exit(main())
