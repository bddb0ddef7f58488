#!/usr/bin/env python3

import argparse
import bisect
import json
import re
import sys
import time
import tomllib
import traceback
from collections import defaultdict

import numpy as np

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LUMPED_VIA_UM = 2.0  # longer via arrays tie their two wires along the whole span


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# LEF

def read_lef_files(paths, wanted_pins):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        lines = text.splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] == "LAYER" and len(words) == 2:
                index = read_lef_layer(lines, index, words[1], layers)
            elif words[0] == "VIA" and len(words) >= 2:
                index = read_lef_via(lines, index, words[1], vias, path)
            elif words[0] == "MACRO" and len(words) == 2:
                index = read_lef_macro(lines, index, words[1], macros, wanted_pins, path)
            else:
                index += 1
    return layers, vias, macros


def read_lef_layer(lines, index, name, layers):
    layer = {"type": None, "width": None}
    index += 1
    while index < len(lines):
        words = lines[index].split()
        if words[:2] == ["END", name]:
            break
        if words[:1] == ["TYPE"] and len(words) >= 2:
            layer["type"] = words[1]
        if words[:1] == ["WIDTH"] and len(words) >= 3 and words[2] == ";" and layer["width"] is None:
            layer["width"] = float(words[1])
        index += 1
    layers[name] = layer
    return index + 1


def read_lef_via(lines, index, name, vias, path):
    rects = []
    layer = None
    index += 1
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        if words[:2] == ["END", name]:
            break
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            values = [float(word) for word in words[1:5]]
            rects.append((layer, *values))
        elif words[:1] == ["POLYGON"]:
            fail(f"{path}: via {name} has a polygon, which is not supported")
        index += 1
    vias[name] = {"rects": rects, "units": "um"}
    return index + 1


