import argparse
import os
import re
import sys

import klayout.db as db

METALS = [f"M{index}" for index in range(1, 10)]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a partition's DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The technology file names its LEFs relative to the DEF, so they are
    # given here in full, and cells come from LEF until the GDS replaces them.
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout, config.via_cellname_prefix


def read_cells(paths):
    cells = db.Layout()
    for path in paths:
        cells.read(path)
    return cells


def replace_cells(layout, top, cells, allow_empty, via_prefix):
    # The via cells that the reader makes from the DEF stay as they are.
    missing = []
    empty = []
    names = {cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix)}
    for name in sorted(names):
        cell = layout.cell(name)
        source = cells.cell(name)
        cell.clear()
        if source is None:
            if re.match(allow_empty, name):
                empty.append(name)
            else:
                missing.append(name)
            continue
        cell.copy_tree(source)
    return missing, empty


def layers_by_name(layout):
    return {layout.get_info(index).name: index for index in layout.layer_indexes()}


def copy_pins(layout, top):
    # The DEF reader puts the ports on the pin datatype alone. Their shapes
    # are copied to the drawn metal, so that the top's wires land on metal.
    layers = layers_by_name(layout)
    copied = 0
    for metal in METALS:
        if metal + ".PIN" not in layers:
            continue
        drawn = layers.get(metal)
        if drawn is None:
            drawn = layout.layer(db.LayerInfo(layout.get_info(layers[metal + ".PIN"]).layer, 0, metal))
        shapes = db.Region(top.shapes(layers[metal + ".PIN"]))
        top.shapes(drawn).insert(shapes)
        copied += shapes.count()
    return copied


def main():
    arguments = parse_arguments()
    layout, via_prefix = read_def(arguments)
    top = layout.top_cell()
    instances = top.child_instances()

    cells = read_cells(arguments.gds)
    missing, empty = replace_cells(layout, top, cells, arguments.allow_empty, via_prefix)
    if missing:
        print(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}", file=sys.stderr)
        return 1
    for name in empty:
        print(f"cell {name} is left empty")

    pins = copy_pins(layout, top)
    if pins == 0:
        print("no pin shapes found in the DEF", file=sys.stderr)
        return 1

    vias = 0
    for name, index in layers_by_name(layout).items():
        if re.fullmatch(r"V[1-8]", name or ""):
            vias += db.Region(top.begin_shapes_rec(index)).count()
    if vias == 0:
        print("the top cell has no vias: the LEFs were not found", file=sys.stderr)
        return 1

    layout.write(arguments.out)
    print(f"{arguments.out}: {instances} instances, {pins} pin shapes copied to metal, {vias} vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
