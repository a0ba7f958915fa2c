"""usage: python3 checks/abstract_lef.py ABSTRACT.lef [--netlist NETLIST.v] [--settings flow/settings.tcl]
           [--tech-lef TECH.lef] [--cover Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1]
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
parser.add_argument("lef")
parser.add_argument("--netlist")
parser.add_argument("--settings", default=str(here.parent / "flow" / "settings.tcl"))
parser.add_argument("--tech-lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--cover", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1")
args = parser.parse_args()

SCALE = 1000


def fail(message):
    print(f"abstract_lef: FAIL {message}")
    sys.exit(1)


for path in (args.lef, args.settings, args.tech_lef, args.netlist):
    if path and not Path(path).is_file():
        fail(f"cannot read {path}")


def nanometres(text):
    return int(round(float(text) * SCALE))


# the l and the pin rules, as the floorplan and the pin stage take them from the settings
script = f"""
source {{{args.settings}}}
if {{![llength $frozen_outline]}} {{ error "frozen_outline is empty, so the outline follows synthesis" }}
lassign $frozen_outline width height
puts "width $width"
puts "height $height"
puts "notch_x [expr {{round((1.0 - $notch_width_share) * $width / $outline_grid_x) * $outline_grid_x}}]"
puts "notch_y [expr {{round((1.0 - $notch_height_share) * $height / $outline_grid_y) * $outline_grid_y}}]"
foreach name {{pin_layer_north_south pin_layer_east_west pin_length pins_notch_south pins_notch_west pins_south pins_west}} {{
  puts "$name [set $name]"
}}
"""
result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
if result.returncode:
    fail(f"cannot read the settings {args.settings}: {result.stderr.strip()}")
settings = dict(line.split(" ", 1) for line in result.stdout.splitlines())
width, height = nanometres(settings["width"]), nanometres(settings["height"])
notch_x, notch_y = nanometres(settings["notch_x"]), nanometres(settings["notch_y"])
pin_length = nanometres(settings["pin_length"])
notch = (notch_x, notch_y, width, height)
print(f"abstract_lef: settings {args.settings}: outline {settings['width']} by {settings['height']} um, "
      f"notch from ({settings['notch_x']}, {settings['notch_y']})")

# layer widths and spacings from the kit's technology LEF
layer_width = {}
layer_spacing = {}
layer = None
for line in Path(args.tech_lef).read_text().splitlines():
    words = line.replace(";", " ").split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif words[:1] == ["WIDTH"] and layer and layer not in layer_width:
        layer_width[layer] = nanometres(words[1])
    elif words[:1] == ["SPACING"] and len(words) == 2 and layer and layer not in layer_spacing:
        layer_spacing[layer] = nanometres(words[1])
    elif words[:2] == ["WIDTH", "0.00"] and len(words) > 2 and layer and layer not in layer_spacing:
        layer_spacing[layer] = nanometres(words[2])
    elif words[:1] == ["END"]:
        layer = None

# abstract
size = None
pins = {}
uses = {}
obstructions = {}
current = None
section = None
layer = None
for number, line in enumerate(Path(args.lef).read_text().splitlines(), 1):
    words = line.replace(";", " ").split()
    if not words or words[0].startswith("#"):
        continue
    keyword = words[0]
    if keyword == "SIZE":
        size = (nanometres(words[1]), nanometres(words[3]))
    elif keyword == "PIN":
        current, section = words[1], "pin"
        pins[current] = []
    elif keyword == "OBS":
        section = "obs"
    elif keyword == "USE" and section == "pin":
        uses[current] = words[1]
    elif keyword == "LAYER":
        layer = words[1]
    elif keyword == "RECT":
        if len(words) != 5:
            fail(f"line {number} of {args.lef} is not read: {line.strip()}")
        rect = tuple(nanometres(value) for value in words[1:])
        if section == "pin":
            pins[current].append((layer, rect))
        elif section == "obs":
            obstructions.setdefault(layer, []).append(rect)
        else:
            fail(f"line {number} of {args.lef}: a rectangle outside a pin and the obstructions")
    elif keyword in ("POLYGON", "VIA", "PATH"):
        fail(f"line {number} of {args.lef}: {keyword} is not read by this check")
if size is None or not pins or not obstructions:
    fail(f"{args.lef} has no SIZE, pins or obstructions")

faults = {}


def fault(rule, text):
    faults.setdefault(rule, []).append(text)


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlap(first, second):
    x = min(first[2], second[2]) - max(first[0], second[0])
    y = min(first[3], second[3]) - max(first[1], second[1])
    return x * y if x > 0 and y > 0 else 0


def inside(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def um(rect):
    return "(" + " ".join(f"{value / SCALE:g}" for value in rect) + ")"


l_area = width * height - area(notch)
box = (0, 0, width, height)

# size: the bounding box of the l
if size != (width, height):
    fault("size", f"SIZE {size[0] / SCALE:g} by {size[1] / SCALE:g}, the outline is {width / SCALE:g} by {height / SCALE:g}")

# overlap: two rectangles that cover exactly the l
overlap_rects = obstructions.get("OVERLAP", [])
if len(overlap_rects) != 2:
    fault("overlap", f"{len(overlap_rects)} OVERLAP rectangles, the l takes two")
for rect in overlap_rects:
    if not inside(rect, box) or overlap(rect, notch):
        fault("overlap", f"OVERLAP {um(rect)} is not inside the l")
for index, rect in enumerate(overlap_rects):
    for other in overlap_rects[index + 1:]:
        if overlap(rect, other):
            fault("overlap", f"OVERLAP {um(rect)} and {um(other)} overlap")
covered = sum(area(rect) for rect in overlap_rects)
if covered != l_area:
    fault("overlap", f"OVERLAP covers {covered / SCALE ** 2:.1f} um2, the l {l_area / SCALE ** 2:.1f} um2")

# notch: nothing of the block there, and nothing outside the bounding box
for name, rects in obstructions.items():
    for rect in rects:
        if overlap(rect, notch) or not inside(rect, box):
            fault("notch", f"{name} obstruction {um(rect)} enters the notch or leaves the outline")
for name, shapes in pins.items():
    for layer, rect in shapes:
        if overlap(rect, notch) or not inside(rect, box):
            fault("notch", f"pin {name} {layer} {um(rect)} enters the notch or leaves the outline")

# cover: the block's layers closed to the chip's router over the l, but for its pins and their spacing
for name in args.cover.split(","):
    obstructed = sum(area(rect) for rect in obstructions.get(name, []))
    spacing = layer_spacing.get(name, 0)
    open_to_pins = 0
    for shapes in pins.values():
        for layer, (x1, y1, x2, y2) in shapes:
            if layer == name:
                grown = (max(x1 - spacing, 0), max(y1 - spacing, 0), min(x2 + spacing, width), min(y2 + spacing, height))
                open_to_pins += area(grown) - overlap(grown, notch)
    if obstructed < l_area - open_to_pins:
        fault("cover", f"{name} leaves {(l_area - obstructed) / SCALE ** 2:.1f} um2 of the l open, "
                       f"its pins and their spacing take {open_to_pins / SCALE ** 2:.1f} um2")

# pins: each signal port on the edge that the pin stage gives it, one rectangle of the layer's width and the pin length
edges = {
    "notch_south": (settings["pins_notch_south"].split(), settings["pin_layer_north_south"]),
    "notch_west": (settings["pins_notch_west"].split(), settings["pin_layer_east_west"]),
    "south": (settings["pins_south"].split(), settings["pin_layer_north_south"]),
    "west": (settings["pins_west"].split(), settings["pin_layer_east_west"]),
}


def side_of(rect):
    x1, y1, x2, y2 = rect
    found = []
    if y1 == 0 and 0 <= x1 and x2 <= width:
        found.append(("south", y2 - y1, x2 - x1))
    if x1 == 0 and 0 <= y1 and y2 <= height:
        found.append(("west", x2 - x1, y2 - y1))
    if y2 == notch_y and notch_x <= x1 and x2 <= width:
        found.append(("notch_south", y2 - y1, x2 - x1))
    if x2 == notch_x and notch_y <= y1 and y2 <= height:
        found.append(("notch_west", x2 - x1, y2 - y1))
    return found


signal_pins = [name for name in pins if uses.get(name, "SIGNAL") == "SIGNAL"]
supply_uses = {uses.get(name) for name in pins} - {"SIGNAL", None}
for needed in ("POWER", "GROUND"):
    if needed not in supply_uses:
        fault("supply", f"no pin with USE {needed}")
for name in signal_pins:
    port = re.sub(r"\[\d+\]$", "", name)
    expected = next((edge for edge, (patterns, _) in edges.items()
                     if any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), None)
    if expected is None:
        fault("pins", f"{name} matches no edge of the pin stage")
        continue
    if len(pins[name]) != 1:
        fault("pins", f"{name} has {len(pins[name])} rectangles, not one")
        continue
    layer, rect = pins[name][0]
    want_layer = edges[expected][1]
    sides = side_of(rect)
    if layer != want_layer:
        fault("pins", f"{name} is on {layer}, the {expected} edge takes {want_layer}")
    if not sides:
        fault("pins", f"{name} {um(rect)} lies on no edge of the l")
        continue
    side = next((found for found in sides if found[0] == expected), None)
    if side is None:
        fault("pins", f"{name} on the {sides[0][0]} edge, the pin stage puts it on the {expected} edge")
        continue
    _, depth, across = side
    if depth != pin_length or across != layer_width.get(want_layer):
        fault("pins", f"{name} is {across / SCALE:g} um wide and {depth / SCALE:g} um deep, "
                      f"not {layer_width.get(want_layer, 0) / SCALE:g} by {pin_length / SCALE:g}")

# ports: the abstract has a pin for each port of the netlist, and no other signal pin
if args.netlist:
    text = Path(args.netlist).read_text()
    module = re.search(r"^\s*module\s+(\S+)", text, re.M)
    if module is None or len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fault("ports", f"{args.netlist} does not hold exactly one module")
    else:
        ports = set()
        for direction in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            names = [name.strip() for name in direction.group(5).split(",")]
            for name in names:
                if direction.group(2):
                    high, low = int(direction.group(3)), int(direction.group(4))
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports.add(name)
        for name in sorted(ports - set(signal_pins)):
            fault("ports", f"port {name} of {module.group(1)} has no pin")
        for name in sorted(set(signal_pins) - ports):
            fault("ports", f"pin {name} is no port of {module.group(1)}")

rules = ["size", "overlap", "notch", "cover", "supply", "pins"] + (["ports"] if args.netlist else [])
for rule in rules:
    found = faults.get(rule, [])
    print(f"abstract_lef: {rule}: {'FAIL' if found else 'ok'}" + (f" ({len(found)})" if found else ""))
    for text in found[:20]:
        print(f"abstract_lef:   {text}")
    if len(found) > 20:
        print(f"abstract_lef:   and {len(found) - 20} more")
print(f"abstract_lef: {len(signal_pins)} signal pins, obstructions on {', '.join(obstructions)}")
if faults:
    fail(f"{args.lef} breaks {len(faults)} of {len(rules)} rules: {', '.join(rule for rule in rules if rule in faults)}")
print(f"abstract_lef: {args.lef} passes every rule")
