"""usage: $PYTHON_EXE checks/tm2_spacing.py LAYOUT.gds [--top CELL] [--allow-tm2]
           [--space 5.0] [--width 5.0] [--run 50.0]
"""

import argparse
import gzip
import os
import sys
from pathlib import Path

import klayout.db as kdb


def fail(message):
    print(f"tm2_spacing: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
parser.add_argument("gds")
parser.add_argument("--top")
parser.add_argument("--allow-tm2", action="store_true", help="only report the block's own TopMetal2 (a chip-level layout)")
parser.add_argument("--space", type=float, default=5.0)
parser.add_argument("--width", type=float, default=5.0)
parser.add_argument("--run", type=float, default=50.0)
args = parser.parse_args()

# TopMetal2 drawing layer from the kit's layer map
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
layer_map = Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
if not layer_map.is_file():
    fail(f"cannot read the kit's layer map {layer_map.name}")
drawing = None
for line in layer_map.read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
        drawing = (int(fields[2]), int(fields[3]))
if drawing is None:
    fail(f"no TopMetal2 drawing layer in the kit's layer map {layer_map.name}")
print(f"tm2_spacing: TopMetal2 is {drawing[0]}/{drawing[1]} in the kit's layer map {layer_map.name}")

# klayout reads DEF and other formats too, but only a stream file carries the kit's layer numbers
if not Path(args.gds).is_file():
    fail(f"cannot read {args.gds}")
with open(args.gds, "rb") as stream:
    start = stream.read(4096)
if start[:2] == b"\x1f\x8b":
    with gzip.open(args.gds, "rb") as stream:
        start = stream.read(4096)
text = [line.strip() for line in start.decode("latin-1").splitlines() if line.strip() and not line.startswith("#")]
if not (start[:4] == b"\x00\x06\x00\x02" or start.startswith(b"%SEMI-OASIS") or text[:1] == ["HEADER 600"]):
    fail(f"{args.gds} is neither GDS, GDS text nor OASIS")
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
else:
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
    top = tops[0]
dbu = layout.dbu
print(f"tm2_spacing: layout {args.gds}, top cell {top.name}, {layout.cells()} cells, database unit {dbu} um")

# own use, every purpose of the layer
own_shapes = 0
own_area = 0.0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != drawing[0]:
        continue
    region = kdb.Region(top.begin_shapes_rec(index))
    own_shapes += region.count()
    own_area += region.merged().area() * dbu * dbu
print(f"tm2_spacing: TopMetal2 shapes {own_shapes}, area {own_area:.1f} um2 (every purpose of layer {drawing[0]})")

# TM2.bR: lines wider than the width limit are opened out of the drawing, then measured against all of it
index = layout.find_layer(*drawing)
metal = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
metal.merge()
half = round(args.width / 2 / dbu)
wide = metal.sized(-half).sized(half)
space = round(args.space / dbu)
run = round(args.run / dbu) + 1
pairs = metal.separation_check(wide, space, False, kdb.Region.Euclidian, None, run, None)
print(f"tm2_spacing: drawn polygons {metal.count()}, parts wider than {args.width:g} um {wide.count()}")

faults = []
for pair in pairs.each():
    first, second = pair.first, pair.second
    box = pair.bbox()
    gap = pair.distance() * dbu
    parallel = min(first.length(), second.length()) * dbu
    faults.append((box.center().x * dbu, box.center().y * dbu, gap, parallel))
for x, y, gap, parallel in sorted(faults)[:20]:
    print(f"tm2_spacing: TM2.bR at ({x:.2f}, {y:.2f}) um: {gap:.2f} um apart over {parallel:.1f} um")

failed = False
if faults:
    print(f"tm2_spacing: FAIL TM2.bR: {len(faults)} places where TopMetal2 lines, one wider than {args.width:g} um, run side by side over {args.run:g} um closer than {args.space:g} um")
    failed = True
if own_shapes and not args.allow_tm2:
    print(f"tm2_spacing: FAIL the block draws {own_shapes} TopMetal2 shapes ({own_area:.1f} um2), but TopMetal2 belongs to the chip")
    failed = True
if failed:
    sys.exit(1)
print(f"tm2_spacing: PASS no TM2.bR marker, {own_shapes} TopMetal2 shapes")
