#!/usr/bin/env python3
# ECO cell count of one slice

import argparse
import json
import sys

COUNTED = ["cells_added", "cells_moved", "cells_resized"]


def give_up(text):
    print(f"FAIL {text}")
    print("count_cells: could not count")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Sum the frozen check's cell figures of a sign-off report.")
parser.add_argument("report", help="report.json of the ECO slice's sign-off run")
parser.add_argument("--limit", type=int, default=400, help="cells per slice (default 400)")
args = parser.parse_args()

# read the frozen check
try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    give_up(f"{args.report} can't be read: {error}")
frozen = report.get("checks", {}).get("frozen")
if frozen is None:
    give_up(f"{args.report} has no frozen check; run signoff with frozen")
print(f"count_cells: {report.get('name', '?')} from {args.report}, frozen check {frozen.get('status', '?')}")

# take each figure from the check, or from the run's figures
figures = {}
for name in COUNTED + ["cells_removed"]:
    value = frozen.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        value = report.get("figures", {}).get(name)
    if value is None and name in COUNTED:
        give_up(f"the frozen check gives no {name}")
    figures[name] = value
    print(f"  {name:<16} {value if value is not None else 'not given'}")

# Removed cells are listed but not counted: a base cell that the ECO removes
# must be under [frozen] except, where placement already names it.
total = sum(int(figures[name]) for name in COUNTED)
print(f"  {'counted':<16} {total} (added, moved and resized; hold and repair buffers are among the added)")
if total > args.limit:
    print(f"FAIL ECO cells: {total} added, moved or resized, above the limit of {args.limit} per slice")
    sys.exit(1)
print(f"PASS ECO cells: {total} added, moved or resized, within {args.limit} per slice")
