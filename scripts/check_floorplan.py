#!/usr/bin/env python3
"""Hold a ptm_bank or coney_ptm layout to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

BANK_MASTER = "ptm_bank"
PLL_MASTER = "ptm_pll"
SRAM_MASTERS = ("fakeram_256x128", "fakeregfile_128x64")

# targets of the plan
BANK_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
MAX_MACRO_GAP = 12.0
PLL_KEEPOUT = 10.0
CLOCK_BUFFER_DISTANCE = (10.0, 15.0)
BLOCKAGE_INSET = 1.0
EDGE_TOLERANCE = 0.5
BANK_CHAINS = 4
TOP_CHAINS = 8
TOP_LAYER = {"bank": "M6", "top": "M7"}
PIN_SIDES = {
    "north": ("in0_*", "in1_*", "eg_*", "ref_clk"),
    "south": ("lane*",),
    "west": ("scan_*", "test_mode", "pll_mult*", "rst_n"),
}
SYNCHRONIZER = re.compile(r"(rst|reset|lock)_sync")
MAX_REPEATERS = 64


def relaunch_under_openroad():
    """The odb bindings exist only inside openroad's own Python."""
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__),
                               *sys.argv[1:]])


def fail_input(message):
    print(f"check_floorplan: FAIL: {message}")
    sys.exit(2)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("bank", "top"))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--scan", choices=("auto", "stitched"), default="auto",
                        help="stitched: chains must exist; auto: checked once scan flops exist")
    return parser.parse_args()


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {summary}")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     ... {len(problems) - 12} more")
        else:
            print(f"pass {name}: {summary}")


def read_settings(path):
    """Routing layer ranges from the flow's settings, as Mlow-Mhigh."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_input(f"cannot read settings {path}: {error}")
    ranges = {}
    for name in ("signal_layers", "clock_layers"):
        found = re.findall(rf"^\s*set\s+{name}\s+(\S+)\s*$", text, re.M)
        if len(found) != 1:
            fail_input(f"{path}: expected one 'set {name} Mx-My', found {len(found)}")
        match = re.fullmatch(r"M(\d+)-M(\d+)", found[0])
        if not match:
            fail_input(f"{path}: cannot read {name} '{found[0]}'")
        ranges[name] = (int(match.group(1)), int(match.group(2)))
    return ranges


def load(args):
    import odb  # noqa: F401
    from openroad import Design, Tech

    for path in [*args.lef, args.def_file]:
        if not os.path.isfile(path):
            fail_input(f"missing input {path}")
    tech = Tech()
    try:
        for path in args.lef:
            tech.readLef(path)
        design = Design(tech)
        design.readDef(args.def_file)
    except Exception as error:
        fail_input(f"cannot read the layout: {error}")
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        fail_input(f"no placed design in {args.def_file}")
    # the database lives as long as the Tech object, which must outlive the checks
    design.tech = tech
    return design, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def instances_of(block, master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]

    def index(inst):
        match = re.search(r"(\d+)$", inst.getName())
        return int(match.group(1)) if match else -1
    return sorted(found, key=index)


def bank_index(inst):
    match = re.search(r"(\d+)$", inst.getName())
    if not match:
        raise ValueError(f"bank instance {inst.getName()} has no index")
    return int(match.group(1))


# Checks common to both levels

def check_routing_layers(report, block, ranges, level):
    top = layer_number(TOP_LAYER[level])
    problems = []
    for name, (low, high) in ranges.items():
        if low < 1 or high > top:
            problems.append(f"{name} M{low}-M{high} leaves M1-M{top}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                number = layer_number(box.getTechLayer().getName())
                if number is None or number > top:
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    highest = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, _ in wire_segments(net):
            highest = max(highest, layer_number(layer) or 0)
            if (layer_number(layer) or 0) > top:
                problems.append(f"net {net.getName()} routed on {layer}")
                break
    routed = f", routed up to M{highest}" if highest else ", not routed yet"
    report.result("routing layers", problems,
                  f"settings {', '.join(f'{k} M{a}-M{b}' for k, (a, b) in ranges.items())}"
                  f"{routed}, limit M1-M{top}")


def wire_segments(net):
    """(layer, (x0, y0, x1, y1)) of every straight piece of a net's routing."""
    import odb
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if op == odb.dbWireDecoder.POINT_EXT \
                else decoder.getPoint()
            if last is not None and layer is not None:
                segments.append((layer, (*last, *point)))
            last = tuple(point)
        elif op == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()
        elif op == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer().getName()
    return segments


