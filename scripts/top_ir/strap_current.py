#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import defaultdict

STRAP_LAYER = "M5"


class InputError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# PARTITION VIEWS

def read_supply_pins(paths, net):
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open_text(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "shapes": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin == net and layer == STRAP_LAYER:
                    master["shapes"].append(tuple(map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return {name: master for name, master in masters.items() if master["shapes"]}


def read_placements(path, masters):
    placements = {}
    units = 1000.0
    with open_text(path) as source:
        section = False
        for line in source:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    placements[name] = (master, float(x) / units, float(y) / units, orient)
    if not placements:
        raise InputError(f"{path} places none of {' '.join(sorted(masters))}")
    return placements


def place_box(box, size, x, y, orient):
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    raise InputError(f"orientation {orient} is not handled")


# SOLVER RESULTS

def read_currents(path):
    edges = defaultdict(list)
    with open_text(path) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if not header or len(header) < 7 or "Current" not in header[6]:
            raise InputError(f"{path} is not a current file of the drop solver")
        for row in rows:
            a = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
            b = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
            current = float(row[6])
            edges[a].append((b, current))
            edges[b].append((a, current))
    return edges


def read_terminals(path, names):
    terminals = {}
    with open_text(path) as source:
        for row in csv.reader(source):
            if row and row[0] in names:
                terminals[row[0]] = (float(row[3]), float(row[4]), float(row[5]))
    return terminals


def read_sheet(path):
    with open_text(path) as source:
        match = re.search(r'set ::so::ohms \[list ([^\]]*)\]', source.read())
    if not match:
        raise InputError(f"{path} sets no layer resistance")
    words = re.findall(r'"([^"]*)"', match.group(1))
    return dict(zip(words[::2], map(float, words[1::2])))


def read_volts(path):
    with open_text(path) as source:
        match = re.search(r'set ::so::volts "([^"]*)"', source.read())
    return float(match.group(1)) if match else None


# STRAPS

def strap_report(strap, edges, sheet):
    x = round((strap["box"][0] + strap["box"][2]) / 2, 4)
    width = strap["box"][2] - strap["box"][0]
    nodes = sorted(node[2] for node in edges if node[0] == STRAP_LAYER and node[1] == x
                   and strap["box"][1] - 0.01 <= node[2] <= strap["box"][3] + 0.01)
    if not nodes:
        return None
    stacked = {node[2] for node in edges if node[0] == STRAP_LAYER and node[1] == x
               and any(other[0] != STRAP_LAYER for other, _ in edges[node])}
    feeds = []
    for label, point in strap["feeds"]:
        y = min(nodes, key=lambda value: abs(value - point))

        # The tied node is the partition's extreme voltage, so every current at it flows one way
        node = (STRAP_LAYER, x, y)
        injected = sum(current for _, current in edges[node])
        runs = []
        for other, current in edges[node]:
            if other[0] != STRAP_LAYER:
                continue
            length = abs(other[2] - y)
            resistance = sheet * length / width
            runs.append({"to": other[2], "stack": other[2] in stacked, "length": length, "current": current,
                         "ohms": resistance, "drop_mv": 1e3 * current * resistance})
        feeds.append({"label": label, "at": point, "node": y, "on_stack": y in stacked, "current": injected,
                      "runs": runs})
    return {"x": x, "width": width, "feeds": feeds, "current": sum(feed["current"] for feed in feeds),
            "worst_run": max((run for feed in feeds for run in feed["runs"]), key=lambda run: run["drop_mv"], default=None)}


def main():
    parser = argparse.ArgumentParser(description="Split each partition's supply current over its strap feeds, from the drop solver's own files.")
    parser.add_argument("--net", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="layout that places the partitions")
    parser.add_argument("--lef", action="append", required=True, help="partition abstract")
    parser.add_argument("--current", required=True, help="NET.current.csv")
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv")
    parser.add_argument("--script", required=True, help="NET.tcl, for the supply and the layer resistances")
    parser.add_argument("--straps", action="store_true", help="list every strap of the worst partition")
    parser.add_argument("--partition", help="list the straps of this partition instead")
    arguments = parser.parse_args()

    try:
        masters = read_supply_pins(arguments.lef, arguments.net)
        if not masters:
            raise InputError(f"no {arguments.net} pin on {STRAP_LAYER} in the given LEF")
        placements = read_placements(arguments.layout, masters)
        sheet = read_sheet(arguments.script)[STRAP_LAYER]
        volts = read_volts(arguments.script)
        terminals = read_terminals(arguments.voltage, set(placements))
        edges = read_currents(arguments.current)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    print(f"net {arguments.net}, {STRAP_LAYER} at {sheet} ohm a square, supply {volts} V")
    results = {}
    for name, (master, x, y, orient) in sorted(placements.items()):
        size = masters[master]["size"]
        boxes = [place_box(box, size, x, y, orient) for box in masters[master]["shapes"]]

        # Each pin shape has a feed at its centre: a strap's full-height shape and its end stubs
        straps = {}
        for box in boxes:
            key = round((box[0] + box[2]) / 2, 3)
            straps.setdefault(key, []).append(box)
        reports = []
        for key, shapes in sorted(straps.items()):
            full = max(shapes, key=lambda box: box[3] - box[1])
            feeds = []
            for box in sorted(shapes, key=lambda box: (box[1] + box[3]) / 2):
                centre = (box[1] + box[3]) / 2
                label = "mid" if box is full else ("bottom" if centre < (full[1] + full[3]) / 2 else "top")
                feeds.append((label, centre))
            report = strap_report({"box": full, "feeds": feeds}, edges, sheet)
            if report:
                reports.append(report)
        results[name] = reports
        terminal = terminals.get(name)
        drop = None
        if terminal and volts is not None:
            # The script gives the power net's supply to both runs, and ground sits at 0 V
            drop = 1e3 * (volts - terminal[2] if terminal[2] > volts / 2 else terminal[2])
        total = sum(report["current"] for report in reports)
        worst = max(reports, key=lambda report: report["worst_run"]["drop_mv"] if report["worst_run"] else 0)
        shares = defaultdict(float)
        for report in reports:
            for feed in report["feeds"]:
                shares[feed["label"]] += feed["current"]
        print(f"\n{name} ({master} {orient}): {len(reports)} straps, {1e3 * total:.2f} mA drawn at their feeds "
              f"(mid {100 * shares['mid'] / total:.0f}%, ends {100 * (shares['bottom'] + shares['top']) / total:.0f}%)")
        if terminal:
            print(f"  tied node at ({terminal[0]:.3f}, {terminal[1]:.3f}), {terminal[2]:.6f} V, drop {drop:.1f} mV")
        run = worst["worst_run"]
        print(f"  worst strap x {worst['x']:.3f} ({worst['width']:.3f} um wide), {1e3 * worst['current']:.3f} mA")
        for feed in worst["feeds"]:
            place = "on a via stack" if feed["on_stack"] else "between stacks"
            print(f"    {feed['label']:<6} feed at y {feed['at']:.3f} (node {feed['node']:.3f}, {place}): {1e3 * feed['current']:.3f} mA")
            for segment in feed["runs"]:
                print(f"      {STRAP_LAYER} to y {segment['to']:.3f}{' (stack)' if segment['stack'] else ''}: "
                      f"{segment['length']:.3f} um, {1e3 * segment['current']:.3f} mA, {segment['ohms']:.2f} ohm, "
                      f"{segment['drop_mv']:.1f} mV")

    if arguments.straps:
        name = arguments.partition or max(results, key=lambda key: max(r["worst_run"]["drop_mv"] for r in results[key] if r["worst_run"]))
        if name not in results:
            print(f"error: no partition {name}", file=sys.stderr)
            return 2
        print(f"\nSTRAPS OF {name}")
        print(f"{'x':>9} {'bottom_ma':>9} {'mid_ma':>8} {'top_ma':>8} {'total_ma':>8} {'mid_run_um':>10} {'mid_drop_mv':>11}")
        for report in results[name]:
            by_label = {feed["label"]: feed for feed in report["feeds"]}
            mid = by_label.get("mid")
            run = max(mid["runs"], key=lambda item: item["drop_mv"]) if mid and mid["runs"] else None
            print(f"{report['x']:>9.3f} {1e3 * by_label.get('bottom', {}).get('current', 0):>9.3f} "
                  f"{1e3 * (mid['current'] if mid else 0):>8.3f} {1e3 * by_label.get('top', {}).get('current', 0):>8.3f} "
                  f"{1e3 * report['current']:>8.3f} {run['length'] if run else 0:>10.3f} {run['drop_mv'] if run else 0:>11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
