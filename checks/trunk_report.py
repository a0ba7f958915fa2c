"""usage: openroad -python -exit checks/trunk_report.py ROUTED.odb REPORT.txt
           [--clock PORT ...] [--design design.json] [--layers Metal4,Metal5]
           [--pin-reach 1.68] [--settings flow/settings.tcl]
"""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech


def fail(message):
    print(f"trunk_report: FAIL {message}")
    sys.exit(1)


here = Path(__file__).resolve().parent
parser = argparse.ArgumentParser(usage=__doc__.split(": ", 1)[1])
parser.add_argument("odb")
parser.add_argument("report")
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--design", default=str(here.parent / "design.json"))
parser.add_argument("--layers", default="Metal4,Metal5")
# Other layers are allowed within a pin-access window around each pin of the net: a stacked via from the
# Metal1 pin with Metal2 and Metal3 pads at minimum area (0.72 um at 0.2 um width), and a Metal3 jog of two
# Metal4 pitches (0.96 um) to a track that takes the double-width wire.
parser.add_argument("--pin-reach", type=float, default=1.68)
parser.add_argument("--settings", default=str(here.parent / "flow" / "settings.tcl"))
args = parser.parse_args()

for path in (args.odb, args.settings):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
clock_ports = args.clock
if not clock_ports:
    if not Path(args.design).is_file():
        fail(f"cannot read {args.design}")
    clock_ports = [clock["port"] for clock in json.loads(Path(args.design).read_text())["clocks"]]
trunk_layers = args.layers.split(",")

tech = Tech()
design = Design(tech)
print(f"trunk_report: database {args.odb}")
design.readDb(args.odb)
block = design.getBlock()
if block is None:
    fail(f"{args.odb} holds no block")
dbu = block.getDbUnitsPerMicron()

# the flow's typical Liberty tells register clock pins from tree cell inputs
libraries = design.evalTclString(f"source {args.settings}; liberty_files typ").split()
for library in libraries:
    if not Path(library).is_file():
        fail(f"cannot read {library}")
    print(f"trunk_report: liberty {library}")
    design.evalTclString(f"read_liberty {library}")

register_clock = {}


def is_register_clock(master, mterm):
    key = (master.getName(), mterm.getName())
    if key not in register_clock:
        answer = design.evalTclString(f"get_property -quiet [lindex [get_lib_pins -quiet */{key[0]}/{key[1]}] 0] is_register_clock")
        if answer not in ("0", "1"):
            fail(f"no Liberty pin for {key[0]}/{key[1]}")
        register_clock[key] = answer == "1"
    return register_clock[key]


def is_register(master):
    return any(is_register_clock(master, mterm) for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL")


def output_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            nets.append(iterm.getNet())
    return nets


# walk the clock network from each port
trunks = {}
leaves = 0
data_loads = []
for port in clock_ports:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"clock port {port} is not in {args.odb}")
    pending = [bterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        onward = []
        clock_pins = 0
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or is_register_clock(master, iterm.getMTerm()):
                clock_pins += 1
            elif is_register(master):
                data_loads.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            else:
                onward += output_nets(inst)
        if onward:
            trunks[net.getName()] = (port, net, len(onward), clock_pins)
            pending += onward
        else:
            leaves += 1

print(f"trunk_report: clock ports {', '.join(clock_ports)}")
print(f"trunk_report: trunk nets {len(trunks)}, leaf nets {leaves}")
for load in data_loads:
    print(f"trunk_report: note: clock reaches data pin {load}")
if not trunks:
    fail("no trunk net found")


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def near_pin(shape, boxes, reach):
    for x0, y0, x1, y1 in boxes:
        if shape.xMin() >= x0 - reach and shape.xMax() <= x1 + reach and shape.yMin() >= y0 - reach and shape.yMax() <= y1 + reach:
            return True
    return False


# routed wires of each trunk net
reach = int(args.pin_reach * dbu)
rows = []
faults = []
for name in sorted(trunks):
    port, net, onward, clock_pins = trunks[name]
    rule = net.getNonDefaultRule()
    wire = net.getWire()
    lengths = defaultdict(float)
    widths = {}
    problems = []
    if rule is None:
        problems.append("default rule")
    if wire is None:
        problems.append("not routed")
    else:
        boxes = pin_boxes(net)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        stray = 0.0
        while paths.getNextPath(path):
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                width = min(shape.getDX(), shape.getDY())
                length = max(shape.getDX(), shape.getDY()) / dbu
                lengths[layer] += length
                if layer in trunk_layers:
                    widths[layer] = min(widths.get(layer, width), width)
                elif not near_pin(shape, boxes, reach):
                    stray += length
        if stray:
            problems.append(f"{stray:.1f} um off {'/'.join(trunk_layers)} away from pins")
        for layer, width in widths.items():
            default = block.getTech().findLayer(layer).getWidth()
            if width < 2 * default:
                problems.append(f"{layer} width {width / dbu:.2f} um below {2 * default / dbu:.2f}")
    layers = " ".join(f"{layer}:{lengths[layer]:.1f}" for layer in sorted(lengths))
    width_text = " ".join(f"{layer}:{widths[layer] / dbu:.2f}" for layer in sorted(widths))
    rows.append((name, port, str(onward), str(clock_pins), rule.getName() if rule else "default", layers, width_text, ", ".join(problems) or "ok"))
    if problems:
        faults.append(f"{name}: {', '.join(problems)}")

# table
header = ("net", "clock", "tree loads", "clock pins", "rule", "routed um by layer", "narrowest um", "result")
columns = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
lines = [f"Clock trunk nets of {block.getName()} from {args.odb}", ""]
lines.append("  ".join(text.ljust(width) for text, width in zip(header, columns)).rstrip())
lines.append("  ".join("-" * width for width in columns))
for row in rows:
    lines.append("  ".join(text.ljust(width) for text, width in zip(row, columns)).rstrip())
lines.append("")
lines.append(f"{len(rows)} trunk nets, {len(faults)} failing. A trunk must run on {' and '.join(trunk_layers)} at twice the layer's default width under a non-default rule.")
lines.append(f"Wiring on other layers is allowed only within {args.pin_reach:g} um of a pin of the net. Leaf nets, which drive only register and macro clock pins, are not listed.")
Path(args.report).parent.mkdir(parents=True, exist_ok=True)
Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"trunk_report: report {args.report}")

if faults:
    for fault in faults[:20]:
        print(f"trunk_report: {fault}")
    fail(f"{len(faults)} of {len(rows)} trunk nets break the trunk rules")
print(f"trunk_report: PASS {len(rows)} trunk nets")
