#!/usr/bin/env python3
"""The registers that eqcheck found to differ, against the list that an ECO changes.

Reads the report.json of a failing eqcheck run and passes only when the run
ended NOT-EQUIVALENT with nothing undecided, every differing point was
reported, and the differing points are exactly the listed registers' data
inputs.
"""

import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: differing_registers.py EQCHECK_FOLDER REGISTERS")
    folder, listed_file = sys.argv[1], sys.argv[2]
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        sys.exit(f"differing_registers: FAIL: no readable report: {error}")
    # Names may carry the register's cell suffix from synthesis.
    listed = {re.sub(r"\$_\w+$", "", line.strip()) for line in open(listed_file)
              if line.strip() and not line.startswith("#")}
    problems = []
    if report.get("verdict") != "NOT-EQUIVALENT":
        problems.append(f"verdict {report.get('verdict')}, not NOT-EQUIVALENT")
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    if diagnosis.get("undecided") != 0:
        problems.append(f"{diagnosis.get('undecided')} points undecided")
    if diagnosis.get("failing_found") != len(failing):
        problems.append(f"{diagnosis.get('failing_found')} differing points found, {len(failing)} reported")
    found = set()
    for point in failing:
        match = re.fullmatch(r"(.+?)(\$_\w+)?:data", point.get("candidate", ""))
        if not match:
            problems.append(f"differing point {point.get('candidate')!r} is not a register's data input")
            continue
        found.add(match.group(1))
    for name in sorted(found - listed):
        problems.append(f"{name} differs but is not listed")
    for name in sorted(listed - found):
        problems.append(f"{name} is listed but does not differ")
    print(f"differing_registers: {len(found)} registers differ between the two designs, {len(listed)} listed")
    for name in sorted(found):
        print(f"  {name}")
    if problems:
        for problem in problems:
            print(f"differing_registers: FAIL: {problem}")
        return 1
    print("differing_registers: PASS: the differing registers are exactly the listed ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
