"""Flat gate-level netlists and their bit-parallel simulation."""

import gzip
import random
import re


# LIBERTY
def _open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Library:
    def __init__(self):
        self.functions = {}    # master -> {output pin: expression}
        self.inputs = {}       # master -> set of input pins
        self.sequential = set()

    def read_liberty(self, path):
        with _open_text(path) as source:
            text = source.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            functions = {}
            inputs = set()
            for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", chunk):
                body = chunk[match.end():match.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    inputs.add(match.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body.split("pin (")[0])
                    if function:
                        functions[match.group(1)] = function.group(1)
            if re.search(r"\b(ff|latch)\s*\(", chunk):
                self.sequential.add(name)
            self.functions[name] = functions
            self.inputs[name] = inputs

    def read_macro_lef(self, path):
        """Macros are black boxes: their outputs are free inputs of the logic."""
        with open(path) as source:
            text = source.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name = macro.group(1)
            self.sequential.add(name)
            self.functions[name] = {}
            self.inputs[name] = set()
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction and direction.group(1) == "INPUT":
                    self.inputs[name].add(pin.group(1))
                elif direction and direction.group(1) == "OUTPUT":
                    self.functions[name][pin.group(1)] = None

    def outputs(self, master):
        return self.functions[master].keys()


# EXPRESSIONS
# Liberty precedence: ! and ' bind first, then ^, then * (or &, or juxtaposition), then + (or |).
_token = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


def compile_function(expression):
    tokens = _token.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"unparsed Liberty function: {expression}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced Liberty function: {expression}")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "(-1)"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    code = either()
    if position != len(tokens):
        raise ValueError(f"unparsed Liberty function: {expression}")
    return eval(f"lambda v: {code}")


