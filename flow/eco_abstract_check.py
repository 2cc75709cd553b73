#!/usr/bin/env python3
"""Compare an ECO block's abstract with the released one.

The top's database stays as released only if the block keeps its class,
outline and every pin (name, direction, use and shapes). Blockages may
differ; they are reported.
"""

import re
import sys


def macro_parts(path):
    text = "\n".join(line.rstrip() for line in open(path) if not line.lstrip().startswith("#"))
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"eco_abstract_check: FAIL: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S))
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    header = re.sub(r"^  (PIN|OBS)\b.*", "", body, flags=re.M | re.S)
    return name, header.strip(), pins, obstruction.group(1) if obstruction else ""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_abstract_check.py RELEASED.lef ECO.lef")
    released, changed = macro_parts(sys.argv[1]), macro_parts(sys.argv[2])
    problems = []
    if released[0] != changed[0]:
        problems.append(f"macro {changed[0]}, released {released[0]}")
    if released[1] != changed[1]:
        problems.append("class, origin, outline or site differ")
    for pin in sorted(set(released[2]) | set(changed[2])):
        if pin not in changed[2]:
            problems.append(f"pin {pin} is gone")
        elif pin not in released[2]:
            problems.append(f"pin {pin} is new")
        elif released[2][pin] != changed[2][pin]:
            problems.append(f"pin {pin} differs")
    print(f"eco_abstract_check: {changed[0]}: {len(changed[2])} pins compared with the released abstract")
    print("eco_abstract_check: blockages " + ("unchanged" if released[3] == changed[3] else "differ"))
    if problems:
        for problem in problems:
            print(f"eco_abstract_check: FAIL: {problem}")
        return 1
    print("eco_abstract_check: PASS: outline and pins as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
