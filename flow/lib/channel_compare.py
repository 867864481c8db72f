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

# Find the channels: from each macro's pin edge to the next macro's back,
# between the channel's own macro's foot and top
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
if len(macros) != 5:
    fail(f"{len(macros)} macros, not 5")
channels = []
for k, inst in enumerate(macros):
    box = inst.getBBox()
    right = macros[k + 1].getBBox().xMin() if k + 1 < len(macros) else box.xMax() + round(args.gap * dbu)
    channels.append({"macro": inst, "bay": box.xMin(), "left": box.xMax(), "right": right,
                     "foot": box.yMin(), "top": box.yMax()})
    print(f"channel_compare: channel {k} x {box.xMax() / dbu:.3f} to {right / dbu:.3f} um, "
          f"foot {box.yMin() / dbu:.3f} um, top {box.yMax() / dbu:.3f} um")

# Take each macro's signal pins by net
bays_of_net = {}
net_of_name = {}
for k, channel in enumerate(channels):
    pins = {}
    groups = {}
    for iterm in channel["macro"].getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        pins.setdefault(plain(net.getName()), []).append(y)
        net_of_name[plain(net.getName())] = net
        groups[plain(net.getName())] = re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())
    channel["nets"] = pins
    channel["groups"] = groups
    channel["pin_count"] = sum(len(heights) for heights in pins.values())
    for name in pins:
        bays_of_net.setdefault(name, []).append(k)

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

# Read the routed wires of the macros' nets. A vertical segment across a
# channel's foot or top within its bay (macro and channel) marks the south
# or north mouth, and in the last channel a horizontal segment across its
# east bound, which no macro closes, marks the east side.
print(f"channel_compare: reading {args.def_file}")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
segment_start = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\b")
def_scale = None
nets_ended = False
for channel in channels:
    channel["exits"] = {name: set() for name in channel["nets"]}
net_name = None
in_nets = False
last = len(channels) - 1
with open(args.def_file) as def_file:
    for line in def_file:
        text = line.strip()
        if def_scale is None and text.startswith("UNITS DISTANCE MICRONS"):
            def_scale = dbu / int(text.split()[3])
        if text.startswith("NETS "):
            in_nets = True
            continue
        if text.startswith("END NETS"):
            nets_ended = True
            break
        if not in_nets:
            continue
        if text.startswith("- "):
            net_name = plain(text.split()[1])
        if net_name not in bays_of_net:
            continue
        for match in segment_start.finditer(text):
            path = []
            for px, py in point.findall(text[match.end():]):
                x = path[-1][0] if px == "*" else round(int(px) * def_scale)
                y = path[-1][1] if py == "*" else round(int(py) * def_scale)
                path.append((x, y))
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                for k in bays_of_net[net_name]:
                    channel = channels[k]
                    exits = channel["exits"][net_name]
                    if x0 == x1 and channel["bay"] <= x0 < channel["right"]:
                        if min(y0, y1) < channel["top"] < max(y0, y1):
                            exits.add("north")
                        if min(y0, y1) < channel["foot"] < max(y0, y1):
                            exits.add("south")
                    if (k == last and y0 == y1 and channel["foot"] < y0 < channel["top"]
                            and min(x0, x1) < channel["right"] < max(x0, x1)):
                        exits.add("east")
if def_scale is None:
    fail(f"{args.def_file} has no UNITS line")
if not nets_ended:
    fail(f"{args.def_file} ends inside its NETS section")


# Decide a net without a wire at either mouth from its other terminals:
# those above its pins give north, below give south, and both give both
def terminal_side(net_name, channel):
    net = net_of_name[net_name]
    low = min(channel["nets"][net_name])
    high = max(channel["nets"][net_name])
    heights = []
    for iterm in net.getITerms():
        if iterm.getInst() == channel["macro"]:
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            heights.append(y)
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            heights.append(y)
    channel["ends"][net_name] = (max(channel["foot"], min(heights + [low])),
                                 min(channel["top"], max(heights + [high])))
    sides = set()
    if any(y > high for y in heights):
        sides.add("north")
    if any(y < low for y in heights):
        sides.add("south")
    if not sides and heights:
        middle = sum(heights) / len(heights)
        sides.add("north" if middle >= (low + high) / 2 else "south")
    return sides


