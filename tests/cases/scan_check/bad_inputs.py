#!/usr/bin/env python3
"""The scan simulation must pass the stitched netlist and fail a broken chain."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import expect_failure  # noqa: E402
import netlist  # noqa: E402


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the broken copies and the runs")
    parser.add_argument("--netlist", required=True, help="stitched netlist that passes")
    parser.add_argument("--design", required=True, help="its module")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's other arguments")
    args = parser.parse_args()
    args.check = [arg for arg in args.check if arg != "--"]
    return args


def middle_of_chain(netlists, module):
    """A scan flop whose scan input comes straight from another scan flop."""
    drivers = module.drivers(netlists.modules)
    linked = []
    for inst in module.instances:
        if inst.master.startswith("SDFH") and inst.pins.get("SI"):
            source = drivers.get(module.resolve(inst.pins["SI"][0]))
            if source and source[0].master.startswith("SDFH"):
                linked.append(inst)
    if len(linked) < 2:
        raise ValueError("no scan flops linked to each other")
    return linked[len(linked) // 3], linked[2 * len(linked) // 3]


def main():
    args = parse_args()
    cases = expect_failure.Cases("scan_check.py", args.work)
    netlists = netlist.Netlist().read(args.netlist)
    cut, held = middle_of_chain(netlists, netlists.module(args.design))
    with open(args.netlist) as handle:
        text = handle.read()

    def run(name, content, fails, reason=None):
        path = args.netlist
        if content is not None:
            path = os.path.join(args.work, f"{name}.v")
            with open(path, "w") as handle:
                handle.write(content)
        cases.run(name, [*args.check, "--netlist", path, "--out", os.path.join(args.work, name)], fails, reason)

    run("good", None, False)

    # A scan input cut from the flop before it and tied low
    print(f"cut_chain: {cut.name} takes 0 at SI")
    run("cut_chain", expect_failure.edit_instance(
        text, cut.name, lambda statement: expect_failure.set_pin(statement, "SI", "1'b0")),
        True, r"^scan_check: FAIL: .*chain starts at a constant")

    # A flop whose scan enable is tied low captures instead of shifting; the
    # chain's wiring is whole, so only the simulation shows it.
    print(f"capturing_flop: {held.name} takes 0 at SE")
    run("capturing_flop", expect_failure.edit_instance(
        text, held.name, lambda statement: expect_failure.set_pin(statement, "SE", "1'b0")),
        True, r"^scan_check: FAIL: 1 of \d+ chains shifted wrong bits")
    return cases.finish()


if __name__ == "__main__":
    sys.exit(main())
