#!/usr/bin/env python3
"""Hold the placed top and its flow settings to the floorplan, pin, bus and scan targets."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FN": "MY"}
ASPECT_RATIO = 1.25
ASPECT_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = 7
PARTITION_MASTERS = {"rrp_lane", "rrp_learner"}

SETTINGS_DUMP = r"""
package require json::write
source [lindex $argv 0]
set column_list {}
foreach column $columns {
  lappend column_list [json::write array {*}[lmap word $column {json::write string $word}]]
}
set regions {}
foreach {patterns region} $pin_regions {
  lappend regions [json::write object \
    patterns [json::write array {*}[lmap p $patterns {json::write string $p}]] \
    region [json::write string $region]]
}
set stages {}
foreach {unit spec} $bus_stages {
  lappend stages [json::write array [json::write string $unit] {*}[lmap word $spec {json::write string $word}]]
}
set chains {}
foreach {number clock} $scan_chain_clocks {
  lappend chains [json::write array $number [json::write string $clock]]
}
puts [json::write object \
  die_width $die_width \
  south_strip_height $south_strip_height \
  columns [json::write array {*}$column_list] \
  max_channel_width $max_channel_width \
  min_east_width $min_east_width \
  pin_regions [json::write array {*}$regions] \
  pin_layers [json::write array [json::write string [dict get $pin_layers horizontal]] \
    [json::write string [dict get $pin_layers vertical]]] \
  bus_pin_layer [json::write string $bus_pin_layer] \
  bus_in_port [json::write string $bus_in_port] \
  bus_out_port [json::write string $bus_out_port] \
  bus_stages [json::write array {*}$stages] \
  bus_pin_reach $bus_pin_reach \
  routing_layers [json::write string $routing_layers] \
  scan_chains [json::write array {*}$chains] \
  scan_exclude [json::write array {*}[lmap p $scan_exclude {json::write string $p}]]]
