#!/usr/bin/env python3
"""Chain lengths for the scan shift testbench, from the scan stage's chain report.

The lengths must add up to the scan flops of the netlist under test, so that
a chain report from another layout run is refused.
"""

import argparse
import csv
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    for path in (args.netlist, args.report):
        if not path.exists():
            sys.exit(f"scan_chains: {path} is missing")

    with args.report.open() as report:
        chains = list(csv.DictReader(report, delimiter="\t"))
    if not chains or not {"chain", "clock", "flops"} <= set(chains[0]):
        sys.exit(f"scan_chains: {args.report} has no chain, clock and flops columns")

    # every flop with a scan input counts, whatever its drive strength
    scan_flops = len(re.findall(r"\.SI\s*\(", args.netlist.read_text()))
    listed = sum(int(chain["flops"]) for chain in chains)
    if listed != scan_flops:
        sys.exit(f"scan_chains: {args.report} lists {listed} flops in its chains, "
                 f"{args.netlist} has {scan_flops} scan flops")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w") as output:
        for chain in chains:
            output.write(f"{int(chain['chain'])} {chain['clock']} {int(chain['flops'])}\n")
    print(f"scan_chains: {len(chains)} chains, {listed} flops, from {args.report}")


if __name__ == "__main__":
    main()
