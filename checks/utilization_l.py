"""usage: openroad -python -exit checks/utilization_l.py FLOORPLAN.odb
           [--notch X0 Y0] [--target 52] [--tolerance 1]
"""

import argparse
import sys
from pathlib import Path

from openroad import Design, Tech


def fail(message):
    print(f"utilization_l: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
parser.add_argument("odb")
parser.add_argument("--notch", nargs=2, type=float, metavar=("X0", "Y0"))
parser.add_argument("--target", type=float, default=52.0)
parser.add_argument("--tolerance", type=float, default=1.0)
args = parser.parse_args()

if not Path(args.odb).is_file():
    fail(f"cannot read {args.odb}")
tech = Tech()
design = Design(tech)
print(f"utilization_l: database {args.odb}")
design.readDb(args.odb)
block = design.getBlock()
if block is None:
    fail(f"{args.odb} holds no block")
dbu = block.getDbUnitsPerMicron()

# outline
die = block.getDieArea()
outline = block.getDieAreaPolygon()
x_min, y_min, x_max, y_max = (value / dbu for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
print(f"utilization_l: die ({x_min:.2f}, {y_min:.2f}) to ({x_max:.2f}, {y_max:.2f}) um")

if not outline.isRect():
    # an outline drawn as a polygon already leaves the notch out
    points = [(point.x() / dbu, point.y() / dbu) for point in outline.getPoints()]
    if points[0] == points[-1]:
        points.pop()
    area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
    print(f"utilization_l: outline polygon of {len(points)} corners, {area:.0f} um2")
    if args.notch:
        fail("--notch given for an outline that is already a polygon")
else:
    if args.notch:
        notch_x, notch_y = args.notch
        print(f"utilization_l: notch from the arguments, x > {notch_x:.2f} and y > {notch_y:.2f} um")
    else:
        corner = []
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            if box.xMax() == die.xMax() and box.yMax() == die.yMax() and not blockage.isSoft():
                corner.append((box.getDX() * box.getDY(), box.xMin() / dbu, box.yMin() / dbu))
        if not corner:
            fail("no hard placement blockage reaches the die's north-east corner; give --notch X0 Y0")
        _, notch_x, notch_y = max(corner)
        print(f"utilization_l: notch from the placement blockage at the north-east corner, x > {notch_x:.2f} and y > {notch_y:.2f} um")
    if not (x_min < notch_x < x_max and y_min < notch_y < y_max):
        fail(f"notch corner ({notch_x:.2f}, {notch_y:.2f}) lies outside the die")
    area = (x_max - x_min) * (y_max - y_min) - (x_max - notch_x) * (y_max - notch_y)
    print(f"utilization_l: L area {area:.0f} um2 ({(x_max - notch_x) / (x_max - x_min):.1%} of the width by {(y_max - notch_y) / (y_max - y_min):.1%} of the height left out)")

# cells and macros; filler carries no function
cells = 0
cell_area = 0.0
macros = 0
macro_area = 0.0
fillers = 0
for inst in block.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isFiller():
        fillers += 1
    elif master.isBlock():
        macros += 1
        macro_area += size
    else:
        cells += 1
        cell_area += size
print(f"utilization_l: standard cells {cells}, {cell_area:.0f} um2")
print(f"utilization_l: macros {macros}, {macro_area:.0f} um2")
if fillers:
    print(f"utilization_l: note: {fillers} filler cells left out")
if not cells:
    fail("the database holds no standard cells")

utilization = 100 * (cell_area + macro_area) / area
low = args.target - args.tolerance
high = args.target + args.tolerance
if not low <= utilization <= high:
    fail(f"utilization {utilization:.2f}% outside {low:g}% to {high:g}%")
print(f"utilization_l: PASS utilization {utilization:.2f}% within {low:g}% to {high:g}%")
