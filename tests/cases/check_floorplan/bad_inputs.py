#!/usr/bin/env python3
"""The floorplan check must pass a good layout and fail each broken copy of it.

Each case edits the placed DEF (or the settings) in one way and names the
check that must fail. The script exits non-zero if the check passes a broken
input, fails the good one, or fails for another reason than the expected one.
"""

import argparse
import os
import re
import subprocess
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("bank", "top"))
    parser.add_argument("--def", dest="def_file", required=True, help="a placed layout that passes")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the broken copies")
    return parser.parse_args()


def move_component(text, name, dx, dy):
    pattern = re.compile(rf"^(\s+- {re.escape(name)} \S+ .*?\( )(-?\d+) (-?\d+)( \))", re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"no component {name}")
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def reorient_component(text, name, orient):
    pattern = re.compile(rf"^(\s+- {re.escape(name)} \S+ .*?\) )(\S+)( ;)", re.M)
    text, count = pattern.subn(rf"\g<1>{orient}\g<3>", text, count=1)
    if count != 1:
        raise ValueError(f"no component {name}")
    return text


def pin_to_south(text, name):
    pattern = re.compile(rf"(^\s+- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) "
                         rf"(-?\d+)( \) )\S+ ;", re.M | re.S)
    text, count = pattern.subn(r"\g<1>\g<2> 42\g<4>N ;", text, count=1)
    if count != 1:
        raise ValueError(f"no pin {name}")
    return text


def cell_into_keepout(text):
    pll = re.search(r"^\s+- u_pll ptm_pll \+ \S+ \( (\d+) (\d+) \)", text, re.M)
    cell = re.search(r"^\s+- (\S+) \S+_ASAP7_75t_\w+ \+ PLACED ", text, re.M)
    if not pll or not cell:
        raise ValueError("no PLL or no placed cell")
    here = re.search(rf"^\s+- {re.escape(cell.group(1))} .*?\( (-?\d+) (-?\d+) \)", text, re.M)
    return move_component(text, cell.group(1), int(pll.group(1)) - 5000 - int(here.group(1)),
                          int(pll.group(2)) - 5000 - int(here.group(2)))


def pin_to_east(text, name):
    die = re.search(r"^DIEAREA \( \S+ \S+ \) \( (\d+) \S+ \)", text, re.M)
    pattern = re.compile(rf"(^\s+- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) "
                         rf"(-?\d+)( \) )\S+ ;", re.M | re.S)
    text, count = pattern.subn(rf"\g<1>{int(die.group(1)) - 120} \g<3>\g<4>N ;", text, count=1)
    if count != 1:
        raise ValueError(f"no pin {name}")
    return text


def cut_scan_input(text):
    text, count = re.subn(r"^(\s+- \S+ .*?) \( \S+ SI \)", r"\g<1>", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError("no scan input in the netlist")
    return text


def drop_blockage(text, layer):
    text, count = re.subn(rf"^\s+- LAYER {layer} RECT .*\n", "", text, flags=re.M)
    if count == 0:
        raise ValueError(f"no blockage on {layer}")
    return re.sub(r"^BLOCKAGES (\d+) ;",
                  lambda match: f"BLOCKAGES {int(match.group(1)) - count} ;", text, flags=re.M)


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    good = open(args.def_file).read()
    settings = open(args.settings).read()
    wide_settings = re.sub(r"^set signal_layers \S+", "set signal_layers M2-M8", settings,
                           flags=re.M)

    if args.level == "top":
        cases = [
            ("good", good, settings, 0, None),
            ("moved_macro", move_component(good, "u_bank3", 0, -6000), settings, 1, "macro gaps"),
            ("pin_wrong_side", pin_to_south(good, "in0_valid"), settings, 1, "pin sides"),
            ("unmirrored_bank", reorient_component(good, "u_bank2", "N"), settings, 1,
             "macro orientation"),
            ("cell_in_keepout", cell_into_keepout(good), settings, 1, "PLL keep-out"),
            ("clock_buffer_far", move_component(good, "u_clk_buf.u_buf", -10000, 0), settings, 1,
             "clock buffer"),
            ("no_blockage_m7", drop_blockage(good, "M7"), settings, 1, "PLL routing blockage"),
            ("routing_above_m7", good, wide_settings, 1, "routing layers"),
            ("truncated_def", good[:len(good) // 2], settings, None, None),
            ("missing_def", None, settings, 2, None),
        ]
    else:
        high_settings = re.sub(r"^set signal_layers \S+", "set signal_layers M2-M7", settings,
                               flags=re.M)
        cases = [
            ("good", good, settings, 0, None),
            ("pin_wrong_side", pin_to_east(good, "rq0_valid"), settings, 1, "pin sides"),
            ("broken_chain", cut_scan_input(good), settings, 1, "scan chains"),
            ("routing_above_m6", good, high_settings, 1, "routing layers"),
            ("missing_def", None, settings, 2, None),
        ]

    lefs = [arg for lef in args.lef for arg in ("--lef", lef)]
    wrong = 0
    for name, text, settings_text, expected, failing in cases:
        def_path = os.path.join(args.out, f"{name}.def")
        settings_path = os.path.join(args.out, f"{name}.settings.tcl")
        if os.path.exists(def_path):
            os.remove(def_path)
        if text is not None:
            open(def_path, "w").write(text)
        open(settings_path, "w").write(settings_text)
        result = subprocess.run(
            [sys.executable, "scripts/check_floorplan.py", "--level", args.level, "--def", def_path,
             *lefs, "--settings", settings_path],
            capture_output=True, text=True, errors="replace")
        output = result.stdout + result.stderr
        open(os.path.join(args.out, f"{name}.log"), "w").write(output)
        failed_checks = re.findall(r"^FAIL ([^:]+):", output, re.M)
        if expected is None:
            ok = result.returncode != 0
        else:
            ok = result.returncode == expected
        if failing is not None:
            ok = ok and failing in failed_checks
        verdict = "as expected" if ok else "WRONG"
        print(f"{name:18s} exit {result.returncode:3d}  failed: {', '.join(failed_checks) or '-'}"
              f"  {verdict}")
        wrong += not ok
    if wrong:
        print(f"bad_inputs: {wrong} cases did not behave as expected")
        sys.exit(1)
    print("bad_inputs: the check passed the good layout and failed every broken one")


if __name__ == "__main__":
    main()
