#!/usr/bin/env python3
"""The reset simulation must pass the final netlist and fail where a control register takes an X."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import expect_failure  # noqa: E402
import netlist  # noqa: E402


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the broken copies and the runs")
    parser.add_argument("--netlist", required=True, help="final netlist that passes")
    parser.add_argument("--design", required=True, help="its module")
    parser.add_argument("--control", required=True, help="the output whose register takes the X")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's other arguments")
    args = parser.parse_args()
    args.check = [arg for arg in args.check if arg != "--"]
    return args


def driving_register(netlists, module, output):
    """The register behind an output, through buffers and inverters."""
    drivers = module.drivers(netlists.modules)
    net = module.resolve(output)
    while net in drivers:
        inst, pin, _ = drivers[net]
        if netlist.BUFFER.match(inst.master) or netlist.INVERTER.match(inst.master):
            net = module.resolve(inst.pins["A"][0])
        elif "D" in inst.pins:
            return inst
        else:
            break
    raise ValueError(f"no register drives {output} through buffers and inverters")


def main():
    args = parse_args()
    cases = expect_failure.Cases("reset_check.py", args.work)
    netlists = netlist.Netlist().read(args.netlist)
    register = driving_register(netlists, netlists.module(args.design), args.control)

    def run(name, path, fails, reason=None):
        cases.run(name, [*args.check, "--netlist", path, "--out", os.path.join(args.work, name)], fails, reason)

    run("good", args.netlist, False)

    # The register's data input tied to X, so reset can't clear it
    with open(args.netlist) as handle:
        text = handle.read()
    print(f"x_register: {register.name} ({register.master}) samples 1'bx")
    text = expect_failure.edit_instance(text, register.name,
                                        lambda statement: expect_failure.set_pin(statement, "D", "1'bx"))
    path = os.path.join(args.work, "x_register.v")
    with open(path, "w") as handle:
        handle.write(text)
    run("x_register", path, True, rf"^reset_check: FAIL: 1 of \d+ control outputs X after reset")
    return cases.finish()


if __name__ == "__main__":
    sys.exit(main())