# Give each net a span from its pins to the mouths it uses. A net that
# leaves by the east side, or has no other terminal, spans its pins only. A net that ends in the
# channel is also given a second span, to its last terminal.
for channel in channels:
    channel["mouths"] = {}
    channel["ends"] = {}
    channel["fallback"] = 0
    spans = []
    end_spans = []
    for name, heights in channel["nets"].items():
        exits = channel["exits"][name]
        if not exits:
            exits = terminal_side(name, channel)
            channel["fallback"] += 1
        if {"north", "south"} <= exits:
            mouth = "both"
        elif "north" in exits:
            mouth = "north"
        elif "south" in exits:
            mouth = "south"
        elif "east" in exits:
            mouth = "east"
        else:
            mouth = "none"
        channel["mouths"][name] = mouth
        low = channel["foot"] if mouth in ("south", "both") else min(heights)
        high = channel["top"] if mouth in ("north", "both") else max(heights)
        spans.append((low, high))
        end_spans.append(channel["ends"].get(name, (low, high)))
    channel["spans"] = spans
    channel["end_spans"] = end_spans


def density(channel, y, key="spans"):
    return sum(1 for low, high in channel[key] if low <= y <= high)


# Collect the supply straps on M3 and M5
strap_boxes = {"M3": [], "M5": []}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in strap_boxes:
                strap_boxes[box.getTechLayer().getName()].append(box)


# Count the channel tracks that the straps block at one height
def blocked_tracks(channel, y):
    blocked = 0
    for layer_name in ("M3", "M5"):
        layer = tech.findLayer(layer_name)
        reach = layer.getSpacing() + layer.getWidth() // 2
        xs = [x for x in block.findTrackGrid(layer).getGridX() if channel["left"] <= x < channel["right"]]
        straps = [(box.xMin() - reach, box.xMax() + reach) for box in strap_boxes[layer_name]
                  if box.yMin() <= y <= box.yMax()]
        blocked += sum(1 for x in xs if any(low < x < high for low, high in straps))
    return blocked


# Take the density, the straps near each mouth and the bound d + b over
# every cross-section where a span starts or ends
for channel in channels:
    north_cut = channel["top"] - round(0.5 * dbu)
    south_cut = channel["foot"] + round(0.5 * dbu)
    sections = sorted({y for span in channel["spans"] for y in span} | {north_cut, south_cut})
    channel["density"] = max(density(channel, y) for y in sections)
    end_sections = {y for span in channel["end_spans"] for y in span}
    channel["density_ends"] = max(density(channel, y, "end_spans") for y in end_sections)
    channel["blocked_north"] = blocked_tracks(channel, north_cut)
    channel["blocked_south"] = blocked_tracks(channel, south_cut)
    channel["bound"] = max(density(channel, y) + blocked_tracks(channel, y) for y in sections)
    channel["tracks"] = sum(1 for layer_name in ("M3", "M5")
                            for x in block.findTrackGrid(tech.findLayer(layer_name)).getGridX()
                            if channel["left"] <= x < channel["right"])

# Count the horizontal tracks below the macro row
lowest_foot = min(channel["foot"] for channel in channels)
band_tracks = {}
for layer_name in ("M2", "M4"):
    grid = block.findTrackGrid(tech.findLayer(layer_name))
    band_tracks[layer_name] = sum(1 for y in grid.getGridY() if y < lowest_foot)


