#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.35
CHANNEL_LIMIT_UM = 12.0
START_UTILIZATION = 0.53
UTILIZATION_DRIFT = 0.05
ASPECT_RATIO = 1.25
ASPECT_TOLERANCE = 0.01

CELL_MASTER = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ [^+]+)*)$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW"}
MACRO_LEFS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46")
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a")


class InputError(Exception):
    pass


def read_lef_sizes(path, sizes):
    current = None
    for number, line in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if line.startswith("MACRO ") and len(words) == 2:
            current = words[1]
        elif current and words[0] == "SIZE":
            match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", line.strip())
            if not match:
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
            sizes[current] = (float(match.group(1)), float(match.group(2)))
        elif current and words == ["END", current]:
            if current not in sizes:
                raise InputError(f"{path}: macro {current} has no SIZE")
            current = None


def read_def(path):
    text = Path(path).read_text(encoding="utf-8")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS line")
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not die:
        raise InputError(f"{path}: no DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise InputError(f"{path}: cannot read component {entry[:80]!r}")
        name, master, options = match.groups()
        placement = PLACEMENT.search(options)
        components.append({
            "name": name,
            "master": master,
            "place": (int(placement.group(1)), int(placement.group(2)), placement.group(3)) if placement else None,
        })
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components where the header gives {section.group(1)}")
    return int(units.group(1)), points, components


def die_box(points, path):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return x0, y0, x1, y1
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2:
        return xs[0], ys[0], xs[1], ys[1]
    raise InputError(f"{path}: the die is a polygon of {len(points)} points, not a rectangle")


class Level:
    def __init__(self, name, def_path, sizes, levels):
        self.name = name
        self.path = def_path
        self.units, points, self.components = read_def(def_path)
        self.box = die_box(points, def_path)
        self.cells = {"R": 0, "L": 0, "SL": 0}
        self.cell_area = 0.0
        self.macro_area = 0.0
        self.physical = 0
        self.partitions = []
        for component in self.components:
            master = component["master"]
            if PHYSICAL_ONLY.match(master):
                self.physical += 1
            elif master in levels:
                self.partitions.append(component)
            elif master in MACRO_LEFS:
                width, height = sizes[master]
                self.macro_area += width * height
            else:
                vt = CELL_MASTER.match(master)
                if not vt or master not in sizes:
                    raise InputError(f"{def_path}: {component['name']} has an unknown master {master}")
                self.cells[vt.group(1)] += 1
                width, height = sizes[master]
                self.cell_area += width * height

    def width(self):
        return (self.box[2] - self.box[0]) / self.units

    def height(self):
        return (self.box[3] - self.box[1]) / self.units


def spec_insertion_targets(path):
    """The partitions' insertion-delay targets at the slow corner, in ps, from the table under the
    specification's section Insertion delay."""
    lines = Path(path).read_text(encoding="utf-8").splitlines()
    try:
        start = next(i for i, line in enumerate(lines)
                     if line.strip() == "Insertion delay" and i + 1 < len(lines) and set(lines[i + 1].strip()) == {"~"})
    except StopIteration:
        raise InputError(f"{path}: no section Insertion delay")
    try:
        table = next(i for i in range(start, len(lines)) if lines[i].strip().startswith(".. list-table::"))
    except StopIteration:
        raise InputError(f"{path}: the section Insertion delay has no table")
    rows = []
    for line in lines[table + 1:]:
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped.startswith(":") or not stripped:
            if rows and not stripped:
                break
        else:
            break
    if not rows or rows[0][:2] != ["partition", "target at the slow corner"]:
        raise InputError(f"{path}: the insertion delay table has no columns partition and target at the slow corner")
    targets = {}
    for row in rows[1:]:
        name = re.fullmatch(r"``(\w+)``", row[0])
        target = re.fullmatch(r"([\d.]+) ps", row[1]) if len(row) > 1 else None
        if not name or not target:
            raise InputError(f"{path}: cannot read the insertion delay row {row!r}")
        targets[name.group(1)] = float(target.group(1))
    if not targets:
        raise InputError(f"{path}: the insertion delay table has no partitions")
    return targets


def read_insertion(path):
    fields = {}
    for number, line in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path}:{number}: cannot read {line!r}")
        fields[words[0]] = words[1]
    for key in ("level", "corner", "registers", "insertion_ps"):
        if key not in fields:
            raise InputError(f"{path}: no {key} line")
    if fields["corner"] != "slow":
        raise InputError(f"{path}: measured at the {fields['corner']} corner, not the slow one")
    return fields["level"], float(fields["insertion_ps"]), int(fields["registers"])


def insertion_items(spec, entries):
    """Each partition in the specification's table: its tree's mean arrival at the registers at the
    slow corner, measured on the routed layout, against the table's target, which it may not exceed.
    Without measurements (before routing) each item says that it was not measured."""
    targets = spec_insertion_targets(spec)
    measured = {}
    for entry in entries:
        name, _, path = entry.partition("=")
        if not path:
            raise InputError(f"--insertion {entry}: expected PARTITION=REPORT")
        level, delay, registers = read_insertion(path)
        if level != name:
            raise InputError(f"{path}: measures {level}, not {name}")
        measured[name] = (delay, registers)
    for name in measured:
        if name not in targets:
            raise InputError(f"{name} has a measured insertion delay but no row in the specification's table")
    items = []
    for name, target in targets.items():
        if not entries:
            items.append((name, f"target {target:g} ps; not measured before routing", None))
        elif name not in measured:
            raise InputError(f"no insertion delay measured for {name}, which the specification's table names")
        else:
            delay, registers = measured[name]
            items.append((name, f"{delay:.1f} ps over {registers} registers (target {target:g} ps)", delay <= target))
    return items


