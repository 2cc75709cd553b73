#!/usr/bin/env python3
"""Lay out the supply bumps of coney_ptm and write their feed points for sign-off.

VDD and VSS each have a bump array on a 50 um pitch. The two share their
rows and alternate along them, half a pitch apart, and the whole pattern is
centred on the die, so that each net reaches every edge alike (with the
arrays offset in both directions, VSS had a sixth fewer bumps and none
within 40 um of the south and west edges). A VDD site over the PLL carries
VDD_PLL, on the PLL's M9 stripes, and a VSS site over it lands on the PLL's
ground stripes, which the grid script joins to the core ground. A bump
feeds the grid through the M9 shapes of its net under its pad: the feed
points lie along each such shape, a few per bump, as a pad touches the
whole strap.
"""

import argparse
import os
import sys

PLL_MASTER = "ptm_pll"
FEED_LAYER = "M9"
POINTS_PER_SHAPE = 3


def relaunch_under_openroad():
    """The odb bindings exist only inside openroad's own Python."""
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__),
                               *sys.argv[1:]])


def fail(message):
    print(f"bump_plan: FAIL: {message}")
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sources", required=True, help="TOML of feed points for sign-off")
    parser.add_argument("--bumps", required=True, help="CSV of bumps")
    parser.add_argument("--vsrc", required=True,
                        help="folder for one source file a net, for the flow's own drop estimate")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    return parser.parse_args()


def net_shapes(block, net_name):
    """Rectangles (um) of a net on the feed layer: its supply wires and macro pins."""
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == FEED_LAYER:
                shapes.append(tuple(v / dbu for v in
                                    (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for iterm in net.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            continue
        inst = iterm.getInst()
        placed = inst.getBBox()
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        orient = inst.getOrient()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() != FEED_LAYER:
                    continue
                x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                if orient in ("MY", "R180"):
                    x0, x1 = width - x1, width - x0
                if orient in ("MX", "R180"):
                    y0, y1 = height - y1, height - y0
                if orient not in ("R0", "MY", "MX", "R180"):
                    fail(f"{inst.getName()} in {orient} is not handled")
                shapes.append(tuple(v / dbu for v in (placed.xMin() + x0, placed.yMin() + y0,
                                                      placed.xMin() + x1, placed.yMin() + y1)))
    return shapes


def feed_points(shapes, x, y, pad):
    half = pad / 2
    points = []
    for x0, y0, x1, y1 in shapes:
        ix0, iy0 = max(x0, x - half), max(y0, y - half)
        ix1, iy1 = min(x1, x + half), min(y1, y + half)
        if ix1 <= ix0 or iy1 <= iy0:
            continue
        for step in range(POINTS_PER_SHAPE):
            share = (step + 0.5) / POINTS_PER_SHAPE
            if iy1 - iy0 >= ix1 - ix0:
                points.append(((ix0 + ix1) / 2, iy0 + share * (iy1 - iy0)))
            else:
                points.append((ix0 + share * (ix1 - ix0), (iy0 + iy1) / 2))
    return points


def main():
    relaunch_under_openroad()
    args = parse_args()
    from openroad import Design, Tech

    for path in [*args.lef, args.def_file]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    tech = Tech()
    for path in args.lef:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        fail(f"cannot read {args.def_file}")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu
    plls = [inst for inst in block.getInsts() if inst.getMaster().getName() == PLL_MASTER]
    if len(plls) != 1:
        fail(f"expected one {PLL_MASTER}, found {len(plls)}")
    pll_box = plls[0].getBBox()
    pll = tuple(v / dbu for v in (pll_box.xMin(), pll_box.yMin(), pll_box.xMax(), pll_box.yMax()))
    half = args.pad / 2

    # Bump sites
    columns = int((width - args.pad - args.pitch / 2) // args.pitch) + 1
    rows_count = int((height - args.pad) // args.pitch) + 1
    x0 = (width - args.pitch / 2 - (columns - 1) * args.pitch) / 2
    y0 = (height - (rows_count - 1) * args.pitch) / 2
    bumps = []
    for row in range(rows_count):
        y = y0 + row * args.pitch
        for column in range(columns):
            for net, shift in (("VDD", 0.0), ("VSS", args.pitch / 2)):
                x = x0 + column * args.pitch + shift
                over_pll = x + half > pll[0] and x - half < pll[2] and \
                    y + half > pll[1] and y - half < pll[3]
                bumps.append(("VDD_PLL" if over_pll and net == "VDD" else net, x, y))
    if not any(net == "VDD_PLL" for net, _, _ in bumps):
        fail("no VDD site lies over the PLL for its supply")

    # Feed points under each pad
    shapes = {net: net_shapes(block, net) for net in ("VDD", "VSS", "VDD_PLL")}
    sources = {net: [] for net in shapes}
    rows = []
    for net, x, y in bumps:
        points = sorted(set(feed_points(shapes[net], x, y, args.pad)))
        rows.append((net, x, y, len(points)))
        sources[net].extend(points)
    for net, points in sources.items():
        if not points:
            fail(f"no {FEED_LAYER} shape of {net} lies under any of its bumps")

    with open(args.bumps, "w") as out:
        out.write("net,x_um,y_um,pad_um,feed_points\n")
        for net, x, y, count in rows:
            out.write(f"{net},{x:.3f},{y:.3f},{args.pad:.1f},{count}\n")
    with open(args.sources, "w") as out:
        out.write(f"# Generated by power/bump_plan.py from {args.def_file}; do not edit.\n")
        out.write(f"# Bumps on a {args.pitch:.0f} um pitch for each core net, in shared rows, "
                  f"{args.pad:.0f} um pads, VDD_PLL over the PLL.\n")
        out.write("[power]\n")
        for net, points in sources.items():
            out.write(f"sources.{net} = [\n")
            for x, y in points:
                out.write(f'  ["{FEED_LAYER}", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
    os.makedirs(args.vsrc, exist_ok=True)
    for net in sources:
        volts = 0.0 if net == "VSS" else args.supply
        with open(os.path.join(args.vsrc, f"{net}.vsrc"), "w") as out:
            for row in rows:
                if row[0] == net and row[3]:
                    out.write(f"{row[1]:.3f}, {row[2]:.3f}, {args.pad:.1f}, {volts}\n")
    used = {net: sum(1 for row in rows if row[0] == net and row[3]) for net in sources}
    idle = [row for row in rows if not row[3]]
    print("bump_plan: " + ", ".join(
        f"{net} {used[net]} bumps, {len(points)} feed points" for net, points in sources.items()))
    for net, x, y, _ in idle:
        print(f"bump_plan: {net} bump at ({x:.1f}, {y:.1f}) has no {FEED_LAYER} shape "
              "of its net under it and feeds nothing")


if __name__ == "__main__":
    main()
