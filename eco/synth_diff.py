#!/usr/bin/env python3
# Synthesized cells of two slices

import re
import sys


def read(path):
    cells = {}
    summary = {}
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL {path} can't be read: {error}")
        sys.exit(1)
    for count, name in re.findall(r"^\s+(\d+)\s+(?:[\d.E+-]+\s+)?(\w+_ASAP7_75t_\w+|fakeregfile_64x64|\$_\w+_)$",
                                  text, re.M):
        cells[name] = int(count)
    if "Summary of" in text:
        for label, value in re.findall(r"^  (\S.*?)\s{2,}([\d.]+)$", text.split("Summary of", 1)[1], re.M):
            summary[label] = float(value)
    else:
        summary["cells"] = float(sum(cells.values()))
    if not cells or not summary:
        print(f"FAIL {path} holds no cell statistics")
        sys.exit(1)
    return cells, summary


if len(sys.argv) != 3:
    print("usage: synth_diff.py BASE_STAT ECO_STAT")
    sys.exit(2)
base_cells, base_summary = read(sys.argv[1])
eco_cells, eco_summary = read(sys.argv[2])

# summaries side by side
print(f"{'':34} {'base':>10} {'ECO':>10} {'change':>10}")
for label in base_summary:
    before = base_summary[label]
    after = eco_summary.get(label, 0.0)
    print(f"{label:34} {before:10g} {after:10g} {after - before:+10g}")

# cell types whose count changed
print("\ncell types whose count changed")
more = 0
fewer = 0
for name in sorted(base_cells.keys() | eco_cells.keys()):
    change = eco_cells.get(name, 0) - base_cells.get(name, 0)
    if change:
        print(f"  {name:34} {base_cells.get(name, 0):8d} {eco_cells.get(name, 0):8d} {change:+8d}")
        more += max(change, 0)
        fewer += max(-change, 0)
print(f"  {'types with more cells':34} {more:+8d}")
print(f"  {'types with fewer cells':34} {-fewer:+8d}")
