#!/usr/bin/env python3
"""Clock insertion must pass a limit just above the good figure and fail a slower clock root."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import expect_failure  # noqa: E402
import netlist  # noqa: E402

SLOW_BUFFER = "BUFx2_ASAP7_75t_R"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the broken copies and the runs")
    parser.add_argument("--netlist", required=True, help="final netlist that the slower copy is made of")
    parser.add_argument("--design", required=True, help="its module")
    parser.add_argument("--clock-port", required=True, help="the port whose first buffers are slowed")
    parser.add_argument("--margin", type=float, default=5.0, help="ps between the good figure and the limit")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's other arguments")
    args = parser.parse_args()
    args.check = [arg for arg in args.check if arg != "--"]
    return args


def main():
    args = parse_args()
    cases = expect_failure.Cases("clock_insertion.py", args.work)

    def run(name, path, limit, fails, reason=None):
        return cases.run(name, [*args.check, "--netlist", path, "--limit", f"{limit:.1f}",
                                "--out", os.path.join(args.work, name)], fails, reason)

    # The good figure sets the limit of both runs.
    text = run("measure", args.netlist, 10000, False)
    found = re.search(r"^clock_insertion: latest ([\d.]+) ps", text, re.M)
    if not found:
        print("test: FAIL: the good run gave no figure")
        return 1
    limit = float(found.group(1)) + args.margin
    run("good", args.netlist, limit, False)

    # The buffers on the clock port swapped for the weakest
    module = netlist.Netlist().read(args.netlist).module(args.design)
    roots = [inst for inst in module.instances
             if inst.pins.get("A") == [args.clock_port] and netlist.BUFFER.match(inst.master)]
    if not roots:
        print(f"test: FAIL: no buffer on {args.clock_port}")
        return 1
    with open(args.netlist) as handle:
        text = handle.read()
    for inst in roots:
        print(f"slow_root: {inst.name} {inst.master} becomes {SLOW_BUFFER}")
        text = expect_failure.edit_instance(
            text, inst.name, lambda statement, master=inst.master: statement.replace(master, SLOW_BUFFER, 1))
    path = os.path.join(args.work, "slow_root.v")
    with open(path, "w") as handle:
        handle.write(text)
    run("slow_root", path, limit, True, r"^clock_insertion: FAIL: \d+ sinks over")
    return cases.finish()


if __name__ == "__main__":
    sys.exit(main())
