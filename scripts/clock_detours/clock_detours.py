#!/usr/bin/env python3

import argparse
import heapq
import math
import re
import sys
from collections import defaultdict

TREE_MASTERS = re.compile(r"^(BUF|INV|CKINV|ICG)")
OUTPUT_PINS = {"Y", "GCLK"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
VIA_LAYERS = re.compile(r"^VIA(\d)_?(\d)", re.IGNORECASE)
PIN_SNAP = 2.0


class InputError(Exception):
    pass


# LEF

def read_lef(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    master = pin = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"size": (0.0, 0.0), "class": "", "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            master["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": "", "rects": []}
            master["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "RECT":
            x1, y1, x2, y2 = map(float, words[1:5])
            pin["rects"].append((x1, y1, x2, y2))
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in master["pins"]:
                pin = None
            elif words[1] in masters:
                master = None


def pin_offset(master, pin_name):
    if master is None or pin_name not in master["pins"] or not master["pins"][pin_name]["rects"]:
        return None
    rects = master["pins"][pin_name]["rects"]
    return (sum(r[0] + r[2] for r in rects) / (2 * len(rects)), sum(r[1] + r[3] for r in rects) / (2 * len(rects)))


def orient_point(orient, width, height, x, y):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def oriented_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


# DEF

def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    design = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}}
    section = None
    block = []
    with source:
        for line in source:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head == "UNITS":
                    design["units"] = float(line.split()[3])
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                    block = []
                continue
            if head == "END" and line.split()[1:2] == [section]:
                parse_section(design, section, block)
                section = None
                continue
            block.append(line)
    if not design["nets"]:
        raise InputError(f"{path} holds no NETS section")
    return design


def parse_section(design, section, block):
    units = design["units"]
    if section == "COMPONENTS":
        for words in statements(block):
            if len(words) < 3 or words[0] != "-":
                continue
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
            design["components"][words[1]] = {"master": words[2], "place": place}
    elif section == "PINS":
        for words in statements(block):
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"net": None, "direction": "", "use": "", "at": None}
            rect = (0.0, 0.0, 0.0, 0.0)
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER" and pin["at"] is None:
                    rect = tuple(float(words[index + k]) / units for k in (3, 4, 7, 8))
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    x = float(words[index + 2]) / units
                    y = float(words[index + 3]) / units
                    pin["at"] = (x + (rect[0] + rect[2]) / 2, y + (rect[1] + rect[3]) / 2)
            design["pins"][words[1]] = pin
    else:
        name = None
        lines = []
        for line in block:
            stripped = line.lstrip()
            if stripped.startswith("- "):
                if name is not None:
                    design["nets"][name] = lines
                name = stripped.split()[1]
                lines = []
            lines.append(line)
        if name is not None:
            design["nets"][name] = lines


def net_header(lines):
    words = " ".join(lines).split()
    connections = []
    use = "SIGNAL"
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    while index < len(words):
        if words[index] == "+" and index + 2 < len(words) and words[index + 1] == "USE":
            use = words[index + 2]
        index += 1
    return connections, use


def net_wires(lines, units):
    segments = []
    vias = []
    words = " ".join(lines).split()
    layer = None
    last = None
    pending = None
    wiring = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            wiring = index + 1 < len(words) and words[index + 1] in WIRE_KEYWORDS
            index += 1
            continue
        if not wiring:
            index += 1
            continue
        if word in WIRE_KEYWORDS:
            layer = words[index + 1] if word != "NOSHIELD" else None
            last = None
            pending = None
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            pending = word
            index += 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            index = close + 1
            if pending == "RECT":
                pending = None
                continue
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None and pending != "VIRTUAL" and (x, y) != last:
                segments.append((layer, last, (x, y)))
            pending = None
            last = (x, y)
            continue
        if last is not None and word not in ("TAPER",) and not word.lstrip("-").isdigit():
            match = VIA_LAYERS.match(word)
            if match:
                lower, upper = f"M{match.group(1)}", f"M{match.group(2)}"
                vias.append((last, lower, upper))
                layer = upper if layer == lower else lower
            else:
                vias.append((last, None, None))
        index += 1
    return segments, vias


