# GDS stream of a routed DEF

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
args = parser.parse_args()

# Take the DEF reader's layer map from the kit's technology, but list the
# LEFs by full path: the technology's own paths count from the DEF's folder,
# and a LEF that is not found costs the vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options

# KLayout's DEF reader places a mirrored macro that has no ORIGIN one width
# off (a slice in MY landed on its neighbour), so each macro without one
# gets LEF's default, ORIGIN 0 0, in a copy of its LEF.
def with_origins(path):
    with open(path) as source:
        text = source.read()
    fixed, count = with_origin_lines(text)
    if count == 0:
        return path
    copy = os.path.join(tempfile.mkdtemp(prefix="stream_lef_"), os.path.basename(path))
    with open(copy, "w") as target:
        target.write(fixed)
    print(f"stream: {path}: ORIGIN 0 0 added to {count} macros")
    return copy


def with_origin_lines(text):
    lines = text.split("\n")
    out = []
    count = 0
    macro = None
    for line in lines:
        out.append(line)
        match = re.match(r"MACRO (\S+)$", line)
        if match:
            macro = len(out)
            continue
        if macro is not None and re.match(r"\s+ORIGIN\b", line):
            macro = None
        elif macro is not None and re.match(r"END \S+$", line):
            out.insert(macro, "  ORIGIN 0 0 ;")
            count += 1
            macro = None
    return "\n".join(out), count


options.lefdef_config.lef_files = [with_origins(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

# Read the routed design
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")
print(f"stream: read {args.def_file}")

# Empty every cell but the top and the vias, then fill them from the
# kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)
    print(f"stream: merged {gds}")

# Keep only the top's tree
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(args.top)
streamed_top.copy_tree(top)

# Stop on a cell without a layout, unless it is allowed to be empty
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in streamed.each_cell():
    if not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        print(f"stream: {cell.name} has no layout in the kit and stays an empty cell")
    else:
        print(f"stream: error: {cell.name} has no layout")
        errors += 1
for cell in streamed.each_cell():
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, {args.out} not written")

streamed.write(args.out)
print(f"stream: wrote {args.out}")
