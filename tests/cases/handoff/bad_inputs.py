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


GROUPS = {
    "views": ("reader", "tech_lef", "lef", "liberty", "def_file"),
    "gds": ("gds", "def_file", "other_def", "lyt", "gds_python"),
    "budgets": ("sdc",),
    "summary": ("reports",),
    "constraints": ("sta", "own_sdc", "handoff_sdc", "written_sdc", "again_sdc", "handoff_top", "handoff_netlist", "handoff_spef",
                    "handoff_liberty"),
}


def views(cases, args):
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


def move_shape_past_die(source, target, distance):
    """Copies a GDS with one M2 shape of its top cell moved north until it
    reaches distance um past the top edge of all shapes."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    edge = top.bbox().top
    shapes = top.shapes(layout.layer(20, 0))
    shape = next(iter(shapes.each()), None)
    if shape is None:
        raise SystemExit(f"bad_inputs: {source} has no M2 shape in its top cell")
    shape.transform(db.Trans(0, edge - shape.bbox().top + round(distance / layout.dbu)))
    layout.write(target)


def gds(cases, args):
    check = [args.gds_python, os.path.join(ROOT, "flow/handoff_gds_check.py"), "--top", "coney_ptm", "--tech", args.lyt]
    cases.run("good GDS", [*check, "--gds", args.gds, "--def", args.def_file, "--child", "ptm_bank", "8"], False)
    cases.run("GDS against another die", [*check, "--gds", args.gds, "--def", args.other_def], True, r"the DEF's die is")
    cases.run("GDS with a bank short", [*check, "--gds", args.gds, "--def", args.def_file, "--child", "ptm_bank", "9"],
              True, r"8 placements of ptm_bank, not 9")
    moved = os.path.join(args.work, "moved.gds")
    move_shape_past_die(args.gds, moved, 0.005)
    cases.run("GDS with a shape past the die", [*check, "--gds", moved, "--def", args.def_file, "--child", "ptm_bank", "8"],
              True, r"shapes on 20/0 reach 5 nm past the die")
    cut = os.path.join(args.work, "cut.gds")
    with open(args.gds, "rb") as source, open(cut, "wb") as target:
        target.write(source.read(1 << 20))
    cases.run("truncated GDS", [*check, "--gds", cut, "--def", args.def_file], True, r"gds: FAIL")


def budgets(cases, args):
    command = [sys.executable, os.path.join(ROOT, "flow/handoff_budgets.py"), "--design", "coney_ptm",
               "--section", "a section", "--out", os.path.join(args.work, "budgets.txt")]
    cases.run("good budgets", [*command, "--sdc", "func", args.sdc], False)
    cases.run("unread port delay", [*command, "--sdc", "func", cases.copy(
        args.sdc, "unread.sdc", lambda text: text + "set_input_delay 5 [all_inputs]\n")], True, r"cannot read the port delay")


def summary(cases, args):
    command = [sys.executable, os.path.join(ROOT, "flow/handoff_timing_summary.py"), "--title", "test",
               "--out", os.path.join(args.work, "summary.txt"), "--session", "func", "ss"]
    mode_folder = os.path.join(args.work, "reports", "func_ss")
    os.makedirs(mode_folder, exist_ok=True)
    for report in ("setup.rpt", "hold.rpt"):
        cases.copy(os.path.join(args.reports, report), os.path.join("reports", "func_ss", report))
    cases.run("good reports", [*command, "--reports", os.path.join(args.work, "reports")], False)
    cases.copy(os.path.join(args.reports, "hold.rpt"), os.path.join("reports", "func_ss", "hold.rpt"),
               lambda text: text[:text.rindex("slack (")])
    cases.run("cut report", [*command, "--reports", os.path.join(args.work, "reports")], True, r"has no slack")


def first_line(pattern):
    """Drops the first line that matches, so that a copy lacks exactly one command."""
    return lambda text: re.sub(pattern, "", text, count=1, flags=re.M)


def constraints(cases, args):
    reader = [*shlex.split(args.sta), os.path.join(ROOT, "flow/handoff_sdc_readback.tcl")]
    base = {"READBACK_TOP": args.handoff_top, "READBACK_NETLISTS": " ".join(args.handoff_netlist),
            "READBACK_SPEF": args.handoff_spef, "READBACK_LIBERTY": " ".join(args.handoff_liberty)}

    def readback(name, sdc, fails, reason=None):
        cases.run(name, reader, fails, reason, {**base, "READBACK_SDC": sdc})

    def header_and(line):
        return lambda text: re.sub(r"^(set_units .*\n)", rf"\1{line}\n", text, count=1, flags=re.M)

    sdc = args.handoff_sdc
    readback("good constraints", sdc, False)
    readback("constraints with a source line",
             cases.copy(sdc, "source.sdc", header_and("source /opt/signoff/sdc.tcl")), True, r"runs source")
    readback("constraints sourcing through a variable",
             cases.copy(sdc, "hidden_source.sdc", header_and("set loader source\n$loader sdc.tcl")), True,
             r"the constraints source sdc\.tcl")
    readback("port delay removed",
             cases.copy(sdc, "no_delay.sdc", first_line(r"^set_input_delay .* -max .*\n")), True,
             r"input \S+ has no max rise, max fall delay")
    readback("reference pin off the clock",
             cases.copy(sdc, "off_clock.sdc", lambda text: re.sub(r"(-reference_pin \[get_pins \{[^}]*)/CLK\}", r"\1/D}",
                                                                 text)),
             True, r"the reference pin \S+/D is no register clock pin")
    def hold_reference(text):
        pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", text).group(1)
        return header_and(f"set_case_analysis 0 [get_pins {{{pin}}}]")(text)

    readback("reference register that the clock does not reach",
             cases.copy(sdc, "held_reference.sdc", hold_reference), True, r"does not reach the reference pin")
    readback("unknown port",
             cases.copy(sdc, "unknown_port.sdc", lambda text: re.sub(r"^(set_load .*\[get_ports \{)[^}]+",
                                                                    r"\1no_such_port", text, count=1, flags=re.M)),
             True, r"reading the constraints: Warning")

    # Made from the written constraints
    making = [sys.executable, os.path.join(ROOT, "flow/handoff_sdc.py"), "make", "--constraints", args.own_sdc,
              "--design", args.handoff_top, "--mode", "func", "--out", os.path.join(args.work, "made.sdc"), "--written"]
    cases.run("good written constraints", [*making, args.written_sdc], False)
    cases.run("written before the clock tree", [*making, cases.copy(
        args.written_sdc, "no_tree.sdc", lambda text: re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text))],
              True, r"no port delay has a reference pin")
    cases.run("case analysis not written", [*making, cases.copy(
        args.written_sdc, "no_case.sdc", lambda text: re.sub(r"^set_case_analysis .*\n", "", text, flags=re.M))],
              True, r"have no set_case_analysis")
    cases.run("exception of unknown origin", [*making, cases.copy(
        args.written_sdc, "stray.sdc", lambda text: text + "set_false_path -from [get_ports {scan_in[0]}]\n")],
              True, r"no command of the constraints gives")

    # Written back again
    compare = [sys.executable, os.path.join(ROOT, "flow/handoff_sdc.py"), "compare", args.written_sdc]
    cases.run("same constraints written back", [*compare, args.again_sdc], False)
    cases.run("derate lost on the way", [*compare, cases.copy(args.again_sdc, "no_derate.sdc",
                                                              first_line(r"^set_timing_derate .*\n"))],
              True, r"commands differ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--group", action="append", choices=sorted(GROUPS), help="the cases to run; every group if none")
    parser.add_argument("--reader", help="command that runs a Tcl file in OpenROAD")
    parser.add_argument("--tech-lef")
    parser.add_argument("--lef", help="the top's abstract")
    parser.add_argument("--liberty", help="a timing view of the top with checks and arcs")
    parser.add_argument("--def", dest="def_file", help="the top's final DEF")
    parser.add_argument("--gds", help="the top's GDS")
    parser.add_argument("--other-def", help="the DEF of another level")
    parser.add_argument("--lyt")
    parser.add_argument("--gds-python")
    parser.add_argument("--sdc", help="constraints with port budgets")
    parser.add_argument("--reports", help="a flat timing session's folder")
    parser.add_argument("--sta", help="command that runs a Tcl file in OpenSTA")
    parser.add_argument("--own-sdc", help="the level's own constraints in the functional mode")
    parser.add_argument("--handoff-sdc", help="the hand-off SDC made from them")
    parser.add_argument("--written-sdc", help="the constraints that OpenROAD wrote for it")
    parser.add_argument("--again-sdc", help="what OpenROAD wrote from the hand-off SDC itself")
    parser.add_argument("--handoff-top", help="the level of the hand-off SDC")
    parser.add_argument("--handoff-netlist", action="append", help="its hand-off netlist")
    parser.add_argument("--handoff-spef", help="its hand-off parasitics at one corner")
    parser.add_argument("--handoff-liberty", nargs="+", help="the timing views of that corner")
    args = parser.parse_args()
    groups = args.group or list(GROUPS)
    for group in groups:
        missing = [name for name in GROUPS[group] if getattr(args, name) is None]
        if missing:
            parser.error(f"the {group} cases need --{', --'.join(name.replace('_', '-') for name in missing)}")

    cases = Cases(args.work)
    for group in groups:
        globals()[group](cases, args)
    return cases.finish()


if __name__ == "__main__":
    sys.exit(main())