# Read a report of boxes, each with its sources and its comment. A line of
# any other form means the report was cut short or is not a report.
def report_items(path):
    items = []
    box = re.compile(r"^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer \S+$")
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if kind is not None:
                    fail(f"{path} line {number}: entry without a bbox")
                kind = text.split(":", 1)[1].strip()
                sources, comment = [], ""
            elif kind is None:
                fail(f"{path} line {number}: text outside an entry")
            elif text.startswith("srcs:"):
                sources = [plain(item.split(":", 1)[1]) for item in text.split(":", 1)[1].split()]
            elif text.startswith("comment:"):
                comment = text
            elif box.match(text):
                x0, y0, x1, y1 = (float(value) * dbu for value in box.match(text).groups())
                items.append({"kind": kind, "sources": sources, "comment": comment,
                              "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
                kind = None
            else:
                fail(f"{path} line {number}: cannot parse {text[:60]!r}")
    if kind is not None:
        fail(f"{path} ends inside an entry")
    # The router and the global route write an empty report when nothing is
    # left, so only an empty file counts as a clean one
    if not items and os.path.getsize(path) > 0:
        fail(f"{path} lists nothing")
    if not items:
        print(f"channel_compare: {path} is empty, no items")
    return items


# Place a report item in a bay: its channel, over its macro, or below the
# bay's own foot
def region(item):
    for k, channel in enumerate(channels):
        if channel["bay"] <= item["x"] < channel["right"]:
            if item["y"] < channel["foot"]:
                return k, "below"
            if item["y"] > channel["top"]:
                return None
            return k, "channel" if item["x"] >= channel["left"] else "macro"
    return None


regions = ("channel", "macro", "below")
for channel in channels:
    for place in regions:
        channel[f"overflow_{place}"] = 0
        channel[f"violations_{place}"] = 0

# Sum the global route's overflow in each bay
congestion = report_items(args.congestion)
overflow_total = 0
for item in congestion:
    found = re.search(r"overflow:(\d+)", item["comment"])
    if not found:
        fail(f"{args.congestion} has an entry without an overflow figure")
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
row_overflow = sum(channel[f"overflow_{place}"] for channel in channels for place in ("channel", "macro"))
row_violations = sum(channel[f"violations_{place}"] for channel in channels for place in ("channel", "macro"))
print(f"channel_compare: {args.usable:g} usable tracks per um planned")
print(f"channel_compare: {len(violations)} violations, {row_violations} of them in the macro row; "
      f"{overflow_total} units of overflow, {row_overflow} of them in the macro row")
print(f"channel_compare: below the macro row lie {band_tracks['M2']} M2 and {band_tracks['M4']} M4 tracks")
columns = ("channel", "macro", "width", "pins", "nets", "far", "north", "south", "both", "east", "none", "fallback",
           "density", "d_ends", "b_north", "b_south", "bound", "tracks", "usable", "ovf_chan", "ovf_macro", "ovf_below",
           "drc_chan", "drc_macro", "drc_below")
print(" ".join(f"{column:>10}" for column in columns))
for k, channel in enumerate(channels):
    width = (channel["right"] - channel["left"]) / dbu
    mouths = list(channel["mouths"].values())
    row = (k, plain(channel["macro"].getName()).split(".")[0], f"{width:.3f}", channel["pin_count"],
           len(channel["nets"]), channel["far_terminals"], mouths.count("north"), mouths.count("south"),
           mouths.count("both"), mouths.count("east"), mouths.count("none"), channel["fallback"],
           channel["density"], channel["density_ends"],
           channel["blocked_north"], channel["blocked_south"], channel["bound"], channel["tracks"],
           round(args.usable * width), channel["overflow_channel"], channel["overflow_macro"],
           channel["overflow_below"], channel["violations_channel"], channel["violations_macro"],
           channel["violations_below"])
    print(" ".join(f"{str(value):>10}" for value in row))

# List the mouths of each pin group, as north/south/both/east/none
order = ("north", "south", "both", "east", "none")
for k, channel in enumerate(channels):
    tally = {}
    for name, mouth in channel["mouths"].items():
        counts = tally.setdefault(channel["groups"][name], dict.fromkeys(order, 0))
        counts[mouth] += 1
    listed = ", ".join(f"{group} {'/'.join(str(counts[mouth]) for mouth in order)}"
                       for group, counts in sorted(tally.items()))
    print(f"channel_compare: channel {k} nets by pin group: {listed}")