# VERILOG
_name = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def _clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: instances with named pin connections, and ports."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}    # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.buses = {}
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
        for statement in self._statements(body):
            self._read(statement)

    @staticmethod
    def _statements(body):
        statement = []
        for token in re.findall(r"\\\S+\s|[^;\\]+|;", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token)

    def _bits(self, expression):
        expression = expression.strip()
        if expression == "":
            return []
        if expression.startswith("{"):
            parts = []
            for part in self._split_concat(expression.strip()[1:-1]):
                parts.extend(self._bits(part))
            return parts
        constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
        if constant:
            return ["1'b" + bit for bit in constant.group(2)]
        if expression.startswith("\\"):
            return [_clean(expression.split()[0])]
        indexed = re.fullmatch(r"(" + _name + r")\s*\[(\d+)\]", expression)
        if indexed:
            return [f"{_clean(indexed.group(1))}[{indexed.group(2)}]"]
        ranged = re.fullmatch(r"(" + _name + r")\s*\[(\d+):(\d+)\]", expression)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{_clean(ranged.group(1))}[{index}]" for index in range(high, low + step, step)]
        name = _clean(expression)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    @staticmethod
    def _split_concat(text):
        parts = []
        depth = 0
        current = []
        for token in re.findall(r"\\\S+\s|[{},]|[^{},\\]+", text):
            if token == "," and depth == 0:
                parts.append("".join(current))
                current = []
                continue
            depth += token.count("{") - token.count("}")
            current.append(token)
        parts.append("".join(current))
        return [part for part in parts if part.strip()]

    def _read(self, statement):
        declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in re.findall(_name, declaration.group(5)):
                name = _clean(name)
                if declaration.group(2):
                    self.buses[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if kind in ("input", "output"):
                    bits = self._bits(name)
                    (self.inputs if kind == "input" else self.outputs).extend(bits)
            return
        if statement.startswith("assign"):
            raise ValueError(f"assign statements are not read: {statement[:80]}")
        instance = re.match(r"(" + _name + r")\s+(" + _name + r")\s*\((.*)\)\s*$", statement, re.S)
        if instance is None:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master = _clean(instance.group(1).strip())
        name = _clean(instance.group(2).strip())
        if master not in self.library.functions:
            raise ValueError(f"no library cell {master} for {name}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
            bits = self._bits(expression)
            if len(bits) == 1 and not self._is_bus_pin(master, pin):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        self.instances[name] = (master, pins)

    def _is_bus_pin(self, master, pin):
        known = set(self.library.inputs[master]) | set(self.library.outputs(master))
        return pin not in known and any(name.startswith(pin + "[") for name in known)

    # CONNECTIVITY
    def drivers(self):
        result = {}
        for name, (master, pins) in self.instances.items():
            for pin in self.library.outputs(master):
                net = pins.get(pin)
                if net is not None:
                    if net in result:
                        raise ValueError(f"net {net} has two drivers")
                    result[net] = (name, pin)
        return result

    def loads(self):
        result = {}
        for name, (master, pins) in self.instances.items():
            outputs = self.library.outputs(master)
            for pin, net in pins.items():
                if pin not in outputs:
                    result.setdefault(net, []).append((name, pin))
        return result


# SIMULATION
class Simulation:
    """Every net as a word of WIDTH random patterns. Register and macro outputs and the inputs are free."""

    def __init__(self, netlist, width, seed, fixed=None, free=None):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.width = width
        self.values = {"1'b0": 0, "1'b1": self.mask, "1'bx": 0, "1'bz": 0}
        generator = random.Random(seed)
        self._generator = generator
        self._weights = {}
        fixed = fixed or {}
        free = free or {}
        library = netlist.library
        for port in netlist.inputs:
            self.values[port] = fixed[port] if port in fixed else self._weighted(port)
        compiled = {}
        pending = []
        for name in sorted(netlist.instances):
            master, pins = netlist.instances[name]
            if master in library.sequential:
                for pin in library.outputs(master):
                    net = pins.get(pin)
                    if net is not None:
                        key = (name, pin)
                        self.values[net] = free[key] if key in free else self._weighted(name + "/" + pin)
            else:
                for pin, expression in library.functions[master].items():
                    if pin in pins:
                        if (master, pin) not in compiled:
                            compiled[(master, pin)] = compile_function(expression)
                        pending.append((name, master, pin))
        self._evaluate(pending, compiled)

    # Each free value is 1 with a probability drawn anew for every block of
    # patterns, from even odds down to 1 in 64 either way. The bits of one
    # register or port vector share it, so that wide ANDs and ORs over a
    # vector (a hit in any of 16 ways, say) also take both values.
    BLOCK = 128
    WEIGHTS = (0, 0, 0, 1, 2, 4, 6, -1, -2, -4, -6)

    def _weighted(self, name):
        generator = self._generator
        group = re.sub(r"\[\d+\]", "", name.split("$")[0])
        if group not in self._weights:
            self._weights[group] = [generator.choice(self.WEIGHTS) for _ in range(0, self.width, self.BLOCK)]
        value = 0
        for block, start in enumerate(range(0, self.width, self.BLOCK)):
            size = min(self.BLOCK, self.width - start)
            weight = self._weights[group][block]
            word = generator.getrandbits(size)
            for _ in range(abs(weight)):
                if weight > 0:
                    word &= generator.getrandbits(size)
                else:
                    word |= generator.getrandbits(size)
            value |= word << start
        return value

    def _evaluate(self, pending, compiled):
        netlist = self.netlist
        library = netlist.library
        driver = {}
        for name, master, pin in pending:
            driver[netlist.instances[name][1][pin]] = (name, master, pin)
        state = {}
        for net in list(driver):
            if net in self.values:
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if top in self.values:
                    stack.pop()
                    continue
                name, master, pin = driver[top]
                pins = netlist.instances[name][1]
                missing = [pins.get(input_pin, "1'b0") for input_pin in library.inputs[master]
                           if pins.get(input_pin, "1'b0") not in self.values and pins.get(input_pin, "1'b0") in driver]
                if missing:
                    if state.get(top) == "open":
                        raise ValueError(f"combinational loop through {name}")
                    state[top] = "open"
                    stack.extend(missing)
                    continue
                inputs = {}
                for input_pin in library.inputs[master]:
                    source = pins.get(input_pin, "1'b0")
                    inputs[input_pin] = self.values.get(source, 0)
                self.values[top] = compiled[(master, pin)](inputs) & self.mask
                stack.pop()
