#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CELL_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
BUFFER_DEPTH = 64
TRACE_DIFFERS = 3

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[^\sA-Za-z0-9_])
""", re.S | re.X)


class InputError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.wires = {}          # name -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [bit nets, msb first]})
        self.assigns = []        # (left bits, right bits)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value, match.start()))
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text(encoding="utf-8")
        self.tokens = tokenize(self.text, path)
        self.index = 0

    def where(self):
        position = self.peek()[2]
        line = self.text.count("\n", 0, position) + 1 if position >= 0 else "end"
        return f"{self.path}:{line}"

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", None, -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise InputError(f"{self.where()}: expected {expected or 'a token'}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def skip_to(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take(value)

    def modules(self, structural=True):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word in ("module", "macromodule"):
                module = self.module(structural)
                found[module.name] = module
            elif word == "primitive":
                self.skip_to("endprimitive")
        return found

    def bit_range(self):
        self.take("[")
        msb = self.constant_expression(("]", ":"))
        self.take(":")
        lsb = self.constant_expression(("]",))
        self.take("]")
        return msb, lsb

    def constant_expression(self, stops):
        text = ""
        while self.peek()[1] not in stops:
            text += self.take()
        if not re.fullmatch(r"[0-9+\-* ()]+", text):
            raise InputError(f"{self.where()}: range {text!r} is not a number")
        return int(eval(text))

    def module(self, structural):
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise InputError(f"{self.path}: parameters of {module.name} are not supported")
        self.take("(")
        ansi_direction = None
        ansi_range = (None, None)
        while self.peek()[1] != ")":
            word = self.take()
            if word in ("input", "output", "inout"):
                ansi_direction = word
                ansi_range = (None, None)
            elif word in ("wire", "reg", "logic"):
                pass
            elif word == "[":
                self.index -= 1
                ansi_range = self.bit_range()
            elif word == ",":
                pass
            else:
                module.port_order.append(word)
                if ansi_direction:
                    module.ports[word] = (ansi_direction, *ansi_range)
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
            elif word in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, None)
            elif word == "assign" and structural:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif not structural:
                self.skip_statement(word)
            elif self.peek()[0] == "name" and self.peek(1)[1] == "(":
                self.instance(module, word)
            else:
                raise InputError(f"{self.where()}: unexpected {word!r} in {module.name}")

    def skip_statement(self, word):
        depth = 0
        while True:
            if word in ("begin", "case", "specify", "fork"):
                depth += 1
            elif word in ("end", "endcase", "endspecify", "join"):
                depth -= 1
                if depth <= 0:
                    return
            elif word == ";" and depth == 0:
                return
            word = self.take()

    def declaration(self, module, direction):
        msb = lsb = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            msb, lsb = self.bit_range()
        while True:
            name = self.take()
            if direction:
                module.ports[name] = (direction, msb, lsb)
            if msb is not None:
                module.wires[name] = (msb, lsb)
            if self.peek()[1] in ("=", "["):
                self.skip_to(";")
                return
            if self.take() == ";":
                return

    def instance(self, module, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # Bits of a net expression, most significant first.
    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            digits = digits.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            if re.search(r"[xXzZ?]", digits):
                raise InputError(f"{self.where()}: unknown constant {value}")
            number = int(digits[1:].replace("_", ""), base)
            count = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]
        if kind != "name":
            raise InputError(f"{self.where()}: expected a net, found {value!r}")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in module.wires:
            msb, lsb = module.wires[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]


def port_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return direction, [port]
    step = -1 if msb >= lsb else 1
    return direction, [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


# Connectivity of one module: the cell, partition and port pins on each net.
class Design:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.loads = {}
        self.drivers = {}
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise InputError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            for a, b in zip(left, right):
                self.union(a, b)
        for master, name, pins in module.instances:
            cell = library.get(master)
            if cell is None:
                raise InputError(f"{module.name}: no model or netlist for {master} ({name})")
            for pin, bits in pins.items():
                if pin not in cell.ports:
                    raise InputError(f"{module.name}: {master} has no pin {pin} ({name})")
                direction, pin_bits = port_bits(cell, pin)
                if bits and len(bits) != len(pin_bits):
                    raise InputError(f"{module.name}: {name}.{pin} takes {len(pin_bits)} bits, given {len(bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((master, name, pin_bit))
        for port in module.ports:
            direction, bits = port_bits(module, port)
            for bit in bits:
                table = self.loads if direction == "output" else self.drivers
                table.setdefault(bit, []).append(("PORT", bit, bit))
        merged_loads, merged_drivers = {}, {}
        for table, merged in ((self.loads, merged_loads), (self.drivers, merged_drivers)):
            for net, entries in table.items():
                merged.setdefault(self.find(net), []).extend(entries)
        self.loads, self.drivers = merged_loads, merged_drivers
        self.pin_net = {}
        for master, name, pins in module.instances:
            cell = library[master]
            for pin, bits in pins.items():
                for pin_bit, net in zip(port_bits(cell, pin)[1], bits):
                    self.pin_net[(name, pin_bit)] = self.find(net)
        self.port_net = {}
        for port in module.ports:
            for bit in port_bits(module, port)[1]:
                self.port_net[bit] = self.find(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b

    # Chain elements that a net reaches through buffers and inverters, with the inverters passed.
    def sinks(self, net, stop_port):
        found = []
        frontier = [(net, 0)]
        seen = set()
        for _ in range(BUFFER_DEPTH):
            following = []
            for current, inversions in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for master, name, pin in self.loads.get(current, []):
                    if master == "PORT":
                        if stop_port(name):
                            found.append(("port", name, inversions))
                    elif SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", name, inversions))
                    elif master in self.library.blocks and pin.startswith("scan_in["):
                        found.append(("block", (name, master, pin), inversions))
                    elif PASS_THROUGH.match(master) or INVERTER.match(master):
                        output = [bit for bit in self.library[master].ports
                                  if self.library[master].ports[bit][0] == "output"]
                        step = 1 if INVERTER.match(master) else 0
                        following.append((self.pin_net[(name, output[0])], inversions + step))
            frontier = following
            if not frontier:
                return found
        raise InputError(f"{self.module.name}: more than {BUFFER_DEPTH} buffers after net {net}")


class Library(dict):
    def __init__(self):
        super().__init__()
        self.blocks = {}


def read_report(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), 1):
        header = re.match(r"chain (\d+) (?:on \S+ )?length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]$", line)
        if header:
            chain, length, first, last = (int(v) for v in header.groups())
            if chain != first or chain != last:
                raise InputError(f"{path}:{number}: chain {chain} runs from scan_in[{first}] to scan_out[{last}]")
            current = chains.setdefault(chain, {"length": length, "flops": []})
        elif line.startswith("  ") and current is not None and line.strip():
            current["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise InputError(f"{path}:{number}: cannot read {line!r}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise InputError(f"{path}: chain {chain} lists {len(entry['flops'])} flops for length {entry['length']}")
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


def plain(name):
    return name.replace("\\", "")


# Every chain is followed from its scan_in bit. A partition on the way adds its own traced chain.
def trace_level(design, report, blocks, problems, prefix=""):
    module = design.module
    width = len(port_bits(module, "scan_in")[1])
    if len(port_bits(module, "scan_out")[1]) != width:
        raise InputError(f"{module.name}: scan_in and scan_out differ in width")
    traced = {}
    owner = {}
    for chain in range(width):
        flops, inverters, segments, own = [], 0, [], 0
        net = design.port_net[f"scan_in[{chain}]"]
        end = None
        while True:
            sinks = design.sinks(net, lambda port: port.startswith("scan_out["))
            if len(sinks) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                text = ", ".join(plain(str(s[1])) for s in sinks) or "nothing"
                problems.append(f"{prefix}chain {chain}: after {plain(where)} the chain reaches {text}")
                break
            kind, target, inversions = sinks[0]
            inverters += inversions
            if kind == "port":
                end = target
                break
            if kind == "flop":
                if target in owner:
                    problems.append(f"{prefix}chain {chain}: {plain(target)} is already on chain {owner[target]}")
                    break
                owner[target] = chain
                flops.append(target)
                own += 1
                net = design.pin_net.get((target, "QN"))
                if net is None:
                    problems.append(f"{prefix}chain {chain}: {plain(target)} drives nothing from QN")
                    break
                continue
            instance, master, pin = target
            inner_chain = int(pin[len("scan_in["):-1])
            inner = blocks[master][inner_chain]
            segments.append((instance, master, inner_chain, len(flops)))
            flops += [f"{instance}/{flop}" for flop in inner["flops"]]
            inverters += inner["inverters"]
            if inner["end"] is None:
                problems.append(f"{prefix}chain {chain}: chain {inner_chain} of {instance} does not reach its end")
                break
            net = design.pin_net.get((instance, inner["end"]))
            if net is None:
                problems.append(f"{prefix}chain {chain}: {inner['end']} of {instance} is not connected")
                break
        traced[chain] = {"flops": flops, "inverters": inverters, "end": end, "segments": segments, "own": own}
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"{prefix}chain {chain} ends at {end}")

    scan_flops = {name for master, name, _ in module.instances if SCAN_FLOP.match(master)}
    missing = scan_flops - set(owner)
    if missing:
        sample = ", ".join(sorted(plain(name) for name in missing)[:5])
        problems.append(f"{prefix}{len(missing)} scan flops are on no chain ({sample})")

    # The report lists each chain in the order the layout stitched it. A chain through a partition
    # is held to the partition's report instead.
    for chain, entry in traced.items():
        if chain not in report:
            if not entry["segments"]:
                problems.append(f"{prefix}chain {chain} is missing from the chain report")
            continue
        found = [plain(flop) for flop in entry["flops"]]
        expected = report[chain]["flops"]
        if found != expected:
            position = next((i for i, (a, b) in enumerate(zip(found, expected)) if a != b),
                            min(len(found), len(expected)))
            problems.append(f"{prefix}chain {chain} differs from the report at position {position}: "
                            f"the netlist has {len(found)} flops, the report {len(expected)}")
    for chain in report:
        if chain not in traced:
            problems.append(f"{prefix}chain {chain} of the report has no scan_in[{chain}]")
    return traced


def write_cells(cells_dir, out):
    parts = []
    for path in sorted(Path(cells_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text(encoding="utf-8")
        parts.append(text)
        for suffix in VT_SUFFIXES:
            parts.append(re.sub(CELL_SUFFIX + r"\b", suffix, text))
    if not parts:
        raise InputError(f"{cells_dir}: no cell models")
    out.write_text("\n".join(parts), encoding="utf-8")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a layout netlist and write the shift bench.")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--report", required=True, help="scan chain report of the level")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "REPORT"),
                        help="a partition linked into the level")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro simulation model")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=BIT",
                        help="input held at a value other than 0 during the shift")
    parser.add_argument("--out", required=True, help="folder for the chain table, cell models and file list")
    parser.add_argument("--bench", required=True, help="the shift bench")
    args = parser.parse_args()

    try:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for stale in ("files.f", "scan_chains.svh", "chains.txt"):
            (out / stale).unlink(missing_ok=True)
        library = Library()
        cell_files = sorted(Path(args.cells).glob("asap7sc7p5t_*.v"))
        for path in cell_files:
            for name, module in Parser(path).modules(structural=False).items():
                library[name] = module
                for suffix in VT_SUFFIXES:
                    library[name.replace(CELL_SUFFIX, suffix)] = module
        for path in args.macro:
            library.update(Parser(path).modules(structural=False))

        problems = []
        block_chains = {}
        block_reports = {}
        for name, netlist, report_path in args.block:
            modules = Parser(netlist).modules()
            if name not in modules:
                raise InputError(f"{netlist}: no module {name}")
            library[name] = modules[name]
            library.blocks[name] = modules[name]
            block_reports[name] = read_report(report_path)
            block_chains[name] = trace_level(Design(modules[name], library), block_reports[name], {}, problems,
                                             f"{name} ")

        modules = Parser(args.netlist).modules()
        tops = [name for name in modules if name not in library]
        if len(tops) != 1:
            raise InputError(f"{args.netlist}: expected one module, found {', '.join(tops) or 'none'}")
        top = modules[tops[0]]
        report = read_report(args.report)
        design = Design(top, library)
        traced = trace_level(design, report, block_chains, problems)

        for clock in args.clock:
            if clock not in top.ports:
                raise InputError(f"{top.name} has no clock port {clock}")
        holds = {}
        for hold in args.hold:
            port, _, bit = hold.partition("=")
            if port not in top.ports or top.ports[port][0] != "input" or bit not in ("0", "1"):
                raise InputError(f"--hold {hold}: {top.name} has no such input, or the value is not 0 or 1")
            holds[port] = f"1'b{bit}"
        for port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            if port not in top.ports:
                raise InputError(f"{top.name} has no port {port}")

        # Lengths come from the reports: the level's own chains, or the partition chain that the
        # trace enters. The trace adds only the inverters it finds on the way.
        chains = sorted(traced)
        lengths, inverts = [], []
        for chain in chains:
            entry = traced[chain]
            if chain in report:
                length = report[chain]["length"]
            elif entry["segments"]:
                length = entry["own"] + sum(block_reports[master][inner]["length"]
                                            for _, master, inner, _ in entry["segments"])
            else:
                length = 0
            lengths.append(length)
            inverts.append((length + entry["inverters"]) % 2)

        table = [f"chain {chain}: length {lengths[i]}, {traced[chain]['inverters']} inverters, "
                 f"ends at {traced[chain]['end'] or 'nothing'}"
                 + "".join(f", through {inst} chain {inner}" for inst, _, inner, _ in traced[chain]["segments"])
                 for i, chain in enumerate(chains)]
        (out / "chains.txt").write_text("\n".join(table + problems) + "\n", encoding="utf-8")

        header = [f"localparam int CHAINS = {len(chains)};",
                  f"localparam int LONGEST = {max(lengths)};",
                  "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(v) for v in lengths) + "};",
                  "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(v) for v in inverts) + "};",
                  "logic [CHAINS-1:0] scan_in_bits;",
                  "wire [CHAINS-1:0] scan_out_bits;",
                  "",
                  f"{top.name} dut ("]
        connections = []
        for port in top.port_order:
            direction = top.ports[port][0]
            if port == "scan_in":
                value = "scan_in_bits"
            elif port == "scan_out":
                value = "scan_out_bits"
            elif port in args.clock:
                value = "shift_clock"
            elif port in ("scan_en", "test_mode"):
                value = "1'b1"
            elif port in holds:
                value = holds[port]
            elif direction == "input":
                value = "'0"
            else:
                value = ""
            connections.append(f"  .{port}({value})")
        header.append(",\n".join(connections))
        header.append(");")
        (out / "scan_chains.svh").write_text("\n".join(header) + "\n", encoding="utf-8")

        write_cells(args.cells, out / "cells.v")
        files = [str(out / "cells.v"), *args.macro, *[netlist for _, netlist, _ in args.block], args.netlist, args.bench]
        files = [str(Path(path).resolve()) for path in files]
        (out / "files.f").write_text(f"+incdir+{out.resolve()}\n" + "\n".join(files) + "\n", encoding="utf-8")
    except (InputError, OSError) as error:
        print(f"scan bench: {error}", file=sys.stderr)
        return 2

    for line in table:
        print(line)
    for line in problems:
        print(f"FAIL {line}")
    return TRACE_DIFFERS if problems else 0


if __name__ == "__main__":
    sys.exit(main())
