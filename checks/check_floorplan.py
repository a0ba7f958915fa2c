import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.45
BANK_GAP_UM = 200.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MASTERS = {
    "bank": "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "survivor": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "forney": "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "rs": "RM_IHPSG13_2P_256x16_c2_bm_bist",
}
COUNTS = {"bank": 5, "survivor": 2, "forney": 1, "rs": 1}
PIN_SIDES = [
    (["sb_*"], "notch_south"),
    (["clk_demod", "demod_rst_n"], "notch"),
    (["msc_*", "ts_*"], "south_east"),
    (["ring_*", "clk_fec", "fec_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"], "west_band"),
]
CHAIN_CLOCKS = ["clk_fec"] * 8 + ["clk_demod", "ring_clk"]

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit checks/check_floorplan.py FLOORPLAN.odb PLACED.odb")
floorplan_db, placed_db = sys.argv[1:]
for path in (floorplan_db, placed_db):
    if not os.path.isfile(path):
        sys.exit(f"FLOORPLAN FAIL: {path} is missing")

flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
failures = []
results = []


def rule(name, faults, detail=""):
    results.append((name, not faults, detail))
    for fault in faults[:20]:
        failures.append(f"{name}: {fault}")
    if len(faults) > 20:
        failures.append(f"{name}: and {len(faults) - 20} more")


tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow_dir}/settings.tcl")
halo_um = float(design.evalTclString("set macro_halo"))
settings_layers = design.evalTclString("set signal_layers").split()


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def outline(block):
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def area_of(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)


# utilization at the floorplan, over the area of the l
block = load(floorplan_db)
dbu = block.getDbUnitsPerMicron()
points = outline(block)
l_area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2
utilization = area_of(block.getInsts()) / l_area if l_area else 0.0
rule("utilization", [] if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9 else
     [f"{utilization:.4f} at the floorplan, target {UTILIZATION} +/- {UTILIZATION_TOLERANCE}"],
     f"{utilization:.4f}")

# the placed design from here on
block = load(placed_db)
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
halo = int(round(halo_um * dbu))

# outline: an l with the notch in the north-east corner
die = block.getDieArea()
width, height = die.xMax(), die.yMax()
points = outline(block)
inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
faults = []
if die.xMin() or die.yMin() or len(points) != 6 or len(inner) != 1:
    faults.append(f"die is not an l from the origin with one inner corner: {points}")
    notch_x, notch_y = width, height
else:
    notch_x, notch_y = inner[0]
    if (notch_x, height) not in points or (width, notch_y) not in points:
        faults.append("the notch is not at the north-east corner")
    for share, size, cut, axis in ((NOTCH_WIDTH_SHARE, width, width - notch_x, "width"),
                                   (NOTCH_HEIGHT_SHARE, height, height - notch_y, "height")):
        if abs(cut / size - share) > 0.005:
            faults.append(f"notch takes {cut / size:.3f} of the {axis}, plan {share}")
rule("outline", faults, f"{width / dbu:.1f} x {height / dbu:.1f} um, notch from ({notch_x / dbu:.1f}, {notch_y / dbu:.1f})")


def in_notch(box):
    return overlaps(box, notch_x, notch_y, width, height)


# nothing of this block in the notch
faults = [f"{inst.getName()} at {inst.getBBox().xMin() / dbu:.1f} {inst.getBBox().yMin() / dbu:.1f}"
          for inst in block.getInsts() if in_notch(inst.getBBox())]
faults += [f"row {row.getName()}" for row in block.getRows() if in_notch(row.getBBox())]
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if in_notch(box):
                faults.append(f"supply wire of {net.getName()} on {box.getTechLayer().getName()}")
                break
blocked = any(not blockage.isSoft() and blockage.getBBox().xMin() <= notch_x and blockage.getBBox().yMin() <= notch_y
              and blockage.getBBox().xMax() >= width and blockage.getBBox().yMax() >= height
              for blockage in block.getBlockages())
if not blocked:
    faults.append("no hard placement blockage covers the notch")
obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().xMin() <= notch_x and obstruction.getBBox().yMin() <= notch_y
              and obstruction.getBBox().xMax() >= width and obstruction.getBBox().yMax() >= height}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING" and layer.getName() not in obstructed:
        faults.append(f"no routing obstruction over the notch on {layer.getName()}")
