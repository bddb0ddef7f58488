#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

# Findings of the reference under which an x of the RTL must be taken as any value.
X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def strip_outputs(text, ports):
    # Turn the named outputs into plain wires, so the copy has no such port.
    for port in ports:
        text, count = re.subn(r"\boutput\b(\s*(\[[^\]]*\])?\s*)\b%s\b" % re.escape(port),
                              r"wire\1%s" % port, text)
        if count == 0:
            sys.exit(f"job.py: no output {port} in the netlist")
        text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\)\s*;",
                      lambda match: match.group(1) + drop_name(match.group(2), port) + ");",
                      text, count=1, flags=re.S)
    return text


def drop_name(port_list, port):
    names = [name.strip() for name in port_list.split(",")]
    return ", ".join(name for name in names if name != port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", type=Path)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan", choices=["yes", "no"], default="no")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-output", default="scan_out")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    inputs = args.work / "in"
    netlist = args.netlist.read_text()

    # a layout netlist with stitched chains
    scan = args.scan == "yes"
    if scan:
        netlist = strip_outputs(netlist, [args.scan_output])
    (inputs / "netlist.v").write_text(netlist)

    hints = []
    if args.stages and args.stages.is_dir():
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["in/stages"]

    findings = inputs / "findings.txt"
    kinds = set()
    if findings.exists():
        for line in findings.read_text().splitlines():
            words = line.split()
            if words and words[0] in X_KINDS:
                kinds.add(words[0])
    golden_x = "dont_care" if kinds else "free"
    if kinds:
        print(f"job.py: the reference holds {', '.join(sorted(kinds))}, so its x is taken as any value")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
    ]
    if hints:
        lines.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    # Several clocks: glitches and crossings are left to sign-off's crossing check.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if scan:
        lines.append(f"constants: {{{args.scan_enable}: 0}}")
    (args.work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"job.py: {args.top} against {args.netlist}{' with scan held off' if scan else ''}")


if __name__ == "__main__":
    main()
