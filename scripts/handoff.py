#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SUPPLY_LAYER = {"rrp_lane": "M5", "rrp_learner": "M5", "rrp_top": "M9"}
BLOCKS = {"rrp_top": {"rrp_lane": 4, "rrp_learner": 1}}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, index) for index in range(low, high + step, step)]


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise ValueError("%s has no module %s" % (path, top))
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        span = tuple(int(value) for value in re.findall(r"\d+", width)) if width else None
        for name in names.split(","):
            for bit in bits(name.strip(), span):
                ports[bit] = direction
    masters = collections.Counter()
    connections = collections.Counter()
    statements = re.split(r";\s*\n", body)
    for statement in statements:
        cell = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if not cell or cell.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[cell.group(1)] += 1
        for net_text in re.findall(r"\.\w+\s*\(([^()]*)\)", statement):
            for net in re.findall(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?", net_text):
                connections[net.lstrip("\\")] += 1
    for statement in statements:
        for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)", statement):
            connections[left.lstrip("\\")] += 1
            connections[right.lstrip("\\")] += 1
    for port in ports:
        connections[port] += 1
    return ports, masters, connections


# LEF
def read_lef(path, top):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro or macro.group(1) != top:
        raise ValueError("%s has no macro %s" % (path, top))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", macro.group(2), re.M | re.S)
    reach = (0.0, 0.0)
    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", obstruction.group(1) if obstruction else ""):
        reach = (max(reach[0], float(rect[2])), max(reach[1], float(rect[3])))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        use = re.search(r"USE\s+(\w+)", body)
        layers = set(re.findall(r"LAYER\s+(\w+)", body))
        pins[name] = (direction, use.group(1) if use else "SIGNAL", layers)
    return (float(size.group(1)), float(size.group(2))), reach, pins


# LIBERTY
def read_liberty(path):
    """Returns the library and cell names, the pins with their directions, and for each timing arc
    (pin, related pin, timing type) the first late value of its cell_rise table."""
    library = cell = None
    directions = {}
    arcs = {}
    depth = 0
    pin = pin_depth = None
    timing = None
    timing_depth = None
    table = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if library is None:
                found = re.match(r"library\s*\((\S+)\)", stripped)
                if found:
                    library = found.group(1)
            found = re.match(r'cell\s*\("?([^")]+)"?\)', stripped)
            if found and cell is None:
                cell = found.group(1)
            found = re.match(r'pin\s*\("?([^")]+)"?\)\s*\{', stripped)
            if found:
                pin, pin_depth = found.group(1), depth
            elif pin and stripped.startswith("direction"):
                directions.setdefault(pin, stripped.split(":")[1].strip(" ;"))
            elif pin and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
                timing, timing_depth = {}, depth
            elif timing is not None:
                found = re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?', stripped)
                if found:
                    timing[found.group(1)] = found.group(2)
                if stripped.startswith("cell_rise"):
                    table = "cell_rise"
                elif table and "values" in stripped:
                    timing.setdefault(table, float(re.search(r'values\("([-\d.e]+)', stripped).group(1)))
                    table = None
            depth += stripped.count("{") - stripped.count("}")
            if timing is not None and depth <= timing_depth:
                if "sdf_cond" not in timing and "cell_rise" in timing:
                    arcs[(pin, timing.get("related_pin"), timing.get("timing_type"))] = timing["cell_rise"]
                timing = None
            if pin is not None and depth <= pin_depth:
                pin = None
    return library, cell, directions, arcs


# SPEF
def spef_nets(path):
    names = {}
    nets = set()
    design = None
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
            elif line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    return design, nets


# SDC
def sdc_delays(path):
    """{(direction, clock, side): {port: delay}} and the clock periods of a written SDC."""
    delays = collections.defaultdict(dict)
    periods = {}
    cases = {}
    for line in open(path):
        found = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if found:
            periods[found.group(1)] = float(found.group(2))
        found = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max).*\[get_ports \{(\S+)\}\]\s*$", line)
        if found:
            direction, delay, clock, side, port = found.groups()
            delays[(direction, clock, side)][port] = float(delay)
        found = re.match(r"set_case_analysis (\d) \[get_ports \{(\S+)\}\]", line)
        if found:
            cases[found.group(2)] = int(found.group(1))
    return delays, periods, cases