# GEOMETRY

def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def nearest_on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    return (min(max(point[0], min(x1, x2)), max(x1, x2)), min(max(point[1], min(y1, y2)), max(y1, y2)))


def steiner_length(points):
    # Each pin joins the nearest point of the tree built so far
    points = list(dict.fromkeys(points))
    if len(points) < 2:
        return 0.0
    tree = [(points[0], points[0])]
    left = points[1:]
    total = 0.0
    while left:
        best = None
        for index, point in enumerate(left):
            for segment in tree:
                target = nearest_on_segment(point, segment)
                distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
                if best is None or distance < best[0]:
                    best = (distance, index, target)
        distance, index, target = best
        point = left.pop(index)
        corner = (target[0], point[1])
        tree.append((point, corner))
        tree.append((corner, target))
        total += distance
    return total


def overlap_length(segment, box):
    (x1, y1), (x2, y2) = segment
    bx1, by1, bx2, by2 = box
    if x1 == x2:
        if not bx1 < x1 < bx2:
            return 0.0
        return max(0.0, min(max(y1, y2), by2) - max(min(y1, y2), by1))
    if not by1 < y1 < by2:
        return 0.0
    return max(0.0, min(max(x1, x2), bx2) - max(min(x1, x2), bx1))


def box_overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# DESIGN VIEW

class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.design = read_def(path)
        self.masters = masters
        self.units = self.design["units"]
        self.macros = {}
        for name, component in self.design["components"].items():
            master = masters.get(component["master"])
            if master and master["class"] == "BLOCK" and component["place"]:
                x, y, orient = component["place"]
                width, height = oriented_size(orient, *master["size"])
                self.macros[name] = (x, y, x + width, y + height)
        self.connections = {}
        self.uses = {}
        self.pin_index = None
        for name, lines in self.design["nets"].items():
            self.connections[name], self.uses[name] = net_header(lines)

    def location(self, instance, pin):
        if instance == "PIN":
            port = self.design["pins"].get(pin)
            return port["at"] if port else None
        component = self.design["components"].get(instance)
        if component is None or component["place"] is None:
            return None
        x, y, orient = component["place"]
        master = self.masters.get(component["master"])
        offset = pin_offset(master, pin)
        if offset is None:
            return (x, y)
        return tuple(a + b for a, b in zip((x, y), orient_point(orient, *master["size"], *offset)))

    def is_output(self, instance, pin):
        if instance == "PIN":
            port = self.design["pins"].get(pin)
            return port is not None and port["direction"] == "INPUT"
        master = self.masters.get(self.design["components"].get(instance, {}).get("master"))
        if master and pin in master["pins"] and master["pins"][pin]["direction"]:
            return master["pins"][pin]["direction"] == "OUTPUT"
        return pin in OUTPUT_PINS

    def clock_nets(self, ports):
        nets = {name for name, use in self.uses.items() if use == "CLOCK" or name.startswith("clknet_")}
        nets |= {self.design["pins"][port]["net"] for port in ports if port in self.design["pins"]}
        nets.discard(None)
        inputs = defaultdict(list)
        outputs = {}
        for name, connections in self.connections.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if self.is_output(instance, pin):
                    outputs[instance] = name
                else:
                    inputs[name].append(instance)

        # Follow the tree through buffers, inverters and gates
        front = list(nets)
        while front:
            net = front.pop()
            for instance in inputs.get(net, []):
                master = self.design["components"][instance]["master"]
                following = outputs.get(instance)
                if following and TREE_MASTERS.match(master) and following not in nets:
                    nets.add(following)
                    front.append(following)
        return nets

    def connections_of(self, instance):
        if self.pin_index is None:
            self.pin_index = defaultdict(list)
            for connections in self.connections.values():
                for end in connections:
                    self.pin_index[end[0]].append(end)
        return self.pin_index.get(instance, [])

    def ends(self, net):
        driver = None
        sinks = []
        for instance, pin in self.connections.get(net, []):
            if self.is_output(instance, pin) and driver is None:
                driver = (instance, pin)
            else:
                sinks.append((instance, pin))
        return driver, sinks

    def describe(self, end):
        instance, pin = end
        if instance == "PIN":
            return f"port {pin}"
        return f"{instance}/{pin} ({self.design['components'].get(instance, {}).get('master', '?')})"

    def region(self, point):
        if point is None:
            return "?"
        for name, box in self.macros.items():
            if box[0] - 0.1 <= point[0] <= box[2] + 0.1 and box[1] - 0.1 <= point[1] <= box[3] + 0.1:
                return name
        for name, box in self.macros.items():
            if box[0] <= point[0] <= box[2]:
                if point[1] < box[1] and not any(other[0] <= point[0] <= other[2] and point[1] < other[3] <= box[1]
                                                 for other in self.macros.values() if other != box):
                    return f"below {name}"
        west = [(box[2], name) for name, box in self.macros.items() if box[2] <= point[0] and box[1] <= point[1] <= box[3]]
        east = [(box[0], name) for name, box in self.macros.items() if box[0] >= point[0] and box[1] <= point[1] <= box[3]]
        if not west and not east:
            return "clear of the macros"
        return f"between {max(west)[1] if west else 'edge'} and {min(east)[1] if east else 'edge'}"