rule("notch", faults)

# macros: count, legality, orientation and place
grid = tech.getManufacturingGrid()
found = {role: [] for role in MASTERS}
faults = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        role = next((role for role, name in MASTERS.items() if name == inst.getMaster().getName()), None)
        if role is None:
            faults.append(f"{inst.getName()} ({inst.getMaster().getName()}) has no place in the plan")
        else:
            found[role].append(inst)
for role, count in COUNTS.items():
    if len(found[role]) != count:
        faults.append(f"{len(found[role])} instances of {MASTERS[role]}, plan {count}")
macros = [inst for role in found for inst in found[role]]
for index, inst in enumerate(macros):
    box = inst.getBBox()
    name = inst.getName()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if inst.getOrient() not in ("R0", "MX"):
        faults.append(f"{name} is turned to {inst.getOrient()}")
    if box.xMin() % grid or box.yMin() % grid:
        faults.append(f"{name} is off the manufacturing grid")
    if box.xMin() < 0 or box.yMin() < 0 or box.xMax() > width or box.yMax() > height:
        faults.append(f"{name} lies outside the die")
    for other in macros[index + 1:]:
        if overlaps(box, other.getBBox().xMin(), other.getBBox().yMin(), other.getBBox().xMax(), other.getBBox().yMax()):
            faults.append(f"{name} overlaps {other.getName()}")
rule("macros", faults)

faults = []
core_west = min(row.getBBox().xMin() for row in block.getRows()) if block.getRows() else 0
banks = {}
for inst in found["bank"]:
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
    if match:
        banks[int(match.group(1))] = inst
    else:
        faults.append(f"{inst.getName()} has no bank index")
if sorted(banks) == [0, 1, 2, 3, 4]:
    north, south = [banks[0], banks[1]], [banks[2], banks[3], banks[4]]
    for inst in north:
        if inst.getOrient() != "R0":
            faults.append(f"{inst.getName()} is {inst.getOrient()}, its pins must face south (R0)")
        if height - inst.getBBox().yMax() > 2 * halo or inst.getBBox().xMax() > notch_x:
            faults.append(f"{inst.getName()} is not along the north edge of the west leg")
    for inst in south:
        if inst.getOrient() != "MX":
            faults.append(f"{inst.getName()} is {inst.getOrient()}, its pins must face north (MX)")
        if inst.getBBox().yMin() > 2 * halo:
            faults.append(f"{inst.getName()} is not along the south edge")
    for row in (north, south):
        if row[0].getBBox().xMin() > 2 * halo:
            faults.append(f"{row[0].getName()} does not start at the west corner")
        for left, right in zip(row, row[1:]):
            gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
            if abs(gap - BANK_GAP_UM) > 1.0:
                faults.append(f"{left.getName()} and {right.getName()} are {gap:.1f} um apart, plan {BANK_GAP_UM}")
else:
    faults.append(f"bank indices {sorted(banks)}, plan 0 to 4")
survivors = sorted(found["survivor"], key=lambda inst: inst.getBBox().yMin())
if len(survivors) == 2:
    lower, upper = survivors
    if (lower.getOrient(), upper.getOrient()) != ("MX", "R0"):
        faults.append(f"survivor memories are {lower.getOrient()} below and {upper.getOrient()} above, "
                      "so their pin edges do not face the channel between them")
    if lower.getBBox().yMax() >= upper.getBBox().yMin() or \
            lower.getBBox().xMax() <= upper.getBBox().xMin() or upper.getBBox().xMax() <= lower.getBBox().xMin():
        faults.append("survivor memories are not one above the other across a channel")
    if max(lower.getBBox().xMax(), upper.getBBox().xMax()) > notch_x and upper.getBBox().yMax() > notch_y:
        faults.append("survivor memories are not in the logic band")
bank_row_top = max((inst.getBBox().yMax() for inst in found["bank"] if inst.getOrient() == "MX"), default=0)
bank_row_east = max((inst.getBBox().xMax() for inst in found["bank"] if inst.getOrient() == "MX"), default=0)
for inst in found["forney"] + found["rs"]:
    if inst.getOrient() != "R0":
        faults.append(f"{inst.getName()} is {inst.getOrient()}, its pins must face the output logic to the south (R0)")
    if inst.getBBox().xMin() < bank_row_east or inst.getBBox().yMax() > notch_y:
        faults.append(f"{inst.getName()} is not at the east end beside the output pins")
