"""Buffers that a layout stage added, by the input port whose buffer chain each one extends.

Usage: top_hold_buffers.py BEFORE.def AFTER.def PORTS.tsv
"""
import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words and words[0] == "END":
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                fields = text.split()
                components[fields[1]] = fields[2]
            else:
                head = text.split("+")[0]
                nets[head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not components or not nets:
        sys.exit(f"{path}: no components or nets")
    return components, nets


before, _ = read_def(sys.argv[1])
after, nets = read_def(sys.argv[2])
added = {name: master for name, master in after.items() if name not in before}
print(f"instances added: {len(added)}, masters: {dict(Counter(added.values()).most_common(6))}")

# Driver of each net (a port or an output pin) and the input net of each buffer
driver = {}
input_net = {}
for net, pins in nets.items():
    for instance, pin in pins:
        if instance == "PIN" or pin in ("Y", "Q", "QN", "GCLK"):
            driver[net] = (instance, pin)
        if pin == "A":
            input_net[instance] = net

# Walk each added buffer up through buffers to what drives the chain
ports = Counter()
elsewhere = 0
for name, master in added.items():
    if not master.startswith("BUF"):
        continue
    instance = name
    source = driver.get(input_net.get(instance))
    while source and source[0] != "PIN" and after.get(source[0], "").startswith("BUF"):
        instance = source[0]
        source = driver.get(input_net.get(instance))
    if source and source[0] == "PIN":
        ports[source[1]] += 1
    else:
        elsewhere += 1

groups = defaultdict(lambda: [0, 0])
for port, count in ports.items():
    group = groups[re.sub(r"\[\d+\]", "", port)]
    group[0] += 1
    group[1] += count
print(f"buffers on input chains: {sum(ports.values())} on {len(ports)} ports; elsewhere: {elsewhere}")
for group, (count, buffers) in sorted(groups.items()):
    print(f"  {group:14s} {count:4d} ports {buffers:5d} buffers")
with open(sys.argv[3], "w") as stream:
    for port, count in sorted(ports.items()):
        stream.write(f"{port}\t{count}\n")
