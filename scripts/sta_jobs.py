"""Static timing sessions for the project's own checks."""

import os
import re
import shlex
import signal
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor

import netlist

# Warnings of the kit's own Liberty files, which do not touch the checks
KNOWN_WARNINGS = {
    "1212",  # timing group from an output port in the kit's SIMPLE libraries
}
# Warnings that stand only with these words. ref_clk reaches only the PLL, and
# its crossing into clk_core is bounded by a maximum delay. In a flat run a
# bank's pins are no endpoints; the bank's own synchronizers are timed from
# rst_n instead.
KNOWN_WARNING_TEXTS = {
    "1010": re.compile(r"between clocks ref_clk and clk_core\.$"),
    "1551": re.compile(r"'u_bank\d+/rst_n' is not a valid endpoint\.$"),
}
WARNING = re.compile(r"^(?:\[WARNING \S+?-?(\d+)\]|Warning:? (\d+)?:?)\s*(.*)$")


class TimingError(Exception):
    pass


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text == "" or re.search(r"[\s{}\\\[\]$\"]", text):
        if "{" in text or "}" in text or "\\" in text:
            raise TimingError(f"cannot pass {text!r} to Tcl")
        return "{" + text + "}"
    return text


# A session is a job file of Tcl variables that sources one of the checks'
# Tcl scripts. It passes its results back as lines that start with the
# check's name, and a Tcl error ends it with a status of 1.
def write_job(path, variables, script):
    with open(path, "w") as handle:
        for name, value in variables.items():
            handle.write(f"set {name} {tcl_word(value)}\n")
        handle.write(f"if {{[catch {{source {tcl_word(os.path.abspath(script))}}} message]}} {{\n")
        handle.write("    puts \"session: error: $message\"\n")
        handle.write("    exit 1\n")
        handle.write("}\n")
        handle.write("puts \"session: done\"\n")
        handle.write("exit 0\n")


def run_one(command, job, log, timeout):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen([*shlex.split(command), job], stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return f"not started ({error})", "", 0.0
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "time-out"
    with open(log) as handle:
        text = handle.read()
    return status, text, time.monotonic() - start


def run_all(command, jobs, workers, timeout):
    """jobs: {key: (job file, log file)} -> {key: (status, log text, seconds)}."""
    with ThreadPoolExecutor(max_workers=max(1, workers)) as pool:
        futures = {key: pool.submit(run_one, command, job, log, timeout)
                   for key, (job, log) in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


def session_problems(status, text, prefix):
    """What went wrong in a session, as a list of lines; empty when it ran."""
    problems = []
    if status == "time-out":
        problems.append("the session ran past its time limit")
    elif isinstance(status, str):
        problems.append(f"the session was {status}")
    elif status != 0:
        problems.append(f"the session exited with status {status}")
    for line in text.splitlines():
        if line.startswith("session: error: "):
            problems.append(line[len("session: "):])
        match = WARNING.match(line)
        if match:
            number = match.group(1) or match.group(2)
            known_text = KNOWN_WARNING_TEXTS.get(number)
            if number not in KNOWN_WARNINGS and not (known_text and known_text.search(line.strip())):
                problems.append(f"unexpected warning: {line.strip()}")
        elif line.startswith("Error") or line.startswith("[ERROR"):
            problems.append(line.strip())
    if "session: done" not in text.splitlines():
        problems.append("the session did not reach its end")
    if not any(line.startswith(prefix) for line in text.splitlines()):
        problems.append("the session reported nothing")
    return problems


def corner_files(pairs, what):
    """{corner: [files]} from (corner, file) pairs, each file present."""
    found = {}
    for corner, path in pairs:
        if not os.path.isfile(path):
            raise TimingError(f"missing {what} {path}")
        found.setdefault(corner, []).append(path)
    return found


def add_design_arguments(parser):
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of a level")
    parser.add_argument("--top", required=True, help="top module to link")
    parser.add_argument("--block", action="append", default=[],
                        help="module of a hardened block, whose instances need its SPEF")
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"),
                        help="the top's parasitics at a corner")
    parser.add_argument("--block-spef", nargs=3, action="append", default=[],
                        metavar=("CORNER", "MODULE", "FILE"), help="a block's parasitics at a corner")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl file in OpenSTA or OpenROAD")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", required=True, help="folder for the sessions and their reports")