# ROUTE GRAPH

def route_paths(segments, vias, driver_at, sink_points):
    nodes_by_layer = defaultdict(set)
    for layer, start, end in segments:
        nodes_by_layer[layer].update((start, end))
    for point, lower, upper in vias:
        for layer in (lower, upper):
            if layer:
                nodes_by_layer[layer].add(point)
    graph = defaultdict(list)

    def join(a, b, length):
        graph[a].append((b, length))
        graph[b].append((a, length))

    for layer, start, end in segments:
        on_line = [point for point in nodes_by_layer[layer]
                   if min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
                   and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
                   and (start[0] == end[0] == point[0] or start[1] == end[1] == point[1])]
        on_line.sort()
        for a, b in zip(on_line, on_line[1:]):
            join((layer, a), (layer, b), abs(a[0] - b[0]) + abs(a[1] - b[1]))
    for point, lower, upper in vias:
        if lower and upper:
            join((lower, point), (upper, point), 0.0)
    if not graph:
        return None, []

    def snap(point):
        best = min(graph, key=lambda node: abs(node[1][0] - point[0]) + abs(node[1][1] - point[1]))
        distance = abs(best[1][0] - point[0]) + abs(best[1][1] - point[1])
        return best, distance

    start, start_gap = snap(driver_at)
    distances = {start: start_gap}
    previous = {}
    queue = [(start_gap, start)]
    while queue:
        distance, node = heapq.heappop(queue)
        if distance > distances.get(node, math.inf):
            continue
        for neighbour, length in graph[node]:
            candidate = distance + length
            if candidate < distances.get(neighbour, math.inf):
                distances[neighbour] = candidate
                previous[neighbour] = node
                heapq.heappush(queue, (candidate, neighbour))
    results = []
    for point in sink_points:
        node, gap = snap(point)
        if gap > PIN_SNAP or node not in distances:
            results.append(None)
            continue
        path = [node]
        while path[-1] in previous:
            path.append(previous[path[-1]])
        results.append((distances[node] + gap, path))
    return distances, results


# REPORT

