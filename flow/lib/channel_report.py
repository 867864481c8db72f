# Macro channel tracks against routed demand

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--drc", help="detailed route violation report")
parser.add_argument("--planned", type=int, required=True, help="planned usable tracks per channel")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Find the channels: from each macro's pin edge to the next macro's back
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
if not macros:
    sys.exit("channel_report: no macros")
channels = []
for k, inst in enumerate(macros):
    box = inst.getBBox()
    right = macros[k + 1].getBBox().xMin() if k + 1 < len(macros) else box.xMax() + (box.xMax() - box.xMin())
    channels.append((inst.getName(), box.xMax(), right))
mouth = macros[0].getBBox().yMax()

# Count the routed nets that cross each channel's mouth on the vertical layers
crossing = [{"M3": set(), "M5": set()} for _ in channels]
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    for shape in wire.getShapes():
        if shape.isVia():
            continue
        layer = shape.getTechLayer().getName()
        if layer not in ("M3", "M5"):
            continue
        if not (shape.yMin() <= mouth <= shape.yMax()):
            continue
        middle = (shape.xMin() + shape.xMax()) // 2
        for k, (_, left, right) in enumerate(channels):
            if left <= middle < right:
                crossing[k][layer].add(net.getName())

# Count the violations inside each channel, from the router's report
violations = [0 for _ in channels]
if args.drc:
    box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    with open(args.drc) as report:
        for line in report:
            match = box.search(line)
            if not match:
                continue
            x0, y0, x1, y1 = (float(value) * dbu for value in match.groups())
            for k, (_, left, right) in enumerate(channels):
                if left <= (x0 + x1) / 2 < right and (y0 + y1) / 2 <= mouth:
                    violations[k] += 1

print(f"channel_report: {args.db}, mouth at y = {mouth / dbu:.3f} um, {args.planned} tracks planned a channel")
print(f"{'channel':>7}  {'macro':<36} {'width um':>8} {'M3':>5} {'M5':>5} {'total':>5} {'against plan':>12} {'violations':>10}")
for k, (name, left, right) in enumerate(channels):
    m3 = len(crossing[k]["M3"])
    m5 = len(crossing[k]["M5"])
    total = len(crossing[k]["M3"] | crossing[k]["M5"])
    print(f"{k:>7}  {name:<36} {(right - left) / dbu:>8.3f} {m3:>5} {m5:>5} {total:>5} "
          f"{total - args.planned:>+12} {violations[k]:>10}")
