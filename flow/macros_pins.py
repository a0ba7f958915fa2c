import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
build = os.environ["BUILD"]
design.evalTclString(f"source {os.environ['FLOW_DIR']}/settings.tcl")
design.readDb(f"{build}/2_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def names(name):
    return setting(name).split()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, grid):
    return int(value // grid) * grid


# outline from the floorplan
die = block.getDieArea()
width, height = die.xMax(), die.yMax()
corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
inner = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
if len(inner) != 1:
    sys.exit(f"macros_pins: the die is not an L with one inner corner: {corners}")
notch_x, notch_y = inner[0]
margin_x = to_dbu(number("core_margin_x"))
margin_y = to_dbu(number("core_margin_y"))
core_left, core_bottom = margin_x, margin_y
core_right, core_top = width - margin_x, height - margin_y
site_width = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
halo = to_dbu(number("macro_halo"))

# macros by master
masters = {
    "bank": "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "survivor": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "forney": "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "rs": "RM_IHPSG13_2P_256x16_c2_bm_bist",
}
expected = {"bank": 5, "survivor": 2, "forney": 1, "rs": 1}
found = {role: [] for role in masters}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    role = next((role for role, name in masters.items() if name == master.getName()), None)
    if role is None:
        sys.exit(f"macros_pins: no place is planned for {inst.getName()} ({master.getName()})")
    found[role].append(inst)
for role, count in expected.items():
    if len(found[role]) > count:
        sys.exit(f"macros_pins: {len(found[role])} instances of {masters[role]}, the plan has {count}")
    if len(found[role]) < count:
        print(f"warning: {len(found[role])} of {count} instances of {masters[role]} in the netlist")


def size(role):
    master = block.getDataBase().findMaster(masters[role])
    return master.getWidth(), master.getHeight()


placed = []


def put(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(snap(x, site_width), snap(y, row_height))
    inst.setPlacementStatus("FIRM")
    placed.append(inst)


# deinterleaver banks: 0 and 1 along the north edge of the west leg facing south, 2 to 4 along the south edge facing north
bank_width, bank_height = size("bank")
bank_gap = to_dbu(number("bank_gap"))
banks = {}
for inst in found["bank"]:
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
    if not match:
        sys.exit(f"macros_pins: {inst.getName()} has no bank index in its name")
    banks[int(match.group(1))] = inst
for index, inst in banks.items():
    if index in (0, 1):
        column = index
        put(inst, core_left + column * (bank_width + bank_gap), core_top - bank_height, "R0")
    else:
        column = index - 2
        put(inst, core_left + column * (bank_width + bank_gap), core_bottom, "MX")

# survivor memories face each other across the traceback channel in the west band
survivor_width, survivor_height = size("survivor")
channel = to_dbu(number("survivor_channel"))
band_bottom = core_bottom + bank_height + halo
band_top = core_top - bank_height - halo
band_middle = (band_bottom + band_top) // 2
survivor_x = notch_x - to_dbu(number("survivor_east_margin")) - survivor_width
for inst, orient, y in zip(sorted(found["survivor"], key=lambda inst: inst.getName()), ("R0", "MX"),
                           (band_middle + channel // 2, band_middle - channel // 2 - survivor_height)):
    put(inst, survivor_x, y, orient)

# output buffers at the east end, facing the output logic along the south edge
rs_width, rs_height = size("rs")
forney_width, forney_height = size("forney")
output_strip = to_dbu(number("output_strip"))
output_channel = to_dbu(number("output_channel"))
for inst in found["rs"]:
    put(inst, core_right - rs_width, core_bottom + output_strip, "R0")
for inst in found["forney"]:
    put(inst, core_right - forney_width, core_bottom + output_strip + rs_height + output_channel, "R0")

# legality: inside the l, clear of each other, upright, on the grid
grid = block.getTech().getManufacturingGrid()
faults = []
boxes = {}
for inst in placed:
    box = inst.getBBox()
    boxes[inst.getName()] = box
    name = inst.getName()
    if inst.getOrient() not in ("R0", "MX"):
        faults.append(f"{name} is turned to {inst.getOrient()}")
    if box.xMin() % grid or box.yMin() % grid:
        faults.append(f"{name} is off the {grid} dbu grid")
    if box.xMin() < 0 or box.yMin() < 0 or box.xMax() > width or box.yMax() > height:
        faults.append(f"{name} lies outside the die")
    if box.xMax() > notch_x and box.yMax() > notch_y:
        faults.append(f"{name} reaches into the notch")
items = list(boxes.items())
for index, (name, box) in enumerate(items):
    for other, other_box in items[index + 1:]:
        if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and \
                box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
            faults.append(f"{name} overlaps {other}")
if faults:
    sys.exit("macros_pins: illegal macro placement:\n" + "\n".join(faults))

# keep-outs around each macro: rows removed, and a hard blockage for the global placer
for inst in placed:
    box = inst.getBBox()
    odb.dbBlockage_create(block, max(box.xMin() - halo, 0), max(box.yMin() - halo, 0),
                          min(box.xMax() + halo, width), min(box.yMax() + halo, height))
if placed:
    design.evalTclString(f"cut_rows -halo_width_x {number('macro_halo')} -halo_width_y {number('macro_halo')}")

# Registers wired straight to a macro pin are placed against its pin edge, in rows just outside the keep-out, each in
# the free slot nearest its pin, and then fixed. Read-data registers go first, because the SRAM outputs allow only
# 64 fF. The global placer ignores placement regions, so it cannot be left to it.
rows = sorted(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
taken = {}
pinned = 0
pin_edge_rows = int(setting("pin_edge_rows"))


def free_slot(gaps, want, size):
    best = None
    for left, right in gaps:
        if right - left < size:
            continue
        x = min(max(snap(want, site_width), left), snap(right - size, site_width))
        if x < left:
            continue
        if best is None or abs(x - want) < abs(best - want):
            best = x
    return best


for inst in placed:
    box = inst.getBBox()
    registers = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_x = (iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2
        for other in net.getITerms():
            if fnmatch.fnmatchcase(other.getInst().getMaster().getName(), "sg13g2_*df*") and \
                    other.getMTerm().getName() in ("D", "Q") and other.getInst().getPlacementStatus() != "FIRM":
                first = registers.setdefault(other.getInst(), (1, pin_x))
                if iterm.isOutputSignal():
                    registers[other.getInst()] = (0, first[1])
    waiting = sorted(registers, key=lambda register: (registers[register], register.getName()))
    if inst.getOrient() == "R0":
        near = [row for row in rows if row.getBBox().yMax() <= box.yMin() - halo]
        near.reverse()
    else:
        near = [row for row in rows if row.getBBox().yMin() >= box.yMax() + halo]
    near = [row for row in near if row.getBBox().xMax() > box.xMin() and row.getBBox().xMin() < box.xMax()]
    near = near[:pin_edge_rows]
    for register in waiting:
        size = register.getMaster().getWidth()
        want = registers[register][1] - size // 2
        choice = None
        for depth, row in enumerate(near):
            y = row.getBBox().yMin()
            lower = max(row.getBBox().xMin(), box.xMin())
            upper = min(row.getBBox().xMax(), box.xMax())
            key = (y, lower, upper)
            if key not in taken:
                taken[key] = [(lower, upper)]
            x = free_slot(taken[key], want, size)
            if x is None:
                continue
            cost = abs(x - want) + depth * row_height
            if choice is None or cost < choice[0]:
                choice = (cost, row, x, key)
        if choice is None:
            sys.exit(f"macros_pins: no room along the pin edge of {inst.getName()} for {register.getName()}")
        cost, row, x, key = choice
        y = row.getBBox().yMin()
        gaps = []
        for left, right in taken[key]:
            if left <= x and x + size <= right:
                gaps += [(left, x), (x + size, right)]
            else:
                gaps.append((left, right))
        taken[key] = [(left, right) for left, right in gaps if right > left]
        register.setOrient(row.getOrient())
        register.setLocation(x, y)
        register.setPlacementStatus("FIRM")
        pinned += 1
print(f"{pinned} registers placed against macro pin edges")


# pins by edge, in the order of their patterns and bus index
def ordered(patterns, terms):
    def index(name):
        match = re.search(r"\[(\d+)\]$", name)
        return int(match.group(1)) if match else -1

    chosen = []
    for pattern in patterns:
        matched = [term for term in terms if fnmatch.fnmatchcase(term.getName(), pattern) and term not in chosen]
        chosen += sorted(matched, key=lambda term: (re.sub(r"\[\d+\]$", "", term.getName()), index(term.getName())))
    return chosen


def add_pin(term, layer, x1, y1, x2, y2):
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")


terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
for term in terms:
    for pin in term.getBPins():
        odb.dbBPin.destroy(pin)
pitch = to_dbu(number("pin_pitch"))
length = to_dbu(number("pin_length"))
corner_margin = to_dbu(number("pin_corner_margin"))
layer_north_south = block.getTech().findLayer(setting("pin_layer_north_south"))
layer_east_west = block.getTech().findLayer(setting("pin_layer_east_west"))
track_x = to_dbu(number("track_pitch_x"))
track_y = to_dbu(number("track_pitch_y"))

bank_4_right = banks[4].getBBox().xMax() if 4 in banks else core_left + 3 * bank_width + 2 * bank_gap
west_bottom = core_bottom + bank_height + halo
west_top = core_top - bank_height - halo
edges = {
    # name: (patterns, fixed coordinate, start, end, runs along x, block lies on the low side)
    "notch_south": (names("pins_notch_south"), notch_y, notch_x + corner_margin, width - corner_margin, True, True),
    "notch_west": (names("pins_notch_west"), notch_x, notch_y + corner_margin, height - corner_margin, False, True),
    "south": (names("pins_south"), 0, bank_4_right + halo + corner_margin, width - corner_margin, True, False),
    "west": (names("pins_west"), 0, west_bottom + corner_margin, west_top - corner_margin, False, False),
}
assigned = set()
report = []
for edge, (patterns, fixed, start, end, along_x, inward_low) in edges.items():
    chosen = ordered(patterns, [term for term in terms if term.getName() not in assigned])
    if not chosen:
        continue
    span = end - start
    step = min(pitch * 2, span // max(len(chosen), 1))
    if step < pitch // 2:
        sys.exit(f"macros_pins: {len(chosen)} pins do not fit on the {edge} edge")
    first = start + (span - step * (len(chosen) - 1)) // 2
    for number_on_edge, term in enumerate(chosen):
        position = first + number_on_edge * step
        if along_x:
            layer = layer_north_south
            half = layer.getWidth() // 2
            center = int(round(position / track_x)) * track_x
            y1, y2 = (fixed - length, fixed) if inward_low else (fixed, fixed + length)
            add_pin(term, layer, center - half, y1, center + half, y2)
        else:
            layer = layer_east_west
            half = layer.getWidth() // 2
            center = int(round(position / track_y)) * track_y
            x1, x2 = (fixed - length, fixed) if inward_low else (fixed, fixed + length)
            add_pin(term, layer, x1, center - half, x2, center + half)
        assigned.add(term.getName())
        report.append(f"{term.getName():20s} {edge:12s} {layer.getName():7s} {center / dbu:10.2f}")
missing = [term.getName() for term in terms if term.getName() not in assigned]
if missing:
    sys.exit(f"macros_pins: no edge for the ports {missing}")

os.makedirs(f"{build}/reports", exist_ok=True)
with open(f"{build}/reports/macros_pins.txt", "w") as out:
    for inst in placed:
        box = inst.getBBox()
        out.write(f"{inst.getName():50s} {inst.getOrient():3s} {box.xMin() / dbu:9.2f} {box.yMin() / dbu:9.2f}"
                  f" {box.xMax() / dbu:9.2f} {box.yMax() / dbu:9.2f}\n")
    out.write("\n".join(report) + "\n")

design.writeDb(f"{build}/3_macros_pins.odb")
