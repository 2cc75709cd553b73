#!/usr/bin/env python3
"""Lists a block's port budgets, the port delays of its constraints, in a short text."""

import argparse
import re
import sys

PORTS = r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]"
PORT_SET = re.compile(rf"^set (\w+) {PORTS}$")
REFERENCE_SET = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (?:\{\*\}\$(\w+)|-clock (\w+))(?: (-max|-min))? "
                   rf"(-?[\d.]+) (?:\$(\w+)|{PORTS})$")


class BudgetError(Exception):
    pass


def read_budgets(path):
    """[(ports, direction, reference, {"max": ps, "min": ps})] in the order of the file."""
    port_sets = {}
    references = {}
    budgets = {}
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    for number, line in enumerate(lines, 1):
        match = PORT_SET.match(line)
        if match:
            port_sets[match.group(1)] = (match.group(2) or match.group(3)).split()
            continue
        match = REFERENCE_SET.match(line)
        if match:
            references[match.group(1)] = match.group(2)
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if match is None:
            raise BudgetError(f"{path} line {number}: cannot read the port delay '{line}'")
        command, reference, clock, side, value, variable, braced, bare = match.groups()
        if reference is not None:
            if reference not in references:
                raise BudgetError(f"{path} line {number}: ${reference} is not a mean clock arrival")
            reference = f"{references[reference]}, mean arrival"
        else:
            reference = f"{clock}, ideal edge"
        if variable is not None:
            if variable not in port_sets:
                raise BudgetError(f"{path} line {number}: ${variable} is not a set of ports")
            ports = port_sets[variable]
        else:
            ports = (braced or bare).split()
        direction = "input" if command == "set_input_delay" else "output"
        entry = budgets.setdefault((" ".join(ports), direction, reference), {})
        for key in ([side[1:]] if side else ["max", "min"]):
            entry[key] = float(value)
    if not budgets:
        raise BudgetError(f"{path} sets no port delay")
    return [(*key, delays) for key, delays in budgets.items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "FILE"))
    parser.add_argument("--section", required=True, help="document and section that derive the budgets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modes = [(mode, path, read_budgets(path)) for mode, path in args.sdc]
    except (OSError, BudgetError) as error:
        print(f"budgets: FAIL: {error}")
        return 1

    title = f"{args.design} port budgets"
    lines = [title, "=" * len(title), ""]
    edges = any("ideal edge" in reference for _, _, budgets in modes for _, _, reference, _ in budgets)
    lines += [
        f"The ports of {args.design} are timed against these budgets, the port delays of its",
        "constraints in each mode (the copies in this folder). They are in ps and stand for",
        "the delay outside the block, counted from the mean clock arrival at the block's",
        "registers" + (" or, where the table says so, from the ideal clock edge." if edges else "."),
        f"How each boundary cycle is split is explained in {args.section},",
        "and derived in the comments beside these delays in the constraints.",
        "",
    ]
    width = max(len(ports) for _, _, budgets in modes for ports, _, _, _ in budgets)
    reference_width = max(len(reference) for _, _, budgets in modes for _, _, reference, _ in budgets)
    for mode, path, budgets in modes:
        lines.append(f"Mode {mode} ({path.rsplit('/', 1)[-1]}):")
        lines.append("")
        lines.append(f"    {'ports':<{width}}  {'direction':<9}  {'from':<{reference_width}}  {'max':>6}  {'min':>6}")
        for ports, direction, reference, delays in budgets:
            cells = [f"{delays[key]:6.0f}" if key in delays else f"{'-':>6}" for key in ("max", "min")]
            lines.append(f"    {ports:<{width}}  {direction:<9}  {reference:<{reference_width}}  {cells[0]}  {cells[1]}")
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"budgets: {sum(len(budgets) for _, _, budgets in modes)} port delays of {len(modes)} modes "
          f"in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
