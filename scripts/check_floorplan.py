#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import defaultdict

ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
TOP_LAYER = 5
TAP_REACH_UM = 30.0
MAX_SCAN_ENABLE_FANOUT = 64

SETTINGS_DUMP = r"""
package require json::write
source [lindex $argv 0]
set columns {}
dict for {name spec} $macro_columns {
  set macros {}
  foreach entry [dict get $spec macros] {
    lassign $entry master pattern index y
    lappend macros [json::write object master [json::write string $master] \
      pattern [json::write string $pattern] index $index y $y]
  }
  lappend columns [json::write object name [json::write string $name] x [dict get $spec x] \
    orient [json::write string [dict get $spec orient]] macros [json::write array {*}$macros]]
}
set regions {}
foreach {patterns region} $pin_regions {
  lappend regions [json::write object \
    patterns [json::write array {*}[lmap p $patterns {json::write string $p}]] \
    region [json::write string $region]]
}
puts [json::write object \
  die [json::write array $die_width $die_height] \
  core [json::write array {*}$core_box] \
  halo [json::write array {*}$macro_halo] \
  columns [json::write array {*}$columns] \
  pin_regions [json::write array {*}$regions] \
  pin_layers [json::write array [json::write string [dict get $pin_layers horizontal]] \
    [json::write string [dict get $pin_layers vertical]]] \
  routing_layers [json::write string $routing_layers] \
  place_density $place_density \
  corridor_height $corridor_height \
  scan_chains $scan_chains \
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


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units, "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            design["components"][unescape(name)] = {"master": master, "placed": False}
            continue
        design["components"][unescape(name)] = {
            "master": master, "placed": True, "status": place.group(1),
            "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
            "orient": place.group(4)}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "x": None, "y": None}
        if layer and place:
            pin["layer"] = layer.group(1)
            pin["x"] = int(place.group(1)) / units
            pin["y"] = int(place.group(2)) / units
        design["pins"][unescape(match.group(1))] = pin

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["blockages"] = []
    if section:
        for box in re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["blockages"].append([int(value) / units for value in box])

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
        design["nets"][unescape(name)] = connections
    return design


def lef_sizes(platform, masters):
    sizes = {}
    for master in masters:
        text = open(f"{platform}/lef/{master}.lef").read()
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
        sizes[master] = (float(width), float(height))
    return sizes


def cell_sizes(platform):
    sizes = {}
    for flavour in ("R", "L", "SL"):
        text = open(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef").read()
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[master] = (float(width), float(height))
    return sizes


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_matches(name, pattern):
    bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if bits:
        bus, low, high = bits.group(1), int(bits.group(2)), int(bits.group(3))
        found = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        return bool(found) and low <= int(found.group(1)) <= high
    return fnmatch.fnmatchcase(name, pattern)


def parse_region(region):
    edge, span = region.split(":")
    low, high = (float(value) for value in span.split("-"))
    return edge, low, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macro_masters = sorted({macro["master"] for column in settings["columns"] for macro in column["macros"]})
    design = read_def(args.def_file)
    findings = Findings()
    components = design["components"]
    macro_size = lef_sizes(args.platform, macro_masters)
    std_size = cell_sizes(args.platform)

    # OUTLINE
    die_width, die_height = settings["die"]
    findings.check(design["die"] == [0, 0, die_width, die_height],
                   f"die is {design['die'][2]:.3f} x {design['die'][3]:.3f} um, settings {die_width} x {die_height}")

    # MACROS
    macros = {name: comp for name, comp in components.items() if comp["master"] in macro_size}
    placed = {}
    for column in settings["columns"]:
        for entry in column["macros"]:
            matches = sorted((name for name, comp in macros.items()
                              if comp["master"] == entry["master"] and fnmatch.fnmatchcase(name, entry["pattern"])),
                             key=natural_key)
            label = f"{column['name']} {entry['master']} {entry['pattern']} #{entry['index']}"
            if entry["index"] >= len(matches):
                findings.check(False, f"macro {label} is missing")
                continue
            name = matches[entry["index"]]
            comp = macros[name]
            placed[name] = comp
            at_place = abs(comp["x"] - column["x"]) < 1e-3 and abs(comp["y"] - entry["y"]) < 1e-3
            findings.check(at_place and comp["status"] in ("FIXED", "FIRM"),
                           f"macro {name} at ({comp['x']}, {comp['y']}) {comp['status']}, column {column['name']} "
                           f"wants ({column['x']}, {entry['y']})")
            findings.check(ALLOWED_ORIENTATIONS.get(comp["orient"]) == column["orient"],
                           f"macro {name} orientation {comp['orient']}, wants {column['orient']} (R0 or MY only)")
    findings.check(set(placed) == set(macros), f"{len(macros)} macros in the design, {len(placed)} in the floorplan")

    core_x0, core_y0, core_x1, core_y1 = settings["core"]
    boxes = []
    for name, comp in macros.items():
        width, height = macro_size[comp["master"]]
        box = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        inside = box[0] >= core_x0 and box[1] >= core_y0 and box[2] <= core_x1 and box[3] <= core_y1
        findings.check(inside, f"macro {name} inside the partition")
        for other_name, other in boxes:
            overlap = box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
            if overlap:
                findings.check(False, f"macros {name} and {other_name} overlap")
        boxes.append((name, box))

    # KEEP-OUTS
    halo_x, halo_y = settings["halo"]
    intruders = []
    cell_area = 0.0
    unplaced = []
    unknown = []
    for name, comp in components.items():
        if comp["master"] in macro_size:
            continue
        if not comp["placed"]:
            unplaced.append(name)
            continue
        if comp["master"] not in std_size:
            unknown.append(f"{name} ({comp['master']})")
            continue
        width, height = std_size[comp["master"]]
        cell_area += width * height
        for macro_name, box in boxes:
            if (comp["x"] < box[2] + halo_x and box[0] - halo_x < comp["x"] + width and
                    comp["y"] < box[3] + halo_y and box[1] - halo_y < comp["y"] + height):
                intruders.append(f"{name} at {macro_name}")
        if comp["master"].startswith("TAPCELL"):
            continue
        for box in design["blockages"]:
            if comp["x"] < box[2] and box[0] < comp["x"] + width and comp["y"] < box[3] and box[1] < comp["y"] + height:
                intruders.append(f"{name} in blockage {box}")
    findings.check(not unplaced, f"{len(unplaced)} cells unplaced {unplaced[:3]}")
    findings.check(not unknown, f"{len(unknown)} cells of masters missing from the cell LEFs {unknown[:3]}")
    findings.check(not intruders, f"{len(intruders)} cells inside a macro's keep-out or a corridor "
                                  f"({len(design['blockages'])} blockages) {intruders[:3]}")

    # UTILIZATION
    macro_area = sum(macro_size[comp["master"]][0] * macro_size[comp["master"]][1] for comp in macros.values())
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = (cell_area + macro_area) / core_area
    logic_utilization = cell_area / (core_area - macro_area)
    findings.lines.append(f"note utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, "
                          f"macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    findings.check(logic_utilization <= settings["place_density"],
                   f"cells fill {100 * logic_utilization:.1f}% of the core outside the macros, "
                   f"at most the placement density {settings['place_density']}")

    # TAPS
    taps = defaultdict(list)
    for name, comp in components.items():
        if comp["placed"] and comp["master"].startswith("TAPCELL"):
            taps[round(comp["y"], 3)].append(comp["x"])
    far = []
    for name, comp in components.items():
        if not comp["placed"] or comp["master"] in macro_size or comp["master"].startswith("TAPCELL"):
            continue
        row = taps.get(round(comp["y"], 3), [])
        if not row or min(abs(x - comp["x"]) for x in row) > TAP_REACH_UM:
            far.append(name)
    findings.check(not far, f"{len(far)} cells farther than {TAP_REACH_UM} um from a tap in their row {far[:3]}")

    # COLUMN CROSSINGS
    # Horizontal wires pass a column only through its corridors, so the nets
    # with pins on both sides of it are its share of the corridors' tracks.
    for column in settings["columns"]:
        spans = []
        right = column["x"]
        for name, comp in placed.items():
            if abs(comp["x"] - column["x"]) < 1e-3:
                width, height = macro_size[comp["master"]]
                spans.append((comp["y"], comp["y"] + height))
                right = max(right, comp["x"] + width)
        edges = [core_y0] + [y for span in sorted(spans) for y in span] + [core_y1]
        gaps = [high - low for low, high in zip(edges[::2], edges[1::2])]
        corridors = sum(gap for gap in gaps if 0 < gap <= settings["corridor_height"])
        open_height = sum(gap for gap in gaps if gap > settings["corridor_height"])
        crossing = 0
        for net, connections in design["nets"].items():
            xs = []
            for inst, pin in connections:
                if inst == "PIN":
                    x = design["pins"].get(pin, {}).get("x")
                else:
                    comp = components.get(inst, {})
                    if not comp.get("placed"):
                        continue
                    if comp["master"] in macro_size:
                        width = macro_size[comp["master"]][0]
                        x = comp["x"] + (width if comp["orient"] == "FN" else 0)
                    else:
                        x = comp["x"] + std_size.get(comp["master"], (0, 0))[0] / 2
                if x is not None:
                    xs.append(x)
            if xs and min(xs) < column["x"] and max(xs) > right:
                crossing += 1
        findings.lines.append(f"note column {column['name']}: {crossing} nets cross it, "
                              f"through {corridors:.2f} um of corridors and {open_height:.2f} um of open core")

    # PINS
    horizontal_layer, vertical_layer = settings["pin_layers"]
    edge_of_layer = {"left": horizontal_layer, "right": horizontal_layer,
                     "bottom": vertical_layer, "top": vertical_layer}
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for region in settings["pin_regions"]:
        edge, low, high = parse_region(region["region"])
        names = [name for name in signal_pins
                 if any(port_matches(name, pattern) for pattern in region["patterns"])]
        findings.check(bool(names), f"pin region {region['region']} matches ports {region['patterns']}")
        wrong = []
        for name in names:
            pin = signal_pins[name]
            claimed.add(name)
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            along = pin["y"] if edge in ("left", "right") else pin["x"]
            on_edge = {"left": abs(pin["x"]) < 0.5, "right": abs(pin["x"] - die_width) < 0.5,
                       "bottom": abs(pin["y"]) < 0.5, "top": abs(pin["y"] - die_height) < 0.5}[edge]
            if not on_edge or not low - 0.5 <= along <= high + 0.5 or pin["layer"] != edge_of_layer[edge]:
                wrong.append(f"{name} {pin['layer']} ({pin['x']}, {pin['y']})")
        findings.check(not wrong, f"{len(names)} pins on {region['region']} {region['patterns'][0]}..., "
                                  f"{len(wrong)} misplaced {wrong[:3]}")
    stray = sorted(set(signal_pins) - claimed)
    findings.check(not stray, f"every signal port has a pin region {stray[:3]}")

    # LAYERS
    routing_low, routing_high = settings["routing_layers"].split("-")
    findings.check(1 <= (layer_number(routing_low) or 0) <= (layer_number(routing_high) or 0) == TOP_LAYER,
                   f"signal routing {settings['routing_layers']}, partitions route M1-M{TOP_LAYER}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    high_pins = sorted(layer for layer in pin_layers if (layer_number(layer) or 99) > TOP_LAYER)
    findings.check(not high_pins, f"pin layers {sorted(pin_layers)} within M1-M{TOP_LAYER}")
    high_straps = sorted(layer for layer in design["special_layers"]
                         if layer_number(layer) is not None and layer_number(layer) > TOP_LAYER)
    findings.check(not high_straps, f"supply layers {sorted(design['special_layers'])} within M1-M{TOP_LAYER}")
    supply_pins = {name: pin["layer"] for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    findings.check(supply_pins and all(layer == f"M{TOP_LAYER}" for layer in supply_pins.values()),
                   f"supply pins {sorted(set(supply_pins.values()))} on M{TOP_LAYER}")

    # SCAN
    pin_to_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_to_net[(inst, pin)] = net
    scan_flops = {name for name, comp in components.items() if comp["master"].startswith("SDFH")}
    plain_flops = {name for name, comp in components.items()
                   if re.match(r"DFF|SDF[^H]", comp["master"])}
    unexcluded = sorted(name for name in plain_flops
                        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["scan_exclude"]))
    findings.check(not unexcluded, f"{len(plain_flops)} plain flops, all synchronizer stages {unexcluded[:3]}")
    si_on_net = defaultdict(list)
    for inst in scan_flops:
        net = pin_to_net.get((inst, "SI"))
        if net:
            si_on_net[net].append(inst)
    repeaters = {name for name, comp in components.items() if re.match(r"(BUF|INV|HB|CKINV)", comp["master"])}

    def next_stop(net, end_net):
        # Repair may put buffers or inverters between a flop and the next
        # one in the chain, so the search runs through those.
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop(0)
            if current in visited:
                continue
            visited.add(current)
            if current == end_net:
                return "end", None
            if si_on_net.get(current):
                return "flop", si_on_net[current]
            for inst, pin in design["nets"].get(current, []):
                if inst in repeaters and pin == "A":
                    output = pin_to_net.get((inst, "Y"))
                    if output:
                        frontier.append(output)
        return "lost", None

    chained = []
    for chain in range(settings["scan_chains"]):
        net = pin_to_net.get(("PIN", f"scan_in[{chain}]"))
        end_net = pin_to_net.get(("PIN", f"scan_out[{chain}]"))
        members = []
        seen = set()
        complete = False
        while net is not None:
            kind, found = next_stop(net, end_net)
            if kind == "end":
                complete = bool(members)
                break
            if kind == "lost" or len(found) != 1 or found[0] in seen:
                break
            seen.add(found[0])
            members.append(found[0])
            net = pin_to_net.get((found[0], "QN"))
        findings.check(complete, f"chain {chain} runs from scan_in[{chain}] through {len(members)} flops "
                                 f"to scan_out[{chain}]")
        chained.extend(members)
    findings.check(len(chained) == len(set(chained)) == len(scan_flops),
                   f"{len(scan_flops)} scan flops, {len(set(chained))} on the {settings['scan_chains']} chains")
    lengths_text = open(args.chains).read()
    reported = [int(value) for value in re.findall(r"^chain \d+ length (\d+)", lengths_text, re.M)]
    findings.check(len(reported) == settings["scan_chains"],
                   f"chain report lists {len(reported)} chains")

    enable_net = pin_to_net.get(("PIN", "scan_en"))
    tree_nets = [enable_net] if enable_net else []
    reached = set()
    widest = 0
    for net in tree_nets:
        loads = [c for c in design["nets"].get(net, []) if c[0] != "PIN"]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if inst in repeaters and pin == "A" and pin_to_net.get((inst, "Y")):
                tree_nets.append(pin_to_net[(inst, "Y")])
            elif pin == "SE":
                reached.add(inst)
    # the clock gates take scan_en on their test enable too
    gates = {name for name in reached if components.get(name, {}).get("master", "").startswith("ICG")}
    reached_flops = reached - gates
    findings.check(reached_flops == scan_flops and widest <= MAX_SCAN_ENABLE_FANOUT,
                   f"scan_en reaches {len(reached_flops)} of {len(scan_flops)} scan flops and {len(gates)} clock "
                   f"gates through {len(tree_nets)} nets, widest fanout {widest}, at most {MAX_SCAN_ENABLE_FANOUT}")

    print(f"{args.level}: floorplan and scan check")
    for line in findings.lines:
        print("  " + line)
    if findings.failures:
        print(f"{args.level}: {len(findings.failures)} failed")
        return 1
    print(f"{args.level}: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
