#!/usr/bin/env python3
"""Reads a hand-off GDS back in KLayout: its top cell, outline and the blocks merged into it."""

import argparse
import re
import sys

import klayout.db as db

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")


def def_die(path):
    """The die of a DEF in um, from its header."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = UNITS.match(line)
            if match:
                units = int(match.group(1))
            match = DIEAREA.match(line)
            if match and units:
                return db.DBox(*(int(value) / units for value in match.groups()))
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no UNITS and DIEAREA in the header of {path}")


def outline_layer(tech):
    """The GDS layer that the technology's layer map gives the DEF's die area."""
    with open(tech) as handle:
        match = re.search(r"'DIEAREA : (\d+)/(\d+)'", handle.read())
    if match is None:
        raise ValueError(f"{tech} maps no DIEAREA layer")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--child", nargs=2, action="append", default=[], metavar=("CELL", "COUNT"),
                        help="a cell placed COUNT times in the top cell")
    args = parser.parse_args()

    faults = []
    try:
        die = def_die(args.def_file)
        layer, datatype = outline_layer(args.tech)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"gds: FAIL: {error}")
        return 1

    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names != [args.top]:
        print(f"gds: FAIL: top cells {names}, not [{args.top}]")
        return 1
    top = tops[0]

    # The outline layer holds the die as the DEF gives it.
    index = layout.find_layer(layer, datatype)
    outline = db.DBox() if index is None else top.dbbox_per_layer(index)
    if outline != die:
        faults.append(f"outline on {layer}/{datatype} is {outline}, the DEF's die is {die}")

    # Every shape of the top cell and the cells below it lies within the die.
    whole = top.dbbox()
    overhang = max(die.left - whole.left, die.bottom - whole.bottom, whole.right - die.right,
                   whole.top - die.top, 0.0)
    die_units = die.to_itype(layout.dbu)
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    for index in layers:
        box = top.bbox_per_layer(index)
        if box.empty() or box.inside(die_units):
            continue
        info = layout.get_info(index)
        past = max(die_units.left - box.left, die_units.bottom - box.bottom, box.right - die_units.right,
                   box.top - die_units.top) * layout.dbu
        faults.append(f"shapes on {info.layer}/{info.datatype} reach {past * 1000:.0f} nm past the die "
                      f"({box.to_dtype(layout.dbu)} um)")

    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    for name, wanted in args.child:
        if counts.get(name, 0) != int(wanted):
            faults.append(f"{counts.get(name, 0)} placements of {name}, not {wanted}")

    print(f"gds: {args.gds}: top cell {args.top}, {layout.cells()} cells, outline {outline} um, "
          f"all shapes {whole} um ({overhang * 1000:.0f} nm past the die at most)")
    for fault in faults:
        print(f"gds: FAIL: {fault}")
    if faults:
        return 1
    print("gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
