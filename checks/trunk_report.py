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
trunk_text = "/".join(trunk_layers)
default_width = {}
rows = []
faults = []
counts = {"rule": 0, "routed": 0, "width": 0, "layer": 0}
for name in sorted(trunks):
    port, net, onward, clock_pins = trunks[name]
    rule = net.getNonDefaultRule()
    wire = net.getWire()
    lengths = defaultdict(float)
    narrowest = {}
    thin = defaultdict(float)
    thin_width = {}
    stray = defaultdict(float)
    problems = []
    if rule is None:
        problems.append("default rule")
        counts["rule"] += 1
    if wire is None:
        problems.append("not routed")
        counts["routed"] += 1
    else:
        # dbWirePathItr does not return RECT shapes, so the router's minimum-area patches are not measured
        boxes = pin_boxes(net)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer()
                layer_name = layer.getName()
                if layer_name not in default_width:
                    if layer.getWidth() <= 0:
                        fail(f"{layer_name} has no default width")
                    default_width[layer_name] = layer.getWidth()
                width = min(shape.getDX(), shape.getDY())
                length = max(shape.getDX(), shape.getDY()) / dbu
                lengths[layer_name] += length
                narrowest[layer_name] = min(narrowest.get(layer_name, width), width)
                if near_pin(shape, boxes, reach):
                    continue
                if width < 2 * default_width[layer_name]:
                    thin[layer_name] += length
                    thin_width[layer_name] = min(thin_width.get(layer_name, width), width)
                if layer_name not in trunk_layers:
                    stray[layer_name] += length
        if not lengths:
            problems.append("not routed")
            counts["routed"] += 1
        if thin:
            problems.append(", ".join(f"{layer} {thin_width[layer] / dbu:.2f} um wide for {thin[layer]:.1f} um" for layer in sorted(thin)))
            counts["width"] += 1
        if stray:
            problems.append(f"{sum(stray.values()):.1f} um off {trunk_text} away from pins")
            counts["layer"] += 1

    if wire is None or not lengths:
        routed_text, width_result, layer_result = "not routed", "-", "-"
    else:
        routed_text = " ".join(f"{layer}:{lengths[layer]:.1f}" for layer in sorted(lengths))
        width_result = "fail " + " ".join(f"{layer}:{thin_width[layer] / dbu:.2f}/{thin[layer]:.1f}" for layer in sorted(thin)) if thin else "ok"
        layer_result = "fail " + " ".join(f"{layer}:{stray[layer]:.1f}" for layer in sorted(stray)) if stray else "ok"
    narrowest_text = " ".join(f"{layer}:{narrowest[layer] / dbu:.2f}" for layer in sorted(narrowest))
    rule_text = rule.getName() if rule else "default"
    rows.append((name, port, str(onward), str(clock_pins), rule_text, routed_text, narrowest_text, width_result, layer_result))
    if problems:
        faults.append(f"{name}: {', '.join(problems)}")

summary = [f"{result}: {count} of {len(rows)} fail" for result, count in counts.items()]

# table
header = ("net", "clock", "tree loads", "clock pins", "rule", "routed um by layer", "narrowest um by layer", "width", "layer")
columns = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
lines = [f"Clock trunk nets of {block.getName()} from {args.odb}", ""]
lines.append("  ".join(text.ljust(width) for text, width in zip(header, columns)).rstrip())
lines.append("  ".join("-" * width for width in columns))
for row in rows:
    lines.append("  ".join(text.ljust(width) for text, width in zip(row, columns)).rstrip())
lines.append("")
lines += summary
lines.append("")
lines.append(f"{len(rows)} trunk nets, {len(faults)} failing. A trunk must run on {' and '.join(trunk_layers)} at twice the layer's default width under a non-default rule.")
lines.append(f"Outside a window of {args.pin_reach:g} um around each pin of the net, every wire must be at least twice its layer's default width (width) and on {' or '.join(trunk_layers)} (layer).")
lines.append("The width column gives the narrowest width and the length of the thin wire outside the windows by layer, the layer column the length of wire on other layers. Leaf nets, which drive only register and macro clock pins, are not listed.")
Path(args.report).parent.mkdir(parents=True, exist_ok=True)
Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"trunk_report: report {args.report}")

for fault in faults[:20]:
    print(f"trunk_report: {fault}")
for line in summary:
    print(f"trunk_report: {line}")
failures = {
    "rule": f"rule: {counts['rule']} nets on the default rule",
    "routed": f"routed: {counts['routed']} nets not routed",
    "width": f"width: {counts['width']} nets have wire below double width outside the pin windows",
    "layer": f"layer: {counts['layer']} nets have wire off {trunk_text} outside the pin windows",
}
for result, text in failures.items():
    if counts[result]:
        print(f"trunk_report: FAIL {text}")
if faults:
    fail(f"{len(faults)} of {len(rows)} trunk nets break the trunk rules")
print(f"trunk_report: PASS {len(rows)} trunk nets")
