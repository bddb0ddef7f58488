#!/usr/bin/env python3
"""Functional patch of the lane's flood return, as odb commands on the routed lane."""

import argparse
import json
import re
import sys

from netlist import Library, Netlist, Simulation

# PATCH PORTS
# Each input of the patch meets the frozen netlist at a register's inverted
# output (QN; every flop is an SDFH or DFFHQN). The flood mask meets it where
# the buffers and inverters after the register's QN end, and each output
# takes over the logic loads there; the scan input that QN also feeds keeps
# the register itself.
SCAN_PINS = {"SI"}
REPEATER = re.compile(r"^(BUF|INV|HB)")


def port_map():
    ports = {"relay_enable_n": "u_regs.relay_enable"}
    for bit in range(128):
        ports[f"depths_n[{bit}]"] = f"u_decide.depths[{bit}]"
        ports[f"thresholds_n[{bit}]"] = f"u_regs.thresholds[{bit}]"
    for bit in range(3):
        ports[f"pcp_n[{bit}]"] = f"pcp_l4[{bit}]"
    for bit in range(8):
        ports[f"fid_n[{bit}]"] = f"fid_l4[{bit}]"
    for bit in range(6):
        ports[f"src_port_n[{bit}]"] = f"src_port_l4[{bit}]"
    taps = {}
    for bit in range(64):
        taps[bit] = f"flood_mask_l5[{bit}]"
    return ports, taps


def chain_end(netlist, net, loads):
    """The net where a run of single-load buffers and inverters from net ends, and its inversions."""
    inversions = 0
    while True:
        logic_loads = [(name, pin) for name, pin in loads.get(net, []) if pin not in SCAN_PINS]
        if len(logic_loads) != 1:
            return net, inversions
        name, _ = logic_loads[0]
        master, pins = netlist.instances[name]
        if not REPEATER.match(master):
            return net, inversions
        if master.startswith("INV"):
            inversions += 1
        net = pins["Y"]


def merge(modules):
    """One netlist of the patch modules; an input named as an earlier module's output reads that output."""
    merged = object.__new__(Netlist)
    merged.library = modules[0].library
    merged.instances = {}
    merged.inputs = []
    merged.outputs = []
    merged.buses = {}
    produced = set()
    for index, module in enumerate(modules):
        ports = set(module.inputs) | set(module.outputs)

        def rename(net):
            if net in ports or net.startswith("1'b"):
                return net
            return f"m{index}_{net}"

        for name, (master, pins) in module.instances.items():
            merged.instances[f"m{index}_{name}"] = (master, {pin: rename(net) for pin, net in pins.items()})
        for port in module.inputs:
            if port not in produced and port not in merged.inputs:
                merged.inputs.append(port)
        produced.update(module.outputs)
        merged.outputs = list(module.outputs)
    return merged


def register_index(netlist):
    index = {}
    for name, (master, _) in netlist.instances.items():
        if master in netlist.library.sequential and "_ASAP7_" in master:
            base = name.split("$")[0]
            if base in index:
                raise ValueError(f"two registers named {base}")
            index[base] = name
    return index