def analyse(cts, final, ports, ratio, margin):
    clock = final.clock_nets(ports)
    if not clock:
        raise InputError(f"{final.path} holds no clock nets (no USE CLOCK, no clknet_ names, none of ports {' '.join(ports)})")
    if not cts.clock_nets(ports):
        raise InputError(f"{cts.path} holds no clock nets")
    rows = []
    for net in sorted(clock):
        driver, sinks = final.ends(net)
        driver_at = final.location(*driver) if driver else None
        sink_points = [final.location(*end) for end in sinks]
        final_points = [p for p in [driver_at] + sink_points if p]
        segments, vias = net_wires(final.design["nets"][net], final.units)
        row = {"net": net, "driver": driver, "driver_at": driver_at, "sinks": sinks, "new": net not in cts.connections,
               "routed": sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b in segments),
               "final_hpwl": hpwl(final_points), "final_steiner": steiner_length(final_points),
               "cts_hpwl": None, "cts_steiner": None, "cts_driver_at": None}
        if not row["new"]:
            cts_driver, cts_sinks = cts.ends(net)
            cts_points = [p for p in (cts.location(*end) for end in ([cts_driver] if cts_driver else []) + cts_sinks) if p]
            row["cts_hpwl"], row["cts_steiner"] = hpwl(cts_points), steiner_length(cts_points)
            if cts_driver and cts_driver[0] != "PIN":
                row["cts_driver_at"] = cts.location(*cts_driver)
        row["estimate"] = row["cts_steiner"] if row["cts_steiner"] is not None else row["final_steiner"]

        layers = defaultdict(float)
        over = defaultdict(lambda: defaultdict(float))
        for layer, a, b in segments:
            layers[layer] += abs(a[0] - b[0]) + abs(a[1] - b[1])
            for name, box in final.macros.items():
                length = overlap_length((a, b), box)
                if length > 0:
                    over[name][layer] += length
        row["layers"] = {layer: length for layer, length in layers.items() if length >= 0.05}
        row["over"] = {name: {k: v for k, v in by_layer.items() if v >= 0.05}
                       for name, by_layer in over.items() if sum(by_layer.values()) >= 1.0}

        # Spill is how far the wires reach beyond the box of the pins
        row["spill"] = 0.0
        if segments and final_points:
            xs = [point[0] for _, a, b in segments for point in (a, b)]
            ys = [point[1] for _, a, b in segments for point in (a, b)]
            pins = (min(p[0] for p in final_points), min(p[1] for p in final_points),
                    max(p[0] for p in final_points), max(p[1] for p in final_points))
            row["spill"] = (max(0.0, pins[0] - min(xs)) + max(0.0, max(xs) - pins[2])
                            + max(0.0, pins[1] - min(ys)) + max(0.0, max(ys) - pins[3]))

        row["paths"] = []
        if driver_at and segments:
            _, results = route_paths(segments, vias, driver_at, [p or driver_at for p in sink_points])
            for end, point, result in zip(sinks, sink_points, results):
                direct = abs(point[0] - driver_at[0]) + abs(point[1] - driver_at[1]) if point else 0.0
                crossed = set()
                length = None
                if result is not None:
                    length, path = result
                    for a, b in zip(path, path[1:]):
                        if a[0] == b[0]:
                            crossed |= {name for name, box in final.macros.items() if overlap_length((a[1], b[1]), box) > 0.5}
                around = []
                if point and length is not None and length > ratio * direct and length - direct > margin:
                    box = (min(point[0], driver_at[0]), min(point[1], driver_at[1]),
                           max(point[0], driver_at[0]), max(point[1], driver_at[1]))
                    around = sorted(name for name, macro in final.macros.items()
                                    if box_overlaps(box, macro) and name not in crossed)
                row["paths"].append({"end": end, "at": point, "direct": direct, "length": length,
                                     "crossed": sorted(crossed), "around": around})
        rows.append(row)
    if not any(row["routed"] > 0 for row in rows):
        raise InputError(f"{final.path} has no routed clock wires")

    flagged = [row for row in rows if row["routed"] > ratio * row["estimate"] and row["routed"] - row["estimate"] > margin]
    return rows, flagged


def format_point(point):
    return f"({point[0]:.1f}, {point[1]:.1f})" if point else "(?)"


def layer_list(layers):
    return " ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items()))


