#!/usr/bin/env python3
"""Fan-in cones of the changed registers in a patched bank netlist, as Tcl for the ECO stage."""

import argparse
import re
import sys


def read_lef_pins(paths):
    """Pin directions of every macro, and which macros are blocks."""
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ]+|\d+|\S")


def plain(name):
    """A name without Verilog's escape."""
    return name[1:] if name.startswith("\\") else name


def bit_name(words, instance, pin):
    """One bit of a connection: a net or a bit of a bus."""
    if len(words) == 1:
        return plain(words[0])
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{plain(words[0])}[{words[2]}]"
    raise SystemExit(f"cones: {instance}/{pin}: connection {' '.join(words)} is not handled")


def read_netlist(path, top):
    """Ports and instances of the top module of a flat gate netlist."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", " ", netlist.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    inputs, outputs, instances = set(), set(), {}
    index = 0
    in_top = False
    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            in_top = plain(tokens[index + 1]) == top
            index = tokens.index(";", index) + 1
            continue
        if word == "endmodule":
            in_top = False
            index += 1
            continue
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        if not in_top:
            continue
        if statement[0] in ("input", "output", "wire", "inout"):
            width = []
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = range(min(msb, lsb), max(msb, lsb) + 1)
                rest = rest[close + 1:]
            names = [plain(word) for word in rest if word != ","]
            bits = [f"{name}[{bit}]" for name in names for bit in width] if width else names
            if statement[0] == "input":
                inputs.update(bits)
            elif statement[0] == "output":
                outputs.update(bits)
            elif statement[0] == "inout":
                raise SystemExit(f"cones: inout ports are not handled ({names})")
            continue
        if statement[0] == "assign":
            raise SystemExit("cones: assign statements are not handled")
        master, name = statement[0], plain(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise SystemExit(f"cones: {name}: connections by position are not handled")
            pin = statement[position + 1]
            close = statement.index(")", position + 3)
            net = statement[position + 3:close]
            position = close + 1
            if not net:
                continue
            # A concatenation goes onto the bits of a bus pin, MSB first.
            if net[0] == "{" and net[-1] == "}":
                items = [[]]
                for word in net[1:-1]:
                    if word == ",":
                        items.append([])
                    else:
                        items[-1].append(word)
                bits = [bit_name(item, name, pin) for item in items]
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
            else:
                pins[pin] = bit_name(net, name, pin)
        instances[name] = (master, pins)
    return inputs, outputs, instances


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef_pins(args.lef)
    inputs, outputs, instances = read_netlist(args.netlist, args.top)
    with open(args.registers) as listing:
        registers = [line.strip() for line in listing if line.strip() and not line.startswith("#")]

    # Drivers of every net
    drivers = {}
    for port in inputs:
        drivers[port] = ("port", port, None)
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit(f"cones: {name}: no LEF for {master}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"cones: {name}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"cones: net {net} has two drivers")
                drivers[net] = ("cell", name, pin)

    # A register, latch or clock gate has a CLK pin; those and the macros
    # end a cone, and so do ports. Tie cells are copied with the cone.
    def is_state(master):
        return master in blocks or "CLK" in directions[master]

    gates = {}
    leaves = {}
    d_nets = {}
    for register in registers:
        if register not in instances:
            raise SystemExit(f"cones: register {register} is not in {args.netlist}")
        master, pins = instances[register]
        if not is_state(master) or "D" not in pins:
            raise SystemExit(f"cones: {register} ({master}) is no flop with a D pin")
        d_nets[register] = pins["D"]
        pending = [pins["D"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                raise SystemExit(f"cones: net {net} in the cone of {register} has no driver")
            kind, name, pin = drivers[net]
            if kind == "port":
                leaves[net] = ("port", name, "")
                continue
            gate_master, gate_pins = instances[name]
            if is_state(gate_master):
                leaves[net] = ("macro" if gate_master in blocks else "register", name, pin)
                continue
            if name not in gates:
                gates[name] = (gate_master, gate_pins)
            for gate_pin, gate_net in gate_pins.items():
                if directions[gate_master][gate_pin] == "INPUT":
                    pending.append(gate_net)

    # New net names for the cone's own nets
    cone_nets = sorted({net for master, pins in gates.values()
                        for net in pins.values() if net not in leaves})
    read_nets = {net for master, pins in gates.values()
                 for pin, net in pins.items() if directions[master][pin] == "INPUT"}
    read_nets.update(d_nets.values())
    cone_nets = [net for net in cone_nets if net in read_nets]
    numbering = {net: f"{args.prefix}net_{index}" for index, net in enumerate(cone_nets)}
    for net in cone_nets:
        if net in outputs:
            raise SystemExit(f"cones: cone net {net} is an output port, which is not handled")

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/bank_eco_cones.py from {args.netlist} and {args.registers}\n")
        out.write(f"set eco_cone_source {tcl_word(args.netlist)}\n")
        out.write("set eco_registers {\n")
        for register in registers:
            net = d_nets[register]
            kind = "leaf" if net in leaves else "cone"
            out.write(f"    {{{tcl_word(register)} {tcl_word(numbering.get(net, net))} {kind}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"    {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, (master, pins) in sorted(gates.items()):
            connections = " ".join(
                f"{pin} {directions[master][pin]} {tcl_word(numbering.get(net, net))} "
                f"{'leaf' if net in leaves else 'cone'}"
                for pin, net in sorted(pins.items())
                if directions[master][pin] == "INPUT" or net in read_nets)
            out.write(f"    {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"cones: {len(registers)} registers, {len(gates)} gates, {len(leaves)} leaves, "
          f"{len(cone_nets)} cone nets", file=sys.stderr)


if __name__ == "__main__":
    main()
