# Macro channels: planned tracks against the routed slice

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="routed slice database")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same database")
parser.add_argument("--congestion", required=True, help="global route congestion report")
parser.add_argument("--drc", required=True, help="detailed route violation report")
parser.add_argument("--gap", type=float, default=6.48, help="width of the last channel, um")
parser.add_argument("--usable", type=float, default=38.0, help="vertical tracks per um that the plan counts usable")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"FAIL channel_compare: {message}")
    sys.exit(1)


for path in (args.db, args.def_file, args.congestion, args.drc):
    if not os.path.exists(path):
        fail(f"{path} is missing")

print(f"channel_compare: reading {args.db}")
database = odb.dbDatabase.create()
if odb.read_db(database, args.db) is None:
    fail(f"could not read {args.db}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tech = database.getTech()

# Find the channels: from each macro's pin edge to the next macro's back
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
if len(macros) != 5:
    fail(f"{len(macros)} macros, not 5")
mouth = macros[0].getBBox().yMax()
bottom = macros[0].getBBox().yMin()
channels = []
for k, inst in enumerate(macros):
    left = inst.getBBox().xMax()
    right = macros[k + 1].getBBox().xMin() if k + 1 < len(macros) else left + round(args.gap * dbu)
    channels.append({"macro": inst, "left": left, "right": right})

# Take each macro's signal pins in their order along its pin edge
for channel in channels:
    inst = channel["macro"]
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        name = plain(net.getName())
        pins[name] = min(pins.get(name, y), y)
    channel["nets"] = pins
    channel["pin_count"] = sum(1 for iterm in inst.getITerms()
                               if iterm.getNet() is not None
                               and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK"))

# Count the far side's terminals, the next macro's back edge: none gives a
# vertical constraint graph without edges, so no dogleg
for k, channel in enumerate(channels):
    far = 0
    if k + 1 < len(macros):
        for iterm in macros[k + 1].getITerms():
            found, x, y = iterm.getAvgXY()
            if found and iterm.getNet() is not None and abs(x - channel["right"]) < 0.5 * dbu:
                far += 1
    channel["far_terminals"] = far

# Take the density of each cross-section as in the reference: every net
# runs from its pin to the north mouth, so a cross-section at height y is
# crossed by every net whose pin lies below it
for channel in channels:
    spans = [(y, mouth) for y in channel["nets"].values()]
    sections = sorted({low for low, _ in spans} | {mouth})
    channel["density"] = max(sum(1 for low, high in spans if low <= y <= high) for y in sections)

# Count the vertical tracks in each channel and those that straps block,
# at the cross-section just below the mouth
cut = mouth - round(0.5 * dbu)
for channel in channels:
    channel["tracks"] = 0
    channel["blocked"] = 0
    for layer_name in ("M3", "M5"):
        layer = tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        xs = [x for x in grid.getGridX() if channel["left"] <= x < channel["right"]]
        reach = layer.getSpacing() + layer.getWidth() // 2
        straps = []
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer() != layer:
                        continue
                    if box.yMin() <= cut <= box.yMax():
                        straps.append((box.xMin() - reach, box.xMax() + reach))
        blocked = sum(1 for x in xs if any(low < x < high for low, high in straps))
        channel["tracks"] += len(xs)
        channel["blocked"] += blocked

# Count the horizontal tracks in the strip between the core's south edge
# and the macro row
strip_tracks = {}
for layer_name in ("M2", "M4"):
    grid = block.findTrackGrid(tech.findLayer(layer_name))
    strip_tracks[layer_name] = sum(1 for y in grid.getGridY() if y < bottom)

# Read the routed wires: vertical segments across the mouth on M3 and M5,
# and horizontal ones below the macros, which leave a channel by its
# south end through the strip between the row and the core's edge
print(f"channel_compare: reading {args.def_file}")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
segment_start = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\b")
def_scale = None
for channel in channels:
    channel["mouth_nets"] = set()
    channel["south_nets"] = set()
net_name = None
in_nets = False
with open(args.def_file) as def_file:
    for line in def_file:
        text = line.strip()
        if def_scale is None and text.startswith("UNITS DISTANCE MICRONS"):
            def_scale = dbu / int(text.split()[3])
        if text.startswith("NETS "):
            in_nets = True
            continue
        if text.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if text.startswith("- "):
            net_name = plain(text.split()[1])
        for match in segment_start.finditer(text):
            layer = match.group(1)
            points = point.findall(text[match.end():])
            path = []
            for px, py in points:
                x = path[-1][0] if px == "*" else round(int(px) * def_scale)
                y = path[-1][1] if py == "*" else round(int(py) * def_scale)
                path.append((x, y))
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                if x0 == x1 and layer in ("M3", "M5") and min(y0, y1) <= mouth <= max(y0, y1):
                    for channel in channels:
                        if channel["left"] <= x0 < channel["right"]:
                            channel["mouth_nets"].add(net_name)
                if y0 == y1 and y0 < bottom:
                    for channel in channels:
                        if min(x0, x1) < channel["left"] < max(x0, x1) or min(x0, x1) < channel["right"] < max(x0, x1):
                            channel["south_nets"].add(net_name)
if def_scale is None:
    fail(f"{args.def_file} has no UNITS line")


# Read a report of boxes, each with its sources and its comment
def report_items(path):
    items = []
    box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    kind = sources = comment = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                sources, comment = [], ""
            elif line.strip().startswith("srcs:"):
                sources = [plain(item.split(":", 1)[1]) for item in line.split(":", 1)[1].split()]
            elif line.strip().startswith("comment:"):
                comment = line
            else:
                match = box.search(line)
                if match:
                    x0, y0, x1, y1 = (float(value) * dbu for value in match.groups())
                    items.append({"kind": kind, "sources": sources, "comment": comment,
                                  "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
    return items


# Place a report item in a bay: its channel, over its macro, or in the
# strip below the macro row
def region(item):
    for k, channel in enumerate(channels):
        macro_left = channel["macro"].getBBox().xMin()
        if macro_left <= item["x"] < channel["right"]:
            if item["y"] < bottom:
                return k, "strip"
            if item["y"] > mouth:
                return None
            return k, "channel" if item["x"] >= channel["left"] else "macro"
    return None


regions = ("channel", "macro", "strip")
for channel in channels:
    for place in regions:
        channel[f"overflow_{place}"] = 0
        channel[f"violations_{place}"] = 0

# Sum the global route's overflow in each bay
congestion = report_items(args.congestion)
if not congestion:
    fail(f"{args.congestion} lists no congestion")
overflow_total = 0
for item in congestion:
    found = re.search(r"overflow:(\d+)", item["comment"])
    if not found:
        continue
    overflow = int(found.group(1))
    overflow_total += overflow
    where = region(item)
    if where:
        channels[where[0]][f"overflow_{where[1]}"] += overflow

# Count the router's violations in each bay
violations = report_items(args.drc)
for item in violations:
    where = region(item)
    if where:
        channels[where[0]][f"violations_{where[1]}"] += 1

# Report
row_overflow = sum(channel[f"overflow_{place}"] for channel in channels for place in regions)
row_violations = sum(channel[f"violations_{place}"] for channel in channels for place in regions)
print(f"channel_compare: mouth at y = {mouth / dbu:.3f} um, macro bottom at {bottom / dbu:.3f} um, "
      f"{args.usable:g} usable tracks per um planned")
print(f"channel_compare: {len(violations)} violations, {row_violations} of them in the macro row; "
      f"{overflow_total} units of overflow, {row_overflow} of them in the macro row")
print(f"channel_compare: the strip below the macro row holds {strip_tracks['M2']} M2 and "
      f"{strip_tracks['M4']} M4 tracks")
columns = ("channel", "macro", "width", "pins", "nets", "far", "density", "blocked", "planned", "tracks",
           "usable", "mouth", "south", "ovf_chan", "ovf_macro", "drc_chan", "drc_macro", "drc_strip")
print(" ".join(f"{column:>10}" for column in columns))
for k, channel in enumerate(channels):
    width = (channel["right"] - channel["left"]) / dbu
    row = (k, plain(channel["macro"].getName()).split(".")[0], f"{width:.3f}", channel["pin_count"],
           len(channel["nets"]), channel["far_terminals"], channel["density"], channel["blocked"],
           channel["density"] + channel["blocked"], channel["tracks"], round(args.usable * width),
           len(channel["mouth_nets"]), len(channel["south_nets"]), channel["overflow_channel"],
           channel["overflow_macro"], channel["violations_channel"], channel["violations_macro"],
           channel["violations_strip"])
    print(" ".join(f"{str(value):>10}" for value in row))