def print_report(cts, final, rows, flagged, ratio, margin, out, every=False):
    def number(value):
        return "-" if value is None else f"{value:.1f}"

    def table(selection):
        out.write(f"{'net':<40} {'sinks':>5} {'routed':>8} {'cts_hpwl':>8} {'cts_stt':>8} {'fin_hpwl':>8} "
                  f"{'fin_stt':>8} {'ratio':>6} {'spill':>6} {'sink':>6}\n")
        for row in sorted(selection, key=lambda r: (r["routed"] - r["estimate"]) / max(r["estimate"], 1.0), reverse=True):
            worst = max((p["length"] / max(p["direct"], 1.0) for p in row["paths"] if p["length"] is not None), default=0.0)
            out.write(f"{row['net']:<40} {len(row['sinks']):>5} {row['routed']:>8.1f} {number(row['cts_hpwl']):>8} "
                      f"{number(row['cts_steiner']):>8} {row['final_hpwl']:>8.1f} {row['final_steiner']:>8.1f} "
                      f"{row['routed'] / max(row['estimate'], 1e-3):>6.2f} {row['spill']:>6.1f} {worst:>6.2f}\n")

    def path_line(path):
        routed = "not reached" if path["length"] is None else f"{path['length']:.1f} um routed"
        note = "".join([f" over {' '.join(path['crossed'])}" if path["crossed"] else "",
                        f" around {' '.join(path['around'])}" if path["around"] else ""])
        return (f"{final.describe(path['end'])} at {format_point(path['at'])}, {final.region(path['at'])}: "
                f"{path['direct']:.1f} um direct, {routed}{note}")

    # SUMMARY
    out.write(f"cts {cts.path}\nfinal {final.path}\n")
    out.write(f"clock nets {len(rows)}, routed {sum(r['routed'] for r in rows):.1f} um, "
              f"estimate {sum(r['estimate'] for r in rows):.1f} um (Steiner tree of the pins at the clock tree stage)\n")
    out.write(f"detour: routed over {ratio} times the estimate and over {margin} um above it\n")
    by_hpwl = [r for r in rows if r["cts_hpwl"] is not None
               and r["routed"] > ratio * r["cts_hpwl"] and r["routed"] - r["cts_hpwl"] > margin]
    out.write(f"nets over the same limit against the half-perimeter at the clock tree stage: {len(by_hpwl)}\n")
    by_final = [r for r in rows if r["routed"] > ratio * r["final_hpwl"] and r["routed"] - r["final_hpwl"] > margin]
    out.write(f"nets over the same limit against the final half-perimeter: {len(by_final)}\n")
    moved = [r for r in rows if r["cts_steiner"] is not None and abs(r["final_steiner"] - r["cts_steiner"]) > 10]
    out.write(f"nets whose Steiner estimate changed by over 10 um after the clock tree: {len(moved)}\n")
    new = [r["net"] for r in rows if r["new"]]
    out.write(f"nets new since the clock tree: {len(new)} {' '.join(new)}\n")
    unreached = sum(1 for r in rows for p in r["paths"] if p["length"] is None)
    out.write(f"sinks the wires do not reach within {PIN_SNAP} um of the pin centre: {unreached}\n")

    if final.macros:
        out.write(f"\nMACROS CROSSED ({sum(1 for r in rows if r['over'])} nets)\n")
        for name in sorted(final.macros):
            nets = [r for r in rows if name in r["over"]]
            layers = defaultdict(float)
            for r in nets:
                for layer, length in r["over"][name].items():
                    layers[layer] += length
            if nets:
                out.write(f"{name:<40} {len(nets):>3} nets  {layer_list(layers)}\n")
        for row in sorted((r for r in rows if r["over"]), key=lambda r: r["net"]):
            sinks = defaultdict(int)
            for path in row["paths"]:
                sinks[final.region(path["at"])] += 1
            out.write(f"  {row['net']}: {row['routed']:.1f} um for {row['estimate']:.1f}, from {final.region(row['driver_at'])} to "
                      + ", ".join(f"{count} {where}" for where, count in sorted(sinks.items()))
                      + "; over " + ", ".join(f"{name} ({layer_list(layers)})" for name, layers in sorted(row["over"].items())) + "\n")

    out.write(f"\nDETOURS ({len(flagged)})\n")
    table(flagged)
    for row in sorted(flagged, key=lambda r: r["estimate"] - r["routed"]):
        out.write(f"\n{row['net']}{' (new since the clock tree)' if row['new'] else ''}\n")
        out.write(f"  driver {final.describe(row['driver']) if row['driver'] else 'none'} at "
                  f"{format_point(row['driver_at'])}, {final.region(row['driver_at'])}\n")
        if row["cts_driver_at"] and row["driver_at"] and abs(row["cts_driver_at"][0] - row["driver_at"][0]) \
                + abs(row["cts_driver_at"][1] - row["driver_at"][1]) > 1:
            out.write(f"  driver stood at {format_point(row['cts_driver_at'])} after the clock tree\n")
        out.write(f"  layers {layer_list(row['layers'])}\n")
        if row["over"]:
            out.write("  over " + ", ".join(f"{name} ({layer_list(layers)})" for name, layers in sorted(row["over"].items())) + "\n")
        for path in sorted(row["paths"], key=lambda p: -(p["length"] or 0) + p["direct"])[:8]:
            out.write(f"  sink {path_line(path)}\n")
        if len(row["paths"]) > 8:
            out.write(f"  and {len(row['paths']) - 8} more sinks\n")

    # A long path to one sink can hide in a net whose total is close to its estimate
    long_paths = [(row, path) for row in rows for path in row["paths"] if path["length"] is not None
                  and path["length"] > ratio * path["direct"] and path["length"] - path["direct"] > margin]
    out.write(f"\nSINK PATHS OVER THE LIMIT ({len(long_paths)})\n")
    for row, path in long_paths:
        out.write(f"{row['net']}: {path_line(path)}\n")

    if every:
        out.write(f"\nALL CLOCK NETS ({len(rows)})\n")
        table(rows)


