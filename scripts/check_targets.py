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


def percent(value):
    return f"{100 * value:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Hold the layouts to the targets that sign-off does not measure.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level and its latest DEF; partitions before the top")
    parser.add_argument("--top", required=True, help="the level that holds the partitions")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--constraints", required=True, help="folder of the SDC files")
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
