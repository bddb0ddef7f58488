#!/usr/bin/env python3
"""Sort the hold cells of a routed netlist by where their chains end and start.

Reads a flat gate-level netlist (one module, as the layout flow writes it) and the
LEF files that give the pin directions of every master in it. Each delay cell (HB*) is
followed forward through buffers and delay cells to the pins that it delays, and back
through them to the pin or port that drives the chain. It prints one table by endpoint
and one by start, and the count of instances whose name starts with 'hold'.

Exit status 1 on any unparsed statement, a master without a LEF, a net with no driver
or several, or a netlist without delay cells: the tables are then not written.
"""

import argparse
import collections
import json
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
DELAY = re.compile(r"^HB")
FLOP = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")


class Fail(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and len(words) > 1:
                    directions[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
                    pin = None
    return directions


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|\[[0-9:]+\]|[0-9]+'[bhd][0-9a-fA-FxXzZ]+|[0-9]+|[().,;:{}=.]", text)


def parse_netlist(path):
    """Ports {name: direction} with buses expanded, instances [(master, name, {pin: net})]."""
    with open(path) as source:
        text = source.read()
    words = tokens(text)
    ports = {}
    instances = []
    index = 0
    count = len(words)

    def statement_end(start):
        end = start
        while end < count and words[end] != ";":
            end += 1
        if end == count:
            raise Fail("netlist: statement without ';' at token %d" % start)
        return end

    while index < count:
        word = words[index]
        if word == "module":
            index = statement_end(index) + 1
        elif word == "endmodule":
            index += 1
        elif word in ("input", "output", "inout", "wire"):
            end = statement_end(index)
            body = words[index + 1:end]
            width = None
            if body and body[0].startswith("["):
                width = body[0]
                body = body[1:]
            names = [name for name in body if name != ","]
            if word != "wire":
                for name in names:
                    if width:
                        high, low = (int(value) for value in width.strip("[]").split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports["%s[%d]" % (name, bit)] = word.upper()
                    else:
                        ports[name] = word.upper()
            index = end + 1
        elif word == "assign":
            end = statement_end(index)
            body = words[index + 1:end]
            if len(body) != 3 or body[1] != "=":
                raise Fail("netlist: unparsed assign %s" % " ".join(body))
            instances.append(("assign", "assign_%d" % len(instances), {"Y": body[0], "A": body[2]}))
            index = end + 1
        elif re.match(r"^[A-Za-z_\\]", word):
            end = statement_end(index)
            body = words[index:end]
            if len(body) < 4 or body[2] != "(":
                raise Fail("netlist: unparsed statement %s" % " ".join(body[:8]))
            master, name = body[0], body[1]
            pins = {}
            position = 3
            while position < len(body) - 1:
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != ".":
                    raise Fail("netlist: unparsed connection in %s at %s" % (name, body[position]))
                pin = body[position + 1]
                if body[position + 2] != "(":
                    raise Fail("netlist: unparsed connection in %s" % name)
                if body[position + 3] == ")":
                    position += 4
                    continue
                if body[position + 3] == "{":
                    # a bus pin joined to a concatenation, most significant bit first
                    close = body.index("}", position + 3)
                    nets = [net for net in body[position + 4:close] if net != ","]
                    if body[close + 1] != ")":
                        raise Fail("netlist: unparsed concatenation in %s" % name)
                    for bit, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, bit)] = net
                    position = close + 2
                    continue
                net = body[position + 3]
                if body[position + 4] != ")":
                    raise Fail("netlist: a connection of %s to more than one net" % name)
                pins[pin] = net
                position += 5
            instances.append((master, name, pins))
            index = end + 1
        else:
            raise Fail("netlist: unexpected token %r" % word)
    return ports, instances


def build(ports, instances, directions):
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "INPUT":
            drivers[port].append(("port", port, None))
        elif direction == "OUTPUT":
            sinks[port].append(("port", port, None))
    for master, name, pins in instances:
        if master == "assign":
            drivers[pins["Y"]].append(("assign", name, "Y"))
            sinks[pins["A"]].append(("assign", name, "A"))
            continue
        if master not in directions:
            raise Fail("no LEF gives the pins of %s (instance %s)" % (master, name))
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise Fail("%s has no pin %s in its LEF (instance %s)" % (master, pin, name))
            if direction == "OUTPUT":
                drivers[net].append(("inst", name, pin))
            elif direction == "INPUT":
                sinks[net].append(("inst", name, pin))
            else:
                raise Fail("pin %s/%s is %s" % (name, pin, direction))
    return drivers, sinks


def port_group(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def instance_group(name):
    name = name.lstrip("\\")
    parts = name.split(".")
    if parts[0].startswith("u_stop"):
        return "ring stop " + parts[0]
    return parts[0] if len(parts) > 1 else "top logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--json", help="also write the tables to this file")
    args = parser.parse_args()
    try:
        directions = read_lef_directions(args.lef)
        ports, instances = parse_netlist(args.netlist)
        drivers, sinks = build(ports, instances, directions)
        masters = {name: master for master, name, pins in instances}
        pins_of = {name: pins for master, name, pins in instances}
        for net, found in drivers.items():
            if len(found) > 1:
                raise Fail("net %s has %d drivers" % (net, len(found)))

        def is_buffer(name):
            return bool(BUFFER.match(masters.get(name, "")))

        def endpoint_kinds(net, seen):
            kinds = set()
            for kind, name, pin in sinks.get(net, []):
                if kind == "port":
                    kinds.add("output port")
                elif kind == "assign":
                    kinds.add("other")
                elif is_buffer(name):
                    if name in seen:
                        continue
                    seen.add(name)
                    kinds |= endpoint_kinds(pins_of[name]["Y"], seen)
                elif FLOP.match(masters[name]):
                    kinds.add("flop %s" % ("SI" if pin == "SI" else "D" if pin == "D" else pin))
                elif masters[name].startswith("rrp_"):
                    kinds.add("partition pin")
                elif masters[name].startswith("ICG"):
                    kinds.add("clock gate %s" % pin)
                else:
                    kinds.add("logic")
            return kinds

        def logic_source(name):
            # the nearest register, port or partition behind a gate, breadth first
            frontier = [name]
            seen = {name}
            for _ in range(8):
                found = []
                following = []
                for gate in frontier:
                    for pin, net in pins_of[gate].items():
                        if directions.get(masters[gate], {}).get(pin) != "INPUT":
                            continue
                        for kind, driver, _ in drivers.get(net, []):
                            if kind == "port":
                                found.append("port " + port_group(driver))
                            elif kind == "inst" and driver not in seen:
                                seen.add(driver)
                                if FLOP.match(masters[driver]):
                                    found.append("flop " + instance_group(driver))
                                elif masters[driver].startswith("rrp_"):
                                    found.append("partition " + driver.lstrip("\\"))
                                else:
                                    following.append(driver)
                if found:
                    return sorted(found)[0]
                frontier = following
            return "unknown"

        def start_of(net):
            for _ in range(10000):
                found = drivers.get(net, [])
                if not found:
                    raise Fail("net %s has no driver" % net)
                kind, name, pin = found[0]
                if kind == "port":
                    return "port " + port_group(name)
                if kind == "assign":
                    return "assign"
                if is_buffer(name):
                    net = pins_of[name]["A"]
                    continue
                if FLOP.match(masters[name]):
                    return "flop " + instance_group(name)
                if masters[name].startswith("rrp_"):
                    return "partition " + name.lstrip("\\")
                return "logic from " + logic_source(name)
            raise Fail("a buffer loop through net %s" % net)

        by_end = collections.Counter()
        by_start = collections.Counter()
        delay_cells = 0
        hold_named = 0
        for master, name, pins in instances:
            if name.lstrip("\\").startswith("hold"):
                hold_named += 1
            if not DELAY.match(master):
                continue
            delay_cells += 1
            kinds = endpoint_kinds(pins["Y"], {name})
            by_end[kinds.pop() if len(kinds) == 1 else "mixed or none"] += 1
            by_start[start_of(pins["A"])] += 1
        if delay_cells == 0:
            raise Fail("no delay cells in %s" % args.netlist)
    except (Fail, OSError, KeyError) as error:
        print("hold_cells: FAIL: %s" % error, file=sys.stderr)
        return 1

    print("delay cells %d, instances named hold* %d" % (delay_cells, hold_named))
    print("by endpoint")
    for kind, number in by_end.most_common():
        print("  %-40s %6d" % (kind, number))
    print("by start")
    for kind, number in by_start.most_common():
        print("  %-40s %6d" % (kind, number))
    if args.json:
        with open(args.json, "w") as sink:
            json.dump({"delay_cells": delay_cells, "hold_named": hold_named,
                       "by_end": dict(by_end), "by_start": dict(by_start)}, sink, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