def print_trace(final, rows, pin_names, out):
    feeding = {}
    for row in rows:
        for path in row["paths"]:
            feeding[path["end"]] = (row, path)
    for pin_name in pin_names:
        instance, _, pin = pin_name.rpartition("/")
        end = (instance, pin)
        if end not in feeding:
            out.write(f"\nTRACE {pin_name}: not a sink of a clock net\n")
            continue
        hops = []
        while end in feeding:
            row, path = feeding[end]
            hops.append((row, path))
            driver = row["driver"]
            if driver is None or driver[0] == "PIN":
                break
            inputs = [e for e in final.connections_of(driver[0]) if e in feeding]
            if not inputs:
                break
            end = inputs[0]
        wire = sum(path["length"] or 0.0 for _, path in hops)
        start = hops[-1][0]["driver_at"]
        target = hops[0][1]["at"]
        direct = abs(start[0] - target[0]) + abs(start[1] - target[1]) if start and target else 0.0
        out.write(f"\nTRACE {pin_name}: {wire:.1f} um of wire through {len(hops) - 1} buffers, "
                  f"{direct:.1f} um from {final.describe(hops[-1][0]['driver'])}\n")
        for row, path in reversed(hops):
            out.write(f"  {row['net']}: {final.describe(row['driver'])} at {format_point(row['driver_at'])} "
                      f"to {format_point(path['at'])}, {path['length'] or 0.0:.1f} um routed for {path['direct']:.1f}\n")


def main():
    parser = argparse.ArgumentParser(description="Compare each clock net's routed length with its estimate at the clock tree stage.")
    parser.add_argument("--cts", required=True, help="DEF written after the clock tree")
    parser.add_argument("--final", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell or macro LEF, for pin offsets and macro outlines")
    parser.add_argument("--clock-port", action="append", help="clock port to trace from (clk and ring_clk unless given)")
    parser.add_argument("--ratio", type=float, default=1.5)
    parser.add_argument("--margin", type=float, default=30.0, help="um")
    parser.add_argument("--fail-on-detour", action="store_true")
    parser.add_argument("--all", action="store_true", help="list every clock net, not only the detours")
    parser.add_argument("--trace", action="append", default=[], help="clock pin (INSTANCE/PIN) to follow back to its port")
    arguments = parser.parse_args()

    try:
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        if not arguments.lef:
            print("warning: no LEF, so pins stand at their instances' origins and no macro is known", file=sys.stderr)
        cts = Layout(arguments.cts, masters)
        final = Layout(arguments.final, masters)
        ports = arguments.clock_port or ["clk", "ring_clk"]
        rows, flagged = analyse(cts, final, ports, arguments.ratio, arguments.margin)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    print_report(cts, final, rows, flagged, arguments.ratio, arguments.margin, sys.stdout, arguments.all)
    print_trace(final, rows, arguments.trace, sys.stdout)
    if flagged and arguments.fail_on_detour:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