def has_terminal(net, end_name):
    if any(bterm.getName() == end_name for bterm in net.getBTerms()):
        return True
    return any(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" == end_name
               for iterm in net.getITerms())


def next_link(net, end_name, depth=0):
    """Where a chain goes from a net: ("end", None), ("flop", inst), or an error text.

    A flop's output also feeds functional logic, so a scan input on the net
    is the chain's way on. Without one, the chain may pass buffers or
    inverters on the way to the next scan input or to its end.
    """
    if has_terminal(net, end_name):
        return ("end", None)
    scan_inputs = [iterm.getInst() for iterm in net.getITerms()
                   if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"
                   and iterm.getInst().getMaster().getName().startswith("SDF")]
    if len(scan_inputs) == 1:
        return ("flop", scan_inputs[0])
    if len(scan_inputs) > 1:
        return f"net {net.getName()} feeds {len(scan_inputs)} scan inputs"
    if depth >= MAX_REPEATERS:
        return f"no scan input within {MAX_REPEATERS} repeaters of net {net.getName()}"
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or not re.match(r"(BUF|INV|HB|CKINV)", inst.getMaster().getName()):
            continue
        outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
        if len(outputs) != 1:
            continue
        link = next_link(outputs[0].getNet(), end_name, depth + 1)
        if isinstance(link, tuple):
            found.append(link)
    if len(found) == 1:
        return found[0]
    if not found:
        return f"net {net.getName()} reaches no scan input and not {end_name}"
    return f"net {net.getName()} branches to {len(found)} chain elements"


def trace_chain(block, start_net, end_name):
    """Scan flops from a chain input net to the port or pin named end_name."""
    flops = []
    net = start_net
    seen = set()
    while True:
        if net is None:
            return flops, "chain ends on an unconnected pin"
        link = next_link(net, end_name)
        if isinstance(link, str):
            return flops, link
        kind, inst = link
        if kind == "end":
            return flops, None
        if inst.getName() in seen:
            return flops, f"loop at {inst.getName()}"
        seen.add(inst.getName())
        flops.append(inst)
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            return flops, f"{inst.getName()} has {len(outputs)} outputs"
        net = outputs[0].getNet()


def check_chains(report, block, chains, mode):
    scan_flops = [inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDF")]
    if not scan_flops and mode == "auto":
        report.result("scan chains", [],
                      "not stitched yet (no scan flops in this layout); checked once they exist")
        return
    problems = []
    chained = set()
    lengths = []
    for chain in chains:
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{chain}] missing or unconnected")
            continue
        flops, error = trace_chain(block, bterm.getNet(), f"scan_out[{chain}]")
        if error:
            problems.append(f"chain {chain}: {error}")
        if not flops and not error:
            problems.append(f"chain {chain} holds no scan flop")
        for inst in flops:
            if SYNCHRONIZER.search(inst.getName()):
                problems.append(f"chain {chain} holds synchronizer flop {inst.getName()}")
            chained.add(inst.getName())
        if flops and SYNCHRONIZER.search(flops[-1].getName()):
            problems.append(f"chain {chain} ends on synchronizer flop {flops[-1].getName()}")
        lengths.append(len(flops))
    loose = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    report.result("scan chains", problems,
                  f"{len(chains)} chains, {sum(lengths)} of {len(scan_flops)} scan flops, "
                  f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")


# Bank level

def check_bank(report, design, block, args):
    ranges = read_settings(args.settings)

    utilization = 100.0 * float(design.evalTclString("rsz::utilization"))
    problems = []
    if abs(utilization - BANK_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"utilization {utilization:.2f}% is not {BANK_UTILIZATION:.0f}% "
                        f"within {UTILIZATION_TOLERANCE} points")
    report.result("utilization", problems,
                  f"{utilization:.2f}% of the core, cells and macros as report_design_area "
                  f"counts them (target {BANK_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE})")

    die = box_um(block, block.getDieArea())
    problems = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        box = box_um(block, bterm.getBBox())
        if box[0] - die[0] > EDGE_TOLERANCE:
            problems.append(f"pin {bterm.getName()} at x {box[0]:.3f}, not on the west edge")
    report.result("pin sides", problems, f"{count} signal pins on the west (spine) edge")

    problems = []
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() in SRAM_MASTERS]
    if len(srams) != 6:
        problems.append(f"{len(srams)} SRAMs, expected six")
    orients = {}
    for inst in srams:
        box = box_um(block, inst.getBBox())
        orients[inst.getName()] = inst.getOrient()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            pin = box_um(block, iterm.getBBox())
            if pin[0] - box[0] > EDGE_TOLERANCE:
                problems.append(f"{inst.getName()} ({inst.getOrient()}) has pin "
                                f"{iterm.getMTerm().getName()} off its west side")
                break
    report.result("macro orientation", problems,
                  "SRAM pins face the bank's pin edge: "
                  + ", ".join(f"{name} {orient}" for name, orient in sorted(orients.items())))

    check_routing_layers(report, block, ranges, "bank")
    check_chains(report, block, range(BANK_CHAINS), args.scan)