def percent(value):
    return f"{100 * value:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Hold the layouts to the targets that sign-off does not measure.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level and its latest DEF; partitions before the top")
    parser.add_argument("--top", required=True, help="the level that holds the partitions")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--constraints", required=True, help="folder of the SDC files")
    parser.add_argument("--spec", required=True, help="the specification, whose section Insertion delay holds the targets")
    parser.add_argument("--insertion", action="append", default=[], metavar="PARTITION=REPORT",
                        help="a partition's insertion delay measured on its routed layout; none before routing")
    args = parser.parse_args()

    lines = []
    failed = False

    def item(level, name, figure, ok):
        nonlocal failed
        failed |= ok is False
        verdict = {True: "PASS", False: "FAIL", None: "SKIP"}[ok]
        lines.append(f"{level:<12} {name:<26} {figure:<62} {verdict}")

    try:
        sizes = {}
        for lef in CELL_LEFS:
            read_lef_sizes(Path(args.platform) / "lef" / f"{lef}.lef", sizes)
        for lef in MACRO_LEFS:
            read_lef_sizes(Path(args.platform) / "lef" / f"{lef}.lef", sizes)

        paths = {}
        for entry in args.level:
            name, _, path = entry.partition("=")
            if not path:
                raise InputError(f"--level {entry}: expected NAME=DEF")
            paths[name] = path
        if args.top not in paths:
            raise InputError(f"no DEF for the top level {args.top}")
        levels = {}
        for name, path in paths.items():
            levels[name] = Level(name, path, sizes, paths)

        # SLVT SHARE
        # Standard cells only: tap, fill and decap cells, macros and partitions are not counted.
        for name, level in levels.items():
            total = sum(level.cells.values())
            if total == 0:
                raise InputError(f"{level.path}: no standard cells")
            share = level.cells["SL"] / total
            item(name, "SLVT share", f"{percent(share)} of {total} cells (limit {percent(SLVT_LIMIT)})",
                 share <= SLVT_LIMIT)

        top = levels[args.top]
        flat_cells = dict(top.cells)
        flat_cell_area = top.cell_area
        flat_macro_area = top.macro_area
        for partition in top.partitions:
            inner = levels[partition["master"]]
            for vt, count in inner.cells.items():
                flat_cells[vt] += count
            flat_cell_area += inner.cell_area
            flat_macro_area += inner.macro_area
        total = sum(flat_cells.values())
        share = flat_cells["SL"] / total
        item(args.top, "SLVT share, flat", f"{percent(share)} of {total} cells (limit {percent(SLVT_LIMIT)})",
             share <= SLVT_LIMIT)

        # CHANNELS
        # Partitions stand side by side in x, so a channel is the gap between neighbours.
        blocks = []
        for partition in top.partitions:
            if partition["place"] is None:
                raise InputError(f"{top.path}: partition {partition['name']} is not placed")
            inner = levels[partition["master"]]
            x, _, orientation = partition["place"]
            width = inner.height() if orientation in SWAPPED_ORIENTATIONS else inner.width()
            blocks.append((x / top.units, x / top.units + width, partition["name"]))
        if len(blocks) < 2:
            raise InputError(f"{top.path}: fewer than two partitions")
        blocks.sort()
        for (_, west_edge, west), (east_start, _, east) in zip(blocks, blocks[1:]):
            gap = east_start - west_edge
            item(args.top, f"channel {west}-{east}", f"{gap:.3f} um (limit {CHANNEL_LIMIT_UM:.0f} um)",
                 0 <= gap <= CHANNEL_LIMIT_UM + 1e-9)

        # UTILIZATION
        # Cells and macros of every level over the top's die; tap, fill and decap cells are left out.
        die_area = top.width() * top.height()
        utilization = (flat_cell_area + flat_macro_area) / die_area
        drift = utilization - START_UTILIZATION
        item(args.top, "utilization, flat",
             f"{percent(utilization)}: {flat_cell_area:.0f} um2 cells, {flat_macro_area:.0f} um2 macros, "
             f"{die_area:.0f} um2 die ({drift * 100:+.1f} points)",
             abs(drift) <= UTILIZATION_DRIFT)

        # OUTLINE
        ratio = top.width() / top.height()
        item(args.top, "aspect ratio",
             f"{ratio:.4f} ({top.width():.3f} by {top.height():.3f} um, target {ASPECT_RATIO} within "
             f"{percent(ASPECT_TOLERANCE)})",
             abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE)

        # INSERTION DELAY
        for name, figure, ok in insertion_items(args.spec, args.insertion):
            item(name, "insertion delay, slow", figure, ok)

        # CLOCK-PATH SLEW
        # Measured only where a constraint limits it; this script has no way to read slews, so a
        # limit that appears fails here until a measurement is added.
        sdc_files = sorted(Path(args.constraints).glob("*.sdc"))
        if not sdc_files:
            raise InputError(f"{args.constraints}: no SDC files")
        limited = []
        for sdc in sdc_files:
            for number, line in enumerate(sdc.read_text(encoding="utf-8").splitlines(), 1):
                if re.search(r"^\s*set_max_transition\b.*-clock_path", line):
                    limited.append(f"{sdc.name}:{number}")
        if limited:
            item("all levels", "clock-path slew", f"limited in {', '.join(limited)}, not measured", False)
        else:
            item("all levels", "clock-path slew", "not limited: no SDC sets set_max_transition -clock_path", None)
    except (InputError, OSError, KeyError) as error:
        for line in lines:
            print(line)
        print(f"check_targets: {error}", file=sys.stderr)
        return 2

    for line in lines:
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
