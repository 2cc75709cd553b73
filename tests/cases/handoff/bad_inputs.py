#!/usr/bin/env python3
"""Runs the hand-off read-back checks on good views and on broken copies of them."""

import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))


class Cases:
    def __init__(self, work):
        self.work = work
        self.unmet = []
        os.makedirs(work, exist_ok=True)

    def run(self, name, command, fails, reason=None, env=None):
        log = os.path.join(self.work, name.replace(" ", "_") + ".txt")
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                env={**os.environ, **(env or {})}, cwd=ROOT)
        with open(log, "w") as handle:
            handle.write(result.stdout)
        failed = result.returncode != 0
        matched = reason is None or re.search(reason, result.stdout, re.M) is not None
        if fails and failed and matched:
            verdict = "fails as expected"
        elif not fails and not failed:
            verdict = "passes as expected"
        else:
            verdict = "UNEXPECTED"
            self.unmet.append(name)
        print(f"{name}: {verdict} (exit {result.returncode}, {log})")
        for line in result.stdout.splitlines():
            if "FAIL" in line or "Error" in line or verdict == "UNEXPECTED":
                print(f"    {line}")

    def copy(self, source, name, change=None):
        """A copy of a text file in the work folder, changed by a function of its text."""
        with open(source) as handle:
            text = handle.read()
        if change is not None:
            changed = change(text)
            if changed == text:
                raise SystemExit(f"bad_inputs: the change for {name} finds nothing in {source}")
            text = changed
        path = os.path.join(self.work, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def finish(self):
        if self.unmet:
            print(f"test: FAIL: {len(self.unmet)} cases unmet: {', '.join(self.unmet)}")
            return 1
        print("test: PASS")
        return 0


def drop_pin(text, name):
    return re.sub(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", "", text, count=1, flags=re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reader", required=True, help="command that runs a Tcl file in OpenROAD")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="the top's abstract")
    parser.add_argument("--liberty", required=True, help="a timing view of the top with checks and arcs")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--gds", required=True, help="the top's GDS")
    parser.add_argument("--other-def", required=True, help="the DEF of another level")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--gds-python", required=True)
    parser.add_argument("--sdc", required=True, help="constraints with port budgets")
    parser.add_argument("--reports", required=True, help="a flat timing session's folder")
    args = parser.parse_args()
    cases = Cases(args.work)

    # Abstract and timing view
    reader = [*shlex.split(args.reader), os.path.join(ROOT, "flow/handoff_readback.tcl")]
    base = {"READBACK_CELL": "coney_ptm", "READBACK_DEF": args.def_file, "READBACK_SUPPLIES": "VDD VSS VDD_PLL",
            "READBACK_SUPPLY_LAYERS": "M8 M9", "READBACK_BLOCKED_LAYERS": "M1 M2 M3 M4 M5 M6 M7",
            "READBACK_ARC_ROLES": "setup hold {Reg Clk to Q}", "READBACK_TECH_LEF": args.tech_lef}

    def readback(name, lef, liberty, fails, reason=None):
        cases.run(name, reader, fails, reason, {**base, "READBACK_LEF": lef, "READBACK_LIBERTY": liberty})

    readback("good views", args.lef, args.liberty, False)
    readback("signal pin missing", cases.copy(args.lef, "no_pin.lef", lambda text: drop_pin(text, "scan_en")),
             args.liberty, True, r"pin scan_en of the timing view is not in the abstract")
    readback("wrong size", cases.copy(args.lef, "size.lef", lambda text: re.sub(r"SIZE (\S+) BY", r"SIZE 300.000 BY", text)),
             args.liberty, True, r"the die is")
    readback("M3 open", cases.copy(args.lef, "open.lef",
                                   lambda text: re.sub(r"    LAYER M3 ;\n      RECT [^\n]*\n", "", text)),
             args.liberty, True, r"M3 is not blocked")
    readback("supply pin on M7", cases.copy(args.lef, "supply.lef",
                                            lambda text: text.replace("    USE POWER ;\n    PORT\n      LAYER M8 ;",
                                                                      "    USE POWER ;\n    PORT\n      LAYER M7 ;", 1)),
             args.liberty, True, r"supply pin VDD has a shape on M7")
    readback("pin renamed in the timing view", args.lef,
             cases.copy(args.liberty, "renamed.lib", lambda text: text.replace('pin("scan_en")', 'pin("scan_enable")', 1)),
             True, r"pin scan_en of the abstract is not in the timing view")
    readback("no setup arc", args.lef,
             cases.copy(args.liberty, "no_setup.lib", lambda text: text.replace("setup_rising", "hold_rising")),
             True, r"the timing view has no setup arc")
    readback("truncated timing view", args.lef,
             cases.copy(args.liberty, "cut.lib", lambda text: text[:len(text) // 2]), True)
    readback("missing timing view", args.lef, os.path.join(args.work, "none.lib"), True)

    # GDS
    check = [args.gds_python, os.path.join(ROOT, "flow/handoff_gds_check.py"), "--top", "coney_ptm", "--tech", args.lyt]
    cases.run("good GDS", [*check, "--gds", args.gds, "--def", args.def_file, "--child", "ptm_bank", "8"], False)
    cases.run("GDS against another die", [*check, "--gds", args.gds, "--def", args.other_def], True, r"the DEF's die is")
    cases.run("GDS with a bank short", [*check, "--gds", args.gds, "--def", args.def_file, "--child", "ptm_bank", "9"],
              True, r"8 placements of ptm_bank, not 9")
    cut = os.path.join(args.work, "cut.gds")
    with open(args.gds, "rb") as source, open(cut, "wb") as target:
        target.write(source.read(1 << 20))
    cases.run("truncated GDS", [*check, "--gds", cut, "--def", args.def_file], True, r"gds: FAIL")

    # Budgets
    budgets = [sys.executable, os.path.join(ROOT, "flow/handoff_budgets.py"), "--design", "coney_ptm",
               "--section", "a section", "--out", os.path.join(args.work, "budgets.txt")]
    cases.run("good budgets", [*budgets, "--sdc", "func", args.sdc], False)
    cases.run("unread port delay", [*budgets, "--sdc", "func", cases.copy(
        args.sdc, "unread.sdc", lambda text: text + "set_input_delay 5 [all_inputs]\n")], True, r"cannot read the port delay")

    # Timing summary
    summary = [sys.executable, os.path.join(ROOT, "flow/handoff_timing_summary.py"), "--title", "test",
               "--out", os.path.join(args.work, "summary.txt"), "--session", "func", "ss"]
    mode_folder = os.path.join(args.work, "reports", "func_ss")
    os.makedirs(mode_folder, exist_ok=True)
    for report in ("setup.rpt", "hold.rpt"):
        cases.copy(os.path.join(args.reports, report), os.path.join("reports", "func_ss", report))
    cases.run("good reports", [*summary, "--reports", os.path.join(args.work, "reports")], False)
    cases.copy(os.path.join(args.reports, "hold.rpt"), os.path.join("reports", "func_ss", "hold.rpt"),
               lambda text: text[:text.rindex("slack (")])
    cases.run("cut report", [*summary, "--reports", os.path.join(args.work, "reports")], True, r"has no slack")

    return cases.finish()


if __name__ == "__main__":
    sys.exit(main())
