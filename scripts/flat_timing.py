#!/usr/bin/env python3
"""Flat setup and hold timing across the levels, with extracted parasitics."""

import argparse
import gzip
import os
import re
import sys

import netlist
import sta_jobs

RESULT = re.compile(r"^flat_timing: (setup|hold) (-?[\d.]+|none) ?(.*)$", re.M)
GATES = re.compile(r"^flat_timing: clock gates (\d+) held open (\d+) enables freed (\d+)$", re.M)
CENSUS = re.compile(r"^flat_timing: registers (\d+) clocked (\d+) timed (\d+)$", re.M)
LEFT_OUT = re.compile(r"^flat_timing: (unclocked|untimed) (\S+)$", re.M)
SCAN_HOLD = re.compile(r"^flat_timing: scan-input hold (?:(-?[\d.]+) (\S+) of (\d+)|none)$", re.M)

LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
STORAGE = re.compile(r"\b(ff|latch)\s*\([^)]*\)\s*\{([^{}]*)")
CLOCK_EXPRESSION = re.compile(r"\b(clocked_on|enable)\s*:\s*\"?\s*([^\";]+?)\s*\"?\s*;")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    sta_jobs.add_design_arguments(parser)
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "FILE"))
    parser.add_argument("--keep-gate-constants", action="store_true",
                        help="leave clock gates held open by a constant as OpenSTA takes them, which "
                             "clocks no register behind them (the check's own test)")
    return parser.parse_args()


def register_edges(paths):
    """{cell: 'rise' or 'fall'} for every flip-flop and latch in the Liberty files."""
    edges = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(LIBERTY_CELL.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            storage = STORAGE.search(text, match.end(), end)
            if storage is None:
                continue
            clock = CLOCK_EXPRESSION.search(storage.group(2))
            if clock is None or not re.fullmatch(r"!?\s*\w+|\w+'", clock.group(2)):
                raise sta_jobs.TimingError(f"{path}: cannot tell the active edge of {match.group(1)}")
            inverted = clock.group(2).startswith("!") or clock.group(2).endswith("'")
            # A latch is checked at its closing edge.
            rising = inverted if storage.group(1) == "latch" else not inverted
            edges[match.group(1)] = "rise" if rising else "fall"
    return edges


def count_registers(netlists, top, masters, blocks):
    """Registers under the top, with those of each block module, per instance."""
    counts = {}

    def count(name):
        if name not in counts:
            total = 0
            for inst in netlists.module(name).instances:
                if inst.master in netlists.modules:
                    total += count(inst.master)
                elif inst.master in masters:
                    total += 1
            counts[name] = total
        return counts[name]

    total = count(top)
    return total, {block: count(block) for block in blocks}


def main():
    args = parse_args()
    # Each mode is timed at each corner in a session of its own, as sign-off
    # times them: with several corners loaded, the corners' latencies mix.
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    try:
        design = sta_jobs.Design(args)
        edges = register_edges(design.libraries[design.corners[0]])
        total, per_block = count_registers(design.netlists, args.top, edges, design.instances)
        extra = {
            "register_edges": [item for pair in sorted(edges.items()) for item in pair],
            "block_paths": [path for paths in design.instances.values() for path in paths],
            "free_open_gates": 0 if args.keep_gate_constants else 1,
        }
        jobs = {(mode, corner): design.job(os.path.join(args.out, f"{mode}_{corner}"), corner, sdc, script, extra)
                for mode, sdc in args.sdc for corner in design.corners}
    except (OSError, netlist.NetlistError, sta_jobs.TimingError) as error:
        print(f"flat_timing: FAIL: {error}")
        return 2

    results = sta_jobs.run_all(args.sta, jobs, args.jobs, args.timeout)

    print(design.describe("flat_timing"))
    own = total - sum(per_block[block] * len(paths) for block, paths in design.instances.items())
    parts = [f"{args.top} {own}"] + [f"{len(paths)} x {block} {per_block[block]}"
                                     for block, paths in design.instances.items()]
    print(f"flat_timing: {total} registers in the netlists ({', '.join(parts)})")
    if args.keep_gate_constants:
        print("flat_timing: clock gates held open by a constant are left as OpenSTA takes them")
    print(f"{'mode':<7} {'corner':<7} {'setup ps':>9} {'hold ps':>9} {'registers timed':>17}  worst endpoints")
    failures = []
    scan_holds = []
    gate_lines = []
    for (mode, corner), (status, text, seconds) in results.items():
        problems = sta_jobs.session_problems(status, text, "flat_timing:")
        problems += sta_jobs.parasitic_problems(text)
        found = {match.group(1): match for match in RESULT.finditer(text)}
        slacks = {}
        for check in ("setup", "hold"):
            match = found.get(check)
            if match is None:
                problems.append(f"no {check} figure")
            elif match.group(2) == "none":
                problems.append(f"no {check} path is constrained")
            else:
                slacks[check] = (float(match.group(2)), match.group(3))
                if slacks[check][0] < 0:
                    problems.append(f"{check} slack {slacks[check][0]:.1f} ps at {match.group(3)}")

        census = CENSUS.search(text)
        timed_column = "-"
        if census is None:
            problems.append("no register census")
        else:
            seen, clocked, timed = (int(value) for value in census.groups())
            timed_column = f"{timed} of {total}"
            names = {kind: [match.group(2) for match in LEFT_OUT.finditer(text) if match.group(1) == kind]
                     for kind in ("unclocked", "untimed")}
            if seen != total:
                problems.append(f"OpenSTA finds {seen} registers, the netlists hold {total}")
            if clocked < seen:
                problems.append(f"{seen - clocked} registers unclocked, among them "
                                f"{', '.join(names['unclocked'][:3])}")
            if timed < clocked:
                problems.append(f"{clocked - timed} clocked registers with no timed check, among them "
                                f"{', '.join(names['untimed'][:3])}")

        gates = GATES.search(text)
        if gates is None:
            problems.append("no clock gate figures")
        else:
            gate_lines.append(f"{mode} {corner} {gates.group(2)} of {gates.group(1)} "
                              f"({gates.group(3)} enable pins freed)")

        scan_hold = SCAN_HOLD.search(text)
        if scan_hold is None:
            problems.append("no scan-input hold figure")
        elif scan_hold.group(1) is None:
            problems.append("no scan-input hold check is timed")
        else:
            scan_holds.append(f"{mode:<7} {corner:<7} {float(scan_hold.group(1)):9.1f}  {scan_hold.group(2)} "
                              f"(worst of {scan_hold.group(3)} SI pins)")

        columns = [f"{slacks[check][0]:9.1f}" if check in slacks else f"{'-':>9}" for check in ("setup", "hold")]
        ends = " | ".join(slacks[check][1] for check in ("setup", "hold") if check in slacks)
        print(f"{mode:<7} {corner:<7} {columns[0]} {columns[1]} {timed_column:>17}  {ends}  ({seconds:.0f} s)")
        failures += [f"{mode} {corner}: {problem}" for problem in problems]

    blocks = " and ".join(design.instances) or args.top
    print(f"flat_timing: hold at the scan inputs (SI) of the {blocks} scan flops")
    print(f"{'mode':<7} {'corner':<7} {'hold ps':>9}  worst endpoint")
    for line in scan_holds:
        print(line)
    print(f"flat_timing: clock gates held open by a constant: {'; '.join(gate_lines)}")
    if failures:
        for failure in failures:
            print(f"flat_timing: FAIL: {failure}")
        return 1
    print(f"flat_timing: PASS: setup and hold slack not negative and all {total} registers timed "
          f"in {len(results)} sessions of mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
