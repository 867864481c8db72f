#!/usr/bin/env python3
# Held wiring for the ECO's detailed route

import argparse
import re
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def sections(lines):
    """Line numbers of the NETS and SPECIALNETS sections"""
    found = {}
    for k, line in enumerate(lines):
        for name in ("SPECIALNETS", "NETS"):
            if line.startswith(f"{name} "):
                found[name] = [k, None]
            elif line.startswith(f"END {name}"):
                found[name][1] = k
    return found


def entries(lines, start, end):
    """Net entries of a section: name, first and last line"""
    found = []
    current = None
    for k in range(start + 1, end):
        line = lines[k]
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = [match.group(1), k, None]
        if current is not None and line.rstrip().endswith(";"):
            current[2] = k
            found.append(tuple(current))
            current = None
    return found


def special_wiring(text):
    """Regular wiring as special wiring: every segment and patch a rectangle
    (ends extended by half the width unless given), every via kept"""
    vias = []
    rects = []
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b", text)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", statement)
        layer = tokens[0]
        width = WIDTHS[layer]
        points = []
        x = y = None
        k = 1
        while k < len(tokens):
            token = tokens[k]
            if token.startswith("("):
                values = token.strip("() ").split()
                if len(values) == 4 and points:
                    px, py = points[-1][:2]
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    rects.append((layer, px + dx1, py + dy1, px + dx2, py + dy2))
                else:
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) > 2 else width // 2
                    points.append((x, y, ext))
            elif token in ("RECT", "TAPER"):
                pass
            elif token == ";":
                break
            else:
                vias.append((layer, x, y, token))
            k += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                left, right = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                rects.append((layer, left, y1 - half, right, y1 + half))
            else:
                bottom, top = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                rects.append((layer, x1 - half, bottom, x1 + half, top))
    out = []
    if vias:
        first = True
        for layer, x, y, via in vias:
            out.append(f"      {'+ ROUTED' if first else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
            first = False
    for layer, x1, y1, x2, y2 in rects:
        out.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return out


def hold(args):
    lines = open(args.input).read().split("\n")
    routed = set(open(args.nets).read().split())
    places = sections(lines)
    nets_start, nets_end = places["NETS"]
    special_start, special_end = places["SPECIALNETS"]
    kept = []
    held = []
    for name, first, last in entries(lines, nets_start, nets_end):
        block = lines[first:last + 1]
        text = "\n".join(block)
        if name in routed or "+ ROUTED" not in text:
            kept.append(block)
            continue
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", text.split("+ ROUTED")[0]).rstrip()
        wiring = "+ ROUTED" + text.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
        held.append([head] + special_wiring(wiring) + ["      ;"])
    specials = lines[special_start + 1:special_end]
    count = int(lines[special_start].split()[1]) + len(held)
    out = lines[:special_start] + [f"SPECIALNETS {count} ;"] + specials
    for block in held:
        out += block
    out += lines[special_end:nets_start] + [f"NETS {len(kept)} ;"]
    for block in kept:
        out += block
    out += lines[nets_end:]
    open(args.output, "w").write("\n".join(out))
    print(f"hold_nets: {len(held)} nets held as special wiring, {len(kept)} left to the router")


def splice(args):
    lines = open(args.input).read().split("\n")
    routed_lines = open(args.routed).read().split("\n")
    names = set(open(args.nets).read().split())
    new = {}
    start, end = sections(routed_lines)["NETS"]
    for name, first, last in entries(routed_lines, start, end):
        if name in names:
            new[name] = routed_lines[first:last + 1]
    missing = sorted(names - set(new))
    if missing:
        print(f"FAIL splice: {len(missing)} nets not in {args.routed}: {missing[:4]}")
        sys.exit(1)
    start, end = sections(lines)["NETS"]
    out = lines[:start + 1]
    position = start + 1
    replaced = 0
    for name, first, last in entries(lines, start, end):
        out += lines[position:first]
        if name in new:
            out += new[name]
            replaced += 1
        else:
            out += lines[first:last + 1]
        position = last + 1
    out += lines[position:]
    open(args.output, "w").write("\n".join(out))
    print(f"hold_nets: {replaced} nets spliced from {args.routed}")


parser = argparse.ArgumentParser(description="Hold a DEF's routed nets as special wiring, or splice routed nets back.")
commands = parser.add_subparsers(dest="command", required=True)
held_command = commands.add_parser("hold")
held_command.add_argument("input")
held_command.add_argument("output")
held_command.add_argument("--nets", required=True, help="file with the names of the nets to route")
splice_command = commands.add_parser("splice")
splice_command.add_argument("input")
splice_command.add_argument("routed")
splice_command.add_argument("output")
splice_command.add_argument("--nets", required=True, help="file with the names of the routed nets")
args = parser.parse_args()
hold(args) if args.command == "hold" else splice(args)
