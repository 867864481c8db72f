# Macro channel tracks against routed demand

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same database")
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

# Count the routed nets that cross each channel's mouth on the vertical
# layers, from the DEF's wiring, since Python's dbWire has no shape access
crossing = [{"M3": set(), "M5": set()} for _ in channels]
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
segment_start = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\b")
net_name = None
in_nets = False
with open(args.def_file) as def_file:
    for line in def_file:
        text = line.strip()
        if text.startswith("NETS "):
            in_nets = True
            continue
        if text.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if text.startswith("- "):
            net_name = text.split()[1]
        for match in segment_start.finditer(text):
            layer = match.group(1)
            if layer not in ("M3", "M5"):
                continue
            points = point.findall(text[match.end():])
            if len(points) < 2:
                continue
            x = int(points[0][0])
            ys = [int(points[0][1])]
            for px, py in points[1:]:
                if px not in ("*", str(x)):
                    break
                ys.append(ys[-1] if py == "*" else int(py))
            if min(ys) <= mouth <= max(ys):
                for k, (_, left, right) in enumerate(channels):
                    if left <= x < right:
                        crossing[k][layer].add(net_name)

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
