import os
import sys

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit flow/abstract.py FINAL.odb OUT.lef")
database, out = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
top = block.getName()

# the l from the die polygon, notch at the north-east corner
points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
if len(points) > 1 and points[0] == points[-1]:
    points.pop()
die = block.getDieArea()
width, height = die.xMax(), die.yMax()
inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
expected_corners = {(0, 0), (width, 0), (0, height)}
if len(points) != 6 or len(inner) != 1 or not expected_corners <= set(points) or (die.xMin(), die.yMin()) != (0, 0):
    sys.exit(f"abstract: the die is not an L from the origin with its notch at the north-east: {points}")
notch_x, notch_y = inner[0]
l_rects = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
notch = (notch_x, notch_y, width, height)


def inside(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def overlaps(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def microns(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


# OpenROAD's own abstract gives the pins
raw = f"{out}.raw"
design.evalTclString(f"write_abstract_lef {raw}")
with open(raw) as lef:
    lines = lef.read().splitlines()
os.remove(raw)

obs_start = lines.index("  OBS")
obs_end = next(index for index in range(obs_start, len(lines)) if lines[index] == "  END")
if lines[obs_end + 1:] != [f"END {top}", "END LIBRARY"]:
    sys.exit(f"abstract: unexpected text after the obstructions of {raw}")

pin_shapes = {}
used_layers = set()
layer = None
for number, line in enumerate(lines[:obs_end]):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        rect = tuple(int(round(float(value) * dbu)) for value in words[1:5])
        if number < obs_start:
            pin_shapes.setdefault(layer, []).append(rect)
            used_layers.add(layer)
        elif not inside(rect, notch):
            used_layers.add(layer)
    elif words[:1] in (["POLYGON"], ["VIA"]):
        sys.exit(f"abstract: {words[0]} in the abstract, line {number + 1}, is not handled")

# Every routing layer up to the highest one the block uses is covered over the l, and so is every cut between two
# of them. Pins and their spacing are cut out of their own layer, so that the chip's router can reach them.
stack = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
routing = [layer for layer in stack if layer.getType() == "ROUTING"]
used_routing = [index for index, layer in enumerate(routing) if layer.getName() in used_layers]
if not used_routing:
    sys.exit("abstract: the block uses no routing layer")
covered = routing[:max(used_routing) + 1]
first, last = stack.index(covered[0]), stack.index(covered[-1])
covered = stack[first:last + 1]


def subtract(rects, holes):
    """rects minus holes, as horizontal bands merged upwards"""
    ys = sorted({y for rect in rects + holes for y in (rect[1], rect[3])})
    done = []
    open_runs = {}
    for bottom, top_y in zip(ys, ys[1:]):
        runs = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= bottom and top_y <= rect[3])
        for hole in sorted(holes):
            if not (hole[1] <= bottom and top_y <= hole[3]):
                continue
            cut = []
            for left, right in runs:
                if hole[2] <= left or right <= hole[0]:
                    cut.append((left, right))
                    continue
                if left < hole[0]:
                    cut.append((left, hole[0]))
                if hole[2] < right:
                    cut.append((hole[2], right))
            runs = cut
        merged = []
        for left, right in runs:
            if merged and left <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(right, merged[-1][1]))
            else:
                merged.append((left, right))
        for run in list(open_runs):
            if run not in merged:
                done.append((run[0], open_runs.pop(run), run[1], bottom))
        for run in merged:
            open_runs.setdefault(run, bottom)
    for run, bottom in open_runs.items():
        done.append((run[0], bottom, run[1], ys[-1]))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


obstructions = [("OVERLAP", l_rects)]
for layer in covered:
    spacing = layer.getSpacing() if layer.getType() == "ROUTING" else 0
    holes = [(x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing) for x1, y1, x2, y2 in pin_shapes.get(layer.getName(), [])]
    obstructions.append((layer.getName(), subtract(l_rects, holes)))

for name, rects in obstructions:
    for rect in rects:
        if not inside(rect, (0, 0, width, height)) or overlaps(rect, notch):
            sys.exit(f"abstract: {name} obstruction {rect} leaves the l")

# write: the tool's header and pins, then the obstructions
with open(out, "w") as lef:
    lef.write("# generated by flow/abstract.py from the final database, pins from write_abstract_lef\n")
    lef.write("\n".join(lines[:obs_start]) + "\n")
    lef.write("  OBS\n")
    for name, rects in obstructions:
        lef.write(f"    LAYER {name} ;\n")
        for rect in rects:
            lef.write(f"      RECT {' '.join(microns(value) for value in rect)} ;\n")
    lef.write(f"  END\nEND {top}\nEND LIBRARY\n")

summary = ", ".join(f"{name} {len(rects)}" for name, rects in obstructions)
print(f"abstract: {top} {microns(width)} by {microns(height)} um, notch from ({microns(notch_x)}, {microns(notch_y)})")
print(f"abstract: pins on {', '.join(sorted(pin_shapes))}; obstruction rectangles by layer: {summary}")