# Top level

def pin_side(box, die):
    sides = []
    if abs(box[3] - die[3]) <= EDGE_TOLERANCE:
        sides.append("north")
    if abs(box[1] - die[1]) <= EDGE_TOLERANCE:
        sides.append("south")
    if abs(box[0] - die[0]) <= EDGE_TOLERANCE:
        sides.append("west")
    if abs(box[2] - die[2]) <= EDGE_TOLERANCE:
        sides.append("east")
    return sides


def check_top(report, design, block, args):
    ranges = read_settings(args.settings)
    die = box_um(block, block.getDieArea())
    banks = instances_of(block, BANK_MASTER)
    plls = instances_of(block, PLL_MASTER)
    if len(banks) != 8 or len(plls) != 1:
        fail_input(f"expected eight {BANK_MASTER} and one {PLL_MASTER}, "
                   f"found {len(banks)} and {len(plls)}")
    pll = plls[0]
    pll_box = box_um(block, pll.getBBox())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # macro columns, rows and orientation
    problems = []
    centre_x = (die[0] + die[2]) / 2
    for bank in banks:
        index = bank_index(bank)
        box = box_um(block, bank.getBBox())
        west = (box[0] + box[2]) / 2 < centre_x
        if west != (index % 2 == 0):
            problems.append(f"{bank.getName()} in the {'west' if west else 'east'} column")
        expected = "MY" if west else "R0"
        if bank.getOrient() != expected:
            problems.append(f"{bank.getName()} is {bank.getOrient()}, not {expected}")
        if bank.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{bank.getName()} is {bank.getPlacementStatus()}, not fixed")
    rows = {}
    for bank in banks:
        rows.setdefault(bank_index(bank) // 2, []).append(box_um(block, bank.getBBox())[1])
    for row in sorted(rows):
        if max(rows[row]) - min(rows[row]) > EDGE_TOLERANCE:
            problems.append(f"banks of row {row} stand at different heights")
        if row > 0 and min(rows[row - 1]) <= max(rows[row]):
            problems.append(f"row {row} is not south of row {row - 1}")
    if pll.getOrient() != "R0":
        problems.append(f"{pll.getName()} is {pll.getOrient()}, not R0")
    core = box_um(block, block.getCoreArea())
    if die[2] - pll_box[2] > EDGE_TOLERANCE or core[3] - pll_box[3] > EDGE_TOLERANCE:
        problems.append(f"{pll.getName()} at {pll_box} is not in the northeast corner")
    report.result("macro orientation", problems,
                  "banks 0, 2, 4, 6 west and mirrored, 1, 3, 5, 7 east, north to south; "
                  "PLL R0 in the northeast corner")

    # gaps between facing macros
    problems = []
    widest = 0.0
    boxes = [(inst.getName(), box_um(block, inst.getBBox())) for inst in macros]
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                problems.append(f"{name_a} and {name_b} overlap")
                continue
            if overlap_y > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                corridor = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            elif overlap_x > 0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
                corridor = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            else:
                continue
            blocked = any(c[0] < corridor[2] and c[2] > corridor[0] and
                          c[1] < corridor[3] and c[3] > corridor[1]
                          for name_c, c in boxes if name_c not in (name_a, name_b))
            if blocked:
                continue
            widest = max(widest, gap)
            if gap > MAX_MACRO_GAP + 1e-6:
                problems.append(f"{gap:.3f} um between {name_a} and {name_b}")
    report.result("macro gaps", problems,
                  f"widest gap between facing macros {widest:.3f} um (at most {MAX_MACRO_GAP:.0f})")

    # PLL keep-out
    problems = []
    keepout = (pll_box[0] - PLL_KEEPOUT, pll_box[1] - PLL_KEEPOUT,
               pll_box[2] + PLL_KEEPOUT, pll_box[3] + PLL_KEEPOUT)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        if box[0] < keepout[2] - 1e-6 and box[2] > keepout[0] + 1e-6 and \
                box[1] < keepout[3] - 1e-6 and box[3] > keepout[1] + 1e-6:
            problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) at "
                            f"({box[0]:.3f}, {box[1]:.3f})")
    report.result("PLL keep-out", problems,
                  f"no cell within {PLL_KEEPOUT:.0f} um of {pll.getName()}")

    # one clock buffer beside the PLL output
    problems = []
    clk_out = pll.findITerm("clk_out")
    loads = [iterm for iterm in clk_out.getNet().getITerms() if iterm.isInputSignal()] \
        if clk_out and clk_out.getNet() else []
    distance = None
    if len(loads) != 1 or loads[0].getNet().getBTerms():
        problems.append(f"{pll.getName()}/clk_out drives {len(loads)} cells, not one buffer")
    else:
        source = box_um(block, clk_out.getBBox())
        sink = box_um(block, loads[0].getBBox())
        distance = abs((source[0] + source[2] - sink[0] - sink[2]) / 2) + \
            abs((source[1] + source[3] - sink[1] - sink[3]) / 2)
        if not CLOCK_BUFFER_DISTANCE[0] <= distance <= CLOCK_BUFFER_DISTANCE[1]:
            problems.append(f"{loads[0].getInst().getName()} is {distance:.3f} um from "
                            f"{pll.getName()}/clk_out")
    report.result("clock buffer", problems,
                  f"one buffer on {pll.getName()}/clk_out, "
                  + (f"{distance:.3f} um away" if distance is not None else "not found")
                  + f" ({CLOCK_BUFFER_DISTANCE[0]:.0f} to {CLOCK_BUFFER_DISTANCE[1]:.0f} um)")

    # routing blockage and foreign wiring over the PLL
    problems = []
    inner = (pll_box[0] + BLOCKAGE_INSET, pll_box[1] + BLOCKAGE_INSET,
             pll_box[2] - BLOCKAGE_INSET, pll_box[3] - BLOCKAGE_INSET)
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        b = box_um(block, box)
        if b[0] <= inner[0] and b[1] <= inner[1] and b[2] >= inner[2] and b[3] >= inner[3]:
            covered.add(box.getTechLayer().getName())
    routing_layers = [layer.getName() for layer in block.getTech().getLayers()
                      if layer.getType() == "ROUTING" and layer_number(layer.getName())]
    missing = [name for name in routing_layers if name not in covered]
    if missing:
        problems.append(f"no routing blockage over {pll.getName()} on {', '.join(missing)}")
    own_nets = {iterm.getNet().getName() for iterm in pll.getITerms() if iterm.getNet()}
    dbu = block.getDbUnitsPerMicron()
    inner_dbu = [round(v * dbu) for v in inner]
    for net in block.getNets():
        if net.getName() in own_nets:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.xMin() < inner_dbu[2] and box.xMax() > inner_dbu[0] and \
                        box.yMin() < inner_dbu[3] and box.yMax() > inner_dbu[1]:
                    problems.append(f"supply wire of {net.getName()} over {pll.getName()}")
                    break
        for layer, (x0, y0, x1, y1) in wire_segments(net):
            if min(x0, x1) < inner_dbu[2] and max(x0, x1) > inner_dbu[0] and \
                    min(y0, y1) < inner_dbu[3] and max(y0, y1) > inner_dbu[1]:
                problems.append(f"wire of {net.getName()} on {layer} over {pll.getName()}")
                break
    report.result("PLL routing blockage", problems,
                  f"blockages on {len(covered & set(routing_layers))} of {len(routing_layers)} "
                  f"routing layers; only {', '.join(sorted(own_nets))} may cross it")

    # port sides
    problems = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = [side for side, patterns in PIN_SIDES.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(expected) != 1:
            problems.append(f"port {name} has no side in the plan")
            continue
        if not bterm.getBPins():
            problems.append(f"port {name} is not placed")
            continue
        box = box_um(block, bterm.getBBox())
        sides = pin_side(box, die)
        if expected[0] not in sides:
            problems.append(f"port {name} on {'/'.join(sides) or 'no edge'}, "
                            f"plan says {expected[0]}")
        counts[expected[0]] = counts.get(expected[0], 0) + 1
        if name == "ref_clk" and not (pll_box[0] <= (box[0] + box[2]) / 2 <= pll_box[2]):
            problems.append("ref_clk is not over the PLL")
    report.result("pin sides", problems,
                  ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))

    # bank pins toward the spine
    problems = []
    for bank in banks:
        box = box_um(block, bank.getBBox())
        west = (box[0] + box[2]) / 2 < centre_x
        for iterm in bank.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = box_um(block, iterm.getBBox())
            off = box[2] - pin[2] if west else pin[0] - box[0]
            if off > EDGE_TOLERANCE:
                problems.append(f"{bank.getName()}/{iterm.getMTerm().getName()} "
                                f"{off:.3f} um off the spine edge")
                break
    report.result("bank pin edge", problems, "every bank signal pin on the edge facing the spine")

    # bank abstract within the bank's layers
    problems = []
    bank_top = layer_number(TOP_LAYER["bank"])
    master = banks[0].getMaster()
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if (layer_number(box.getTechLayer().getName()) or 0) > bank_top:
                    problems.append(f"{master.getName()} pin {mterm.getName()} on "
                                    f"{box.getTechLayer().getName()}")
    for box in master.getObstructions():
        if (layer_number(box.getTechLayer().getName()) or 0) > bank_top:
            problems.append(f"{master.getName()} obstruction on {box.getTechLayer().getName()}")
    report.result("bank layers", problems, f"{master.getName()} abstract uses M1-M{bank_top} only")

    check_routing_layers(report, block, ranges, "top")

    # chains through the banks, and the top's own
    problems = []
    for bank in banks:
        index = bank_index(bank)
        for chain in range(BANK_CHAINS):
            top_chain = TOP_CHAINS + BANK_CHAINS * index + chain
            bterm = block.findBTerm(f"scan_in[{top_chain}]")
            if bterm is None or bterm.getNet() is None:
                problems.append(f"scan_in[{top_chain}] missing or unconnected")
                continue
            _, error = trace_chain(block, bterm.getNet(), f"{bank.getName()}/scan_in[{chain}]")
            if error:
                problems.append(f"scan_in[{top_chain}] to {bank.getName()}: {error}")
            iterm = bank.findITerm(f"scan_out[{chain}]")
            if iterm is None or iterm.getNet() is None:
                problems.append(f"{bank.getName()}/scan_out[{chain}] unconnected")
                continue
            _, error = trace_chain(block, iterm.getNet(), f"scan_out[{top_chain}]")
            if error:
                problems.append(f"{bank.getName()} to scan_out[{top_chain}]: {error}")
    report.result("bank chain ports", problems,
                  f"scan_in and scan_out [{TOP_CHAINS}..{TOP_CHAINS + 8 * BANK_CHAINS - 1}] "
                  "reach their banks")
    check_chains(report, block, range(TOP_CHAINS), args.scan)

    area = float(design.evalTclString("rsz::design_area")) * 1e12
    print(f"info design area {area:.0f} um2, "
          f"{100.0 * float(design.evalTclString('rsz::utilization')):.1f}% of the core")


def main():
    relaunch_under_openroad()
    args = parse_args()
    if not os.path.isfile(args.settings):
        fail_input(f"missing input {args.settings}")
    design, block = load(args)
    report = Report()
    print(f"check_floorplan: {args.level} {block.getName()} from {args.def_file}")
    try:
        if args.level == "bank":
            check_bank(report, design, block, args)
        else:
            check_top(report, design, block, args)
    except Exception as error:
        fail_input(f"the check could not run to its end: {type(error).__name__}: {error}")
    if report.failures:
        print(f"check_floorplan: FAIL ({report.failures} checks failed)")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