def read_lef_macro(lines, index, name, macros, wanted_pins, path):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "class": None}
    index += 1
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        if words[:2] == ["END", name]:
            break
        if words[:1] == ["SIZE"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[:1] == ["ORIGIN"]:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[:1] == ["CLASS"]:
            macro["class"] = words[1]
        elif words[:1] == ["PIN"] and len(words) >= 2:
            pin = words[1]
            rects = []
            layer = None
            index += 1
            while index < len(lines):
                words = lines[index].replace(";", " ; ").split()
                if words[:2] == ["END", pin]:
                    break
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and pin in wanted_pins:
                    rects.append((layer, *[float(word) for word in words[1:5]]))
                elif words[:1] == ["POLYGON"] and pin in wanted_pins:
                    fail(f"{path}: pin {pin} of {name} has a polygon, which is not supported")
                index += 1
            if pin in wanted_pins:
                macro["pins"][pin] = rects
        index += 1
    macros[name] = macro
    return index + 1


def transform(orient, width, height, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    fail(f"unknown orientation {orient}")


# DEF

def def_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
        sections[name] = match.group(1) if match else None
    if sections["SPECIALNETS"] is None:
        fail(f"{path}: no SPECIALNETS section")
    if sections["COMPONENTS"] is None:
        fail(f"{path}: no COMPONENTS section")
    return int(units.group(1)), sections


def read_def_vias(section, layers, path):
    vias = {}
    if section is None:
        return vias
    for statement in section.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: cannot read the via definition '{statement.strip()[:80]}'")
        name = words[1]
        options = defaultdict(list)
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
                continue
            if key is None:
                key = word
                options[key].append([])
                continue
            if word not in "()":
                options[key][-1].append(word)
        if "VIARULE" in options:
            if "PATTERN" in options:
                fail(f"{path}: via {name} has a cut PATTERN, which is not supported")
            try:
                cut_width, cut_height = (int(value) for value in options["CUTSIZE"][0])
                bottom, cut, top = options["LAYERS"][0]
                space_x, space_y = (int(value) for value in options["CUTSPACING"][0])
                rows, columns = (int(value) for value in options["ROWCOL"][0]) if "ROWCOL" in options else (1, 1)
            except (KeyError, IndexError, ValueError):
                fail(f"{path}: via {name} lacks CUTSIZE, LAYERS or CUTSPACING")
            origin = [int(value) for value in options["ORIGIN"][0]] if "ORIGIN" in options else [0, 0]
            span_x = columns * cut_width + (columns - 1) * space_x
            span_y = rows * cut_height + (rows - 1) * space_y
            vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                          "box": (origin[0] - span_x / 2, origin[1] - span_y / 2,
                                  origin[0] + span_x / 2, origin[1] + span_y / 2)}
        elif "RECT" in options:
            rects = []
            for values in options["RECT"]:
                if len(values) != 5:
                    fail(f"{path}: via {name} has a RECT that cannot be read")
                rects.append((values[0], *[int(value) for value in values[1:]]))
            vias[name] = via_from_rects(name, rects, layers, path)
        else:
            fail(f"{path}: via {name} has neither VIARULE nor RECT")
    return vias


def via_from_rects(name, rects, layers, path):
    cut_layers = sorted({rect[0] for rect in rects if layers.get(rect[0], {}).get("type") == "CUT"})
    metal_layers = [layer for layer in dict.fromkeys(rect[0] for rect in rects) if layers.get(layer, {}).get("type") == "ROUTING"]
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        fail(f"{path}: via {name} needs one cut layer and two routing layers in the technology LEF")
    order = list(layers)
    bottom, top = sorted(metal_layers, key=order.index)
    cuts = [rect for rect in rects if rect[0] == cut_layers[0]]
    return {"bottom": bottom, "cut": cut_layers[0], "top": top, "cuts": len(cuts),
            "box": (min(rect[1] for rect in cuts), min(rect[2] for rect in cuts),
                    max(rect[3] for rect in cuts), max(rect[4] for rect in cuts))}


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def_components(section, path):
    components = []
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            fail(f"{path}: cannot read the component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if place:
            orient = place.group(4)
            if orient not in ORIENTATIONS:
                fail(f"{path}: component {name} has the orientation {orient}")
            components.append((name.replace("\\", ""), master, int(place.group(2)), int(place.group(3)), orient))
        else:
            components.append((name.replace("\\", ""), master, None, None, None))
    return components


def read_def_special_nets(section, nets, vias, path):
    wires = defaultdict(list)
    placed_vias = defaultdict(list)
    kinds = {}
    for statement in section.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"{path}: cannot read the special net '{statement.strip()[:80]}'")
        net = tokens[1]
        if net not in nets:
            continue
        try:
            read_special_net(tokens, net, vias, wires, placed_vias, kinds, path)
        except (IndexError, ValueError):
            fail(f"{path}: net {net} has wiring that cannot be read")
    return wires, placed_vias, kinds


def read_special_net(tokens, net, vias, wires, placed_vias, kinds, path):
    index = 2
    layer = None
    width = None
    last = None
    in_path = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, width, last, in_path = tokens[index + 2], int(tokens[index + 3]), None, True
                index += 4
            elif keyword == "SHIELD":
                layer, width, last, in_path = tokens[index + 3], int(tokens[index + 4]), None, True
                index += 5
            elif keyword in ("SHAPE", "MASK", "STYLE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                             "ESTCAP", "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "PROPERTY"):
                index += 3
            elif keyword == "USE":
                kinds[net] = tokens[index + 2]
                index += 3
            elif keyword == "RECT":
                rect_layer = tokens[index + 2]
                numbers = [token for token in tokens[index + 3:index + 11] if token not in "()"]
                x0, y0, x1, y1 = (int(value) for value in numbers[:4])
                wires[net].append(rect_wire(rect_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "DEF"))
                index += 11
                in_path = False
            elif keyword == "POLYGON":
                fail(f"{path}: net {net} has a POLYGON, which is not supported")
            else:
                fail(f"{path}: net {net} has the option + {keyword}, which is not read")
            continue
        if token == "NEW":
            layer, width, last, in_path = tokens[index + 1], int(tokens[index + 2]), None, True
            index += 3
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if not in_path:
                continue
            if len(values) < 2:
                fail(f"{path}: net {net} has a point that cannot be read")
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None and (x, y) != last:
                if x != last[0] and y != last[1]:
                    fail(f"{path}: net {net} has a diagonal wire on {layer} at {last}")
                if width <= 0:
                    fail(f"{path}: net {net} has a wire of width {width} on {layer} at {last}")
                wires[net].append(path_wire(layer, width, last, (x, y)))
            last = (x, y)
            continue
        if in_path and token in vias:
            if last is None:
                fail(f"{path}: net {net} has the via {token} before any point")
            orient = "N"
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                orient = tokens[index + 1]
                index += 1
            placed_vias[net].append((token, last[0], last[1], orient))
            index += 1
            continue
        if in_path:
            fail(f"{path}: net {net} names {token}, which is neither a via nor a keyword")
        index += 1


def path_wire(layer, width, start, end):
    if start[1] == end[1]:
        return {"layers": (layer,), "horizontal": True, "center": start[1],
                "low": min(start[0], end[0]), "high": max(start[0], end[0]), "width": width, "origin": "DEF"}
    return {"layers": (layer,), "horizontal": False, "center": start[0],
            "low": min(start[1], end[1]), "high": max(start[1], end[1]), "width": width, "origin": "DEF"}


def rect_wire(layer, x0, y0, x1, y1, origin):
    if x1 - x0 >= y1 - y0:
        return {"layers": (layer,), "horizontal": True, "center": (y0 + y1) / 2,
                "low": x0, "high": x1, "width": y1 - y0, "origin": origin}
    return {"layers": (layer,), "horizontal": False, "center": (x0 + x1) / 2,
            "low": y0, "high": y1, "width": x1 - x0, "origin": origin}


def rect_of(wire):
    half = wire["width"] / 2
    if wire["horizontal"]:
        return wire["low"], wire["center"] - half, wire["high"], wire["center"] + half
    return wire["center"] - half, wire["low"], wire["center"] + half, wire["high"]


# RESISTANCE

def read_rc(path, layers, sheet_overrides):
    per_um = {}
    per_cut = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the RC file {path}: {error}")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_layer_rc" or "-resistance" not in words:
            continue
        value = float(words[words.index("-resistance") + 1]) * 1000.0  # kOhm to ohm
        if "-layer" in words:
            per_um[words[words.index("-layer") + 1]] = value
        elif "-via" in words:
            per_cut[words[words.index("-via") + 1]] = value
    sheet = {}
    origin = {}
    for name, value in per_um.items():
        width = layers.get(name, {}).get("width")
        if not width:
            fail(f"{path}: layer {name} has no minimum width in the technology LEF")
        sheet[name] = value * width
        origin[name] = f"{value:.3f} ohm/um at {width} um"
    for name, value in sheet_overrides.items():
        origin[name] = "given, in place of the RC file's" if name in sheet else "given, the RC file has none"
        sheet[name] = value
    return sheet, per_cut, origin


# NETWORK

class Network:
    def __init__(self, units):
        self.units = units
        self.wires = []
        self.positions = []
        self.pads = {}
        self.pad_location = []
        self.joins = []
        self.vias = []
        self.sources = []
        self.point_loads = []
        self.uniform_loads = []

    def add_wire(self, wire):
        self.wires.append(wire)
        self.positions.append({wire["low"], wire["high"]})
        return len(self.wires) - 1


class WireIndex:
    def __init__(self, network):
        self.network = network
        self.lines = defaultdict(list)
        for number, wire in enumerate(network.wires):
            for layer in wire["layers"]:
                self.lines[(layer, wire["horizontal"])].append(number)
        self.sorted = {}
        for key, numbers in self.lines.items():
            numbers.sort(key=lambda number: network.wires[number]["center"])
            centers = [network.wires[number]["center"] for number in numbers]
            widest = max(network.wires[number]["width"] for number in numbers)
            self.sorted[key] = (centers, numbers, widest)

    def find(self, layer, x, y):
        found = []
        for horizontal in (True, False):
            entry = self.sorted.get((layer, horizontal))
            if not entry:
                continue
            centers, numbers, widest = entry
            across, along = (y, x) if horizontal else (x, y)
            start = bisect.bisect_left(centers, across - widest / 2)
            stop = bisect.bisect_right(centers, across + widest / 2)
            for number in numbers[start:stop]:
                wire = self.network.wires[number]
                if abs(wire["center"] - across) <= wire["width"] / 2 and wire["low"] <= along <= wire["high"]:
                    found.append(number)
        return found

    def rail(self, layer, x, y, reach):
        entry = self.sorted.get((layer, True))
        if not entry:
            return None
        centers, numbers, widest = entry
        start = bisect.bisect_left(centers, y - reach)
        stop = bisect.bisect_right(centers, y + reach)
        best = None
        for number in numbers[start:stop]:
            wire = self.network.wires[number]
            if wire["low"] <= x <= wire["high"]:
                distance = abs(wire["center"] - y)
                if best is None or distance < best[0]:
                    best = (distance, number)
        return best[1] if best else None


def along(wire, x, y):
    position = x if wire["horizontal"] else y
    return min(max(position, wire["low"]), wire["high"])


def merge_collinear(wires):
    groups = defaultdict(list)
    for wire in wires:
        groups[(wire["layers"], wire["horizontal"], wire["center"], wire["width"], wire["origin"])].append(wire)
    merged = []
    for group in groups.values():
        group.sort(key=lambda wire: wire["low"])
        current = dict(group[0])
        for wire in group[1:]:
            if wire["low"] <= current["high"]:
                current["high"] = max(current["high"], wire["high"])
            else:
                merged.append(current)
                current = dict(wire)
        merged.append(current)
    return merged


def drop_contained(rects):
    kept = []
    for index, rect in enumerate(rects):
        inside = False
        for other_index, other in enumerate(rects):
            if other_index == index or other[0] != rect[0]:
                continue
            if other[1] <= rect[1] and other[2] <= rect[2] and other[3] >= rect[3] and other[4] >= rect[4]:
                if other[1:] != rect[1:] or other_index < index:
                    inside = True
                    break
        if not inside:
            kept.append(rect)
    return kept


def tie_rails(wires, placed, via_defs, units, report):
    # A via array that runs along a rail ties the two rails under it at every cut, so the pair is
    # solved as one conductor with both conductances. The array's own cut resistance is left out.
    lines = defaultdict(list)
    for number, wire in enumerate(wires):
        lines[(wire["layers"][0], wire["horizontal"], wire["center"])].append(number)
    remove = set()
    tied = []
    lumped = []
    for via in placed:
        name, x, y, orient = via
        definition = via_defs[name]
        x0, y0, x1, y1 = definition["box"]
        if orient in ("E", "W", "FE", "FW"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        length = max(x1 - x0, y1 - y0)
        if length <= LUMPED_VIA_UM * units:
            lumped.append(via)
            continue
        horizontal = (x1 - x0) >= (y1 - y0)
        low, high = (x + x0, x + x1) if horizontal else (y + y0, y + y1)
        across = y + (y0 + y1) / 2 if horizontal else x + (x0 + x1) / 2
        pair = []
        for layer in (definition["bottom"], definition["top"]):
            pair.append(next((number for number in lines.get((layer, horizontal, across), [])
                              if wires[number]["low"] <= low and wires[number]["high"] >= high), None))
        if None in pair:
            fail(f"the via array {name} at ({x / units:.3f}, {y / units:.3f}) is {length / units:.1f} um long "
                 f"and is not matched by a wire on {definition['bottom']} and on {definition['top']}")
        bottom, top = (wires[number] for number in pair)
        if (bottom["low"], bottom["high"]) != (top["low"], top["high"]):
            fail(f"the via array {name} at ({x / units:.3f}, {y / units:.3f}) ties rails of different lengths")
        if pair[0] in remove or pair[1] in remove:
            continue
        remove.update(pair)
        joined = dict(bottom)
        joined["layers"] = (bottom["layers"][0], top["layers"][0])
        joined["parts"] = ((bottom["layers"][0], bottom["width"]), (top["layers"][0], top["width"]))
        tied.append(joined)
    if tied:
        report.append(f"{len(tied)} rails tied to the rail above them by via arrays longer than {LUMPED_VIA_UM} um")
    return [wire for number, wire in enumerate(wires) if number not in remove] + tied, lumped


def same_layer_joins(network):
    # Touching wires on one layer are one conductor: crossings join at the crossing point and
    # parallel overlaps at the middle of the overlap.
    bucket = 20 * network.units
    cells = defaultdict(list)
    rects = [rect_of(wire) for wire in network.wires]
    for number, (x0, y0, x1, y1) in enumerate(rects):
        for layer in network.wires[number]["layers"]:
            for column in range(int(x0 // bucket), int(x1 // bucket) + 1):
                for row in range(int(y0 // bucket), int(y1 // bucket) + 1):
                    cells[(layer, column, row)].append(number)
    seen = set()
    for numbers in cells.values():
        if len(numbers) < 2:
            continue
        for first_index, first in enumerate(numbers):
            a = rects[first]
            for second in numbers[first_index + 1:]:
                pair = (min(first, second), max(first, second))
                if pair in seen:
                    continue
                seen.add(pair)
                b = rects[second]
                if a[0] > b[2] or b[0] > a[2] or a[1] > b[3] or b[1] > a[3]:
                    continue
                one, two = network.wires[first], network.wires[second]
                if one["horizontal"] != two["horizontal"]:
                    horizontal, vertical = (one, two) if one["horizontal"] else (two, one)
                    x, y = vertical["center"], horizontal["center"]
                else:
                    x = (max(a[0], b[0]) + min(a[2], b[2])) / 2
                    y = (max(a[1], b[1]) + min(a[3], b[3])) / 2
                first_position = along(one, x, y)
                second_position = along(two, x, y)
                network.positions[first].add(first_position)
                network.positions[second].add(second_position)
                network.joins.append(((first, first_position), (second, second_position)))


def landing(network, index, layer, x, y):
    found = index.find(layer, x, y)
    if found:
        number = found[0]
        position = along(network.wires[number], x, y)
        network.positions[number].add(position)
        return ("wire", number, position)
    key = (layer, x, y)
    if key not in network.pads:
        network.pads[key] = len(network.pads)
        network.pad_location.append(key)
    return ("pad", network.pads[key])


class UnionFind:
    def __init__(self, size):
        self.parent = np.arange(size)

    def find(self, item):
        parent = self.parent
        root = item
        while parent[root] != root:
            root = parent[root]
        while parent[item] != root:
            parent[item], item = root, parent[item]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


# SOLVER

def conjugate_gradient(rows, columns, values, diagonal, rhs, tolerance, limit):
    # Jacobi-preconditioned conjugate gradient on the reduced conductance matrix, stored as
    # coordinate triplets sorted by row.
    size = len(rhs)
    starts = np.searchsorted(rows, np.arange(size))

    def product(vector):
        return np.add.reduceat(values * vector[columns], starts) if len(values) else np.zeros(size)

    inverse = 1.0 / diagonal
    solution = rhs * inverse
    residual = rhs - product(solution)
    direction = residual * inverse
    rho = residual @ direction
    norm = np.linalg.norm(rhs)
    for iteration in range(1, limit + 1):
        step = product(direction)
        alpha = rho / (direction @ step)
        solution += alpha * direction
        residual -= alpha * step
        if np.linalg.norm(residual) <= tolerance * norm:
            return solution, iteration, np.linalg.norm(rhs - product(solution)) / norm
        preconditioned = residual * inverse
        rho_next = residual @ preconditioned
        direction = preconditioned + (rho_next / rho) * direction
        rho = rho_next
    return solution, None, np.linalg.norm(rhs - product(solution)) / norm


# ANALYSIS OF ONE NET

def analyse_net(net, inputs, args):
    units = inputs["units"]
    supply = args.supply
    network = Network(units)
    notes = []

    wires = [dict(wire) for wire in inputs["wires"].get(net, [])]
    placed = inputs["placed_vias"].get(net, [])
    if not wires:
        fail(f"net {net} has no special wires in the DEF")

    # partition supply pins
    partition_wires = defaultdict(list)
    for name, master, x, y, orient in inputs["partitions"]:
        macro = inputs["macros"].get(master)
        if macro is None or macro["size"] is None:
            fail(f"no LEF with a SIZE for the partition {master} of {name}")
        rects = drop_contained(macro["pins"].get(net, []))
        if not rects:
            fail(f"the LEF of {master} has no shapes for the pin {net}")
        width, height = macro["size"]
        for layer, x0, y0, x1, y1 in rects:
            origin_x, origin_y = macro["origin"]
            corners = [transform(orient, width, height, x0 + origin_x, y0 + origin_y),
                       transform(orient, width, height, x1 + origin_x, y1 + origin_y)]
            left = x + round(min(point[0] for point in corners) * units)
            right = x + round(max(point[0] for point in corners) * units)
            bottom = y + round(min(point[1] for point in corners) * units)
            top = y + round(max(point[1] for point in corners) * units)
            wire = rect_wire(layer, left, bottom, right, top, name)
            partition_wires[name].append(wire)
        wires.extend(merge_collinear(partition_wires[name]))

    wires = merge_collinear(wires)
    wires, lumped = tie_rails(wires, placed, inputs["via_defs"], units, notes)
    for wire in wires:
        network.add_wire(wire)
    index = WireIndex(network)
    same_layer_joins(network)

    # vias
    for name, x, y, orient in lumped:
        definition = inputs["via_defs"][name]
        bottom = landing(network, index, definition["bottom"], x, y)
        top = landing(network, index, definition["top"], x, y)
        network.vias.append((bottom, top, definition["cut"], definition["cuts"], (x, y)))

    # sources
    # Each feed point holds a square of its strap's width at the supply, as the sign-off run's
    # source shapes do. A bare point would add the spreading resistance of a 1.6 um strap.
    sources = inputs["sources"].get(net)
    if not sources:
        fail(f"no sources for net {net}")
    for layer, source_x, source_y in sources:
        x, y = round(source_x * units), round(source_y * units)
        found = index.find(layer, x, y)
        if not found:
            fail(f"the source ({layer}, {source_x}, {source_y}) of {net} is on no wire of the net")
        wire = network.wires[found[0]]
        position = along(wire, x, y)
        half = wire["width"] / 2
        low, high = max(wire["low"], position - half), min(wire["high"], position + half)
        network.positions[found[0]].update((low, position, high))
        network.sources.append((found[0], low, high))

    # cell loads on the rails
    rail_layer = inputs["rail_layer"]
    unattached = []
    for name, x, y, height, current in inputs["cells"]:
        number = index.rail(rail_layer, x, y, height / 2 + units * 0.05)
        if number is None:
            unattached.append((name, x, y))
            continue
        network.point_loads.append((number, x, current, name))
    if unattached:
        name, x, y = unattached[0]
        fail(f"{len(unattached)} cells with power have no {rail_layer} rail of {net} in reach, "
             f"for example {name} at ({x / units:.3f}, {y / units:.3f})")

    # partition loads, spread over the pin straps
    for name, master, x, y, orient in inputs["partitions"]:
        current = inputs["partition_power"][master] / supply
        straps = [number for number, wire in enumerate(network.wires) if wire["origin"] == name]
        length = sum(network.wires[number]["high"] - network.wires[number]["low"] for number in straps)
        if length <= 0:
            fail(f"the {net} straps of {name} have no length")
        for number in straps:
            wire = network.wires[number]
            network.uniform_loads.append((number, wire["low"], wire["high"], current / length, name))

    # nodes along every wire
    node_of = {}
    node_location = []
    wire_nodes = []
    for number, wire in enumerate(network.wires):
        positions = np.array(sorted(network.positions[number]), dtype=float)
        wire_nodes.append(positions)
        first = len(node_location)
        for position in positions:
            if wire["horizontal"]:
                node_location.append((wire["layers"][0], position, wire["center"]))
            else:
                node_location.append((wire["layers"][0], wire["center"], position))
        node_of[number] = first
    pad_first = len(node_location)
    node_location.extend(network.pad_location)
    count = len(node_location)

    def node(reference):
        if reference[0] == "pad":
            return pad_first + reference[1]
        number, position = reference[1], reference[2]
        return node_of[number] + int(np.searchsorted(wire_nodes[number], position))

    joins = UnionFind(count)
    for (first, first_position), (second, second_position) in network.joins:
        joins.union(node(("wire", first, first_position)), node(("wire", second, second_position)))

    # resistors
    sheet, per_cut = inputs["sheet"], inputs["per_cut"]
    first_nodes, second_nodes, conductances = [], [], []
    segment_resistance = []
    for number, wire in enumerate(network.wires):
        parts = wire.get("parts", ((wire["layers"][0], wire["width"]),))
        conductance_per_length = 0.0
        for layer, width in parts:
            if layer not in sheet:
                fail(f"layer {layer} carries {net} and has no resistance")
            conductance_per_length += width / sheet[layer]
        per_length = 1.0 / conductance_per_length
        positions = wire_nodes[number]
        lengths = np.diff(positions)
        resistance = per_length * lengths
        segment_resistance.append(resistance)
        start = node_of[number]
        keep = lengths > 0
        first_nodes.append(np.arange(start, start + len(lengths))[keep])
        second_nodes.append(np.arange(start + 1, start + 1 + len(lengths))[keep])
        conductances.append(1.0 / resistance[keep])
    via_cuts = defaultdict(int)
    for bottom, top, cut, cuts, location in network.vias:
        if cut not in per_cut:
            fail(f"cut layer {cut} carries {net} and has no resistance")
        first_nodes.append(np.array([node(bottom)]))
        second_nodes.append(np.array([node(top)]))
        conductances.append(np.array([cuts / per_cut[cut]]))
        via_cuts[cut] += cuts
    first_nodes = np.concatenate(first_nodes)
    second_nodes = np.concatenate(second_nodes)
    conductances = np.concatenate(conductances)
    roots = np.array([joins.find(item) for item in range(count)])
    first_nodes, second_nodes = roots[first_nodes], roots[second_nodes]
    keep = first_nodes != second_nodes
    first_nodes, second_nodes, conductances = first_nodes[keep], second_nodes[keep], conductances[keep]
    via_ends = np.unique(roots[np.array([node(end) for via in network.vias for end in via[:2]], dtype=np.int64)])

    # via ends that meet no wire and no other via
    degree = np.bincount(np.concatenate([first_nodes, second_nodes]), minlength=count)
    stubs = defaultdict(int)
    for item, (layer, x, y) in enumerate(network.pad_location):
        if degree[roots[pad_first + item]] == 1:
            stubs[layer] += 1

    # currents drawn at the nodes
    # A load inside a segment is shared between its two end nodes in proportion to its position,
    # which is exact for the rest of the grid. The drop inside the segment is added back below.
    drawn = np.zeros(count)
    point_records = []
    for number, x, current, name in network.point_loads:
        positions = wire_nodes[number]
        segment = min(max(int(np.searchsorted(positions, x, side="right")) - 1, 0), max(len(positions) - 2, 0))
        if len(positions) < 2:
            drawn[node_of[number]] += current
            point_records.append((number, 0, 0.0, current, name))
            continue
        length = positions[segment + 1] - positions[segment]
        fraction = (x - positions[segment]) / length if length > 0 else 0.0
        drawn[node_of[number] + segment] += current * (1 - fraction)
        drawn[node_of[number] + segment + 1] += current * fraction
        point_records.append((number, segment, fraction, current, name))
    uniform_records = []
    for number, low, high, density, name in network.uniform_loads:
        positions = wire_nodes[number]
        start = int(np.searchsorted(positions, low))
        stop = int(np.searchsorted(positions, high))
        for segment in range(start, stop):
            current = density * (positions[segment + 1] - positions[segment])
            drawn[node_of[number] + segment] += current / 2
            drawn[node_of[number] + segment + 1] += current / 2
            uniform_records.append((number, segment, current, name))
    merged_drawn = np.zeros(count)
    np.add.at(merged_drawn, roots, drawn)
    drawn = merged_drawn

    # fixed nodes
    fixed = np.zeros(count, dtype=bool)
    for number, low, high in network.sources:
        positions = wire_nodes[number]
        start = int(np.searchsorted(positions, low))
        stop = int(np.searchsorted(positions, high, side="right"))
        fixed[roots[node_of[number] + start:node_of[number] + stop]] = True

    # connection to a source
    reach = UnionFind(count)
    for first, second in zip(first_nodes.tolist(), second_nodes.tolist()):
        reach.union(first, second)
    component = np.array([reach.find(item) for item in range(count)])
    fed = np.zeros(count, dtype=bool)
    fed[np.unique(component[fixed])] = True
    fed = fed[component]
    live = roots == np.arange(count)
    stranded = live & ~fed & (drawn > 0)
    if stranded.any():
        current = drawn[live & ~fed].sum()
        example = node_location[int(np.flatnonzero(stranded)[0])]
        fail(f"{net}: {stranded.sum()} loaded nodes drawing {current * 1000:.3f} mA are not connected to a source, "
             f"for example {example[0]} ({example[1] / units:.3f}, {example[2] / units:.3f})")
    floating = int((live & ~fed).sum())

    # reduced system on the free nodes
    free = live & fed & ~fixed
    number_of = -np.ones(count, dtype=np.int64)
    number_of[free] = np.arange(int(free.sum()))
    size = int(free.sum())
    diagonal = np.zeros(size)
    usable = fed[first_nodes] & fed[second_nodes]
    first_nodes, second_nodes, conductances = first_nodes[usable], second_nodes[usable], conductances[usable]
    first_free, second_free = number_of[first_nodes], number_of[second_nodes]
    np.add.at(diagonal, first_free[first_free >= 0], conductances[first_free >= 0])
    np.add.at(diagonal, second_free[second_free >= 0], conductances[second_free >= 0])
    both = (first_free >= 0) & (second_free >= 0)
    rows = np.concatenate([first_free[both], second_free[both], np.arange(size)])
    columns = np.concatenate([second_free[both], first_free[both], np.arange(size)])
    values = np.concatenate([-conductances[both], -conductances[both], diagonal])
    order = np.argsort(rows, kind="stable")
    rows, columns, values = rows[order], columns[order], values[order]
    rhs = drawn[free]
    if size == 0:
        fail(f"{net}: no free node to solve")
    started = time.time()
    solution, iterations, residual = conjugate_gradient(rows, columns, values, diagonal, rhs,
                                                        args.tolerance, args.max_iterations)
    if iterations is None:
        fail(f"{net}: the solver did not converge in {args.max_iterations} iterations (relative residual {residual:.2e})")
    drop = np.zeros(count)
    drop[free] = solution
    drop = drop[roots]

    # current balance
    edge_first_fixed = fixed[first_nodes] & ~fixed[second_nodes]
    edge_second_fixed = fixed[second_nodes] & ~fixed[first_nodes]
    into_sources = float((conductances[edge_first_fixed] * drop[second_nodes[edge_first_fixed]]).sum()
                         + (conductances[edge_second_fixed] * drop[first_nodes[edge_second_fixed]]).sum())
    total = float(drawn[fed & live].sum())
    balance = abs(into_sources - total) / total if total > 0 else 0.0
    if balance > 1e-6:
        fail(f"{net}: the source currents ({into_sources * 1000:.4f} mA) do not match the loads ({total * 1000:.4f} mA)")

    # drop at every cell along its rail segment
    segment_points = defaultdict(list)
    for record in point_records:
        segment_points[(record[0], record[1])].append(record)
    segment_uniform = defaultdict(float)
    segment_owner = {}
    for number, segment, current, name in uniform_records:
        segment_uniform[(number, segment)] += current
        segment_owner[(number, segment)] = name
    cell_drop = {}
    for key, records in segment_points.items():
        number, segment = key
        positions = wire_nodes[number]
        if len(positions) < 2:
            for record in records:
                cell_drop[record[4]] = (drop[node_of[number]], number, positions[0])
            continue
        resistance = segment_resistance[number][segment]
        start_drop = drop[node_of[number] + segment]
        end_drop = drop[node_of[number] + segment + 1]
        fractions = np.array([record[2] for record in records])
        currents = np.array([record[3] for record in records])
        order = np.argsort(fractions, kind="stable")
        fractions, currents = fractions[order], currents[order]
        left = np.cumsum(currents * fractions)
        right_total = (currents * (1 - fractions)).sum()
        right = right_total - np.cumsum(currents * (1 - fractions))
        local = resistance * ((1 - fractions) * left + fractions * right)
        local += resistance * segment_uniform.get(key, 0.0) * fractions * (1 - fractions) / 2
        values_here = start_drop * (1 - fractions) + end_drop * fractions + local
        for rank, position in enumerate(order):
            record = records[position]
            where = positions[segment] + fractions[rank] * (positions[segment + 1] - positions[segment])
            cell_drop[record[4]] = (float(values_here[rank]), number, where)

    # drop along the partition straps
    partition_worst = {}
    partition_mean = defaultdict(lambda: [0.0, 0.0])
    for key, current in segment_uniform.items():
        number, segment = key
        name = segment_owner[key]
        positions = wire_nodes[number]
        resistance = segment_resistance[number][segment]
        start_drop = drop[node_of[number] + segment]
        end_drop = drop[node_of[number] + segment + 1]
        bend = resistance * current
        candidates = [0.0, 1.0]
        if bend > 0:
            candidates.append(min(max(0.5 + (end_drop - start_drop) / bend, 0.0), 1.0))
        for fraction in candidates:
            value = start_drop * (1 - fraction) + end_drop * fraction + bend * fraction * (1 - fraction) / 2
            if name not in partition_worst or value > partition_worst[name][0]:
                where = positions[segment] + fraction * (positions[segment + 1] - positions[segment])
                partition_worst[name] = (value, number, where)
        length = positions[segment + 1] - positions[segment]
        partition_mean[name][0] += ((start_drop + end_drop) / 2 + bend / 12) * length
        partition_mean[name][1] += length

    def location(number, position):
        wire = network.wires[number]
        x, y = (position, wire["center"]) if wire["horizontal"] else (wire["center"], position)
        return "+".join(wire["layers"]), x / units, y / units

    candidates = []
    if cell_drop:
        name = max(cell_drop, key=lambda item: cell_drop[item][0])
        value, number, position = cell_drop[name]
        candidates.append((value, f"cell {name}", *location(number, position)))
    for name, (value, number, position) in partition_worst.items():
        candidates.append((value, f"{name} {net} strap", *location(number, position)))
    worst_node = int(np.argmax(np.where(live & fed, drop, -1)))
    candidates.append((float(drop[worst_node]), "grid node", node_location[worst_node][0],
                       node_location[worst_node][1] / units, node_location[worst_node][2] / units))
    worst = max(candidates, key=lambda item: item[0])

    # drop where the top's vias land on the partition straps
    landed = {}
    for number, wire in enumerate(network.wires):
        name = wire["origin"]
        if name == "DEF":
            continue
        nodes = np.arange(node_of[number], node_of[number] + len(wire_nodes[number]))
        nodes = nodes[np.isin(roots[nodes], via_ends)]
        if len(nodes) == 0:
            continue
        best = nodes[int(np.argmax(drop[nodes]))]
        landings = landed.get(name, (0, 0, 0, 0))[3] + len(nodes)
        if name not in landed or drop[best] > landed[name][0]:
            landed[name] = (float(drop[best]), number, wire_nodes[number][best - node_of[number]], landings)
        else:
            landed[name] = (*landed[name][:3], landings)

    return {
        "net": net,
        "supply": supply,
        "worst": worst,
        "partitions": {name: (value, *location(number, position), partition_mean[name][0] / partition_mean[name][1],
                              landed.get(name, (float("nan"),))[0], landed.get(name, (0, 0, 0, 0))[3])
                       for name, (value, number, position) in sorted(partition_worst.items())},
        "stubs": stubs,
        "cells": {name: (value, *location(number, position)) for name, (value, number, position) in cell_drop.items()},
        "nodes": int(size),
        "resistors": int(len(conductances)),
        "iterations": iterations,
        "residual": float(residual),
        "solve_seconds": time.time() - started,
        "current": total,
        "balance": balance,
        "floating": floating,
        "vias": dict(via_cuts),
        "notes": notes,
        "cells_loaded": len(network.point_loads),
    }


# INPUTS

def read_sources(path, nets):
    try:
        data = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the sources {path}: {error}")
    table = data.get("sources") or data.get("power", {}).get("sources")
    if not isinstance(table, dict):
        fail(f"{path}: no sources table")
    sources = {}
    for net in nets:
        points = table.get(net)
        if not points:
            fail(f"{path}: no sources for net {net}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                fail(f"{path}: the source {point} of {net} is not [layer, x, y]")
        sources[net] = [(point[0], float(point[1]), float(point[2])) for point in points]
    return sources


def read_instance_power(path):
    power = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if "instance" not in header or "total_w" not in header:
                fail(f"{path}: no instance and total_w columns")
            name_column, power_column = header.index("instance"), header.index("total_w")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    power[fields[name_column].replace("\\", "")] = float(fields[power_column])
                except (IndexError, ValueError):
                    fail(f"{path}: line {number} cannot be read")
    except OSError as error:
        fail(f"cannot read the instance power {path}: {error}")
    return power


def report_power(path):
    try:
        data = json.load(open(path))
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read the report {path}: {error}")
    value = data.get("figures", {}).get("power_mw")
    if value is None:
        figure = data.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw")
        value = figure.get("value") if isinstance(figure, dict) else figure
    return value


def pairs(items, what):
    result = {}
    for item in items or []:
        if "=" not in item:
            fail(f"{what} '{item}' is not NAME=VALUE")
        name, value = item.split("=", 1)
        result[name] = value
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Static IR drop of the top's supply grid with each partition's current spread over its supply straps.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and partition LEFs")
    parser.add_argument("--rc", required=True, help="set_layer_rc file (per-um values in kOhm/um, per-cut values in kOhm)")
    parser.add_argument("--sheet", action="append", default=[], help="LAYER=OHMS per square, for layers the RC file lacks")
    parser.add_argument("--sources", required=True, help="TOML with sources.NET = [[layer, x, y], ...]")
    parser.add_argument("--instance-power", required=True, help="TSV with instance and total_w columns")
    parser.add_argument("--block", action="append", default=[], help="MASTER=REPORT.json of a partition's own run")
    parser.add_argument("--block-mw", action="append", default=[], help="MASTER=MW, power given instead of the report's")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="limit on the drop in percent of the supply")
    parser.add_argument("--tolerance", type=float, default=1e-10, help="relative residual at which the solver stops")
    parser.add_argument("--max-iterations", type=int, default=200000)
    parser.add_argument("--compare", action="append", default=[], help="NET=NET.voltage.csv of another analysis")
    parser.add_argument("--compare-margin", type=float, default=10.0, help="um kept clear of every partition in --compare")
    parser.add_argument("--cells-out", help="CSV of the drop at every loaded cell")
    parser.add_argument("--json", help="summary as JSON")
    args = parser.parse_args()

    started = time.time()
    try:
        results, inputs = run(args)
    except InputError as error:
        print(f"ERROR: {error}")
        print("TOP IR FAIL")
        return 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("TOP IR FAIL")
        return 3
    limit_mv = args.limit_pct / 100 * args.supply * 1000
    passed = True
    for result in results:
        value = result["worst"][0] * 1000
        passed &= value <= limit_mv
    print(f"run time {time.time() - started:.1f} s")
    verdict = "PASS" if passed else "FAIL"
    print(f"TOP IR {verdict}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"verdict": verdict, "limit_pct": args.limit_pct, "nets": {
                result["net"]: {"worst_mv": result["worst"][0] * 1000,
                                "worst_pct": result["worst"][0] / args.supply * 100,
                                "where": list(result["worst"][1:]),
                                "partitions_mv": {name: value[0] * 1000 for name, value in result["partitions"].items()},
                                "partitions_mean_mv": {name: value[4] * 1000 for name, value in result["partitions"].items()},
                                "partitions_landing_mv": {name: value[5] * 1000 for name, value in result["partitions"].items()},
                                "current_ma": result["current"] * 1000}
                for result in results}}, handle, indent=2)
    return 0 if passed else 1


def run(args):
    nets = args.nets
    sheet_overrides = {name: float(value) for name, value in pairs(args.sheet, "--sheet").items()}
    given_power = {name: float(value) for name, value in pairs(args.block_mw, "--block-mw").items()}
    reports = pairs(args.block, "--block")
    masters = set(reports) | set(given_power)
    if not masters:
        fail("no partition named with --block or --block-mw")

    layers, lef_vias, macros = read_lef_files(args.lef, set(nets))
    if not any(layer["type"] == "ROUTING" for layer in layers.values()):
        fail("no technology LEF with routing layers among the LEFs")
    sheet, per_cut, sheet_origin = read_rc(args.rc, layers, sheet_overrides)
    units, sections = def_sections(args.def_file)

    via_defs = {}
    for name, via in lef_vias.items():
        rects = [(layer, *(round(value * units) for value in box)) for layer, *box in via["rects"]]
        if rects:
            via_defs[name] = via_from_rects(name, rects, layers, "technology LEF")
    via_defs.update(read_def_vias(sections["VIAS"], layers, args.def_file))
    components = read_def_components(sections["COMPONENTS"], args.def_file)
    wires, placed_vias, kinds = read_def_special_nets(sections["SPECIALNETS"], set(nets), via_defs, args.def_file)
    for net in nets:
        if net not in wires:
            fail(f"net {net} has no special wiring in {args.def_file}")
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    used = {wire["layers"][0] for net in nets for wire in wires[net]}
    rail_layer = min(used, key=routing.index)

    # partition power
    partition_power = {}
    print("TOP STATIC IR DROP")
    print(f"supply {args.supply:.3f} V, limit {args.limit_pct:.2f}% ({args.limit_pct / 100 * args.supply * 1000:.2f} mV)")
    print("partition power:")
    for master in sorted(masters):
        if master in given_power:
            partition_power[master] = given_power[master] / 1000
            print(f"  {master:<14} {given_power[master]:9.3f} mW  given on the command line")
            continue
        value = report_power(reports[master])
        if value is None:
            fail(f"{reports[master]} has no power_mw figure for {master}; pass --block-mw {master}=MW to give one")
        partition_power[master] = float(value) / 1000
        print(f"  {master:<14} {float(value):9.3f} mW  from {reports[master]}")
    partitions = [component for component in components if component[1] in masters]
    for master in masters:
        if not any(component[1] == master for component in partitions):
            fail(f"the DEF has no instance of {master}")
    for name, master, x, y, orient in partitions:
        if x is None:
            fail(f"the partition {name} is not placed")

    # cells
    power = read_instance_power(args.instance_power)
    cells = []
    missing = []
    no_lef = set()
    partition_names = {component[0] for component in partitions}
    cell_power = 0.0
    for name, master, x, y, orient in components:
        if name in partition_names:
            continue
        watts = power.get(name)
        if watts is None:
            missing.append(name)
            continue
        if watts <= 0:
            continue
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            no_lef.add(master)
            continue
        if x is None:
            fail(f"the cell {name} draws power and is not placed")
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, x + width * units / 2, y + height * units / 2, height * units, watts / args.supply))
        cell_power += watts
    if missing:
        fail(f"{len(missing)} instances of the DEF have no power row, for example {missing[0]}")
    if no_lef:
        fail(f"no LEF SIZE for the masters {', '.join(sorted(no_lef)[:5])}")
    print(f"  top cells      {cell_power * 1000:9.3f} mW  {len(cells)} cells from {args.instance_power}")
    for name, master, x, y, orient in partitions:
        if power.get(name, 0) > 0:
            print(f"  note: {name} has {power[name] * 1000:.3f} mW in the instance power too, which is not added")

    used |= {rect[0] for component in partitions for net in nets for rect in macros[component[1]]["pins"].get(net, [])}
    print("model:")
    print(f"  top cells draw at their own place on the nearest {rail_layer} rail of the net")
    print("  partitions draw evenly along their supply straps, which are solved with their resistance")
    print("  each source holds a square of its strap's width at the supply")
    print("resistance:")
    for name in routing:
        if name in used and name in sheet:
            print(f"  {name:<5} {sheet[name]:.4f} ohm/sq ({sheet_origin[name]})")
    cuts_used = {via_defs[name]["cut"] for net in nets for name, *_ in placed_vias[net]}
    for name in sorted(cuts_used):
        if name in per_cut:
            print(f"  {name:<5} {per_cut[name]:.2f} ohm a cut")

    inputs = {"units": units, "wires": wires, "placed_vias": placed_vias, "via_defs": via_defs,
              "macros": macros, "partitions": partitions, "partition_power": partition_power,
              "sources": read_sources(args.sources, nets), "cells": cells, "rail_layer": rail_layer,
              "sheet": sheet, "per_cut": per_cut}

    results = []
    limit_mv = args.limit_pct / 100 * args.supply * 1000
    for net in nets:
        result = analyse_net(net, inputs, args)
        results.append(result)
        print(f"net {net} ({kinds.get(net, 'unknown use')})")
        for note in result["notes"]:
            print(f"  {note}")
        print(f"  network: {result['nodes']} free nodes, {result['resistors']} resistors, "
              f"{len(inputs['sources'][net])} sources, {result['floating']} unloaded nodes without a source left out")
        print(f"  solver: conjugate gradient, {result['iterations']} iterations, relative residual {result['residual']:.1e}, "
              f"{result['solve_seconds']:.1f} s")
        print(f"  load {result['current'] * 1000:.3f} mA, source currents match it within {result['balance']:.1e}")
        value, what, layer, x, y = result["worst"]
        verdict = "PASS" if value * 1000 <= limit_mv else "FAIL"
        print(f"  worst drop {value * 1000:.3f} mV ({value / args.supply * 100:.3f}%) at {what}, {layer} ({x:.3f}, {y:.3f})  {verdict}")
        if result["cells"]:
            name = max(result["cells"], key=lambda item: result["cells"][item][0])
            cell = result["cells"][name]
            print(f"  worst top cell {cell[0] * 1000:.3f} mV ({cell[0] / args.supply * 100:.3f}%) at {name} ({cell[2]:.3f}, {cell[3]:.3f})")
        for layer, number in sorted(result["stubs"].items()):
            print(f"  note: {number} via ends on {layer} meet no wire and no other via")
        print("  partition straps   worst mV      %   mean mV  landings mV  landings  worst at")
        for name, (value, layer, x, y, mean, landing_value, landings) in result["partitions"].items():
            print(f"  {name:<16} {value * 1000:9.3f} {value / args.supply * 100:6.3f} {mean * 1000:9.3f} "
                  f"{landing_value * 1000:12.3f} {landings:9d}  {layer} ({x:.3f}, {y:.3f})")

    for item in args.compare:
        if "=" not in item:
            fail(f"--compare '{item}' is not NET=FILE")
        net, path = item.split("=", 1)
        result = next((result for result in results if result["net"] == net), None)
        if result is None:
            fail(f"--compare names {net}, which was not analysed")
        compare(result, path, partitions, macros, units, kinds.get(net) == "GROUND", args)

    if args.cells_out:
        with open(args.cells_out, "w") as handle:
            handle.write("net,instance,layer,x,y,drop_mv\n")
            for result in results:
                for name, (value, layer, x, y) in sorted(result["cells"].items()):
                    handle.write(f"{result['net']},{name},{layer},{x:.4f},{y:.4f},{value * 1000:.4f}\n")
    return results, inputs


def compare(result, path, partitions, macros, units, ground, args):
    boxes = []
    for name, master, x, y, orient in partitions:
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    margin = args.compare_margin
    theirs = {}
    try:
        with open(path) as handle:
            header = handle.readline().strip().split(",")
            if header[:1] != ["Instance"] or "Voltage" not in header:
                fail(f"{path}: not a voltage file with Instance and Voltage columns")
            column = header.index("Voltage")
            for number, line in enumerate(handle, start=2):
                fields = line.strip().split(",")
                try:
                    theirs[fields[0].replace("\\", "")] = float(fields[column])
                except (IndexError, ValueError):
                    fail(f"{path}: line {number} cannot be read")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    differences = []
    for name, (value, layer, x, y) in result["cells"].items():
        if any(x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin for x0, y0, x1, y1 in boxes):
            continue
        if name not in theirs:
            fail(f"{path}: no voltage for {name}")
        other = theirs[name] if ground else args.supply - theirs[name]
        differences.append((value * 1000, other * 1000, name))
    if not differences:
        fail(f"no loaded cell lies {margin} um clear of the partitions for the comparison")
    ours = np.array([item[0] for item in differences])
    other = np.array([item[1] for item in differences])
    delta = ours - other
    largest = int(np.argmax(np.abs(delta)))
    print(f"comparison with {path}, {len(differences)} loaded cells at least {margin} um from every partition")
    print(f"  worst drop here {ours.max():.3f} mV, there {other.max():.3f} mV")
    print(f"  mean drop here {ours.mean():.3f} mV, there {other.mean():.3f} mV")
    print(f"  difference here minus there: mean {delta.mean():+.3f} mV, rms {np.sqrt((delta ** 2).mean()):.3f} mV, "
          f"largest {delta[largest]:+.3f} mV at {differences[largest][2]}")


if __name__ == "__main__":
    sys.exit(main())
