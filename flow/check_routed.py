"""Routed check: router violations and routed slack against the open items"""

import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"check: {path}:{number} cannot be read: {line.strip()}")
            figures[words[0]] = words[1]
    return figures


def read_open_items(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--figures", required=True)
parser.add_argument("--pending", required=True)
args = parser.parse_args()

figures = read_figures(args.figures)
listed = read_open_items(args.pending)

# Each item: key in the open items, figure, and whether it fails
items = []
for name, key, limit in (
    ("router violations", "router_violations", 0),
    ("setup slack, ps", "wns_ps", 0.0),
    ("hold slack, ps", "hold_ps", 0.0),
):
    if key not in figures:
        sys.exit(f"check: {args.level} FAILED, {args.figures} has no {key}")
    value = float(figures[key])
    failing = value > limit if key == "router_violations" else value < limit
    items.append((f"{args.level}.{key}", name, value, failing))

status = 0
for key, name, value, failing in items:
    if failing and key in listed:
        print(f"check: {args.level} {name} {value:g}, open item {key}")
    elif failing:
        print(f"check: {args.level} {name} {value:g} FAILED, and signoff/pending does not list {key}")
        status = 1
    elif key in listed:
        print(f"check: {args.level} {name} {value:g} passes, but signoff/pending still lists {key}")
        status = 1
    else:
        print(f"check: {args.level} {name} {value:g} passes")
print(f"check: {args.level} {'FAILED' if status else 'passed'}")
sys.exit(status)
