#!/usr/bin/env python3
"""Sum a global route's overflow by zone of the slice.

Reads the congestion report that global_route writes
(-congestion_report_file) and prints the overflow over zero-capacity
gcells (the macros, which block M2 to M4) apart from the rest, the nets
that cross zero-capacity gcells most often, and the overflow in 10 um
squares. A report, not a check: it passes no verdict.

Usage: congestion_zones.py REPORT [--nets N]
"""
import argparse
import collections
import re
import sys

ITEM = re.compile(
    r"violation type: (\w+) congestion\n"
    r"\tsrcs: (.*?)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--nets", type=int, default=20)
    args = parser.parse_args()
    text = open(args.report).read()
    items = ITEM.findall(text)
    blocks = text.count("violation type:")
    if blocks != len(items):
        sys.exit(f"congestion_zones: parsed {len(items)} of {blocks} items in {args.report}")
    zero = collections.Counter()
    rest = collections.Counter()
    nets = collections.Counter()
    squares = collections.Counter()
    for kind, srcs, capacity, _usage, overflow, x, y, _x2, _y2 in items:
        overflow = int(overflow)
        if capacity == "0":
            zero[kind] += overflow
            for net in srcs.split():
                nets[net.removeprefix("net:")] += 1
        else:
            rest[kind] += overflow
        squares[(int(float(x) // 10) * 10, int(float(y) // 10) * 10)] += overflow
    print(f"overflow over zero-capacity gcells: {sum(zero.values())} "
          f"(horizontal {zero['Horizontal']}, vertical {zero['Vertical']})")
    print(f"overflow elsewhere: {sum(rest.values())} "
          f"(horizontal {rest['Horizontal']}, vertical {rest['Vertical']})")
    print(f"nets over zero-capacity gcells: {len(nets)}")
    for net, count in nets.most_common(args.nets):
        print(f"  {count:4d}  {net}")
    print("overflow by 10 um square (x, y from the south-west corner):")
    for (x, y), overflow in sorted(squares.items()):
        print(f"  {x:3d} {y:3d}  {overflow}")


if __name__ == "__main__":
    main()