def block_instances(netlists, top, blocks):
    """{block module: [instance paths]} under the top."""
    found = {name: [] for name in blocks}

    def walk(module, prefix):
        for inst in module.instances:
            path = f"{prefix}{inst.name}"
            if inst.master in found:
                found[inst.master].append(path)
            elif inst.master in netlists.modules:
                walk(netlists.modules[inst.master], f"{path}/")

    walk(netlists.module(top), "")
    for name, paths in found.items():
        if not paths:
            raise netlist.NetlistError(f"no instance of {name} under {top}")
    return found


class Design:
    """The levels, libraries and parasitics that every session of a check reads."""

    def __init__(self, args):
        self.args = args
        self.netlists = netlist.Netlist()
        for path in args.netlist:
            self.netlists.read(path)
        self.instances = block_instances(self.netlists, args.top, args.block)
        self.libraries = corner_files(args.liberty, "Liberty")
        self.top_spefs = corner_files(args.spef, "SPEF")
        self.block_spefs = {}
        for corner, module, path in args.block_spef:
            if module not in self.instances:
                raise TimingError(f"SPEF for {module}, which is not a listed block")
            if not os.path.isfile(path):
                raise TimingError(f"missing SPEF {path}")
            self.block_spefs.setdefault(corner, {})[module] = path
        for corner in self.libraries:
            if len(self.top_spefs.get(corner, [])) != 1:
                raise TimingError(f"give the top exactly one SPEF at corner {corner}")
            for module in self.instances:
                if module not in self.block_spefs.get(corner, {}):
                    raise TimingError(f"no SPEF of {module} at corner {corner}")

    @property
    def corners(self):
        return list(self.libraries)

    def describe(self, check):
        if self.instances:
            copies = sum(len(paths) for paths in self.instances.values())
            blocks = ", ".join(f"{len(paths)} x {name}" for name, paths in self.instances.items())
            return f"{check}: {self.args.top} flat with {copies} block instances ({blocks})"
        return (f"{check}: {self.args.top} alone on its own constraints; this is one level's "
                "timing, not flat timing across the levels")

    def job(self, folder, corner, sdc, script, extra=None):
        """Write a session's job file in its folder; return (job, log)."""
        if corner not in self.libraries:
            raise TimingError(f"no Liberty at corner {corner}")
        if not os.path.isfile(sdc):
            raise TimingError(f"missing constraints {sdc}")
        os.makedirs(folder, exist_ok=True)
        spefs = [["", os.path.abspath(self.top_spefs[corner][0])]]
        for module, paths in self.instances.items():
            spefs += [[path, os.path.abspath(self.block_spefs[corner][module])] for path in paths]
        variables = {
            "liberty_files": [os.path.abspath(path) for path in self.libraries[corner]],
            "netlists": [os.path.abspath(path) for path in self.args.netlist],
            "top": self.args.top,
            "spefs": spefs,
            "sdc_file": os.path.abspath(sdc),
            "report_dir": os.path.abspath(folder),
            **(extra or {}),
        }
        job = os.path.join(folder, "job.tcl")
        write_job(job, variables, script)
        return job, os.path.join(folder, "session.log")


PARASITICS = re.compile(r"^timing: parasitics missing (\d+) partial (\d+) unloaded (\d+)$", re.M)


def parasitic_problems(text):
    annotation = PARASITICS.search(text)
    if annotation is None:
        return ["no parasitic annotation figures"]
    missing, partial = int(annotation.group(1)), int(annotation.group(2))
    if not missing and not partial:
        return []
    problems = [f"{missing} loaded nets without parasitics, {partial} partly annotated"]
    problems += [line[len("timing: "):] for line in text.splitlines()
                 if line.startswith("timing: no parasitics")][:5]
    return problems
