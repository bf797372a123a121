#!/usr/bin/env python3
"""Writes the signal pins of a placed DEF as a table that the floorplan can place again exactly."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"pin_table: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--source", required=True, help="what the DEF is, for the table's title line")
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not units or not pins:
    fail(f"no UNITS or PINS section in {args.def_file}")
scale = int(units.group(1))

# one entry a pin, supply pins left out
rows = []
for entry in pins.group(1).split(";\n"):
    if not entry.strip() or "+ SPECIAL" in entry:
        continue
    name = re.search(r"^\s*-\s+(\S+)", entry)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not name or len(shapes) != 1 or not placed:
        fail(f"cannot read the pin entry: {entry.strip()[:80]}")
    if placed.group(3) != "N":
        fail(f"pin {name.group(1)} has orientation {placed.group(3)}, and only N is read")
    layer, x0, y0, x1, y1 = shapes[0]
    x, y = int(placed.group(1)), int(placed.group(2))
    box = [(x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale]
    rows.append((name.group(1), layer, box))

if not rows:
    fail(f"no signal pins in {args.def_file}")
with open(args.out, "w") as table:
    table.write(f"# Signal pins of {args.source}, written by scripts/pin_table.py.\n")
    table.write("# pin, layer, and the pin's box x0 y0 x1 y1 in um\n")
    for name, layer, box in rows:
        table.write(f"{name} {layer} " + " ".join(f"{value:.3f}" for value in box) + "\n")
print(f"pin_table: {len(rows)} pins written to {args.out}")
