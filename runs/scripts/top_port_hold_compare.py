"""Hold slack at FF of the endpoints fed by the buffered input ports, the flow's reading against sign-off's.

Usage: top_port_hold_compare.py PORTS.tsv SIGNOFF_TIMING_FOLDER REPORT_FOLDER
"""
import re
import statistics
import sys

ports = {line.split("\t")[0] for line in open(sys.argv[1]) if line.strip()}
for mode in ("func", "shift"):
    flow = {}
    for line in open(f"{sys.argv[3]}/port_hold_{mode}_ss_ff_sdc_first.rpt"):
        match = re.match(r"(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)", line)
        if match:
            flow[match.group(1)] = float(match.group(2))
    signoff = {}
    for line in open(f"{sys.argv[2]}/{mode}/FF/sta.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "min" and fields[6] in ports:
            signoff[fields[5]] = float(fields[4]) * 1000
    common = sorted(set(flow) & set(signoff))
    if not common:
        sys.exit(f"{mode}: no endpoint in both readings")
    gaps = [signoff[name] - flow[name] for name in common]
    print(f"{mode}: {len(common)} endpoints; flow worst {min(flow[n] for n in common):.1f} ps, "
          f"sign-off worst {min(signoff[n] for n in common):.1f} ps; sign-off less flow: "
          f"median {statistics.median(gaps):.1f}, range {min(gaps):.1f} to {max(gaps):.1f} ps")