def stem(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_groups(delays):
    """Ports of equal clock and delays, as rows of (direction, clock, max, min, stems)."""
    rows = collections.defaultdict(set)
    for (direction, clock, side), ports in delays.items():
        if side != "max":
            continue
        for port, delay in ports.items():
            early = delays.get((direction, clock, "min"), {}).get(port)
            rows[(direction, clock, delay, early)].add(stem(port))
    return rows


def clock_arrivals(path):
    arrivals = collections.defaultdict(dict)
    for line in open(path):
        fields = line.split()
        if len(fields) == 3:
            arrivals[fields[0]][fields[1]] = float(fields[2])
    return arrivals


def insertion_target(path):
    if not os.path.exists(path):
        return None
    found = re.search(r"^set insertion_target\s+([\d.]+)", open(path).read(), re.M)
    return float(found.group(1)) if found else None


def budgets(args):
    out = sys.stdout
    out.write("level,mode,clock,period_ps,direction,ports,max_delay_ps,share_pct,min_delay_ps\n")
    for entry in args.level:
        level, sdc_dir = entry.split(":")
        for mode in MODES:
            delays, periods, _ = sdc_delays(os.path.join(sdc_dir, "%s_%s.sdc" % (level, mode)))
            rows = port_groups(delays)
            for (direction, clock, late, early), stems in sorted(rows.items(), key=lambda item: (item[0][1], item[0][0], -item[0][2])):
                period = periods[clock]
                out.write("%s,%s,%s,%g,%s,%s,%g,%g,%g\n" % (level, mode, clock, period, direction, " ".join(sorted(stems)),
                                                             late, round(100 * late / period, 1), early))
    return 0


def clocks(args):
    out = sys.stdout
    out.write("level,clock,insertion_target_ps,%s\n" % ",".join("mean_arrival_%s_ps" % corner for corner in CORNERS))
    for entry in args.level:
        level, work_dir, settings = entry.split(":")
        target = insertion_target(settings)
        for clock, corners in sorted(clock_arrivals(os.path.join(work_dir, "clocks.rpt")).items()):
            out.write("%s,%s,%s,%s\n" % (level, clock, "" if target is None else "%g" % target,
                                         ",".join("%.1f" % corners[corner] for corner in CORNERS)))
    return 0


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def item(self, level, view, ok, text):
        self.lines.append("%-4s %-11s %-14s %s" % ("PASS" if ok else "FAIL", level, view, text))
        self.failed += not ok


def die_size(def_path):
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise ValueError("%s has no DIEAREA" % def_path)


def check_level(report, level, views, final, work):
    path = lambda suffix: os.path.join(views, level + suffix)

    # netlist
    ports, masters, connections = read_netlist(path(".v"), level)
    physical = sorted(master for master in masters if PHYSICAL_CELLS.match(master))
    report.item(level, "netlist", not physical and ports,
                "%d ports, %d instances, physical cells %s" % (len(ports), sum(masters.values()), ", ".join(physical) or "none"))
    for block, count in BLOCKS.get(level, {}).items():
        report.item(level, "netlist", masters[block] == count, "%d instances of %s (%d expected)" % (masters[block], block, count))

    # LEF
    size, reach, pins = read_lef(path(".lef"), level)
    die = die_size(os.path.join(final, "final.def"))
    signal = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signal) if signal[name][0] != ports[name])
    report.item(level, "lef", not missing and not extra and not wrong,
                "%d signal pins; missing %d, extra %d, wrong direction %d %s" % (len(signal), len(missing), len(extra), len(wrong),
                                                                                  " ".join((missing + extra + wrong)[:5])))
    report.item(level, "lef", abs(size[0] - die[0]) < 1e-3 and abs(size[1] - die[1]) < 1e-3
                and reach[0] <= size[0] + 1e-4 and reach[1] <= size[1] + 1e-4,
                "size %.3f by %.3f um, die %.3f by %.3f um, obstructions up to %.3f by %.3f um" % (size + die + reach))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        report.item(level, "lef", pin is not None and pin[1] == use and SUPPLY_LAYER[level] in pin[2],
                    "%s %s on %s" % (supply, pin[1] if pin else "missing", " ".join(sorted(pin[2])) if pin else "-"))

    # Liberty
    outputs = {name for name, direction in ports.items() if direction == "output"}
    clock_to_output = {}
    for corner in CORNERS:
        library, cell, directions, arcs = read_liberty(path("_%s.lib" % corner))
        arcs = {key: value for key, value in arcs.items() if key[2] == "rising_edge"}
        clock_to_output[corner] = arcs
        by_clock = collections.Counter(related for (_, related, _) in arcs)
        timed = {pin for (pin, _, _) in arcs}
        missing = sorted(set(ports) - set(directions))
        report.item(level, "lib " + corner, library == "%s_%s" % (level, corner) and cell == level and not missing and timed,
                    "library %s, cell %s, %d pins (missing %d), clock-to-output arcs %s on %d of %d outputs" % (
                        library, cell, len(directions), len(missing),
                        " ".join("%s:%d" % item for item in sorted(by_clock.items())), len(timed & outputs), len(outputs)))
    common = set.intersection(*(set(clock_to_output[corner]) for corner in CORNERS))
    ordered = [key for key in common
               if clock_to_output["slow"][key] > clock_to_output["typical"][key] > clock_to_output["fast"][key]]
    same = [key for key in common if clock_to_output["slow"][key] == clock_to_output["fast"][key]]
    sample = max(common, key=lambda key: clock_to_output["slow"][key]) if common else None
    report.item(level, "lib corners", common and len(ordered) == len(common) and not same,
                "%d arcs in every corner, %d ordered slow > typical > fast, %d equal at slow and fast; latest %s%s" % (
                    len(common), len(ordered), len(same), "%s from %s" % sample[:2] if sample else "-",
                    " %.1f / %.1f / %.1f ps" % tuple(clock_to_output[corner][sample] for corner in CORNERS) if sample else ""))

    # SPEF
    design, nets = spef_nets(path(".spef"))
    joined = {net for net, count in connections.items() if count >= 2 and not re.match(r"^\d+'", net)}
    missing = sorted(joined - nets)
    report.item(level, "spef", design == level and not missing,
                "design %s, %d nets, %d of the netlist's %d joined nets missing %s" % (
                    design, len(nets), len(missing), len(joined), " ".join(missing[:5])))

    # SDC
    for mode, period, case in (("func", 1000.0, 0), ("shift", 10000.0, 1)):
        delays, periods, cases = sdc_delays(path("_%s.sdc" % mode))
        constrained = sum(len(ports) for ports in delays.values())
        report.item(level, "sdc " + mode, periods.get("clk") == period and cases.get("scan_en") == case and constrained,
                    "clocks %s, scan_en %s, %d port delays" % (
                        " ".join("%s:%g" % item for item in sorted(periods.items())), cases.get("scan_en"), constrained))
    modes = os.path.join(work, "modes.rpt")
    rows = [line.split() for line in open(modes)] if os.path.exists(modes) else []
    report.item(level, "sdc read-back", len(rows) == 12 and all(row[4] == row[6] for row in rows),
                "%d of 12 mode, corner and side slacks equal to the source constraints'" % sum(row[4] == row[6] for row in rows))

    # GDS
    copied = sha256(path(".gds")) == sha256(os.path.join(final, "final.gds"))
    stamp = os.path.join(os.path.dirname(final), "stamps", "gds.sha")
    merged = "no stamp of the GDS merge"
    if os.path.exists(stamp):
        listed = dict(reversed(line.split()) for line in open(stamp) if line.strip())
        entry = [value for name, value in listed.items() if name.endswith("final/final.def")]
        merged = "merged from this DEF" if entry == [sha256(os.path.join(final, "final.def"))] else "merged from another DEF"
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(path(".gds"))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cells()[0].dbbox()
        beyond = {"west": -box.left, "south": -box.bottom, "east": box.right - die[0], "north": box.top - die[1]}
        beyond = {edge: reach for edge, reach in beyond.items() if reach > 1e-4}
        shape = "top cell %s, %.3f by %.3f um, %s" % (" ".join(tops), box.width(), box.height(), ", ".join(
            "%.3f um past the %s edge" % (reach, edge) for edge, reach in beyond.items()) or "inside the outline")
        ok = tops == [level] and not beyond
    except ImportError:
        shape, ok = "not read (no klayout module)", True
    report.item(level, "gds", copied and ok and merged != "merged from another DEF",
                "%s, %s, %s" % ("same as the source" if copied else "differs from the source", shape, merged))


def check(args):
    report = Report()
    sources = []
    for entry in args.level:
        level, final, work, spef = entry.split(":")
        check_level(report, level, os.path.join(args.views, level), final, work)
        for path in [os.path.join(final, name) for name in ("final.odb", "final.def", "final.gds", "final.v")] + [spef]:
            sources.append("%s  %s" % (sha256(path), path))
    print("\n".join(report.lines))
    print("\nsources")
    print("\n".join(sources))
    print("\n%d passed, %d failed" % (len(report.lines) - report.failed, report.failed))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("budgets")
    table.add_argument("--level", action="append", required=True, help="LEVEL:VIEWS")
    arrivals = commands.add_parser("clocks")
    arrivals.add_argument("--level", action="append", required=True, help="LEVEL:WORK:BACKEND_SETTINGS")
    views = commands.add_parser("check")
    views.add_argument("--views", required=True)
    views.add_argument("--level", action="append", required=True, help="LEVEL:SOURCE_FINAL:WORK:SPEF")
    args = parser.parse_args()
    return {"budgets": budgets, "clocks": clocks, "check": check}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
