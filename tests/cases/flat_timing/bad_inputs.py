#!/usr/bin/env python3
"""Flat timing must pass the bank's own parasitics and fail where they are incomplete, or where
clock gates held open by the shift mode leave their registers unclocked."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import expect_failure  # noqa: E402


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the broken copies and the runs")
    parser.add_argument("--corner", required=True, help="the corner the remaining arguments give Liberty for")
    parser.add_argument("--spef", required=True, help="parasitics that pass")
    parser.add_argument("--shift-sdc", required=True, help="constraints of the scan shift mode")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's other arguments")
    args = parser.parse_args()
    args.check = [arg for arg in args.check if arg != "--"]
    return args


def drop_sections(text, every):
    """The SPEF without every n-th net section."""
    head, *sections = text.split("\n*D_NET ")
    kept = [section for index, section in enumerate(sections) if index % every != every // 2]
    return "\n*D_NET ".join([head, *kept]), len(sections) - len(kept)


def main():
    args = parse_args()
    cases = expect_failure.Cases("flat_timing.py", args.work)
    with open(args.spef) as handle:
        text = handle.read()

    def run(name, spef, fails, reason=None, extra=()):
        cases.run(name, [*args.check, "--spef", args.corner, spef, "--out", os.path.join(args.work, name),
                         *extra], fails, reason)

    shift = ["--sdc", "shift", args.shift_sdc]
    run("good", args.spef, False, extra=shift)

    # Clock gates held open by scan_en, taken as OpenSTA does by default
    run("gates_held_open", args.spef, True, r"FAIL: shift \S+: \d+ registers unclocked",
        extra=[*shift, "--keep-gate-constants"])

    # A section missing from every hundred
    broken, dropped = drop_sections(text, 100)
    path = os.path.join(args.work, "missing_sections.spef")
    with open(path, "w") as handle:
        handle.write(broken)
    print(f"missing_sections: {dropped} net sections dropped")
    run("missing_sections", path, True, r"loaded nets without parasitics")

    # A file cut off in the middle of a section
    path = os.path.join(args.work, "truncated.spef")
    with open(path, "w") as handle:
        handle.write(text[:len(text) // 2])
    run("truncated", path, True, r"FAIL: .*(error|without parasitics)")

    run("missing_file", os.path.join(args.work, "absent.spef"), True, r"missing SPEF")
    return cases.finish()


if __name__ == "__main__":
    sys.exit(main())
