#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys

# where each unit was placed: cells, centre and the box that holds the middle
# 90% of its cells in each direction, in tile columns (X) and rows (Y)
UNITS = [
    ("trie pipe 0", r"core\.lookup_core\.lane\[0\]\.trie\."),
    ("trie pipe 1", r"core\.lookup_core\.lane\[1\]\.trie\."),
    ("trie pipe 2", r"core\.lookup_core\.lane\[2\]\.trie\."),
    ("trie pipe 3", r"core\.lookup_core\.lane\[3\]\.trie\."),
    ("node bank 0", r"core\.lookup_core\.pair_memory\[0\]\.nodes\."),
    ("node bank 1", r"core\.lookup_core\.pair_memory\[1\]\.nodes\."),
    ("resolver 0", r"core\.lookup_core\.lane\[0\]\.resolver\."),
    ("resolver 1", r"core\.lookup_core\.lane\[1\]\.resolver\."),
    ("resolver 2", r"core\.lookup_core\.lane\[2\]\.resolver\."),
    ("resolver 3", r"core\.lookup_core\.lane\[3\]\.resolver\."),
    ("pair tables 0", r"core\.lookup_core\.pair_memory\[0\]\.(ecmp|payload)\."),
    ("pair tables 1", r"core\.lookup_core\.pair_memory\[1\]\.(ecmp|payload)\."),
    ("manager", r"core\.lookup_core\.manager\."),
    ("port 0", r"ports\.rgmii_ports\.port\[0\]\."),
    ("port 1", r"ports\.rgmii_ports\.port\[1\]\."),
    ("port 2", r"ports\.rgmii_ports\.port\[2\]\."),
    ("port 3", r"ports\.rgmii_ports\.port\[3\]\."),
    ("capture, replay, sdram", r"capture\."),
    ("test unit", r"test\."),
    ("host", r"host\."),
]


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="unit placement from a placed or routed nextpnr netlist")
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)

    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    places = {name: [] for name, _ in UNITS}
    placed = 0
    for module in design["modules"].values():
        for cell_name, cell in module["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            placed += 1
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            for name, pattern in patterns:
                if pattern.match(cell_name.lstrip("\\")):
                    places[name].append((int(match.group(1)), int(match.group(2))))
                    break

    if placed == 0:
        sys.exit("unit_regions: no placed cell in " + args.netlist)

    print("| Unit | Cells | Centre X, Y | X, 5% to 95% | Y, 5% to 95% |")
    print("|---|---|---|---|---|")
    for name, _ in UNITS:
        cells = places[name]
        if not cells:
            sys.exit(f"unit_regions: no cell of {name}")
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        print(f"| {name} | {len(cells):,} | {statistics.mean(xs):.0f}, {statistics.mean(ys):.0f} "
              f"| {percentile(xs, 0.05)} to {percentile(xs, 0.95)} | {percentile(ys, 0.05)} to {percentile(ys, 0.95)} |")


if __name__ == "__main__":
    main()