def informative(value, width):
    count = bin(value).count("1")
    return width // 64 <= count <= width - width // 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the routed lane")
    parser.add_argument("--patch", action="append", required=True,
                        help="synthesized patch modules, each reading the outputs of those before it")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL, for the check")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1 << 17)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--changed", type=int, required=True,
                        help="registers whose next state the change must reach")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library()
    for path in args.lib:
        library.read_liberty(path)
    for path in args.lef:
        library.read_macro_lef(path)
    frozen = Netlist(args.frozen, library)
    patch = merge([Netlist(path, library) for path in args.patch])
    registers = register_index(frozen)
    ports, taps = port_map()
    width = args.width
    loads = frozen.loads()

    def register_qn(register):
        if register not in registers:
            raise ValueError(f"no register {register} in the frozen netlist")
        net = frozen.instances[registers[register]][1].get("QN")
        if net is None:
            raise ValueError(f"{register} has no net on QN")
        return net

    # FROZEN PATTERNS
    # scan_en is held at 0, as in functional mode.
    frozen_values = Simulation(frozen, width, args.seed, fixed={"scan_en": 0}).values

    # PATCH PATTERNS
    # Each flood mask bit uses the patch output of the polarity in which its
    # buffers end; the other output's gates are not placed.
    connections = {}
    used_outputs = {}
    for bit, register in taps.items():
        end, inversions = chain_end(frozen, register_qn(register), loads)
        connections[f"flood_mask_n[{bit}]"] = end
        connections[f"flood_mask[{bit}]"] = end
        if inversions % 2 == 0:
            used_outputs[f"flood_mask_patched_n[{bit}]"] = end
        else:
            used_outputs[f"flood_mask_patched[{bit}]"] = end
    for port in patch.inputs:
        if port in connections:
            continue
        if port not in ports:
            raise ValueError(f"patch port {port} has no place in the frozen netlist")
        connections[port] = register_qn(ports[port])
    for port in patch.outputs:
        if not re.fullmatch(r"flood_mask_patched(_n)?\[\d+\]", port):
            raise ValueError(f"patch output {port} has no place in the frozen netlist")
    patch_values = Simulation(patch, width, args.seed + 1,
                              fixed={port: frozen_values[net] for port, net in connections.items()}).values

    # REUSE OF FROZEN NETS
    # A patch net whose patterns equal those of a frozen net is taken from that
    # net, and the gates behind it are not added. Nets that are almost constant
    # over the patterns are never matched, and the patch's outputs are always
    # added.
    by_value = {}
    for net, value in frozen_values.items():
        if not net.startswith("1'b") and informative(value, width):
            by_value.setdefault(value, net)
    drivers = patch.drivers()
    reused = {}
    needed = set()
    stack = [drivers[port][0] for port in used_outputs]
    while stack:
        name = stack.pop()
        if name in needed:
            continue
        needed.add(name)
        master, pins = patch.instances[name]
        for pin in library.inputs[master]:
            net = pins.get(pin)
            if net is None or net in connections or net.startswith("1'b"):
                continue
            if patch_values[net] in by_value and net not in patch.outputs:
                reused[net] = by_value[patch_values[net]]
            elif net in drivers:
                stack.append(drivers[net][0])

    # CELLS, NETS AND REWIRED LOADS
    def new_net(net):
        return "eco_return_" + net.replace("[", "_").replace("]", "").strip("_")

    cells = []
    for index, name in enumerate(sorted(needed)):
        master, pins = patch.instances[name]
        wiring = {}
        for pin, net in sorted(pins.items()):
            if net.startswith("1'b"):
                raise ValueError(f"patch cell {name} has a constant input; the ECO places no tie cell")
            if net in connections:
                wiring[pin] = ("frozen", connections[net])
            elif net in reused:
                wiring[pin] = ("frozen", reused[net])
            else:
                wiring[pin] = ("new", new_net(net))
        cells.append({"name": f"eco_return_{index}", "master": master, "pins": wiring})
    new_nets = sorted({net for cell in cells for kind, net in cell["pins"].values() if kind == "new"})
    rewired = []
    for port, end in sorted(used_outputs.items()):
        for name, pin in loads.get(end, []):
            if pin not in SCAN_PINS:
                rewired.append({"cell": name, "pin": pin, "net": new_net(port), "old": end})
    if not rewired:
        raise ValueError("the patch takes over no load")

    # CHECK
    # The frozen netlist with the patch applied must give every register, macro
    # input and output port the patterns of the patched RTL's own synthesis.
    result = object.__new__(Netlist)
    result.library = library
    result.inputs = frozen.inputs
    result.outputs = frozen.outputs
    result.buses = frozen.buses
    result.instances = {name: (master, dict(pins)) for name, (master, pins) in frozen.instances.items()}
    for entry in rewired:
        result.instances[entry["cell"]][1][entry["pin"]] = entry["net"]
    for cell in cells:
        result.instances[cell["name"]] = (cell["master"], {pin: net for pin, (kind, net) in cell["pins"].items()})
    patched = Netlist(args.patched, library)
    patched_registers = register_index(patched)
    differing = sorted(set(registers) ^ set(patched_registers))
    if differing:
        raise ValueError(f"registers differ between the netlists: {differing[:5]}")
    free = {}
    shared = {}
    for base, name in registers.items():
        for pin in library.outputs(frozen.instances[name][0]):
            net = frozen.instances[name][1].get(pin)
            if net is not None:
                free[(name, pin)] = frozen_values[net]
                shared[(patched_registers[base], pin)] = frozen_values[net]
    for name, (master, pins) in frozen.instances.items():
        if master in library.sequential and "_ASAP7_" not in master:
            for pin in library.outputs(master):
                if pin in pins:
                    free[(name, pin)] = frozen_values[pins[pin]]
                    shared[(name, pin)] = frozen_values[pins[pin]]
    inputs = {port: frozen_values[port] for port in frozen.inputs}
    mine = Simulation(result, width, args.seed + 2, fixed=inputs, free=free).values
    theirs = Simulation(patched, width, args.seed + 3, fixed=inputs, free=shared).values

    mismatches = []
    changed = 0
    for base, name in registers.items():
        pins = frozen.instances[name][1]
        if "D" not in pins:
            continue
        reference = theirs.get(patched.instances[patched_registers[base]][1].get("D"), 0)
        if mine.get(result.instances[name][1]["D"], 0) != reference:
            mismatches.append(base)
        if frozen_values.get(pins["D"], 0) != reference:
            changed += 1
    for name, (master, pins) in frozen.instances.items():
        if master in library.sequential and "_ASAP7_" not in master and name in patched.instances:
            for pin in library.inputs[master]:
                if pin in pins and mine.get(pins[pin], 0) != theirs.get(patched.instances[name][1].get(pin), 0):
                    mismatches.append(f"{name}/{pin}")
    # Scan outputs are tied low in the RTL and end the chains in the layout.
    for port in frozen.outputs:
        if port.startswith("scan_out"):
            continue
        if port in patched.outputs and mine.get(port, 0) != theirs.get(port, 0):
            mismatches.append(port)

    report = {
        "patch_cells": len(cells),
        "patch_cells_synthesized": len(patch.instances),
        "reused_nets": len(reused),
        "new_nets": len(new_nets),
        "rewired_pins": len(rewired),
        "registers_changed": changed,
        "frozen_instances": len(frozen.instances),
        "patterns": width,
        "mismatch_count": len(mismatches),
        "mismatches": mismatches[:20],
        "masters": sorted({cell["master"] for cell in cells}),
    }
    with open(args.report, "w") as sink:
        json.dump(report, sink, indent=1)
    if mismatches:
        print(f"lane patch: {len(mismatches)} points differ from the patched RTL's synthesis, "
              f"first {mismatches[:5]}", file=sys.stderr)
        return 1
    # Patterns that never reach the change prove nothing, so the registers
    # that it changes must each have shown the difference.
    if changed != args.changed:
        print(f"lane patch: {changed} registers differ between the frozen and the patched synthesis, "
              f"not {args.changed}", file=sys.stderr)
        return 1

    # ODB COMMANDS
    lines = []
    for net in new_nets:
        lines.append(f"eco_new_net {{{net}}}")
    for cell in cells:
        lines.append(f"eco_new_cell {{{cell['name']}}} {cell['master']}")
        for pin, (kind, net) in cell["pins"].items():
            lines.append(f"eco_connect {{{cell['name']}}} {pin} {kind} {{{net}}}")
    for entry in rewired:
        lines.append(f"eco_rewire {{{entry['cell']}}} {entry['pin']} {{{entry['net']}}}")
    with open(args.tcl, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print(f"lane patch: {len(cells)} cells ({len(patch.instances)} synthesized, {len(reused)} nets reused), "
          f"{len(rewired)} pins rewired, {changed} registers change; every register, macro input and port "
          f"equals the patched RTL's synthesis over {width} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
