#!/usr/bin/env python3
"""Worst slack of each path group in the flat timing reports, one mode and corner a folder."""

import argparse
import os
import re
import sys

SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def read_paths(path):
    """[(group, type, slack, endpoint)] of a report_checks file."""
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    paths = []
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"{path} line {number}: a path without slack before it")
            current = {}
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["endpoint"] = (line.split(":", 1)[1].split() or ["?"])[0]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        else:
            match = SLACK.match(line)
            if match:
                missing = [key for key in ("endpoint", "group", "type") if key not in current]
                if missing:
                    raise ReportError(f"{path} line {number}: a path without {', '.join(missing)}")
                paths.append((current["group"], current["type"], float(match.group(1)), current["endpoint"]))
                current = None
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack")
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of MODE_CORNER folders")
    parser.add_argument("--session", nargs=2, action="append", required=True, metavar=("MODE", "CORNER"))
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    try:
        for mode, corner in args.session:
            for check, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                groups = {}
                for group, kind, slack, endpoint in read_paths(os.path.join(args.reports, f"{mode}_{corner}", report)):
                    if kind != {"setup": "max", "hold": "min"}[check]:
                        raise ReportError(f"{mode} {corner} {report}: a path of type {kind}")
                    worst = groups.get(group)
                    count = worst[2] + 1 if worst else 1
                    if worst is None or slack < worst[0]:
                        groups[group] = (slack, endpoint, count)
                    else:
                        groups[group] = (worst[0], worst[1], count)
                for group, (slack, endpoint, count) in groups.items():
                    rows.append((mode, corner, check, group, count, slack, endpoint))
    except ReportError as error:
        print(f"timing summary: FAIL: {error}")
        return 1

    group_width = max(len(row[3]) for row in rows)
    lines = [args.title, "", f"{'mode':<6} {'corner':<6} {'check':<5} {'path group':<{group_width}} {'paths':>5} "
             f"{'slack ps':>9}  worst endpoint"]
    for mode, corner, check, group, count, slack, endpoint in rows:
        lines.append(f"{mode:<6} {corner:<6} {check:<5} {group:<{group_width}} {count:>5} {slack:>9.1f}  {endpoint}")
    violated = [row for row in rows if row[5] < 0]
    lines += ["", f"{len(rows)} path groups in {len(args.session)} sessions, {len(violated)} with negative slack"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