"""


class Findings:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, ok, text):
        self.lines.append(("pass " if ok else "FAIL ") + text)
        if not ok:
            self.failures.append(text)


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"cannot read {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path, encoding="utf-8").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no PINS section")
    for match in re.finditer(r"^\s*- (\S+) \+ NET(.*?);\s*$", section.group(1), re.S | re.M):
        name, body = match.groups()
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        px, py = (int(v) for v in place.groups())
        pins[name] = {"layer": layer.group(1), "x": px + (x0 + x1) / 2, "y": py + (y0 + y1) / 2}
    return units, die, components, pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path, encoding="utf-8").read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_chains(path):
    chains = {}
    current = None
    for line in open(path, encoding="utf-8"):
        header = re.match(r"chain (\d+) on (\S+) length (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "members": []}
        elif line.strip():
            if current is None:
                sys.exit(f"{path}: flop listed before any chain: {line.strip()}")
            chains[current]["members"].append(unescape(line.strip()))
    return chains


def edge_of(name, side, partitions, core_edges):
    if name == "core":
        return core_edges[side]
    box = partitions[name]
    return box["x1"] if side == "left" else box["x0"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a partition's abstract LEF")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    units, die, components, pins = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    chains = read_chains(args.chains)
    findings = Findings()
    um = lambda value: value / units

    # OUTLINE
    die_width = um(die[2] - die[0])
    die_height = um(die[3] - die[1])
    findings.check(abs(die_width - settings["die_width"]) < 1e-6, f"die width {die_width:.3f} um")
    ratio = die_width / die_height
    findings.check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                   f"outline {die_width:.3f} x {die_height:.3f} um, {ratio:.4f}:1")

    # PARTITIONS
    partitions = {}
    for name, component in components.items():
        if component["master"] not in PARTITION_MASTERS:
            continue
        if component["master"] not in sizes:
            sys.exit(f"no LEF given for {component['master']}")
        width, height = sizes[component["master"]]
        x0 = um(component["x"]) if component["x"] is not None else None
        y0 = um(component["y"]) if component["y"] is not None else None
        partitions[name] = {"x0": x0, "x1": None if x0 is None else x0 + width, "y0": y0,
                            "y1": None if y0 is None else y0 + height, **component}
    planned = [column for column in settings["columns"] if len(column) == 2 and column[1] in ("R0", "MY")]
    findings.check(sorted(partitions) == sorted(name for name, _ in planned),
                   f"partitions placed: {', '.join(sorted(partitions))}")
    for name, orient in planned:
        box = partitions.get(name)
        if box is None:
            continue
        findings.check(box["status"] == "FIXED", f"{name} is fixed")
        findings.check(ORIENTATIONS.get(box["orient"]) == orient, f"{name} in {orient} (DEF {box['orient']})")
        findings.check(box["y0"] is not None and box["y0"] >= settings["south_strip_height"] - 1e-6
                       and box["y1"] <= die_height + 1e-6,
                       f"{name} from y {box['y0']:.3f} to {box['y1']:.3f}, above the south strip")
    placed = [partitions[name] for name, _ in planned if name in partitions and partitions[name]["x0"] is not None]
    order = [box for box in sorted(placed, key=lambda box: box["x0"])]
    findings.check([box["x0"] for box in order] == [box["x0"] for box in placed],
                   "partitions stand in the planned west-to-east order")
    for west, east in zip(order, order[1:]):
        gap = east["x0"] - west["x1"]
        findings.check(0 <= gap <= settings["max_channel_width"] + 0.05,
                       f"channel of {gap:.3f} um between x {west['x1']:.3f} and {east['x0']:.3f}")
    if order:
        east_width = die_width - order[-1]["x1"]
        findings.check(east_width >= settings["min_east_width"], f"east column {east_width:.3f} um wide")
        findings.check(len({box["y0"] for box in order}) == 1, "partitions share one row")

    # PINS
    for name, pin in pins.items():
        if pin is None:
            findings.check(False, f"port {name} has a pin")
    placed_pins = {name: pin for name, pin in pins.items() if pin is not None}
    edge_layers = {"left": settings["pin_layers"][0], "right": settings["pin_layers"][0],
                   "bottom": settings["pin_layers"][1], "top": settings["pin_layers"][1]}
    for region in settings["pin_regions"]:
        match = re.fullmatch(r"(left|right|bottom|top):([\d.]+)-([\d.]+)", region["region"])
        if not match:
            findings.check(False, f"pin region {region['region']} can be read")
            continue
        edge, low, high = match.group(1), float(match.group(2)), float(match.group(3))
        names = [name for name in placed_pins
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in region["patterns"])]
        wrong = []
        for name in names:
            pin = placed_pins[name]
            x, y = um(pin["x"]), um(pin["y"])
            on_edge = {"left": x <= 0.5, "right": x >= die_width - 0.5,
                       "bottom": y <= 0.5, "top": y >= die_height - 0.5}[edge]
            along = y if edge in ("left", "right") else x
            if not on_edge or not low - 0.1 <= along <= high + 0.1 or pin["layer"] != edge_layers[edge]:
                wrong.append(name)
        findings.check(names and not wrong,
                       f"{len(names)} pins of {' '.join(region['patterns'])} on the {edge} edge at {low:g}-{high:g} um"
                       + (f" ({len(wrong)} not, first {wrong[0]})" if wrong else ""))

    planned_pins = [pattern for region in settings["pin_regions"] for pattern in region["patterns"]]
    planned_pins += [settings["bus_in_port"] + "[*", settings["bus_out_port"] + "[*"]
    loose = [name for name in pins if not any(fnmatch.fnmatchcase(name, pattern) for pattern in planned_pins)]
    findings.check(not loose, "every port has a planned side" + (f" ({loose[0]} has none)" if loose else ""))

    bus_in = settings["bus_in_port"]
    bus_out = settings["bus_out_port"]
    bits = sorted(int(m.group(1)) for name in placed_pins
                  for m in [re.fullmatch(re.escape(bus_in) + r"\[(\d+)\]", name)] if m)
    mismatched = []
    for bit in bits:
        pin_in = placed_pins.get(f"{bus_in}[{bit}]")
        pin_out = placed_pins.get(f"{bus_out}[{bit}]")
        if (pin_out is None or pin_in["y"] != pin_out["y"] or pin_in["layer"] != settings["bus_pin_layer"]
                or pin_out["layer"] != settings["bus_pin_layer"]
                or um(pin_in["x"]) > 0.5 or um(pin_out["x"]) < die_width - 0.5):
            mismatched.append(bit)
    findings.check(bits and not mismatched,
                   f"{len(bits)} bus bits enter and leave on {settings['bus_pin_layer']} at one height"
                   + (f" (bit {mismatched[0]} does not)" if mismatched else ""))

    # BUS STAGES
    core_edges = {"left": 0.0, "right": die_width}
    for unit, west_edge, east_edge, align in settings["bus_stages"]:
        if (west_edge != "core" and west_edge not in partitions) or (east_edge != "core" and east_edge not in partitions):
            findings.check(False, f"{unit} has its edges {west_edge} and {east_edge}")
            continue
        left = edge_of(west_edge, "left", partitions, core_edges)
        right = edge_of(east_edge, "right", partitions, core_edges)
        flops = {}
        for name, component in components.items():
            match = re.match(re.escape(unit) + r"\.[^\[]*\[(\d+)\]", name)
            if match:
                flops[int(match.group(1))] = component
        findings.check(sorted(flops) == bits, f"{unit} has one flop for each of {len(bits)} bits")
        outside = [bit for bit, flop in flops.items()
                   if flop["x"] is None or not left - 1e-6 <= um(flop["x"]) <= right + 1e-6]
        findings.check(not outside, f"{unit} stands between x {left:.3f} and {right:.3f}"
                       + (f" (bit {outside[0]} does not)" if outside else ""))
        if align in ("west", "east"):
            port = bus_in if align == "west" else bus_out
            worst = 0.0
            for bit, flop in flops.items():
                pin = placed_pins.get(f"{port}[{bit}]")
                if pin is None or flop["x"] is None:
                    continue
                worst = max(worst, um(abs(pin["x"] - flop["x"]) + abs(pin["y"] - flop["y"])))
            findings.check(worst <= settings["bus_pin_reach"],
                           f"{unit} flops at most {worst:.2f} um from their {port} pins")

    # SCAN
    planned_chains = {int(number): clock for number, clock in settings["scan_chains"]}
    findings.check(sorted(chains) == sorted(planned_chains), f"chains {sorted(chains)}")
    for number, chain in sorted(chains.items()):
        findings.check(chain["length"] == len(chain["members"]) > 0,
                       f"chain {number} lists its {chain['length']} flops")
        findings.check(planned_chains.get(number) == chain["clock"], f"chain {number} on {chain['clock']}")
    members = [name for chain in chains.values() for name in chain["members"]]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    findings.check(len(members) == len(set(members)), "no flop is on two chains")
    findings.check(set(members) == scan_flops,
                   f"{len(scan_flops)} scan flops, every one on a chain ({len(set(members) ^ scan_flops)} differ)")
    excluded = [name for name in members
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["scan_exclude"])]
    findings.check(not excluded, "no synchronizer stage on a chain")
    by_clock = defaultdict(list)
    for chain in chains.values():
        by_clock[chain["clock"]].append(chain["length"])
    for clock, lengths in sorted(by_clock.items()):
        findings.check(max(lengths) - min(lengths) <= 1, f"chains on {clock} balanced at {min(lengths)}-{max(lengths)}")

    # ROUTING LAYERS
    match = re.fullmatch(r"M(\d+)-M(\d+)", settings["routing_layers"])
    findings.check(bool(match) and int(match.group(2)) <= TOP_SIGNAL_LAYER,
                   f"signal routing on {settings['routing_layers']}, M8 and M9 left to the grid")

    # PLACEMENT
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    findings.check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    print("\n".join(findings.lines))
    if findings.failures:
        print(f"{len(findings.lines) - len(findings.failures)} passed, {len(findings.failures)} failed")
        return 1
    print(f"{len(findings.lines)} passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
