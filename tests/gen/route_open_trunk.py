"""usage: openroad -python -exit tests/gen/route_open_trunk.py ROUTED.odb BAD.odb [NET]

Writes a copy of ROUTED.odb in which the longest Metal5 segment of NET
(clknet_5_3_0_clk_fec_regs) is left out, so that its wire falls apart.
"""

import sys
from pathlib import Path

import odb

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
routed, bad = sys.argv[1:3]
net_name = sys.argv[3] if len(sys.argv) == 4 else "clknet_5_3_0_clk_fec_regs"

if not Path(routed).is_file():
    sys.exit(f"route_open_trunk: cannot read {routed}")
database = odb.dbDatabase.create()
odb.read_db(database, routed)
block = database.getChip().getBlock()
net = block.findNet(net_name)
if net is None or net.getWire() is None:
    sys.exit(f"route_open_trunk: {routed} holds no routed net {net_name}")
wire = net.getWire()

# The decoder cannot hand a rectangle's offsets to Python, so they are read from the raw wire, where a RECT
# opcode (0x0e) is followed by three operands.
rects = []
for index in range(wire.length()):
    if wire.getOpcode(index) & 0x1F == 0x0E:
        rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
rects.reverse()

# one list of steps for each path of the wire
paths = []
decoder = odb.dbWireDecoder()
decoder.begin(wire)
while True:
    opcode = decoder.next()
    if opcode == odb.dbWireDecoder.END_DECODE:
        break
    if opcode == odb.dbWireDecoder.PATH:
        paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(), "rule": None, "steps": []})
    elif opcode == odb.dbWireDecoder.RULE:
        paths[-1]["rule"] = decoder.getRule()
    elif opcode == odb.dbWireDecoder.POINT:
        paths[-1]["steps"].append(("point", decoder.getPoint()))
    elif opcode == odb.dbWireDecoder.POINT_EXT:
        paths[-1]["steps"].append(("point", decoder.getPoint_ext()))
    elif opcode == odb.dbWireDecoder.TECH_VIA:
        paths[-1]["steps"].append(("tech_via", decoder.getTechVia()))
    elif opcode == odb.dbWireDecoder.VIA:
        paths[-1]["steps"].append(("via", decoder.getVia()))
    elif opcode == odb.dbWireDecoder.RECT:
        paths[-1]["steps"].append(("rect", rects.pop()))
    elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
        pass
    else:
        # junctions and shorts name earlier shapes by number, which leaving a path out would shift
        sys.exit(f"route_open_trunk: {net_name} has wire opcode {opcode}, which this generator does not copy")


def length(path):
    points = [value for kind, value in path["steps"] if kind == "point"]
    if len(points) != 2 or path["layer"].getName() != "Metal5":
        return 0
    (x0, y0), (x1, y1) = points[0][:2], points[1][:2]
    return abs(x1 - x0) + abs(y1 - y0)


cut = max(range(len(paths)), key=lambda index: length(paths[index]))
if length(paths[cut]) == 0:
    sys.exit(f"route_open_trunk: {net_name} has no straight Metal5 segment")
points = [value for kind, value in paths[cut]["steps"] if kind == "point"]
print(f"route_open_trunk: {net_name} loses its Metal5 segment from {points[0][:2]} to {points[1][:2]}")

encoder = odb.dbWireEncoder()
encoder.begin(wire)
for index, path in enumerate(paths):
    if index == cut:
        continue
    if path["rule"] is not None:
        encoder.newPath(path["layer"], path["type"], path["rule"])
    else:
        encoder.newPath(path["layer"], path["type"])
    for kind, value in path["steps"]:
        if kind == "point":
            if len(value) == 3:
                encoder.addPoint(value[0], value[1], value[2])
            else:
                encoder.addPoint(value[0], value[1])
        elif kind == "tech_via":
            encoder.addTechVia(value)
        elif kind == "via":
            encoder.addVia(value)
        else:
            encoder.addRect(*value)
encoder.end()

odb.write_db(database, bad)
