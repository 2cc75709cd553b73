#!/usr/bin/env python3
"""Makes a block's hand-off SDC from the constraints that OpenROAD wrote back."""

import argparse
import fnmatch
import re
import sys

MODES = {"func": "functional mode", "shift": "scan shift mode"}
UNITS = re.compile(r"\(times in (\w+), capacitance in (\w+)\)")
# Tcl of the project's constraints, which the writer evaluates and leaves out
TCL_COMMANDS = {"set", "source", "if", "else", "}", "foreach", "proc", "unset", "puts"}
# Commands whose paragraph of comments goes with them into the hand-off file
EXPLAINED = {"create_clock", "create_generated_clock", "set_case_analysis", "set_clock_groups", "set_false_path",
             "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing"}
# Labels of the other groups that the writer keeps together
LABELS = {"set_input_delay": "Port budgets", "set_output_delay": "Port budgets", "set_load": "Port environment",
          "set_driving_cell": "Port environment", "set_timing_derate": "On-chip variation"}
OBJECTS = re.compile(r"\[get_(?:ports|pins|cells|nets|clocks)((?: -\S+)*) (\{[^}]*\}|[^\]\s]+)\]")
FLAGS = {"-setup", "-hold", "-rise", "-fall", "-from", "-to", "-through"}


class SdcError(Exception):
    pass


def commands(lines):
    """(first line number, text) of each command, continued lines joined."""
    found = []
    pending = None
    for number, line in enumerate(lines, 1):
        if pending is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            pending = (number, "")
        text = pending[1] + line.rstrip()
        if text.endswith("\\"):
            pending = (pending[0], text[:-1] + " ")
            continue
        found.append((pending[0], " ".join(text.split())))
        pending = None
    if pending is not None:
        raise SdcError(f"the command from line {pending[0]} does not end")
    return found


def command_name(text):
    return text.split()[0]


def glob_match(name, pattern):
    # SDC patterns know * and ?, and brackets are part of bus names.
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def key(text):
    """A command's name, its flags and the object names or patterns it names."""
    names = []
    for _, words in OBJECTS.findall(text):
        names += words.strip("{}").split()
    flags = {word for word in text.split() if word in FLAGS}
    return command_name(text), frozenset(flags), names


def paragraphs(lines):
    """For each command of the constraints, the comments of its paragraph."""
    explained = []
    block = []

    def close():
        notes = [line.rstrip() for line in block if line.lstrip().startswith("#")]
        for _, text in commands(block):
            if command_name(text) in EXPLAINED:
                explained.append((key(text), tuple(notes)))

    for line in lines:
        if line.strip():
            block.append(line)
        else:
            close()
            block = []
    close()
    return explained


def find_notes(text, explained):
    """The comments of the commands that give a written one. The writer joins
    commands that differ only in their objects, such as two set_max_delay of
    one value, so each object may come from another command."""
    name, flags, names = key(text)
    candidates = [(patterns, notes) for (other_name, other_flags, patterns), notes in explained
                  if other_name == name and other_flags == flags]
    found = []
    for item in names:
        sources = [notes for patterns, notes in candidates if any(glob_match(item, pattern) for pattern in patterns)]
        if not sources:
            break
        if sources[0] not in found:
            found.append(sources[0])
    else:
        if names:
            return tuple(line for notes in found for line in notes)
    raise SdcError(f"no command of the constraints gives the written '{text}'")


def make(written, constraints, design, mode):
    with open(constraints) as handle:
        project = handle.read().splitlines()
    with open(written) as handle:
        lines = handle.read().splitlines()

    units = UNITS.search(project[0]) if project else None
    if units is None:
        raise SdcError(f"the first line of {constraints} gives no units (times in ..., capacitance in ...)")

    # Written commands, library names taken out
    # The writer names the library of every corner that it had loaded; the
    # chip loads one corner a session, so cells are found by name alone.
    body = []
    for _, text in commands(lines):
        text = re.sub(r" -library \S+", "", text) if command_name(text) == "set_driving_cell" else text
        text = re.sub(r"\[get_lib_cells \{[^/}\s]+/([^}\s]+)\}\]", r"[get_lib_cells {*/\1}]", text)
        if text not in body:
            body.append(text)

    # Nothing of the constraints lost
    own = [text for _, text in commands(project)]
    used = {command_name(text) for text in own} - TCL_COMMANDS
    if any("at_mean_arrival" in text for text in own):
        if not any("-reference_pin" in text for text in body):
            raise SdcError("no port delay has a reference pin: the constraints were evaluated without the clock tree")
    written_names = {command_name(text) for text in body}
    lost = sorted(used - written_names)
    if lost:
        raise SdcError(f"the written constraints have no {', '.join(lost)}")
    for text in body:
        if command_name(text) in TCL_COMMANDS or "at_mean_arrival" in text:
            raise SdcError(f"the written constraints still run '{text}'")

    explained = paragraphs(project)
    output = [
        f"# {design}, {MODES[mode]}, as evaluated on the routed layout "
        f"(times in {units.group(1)}, capacitance in {units.group(2)})",
        "#",
        "# Written back by OpenROAD from the block's own constraints, with the routed",
        "# netlist, its views and its extracted parasitics loaded at every corner. Port",
        "# delays count from the register clock pin given as -reference_pin. The units",
        "# and the comments before clocks, case analysis and exceptions were added.",
        "",
        f"set_units -time {units.group(1)} -capacitance {units.group(2)}",
    ]
    group = None
    for text in body:
        name = command_name(text)
        if name in EXPLAINED:
            heading = find_notes(text, explained)
        elif name in LABELS:
            heading = (f"# {LABELS[name]}",)
        else:
            heading = group
        if heading != group:
            output += ["", *heading]
            group = heading
        output.append(text)
    return "\n".join(output) + "\n"


def compare(first, second):
    """The commands that only one of two written files holds."""
    found = []
    for path in (first, second):
        with open(path) as handle:
            found.append({text for _, text in commands(handle.read().splitlines())})
    return sorted(found[0] - found[1]), sorted(found[1] - found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    making = steps.add_parser("make", help="the hand-off SDC from the written constraints")
    making.add_argument("--written", required=True, help="the SDC that write_sdc wrote")
    making.add_argument("--constraints", required=True, help="the block's own SDC of the mode")
    making.add_argument("--design", required=True)
    making.add_argument("--mode", required=True, choices=sorted(MODES))
    making.add_argument("--out", required=True)
    comparing = steps.add_parser("compare", help="the same commands written from two SDCs")
    comparing.add_argument("first")
    comparing.add_argument("second")
    args = parser.parse_args()

    try:
        if args.step == "compare":
            only_first, only_second = compare(args.first, args.second)
            for path, lines in ((args.first, only_first), (args.second, only_second)):
                for text in lines[:10]:
                    print(f"handoff_sdc: FAIL: only {path} has '{text}'")
            if only_first or only_second:
                print(f"handoff_sdc: FAIL: {len(only_first) + len(only_second)} commands differ")
                return 1
            print(f"handoff_sdc: {args.second} holds the same commands as {args.first}")
            return 0
        text = make(args.written, args.constraints, args.design, args.mode)
    except (OSError, SdcError) as error:
        print(f"handoff_sdc: FAIL: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"handoff_sdc: {args.out}, {len(text.splitlines())} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