rule("macro_places", faults)

# keep-outs: no cell within the halo of a macro
faults = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for macro in macros:
        around = macro.getBBox()
        if overlaps(box, around.xMin() - halo, around.yMin() - halo, around.xMax() + halo, around.yMax() + halo):
            faults.append(f"{inst.getName()} within {halo / dbu:.0f} um of {macro.getName()}")
            break
rule("keep_outs", faults, f"{halo / dbu:.0f} um")

# pin sides
west_band = (bank_row_top, min((inst.getBBox().yMin() for inst in found["bank"] if inst.getOrient() == "R0"), default=height))
faults = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    side = next((side for patterns, side in PIN_SIDES if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    pins = list(term.getBPins())
    if side is None:
        faults.append(f"{name} has no side in the plan")
        continue
    if not pins:
        faults.append(f"{name} has no pin")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            on = {
                "notch_south": box.yMax() == notch_y and box.xMin() >= notch_x and box.xMax() <= width,
                "notch_west": box.xMax() == notch_x and box.yMin() >= notch_y and box.yMax() <= height,
                "south_east": box.yMin() == 0 and box.xMin() >= bank_row_east and box.xMax() <= width,
                "west_band": box.xMin() == 0 and box.yMin() >= west_band[0] and box.yMax() <= west_band[1],
            }
            on["notch"] = on["notch_south"] or on["notch_west"]
            if not on[side]:
                faults.append(f"{name} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) is not on the {side} edge")
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{name} has a pin on {layer}")
rule("pin_sides", faults)

# routing layers: signals on Metal1 to Metal5, no supply on TopMetal2
faults = [f"signal layer {layer} in the flow settings" for layer in settings_layers if layer not in SIGNAL_LAYERS]
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() == "TopMetal2":
                    faults.append(f"supply wire of {net.getName()} on TopMetal2")
                    break
        continue
    wire = net.getWire()
    if wire is None:
        continue
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layers.add(decoder.getLayer().getName())
    for layer in layers - set(SIGNAL_LAYERS):
        faults.append(f"net {net.getName()} routed on {layer}")
rule("routing_layers", faults)

# scan chains, once stitched: scan_in[k] to scan_out[k] through one clock domain
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
stitched = [inst for inst in scan_flops if inst.findITerm("SCD").getNet() is not None]
faults = []
if not stitched:
    results.append(("chains", None, f"not stitched yet ({len(scan_flops)} scan flops), not judged"))
else:
    def clock_of(inst):
        net = inst.findITerm("CLK").getNet()
        return net.getName() if net else None

    def root_clock(net_name, seen=0):
        net = block.findNet(net_name)
        for bterm in net.getBTerms():
            return bterm.getName()
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and seen < 50:
                for input_term in iterm.getInst().getITerms():
                    if input_term.isInputSignal() and input_term.getMTerm().getName() in ("A", "CLK") and input_term.getNet():
                        return root_clock(input_term.getNet().getName(), seen + 1)
        return net_name

    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        domains = set()
        visited = set()
        while net is not None:
            loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD"]
            if not loads:
                break
            if len(loads) > 1:
                faults.append(f"chain {chain} forks at {net.getName()}")
                break
            inst = loads[0].getInst()
            if inst.getName() in visited:
                faults.append(f"chain {chain} loops at {inst.getName()}")
                break
            visited.add(inst.getName())
            length += 1
            domains.add(root_clock(clock_of(inst)) if clock_of(inst) else None)
            net = inst.findITerm("Q").getNet()
        ends = net is not None and any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms())
        if not length or not ends:
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        if domains != {clock}:
            faults.append(f"chain {chain} crosses {sorted(str(domain) for domain in domains)}, plan {clock} alone")
    loose = len(scan_flops) - len(stitched)
    if loose:
        faults.append(f"{loose} scan flops are on no chain")
    rule("chains", faults)

for name, passed, detail in results:
    verdict = "n/a" if passed is None else ("pass" if passed else "FAIL")
    print(f"{name:16s} {verdict:5s} {detail}")
if failures:
    print("\n".join(failures))
    print(f"FLOORPLAN FAIL: {len(failures)} faults")
    sys.exit(1)
print("FLOORPLAN PASS")
