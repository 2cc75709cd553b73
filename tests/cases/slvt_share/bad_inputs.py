#!/usr/bin/env python3
"""The SLVT count must pass the final netlist and fail an SLVT-heavy or unreadable copy."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import expect_failure  # noqa: E402

CELL = re.compile(r"^(\s*\w+?)_ASAP7_75t_(R|L)(\s)", re.M)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the broken copies and the runs")
    parser.add_argument("--netlist", required=True, help="final netlist that passes")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's other arguments")
    args = parser.parse_args()
    args.check = [arg for arg in args.check if arg != "--"]
    return args


def main():
    args = parse_args()
    cases = expect_failure.Cases("slvt_share.py", args.work)
    with open(args.netlist) as handle:
        text = handle.read()

    def run(name, content, fails, reason=None):
        path = args.netlist
        if content is not None:
            path = os.path.join(args.work, f"{name}.v")
            with open(path, "w") as handle:
                handle.write(content)
        cases.run(name, [*args.check, "--netlist", path], fails, reason)

    run("good", None, False)

    # Every third standard cell swapped to its SLVT flavour
    counter = iter(range(len(text)))
    heavy = CELL.sub(lambda match: f"{match.group(1)}_ASAP7_75t_SL{match.group(3)}"
                     if next(counter) % 3 == 0 else match.group(0), text)
    run("slvt_heavy", heavy, True, r"^slvt_share: FAIL: the SLVT share is above")

    # A statement that no netlist holds, and a file cut off
    at = text.index("endmodule")
    run("unknown_statement", text[:at] + " initial begin end\n" + text[at:], True, r"unexpected 'initial'")
    run("truncated", text[:len(text) // 2], True, r"^slvt_share: FAIL: ")
    return cases.finish()


if __name__ == "__main__":
    sys.exit(main())
