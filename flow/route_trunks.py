import os
import subprocess
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
import trunk_hold  # noqa: E402

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source $::env(FLOW_DIR)/kit.tcl")
build = Path(tcl("set build"))
reports = Path(tcl("set reports"))
source = build / "7_1_groute.odb"
partial = build / "7_2_trunks_partial.odb"
target = build / "7_2_trunks.odb"
round_number = int(os.environ.get("TRUNK_ROUND", "-1"))

tcl("read_views slow")
tcl(f"read_db {source if round_number <= 0 else partial}")
tcl("set_thread_count $route_threads")
if tcl("grt::have_routes") != "1":
    sys.exit(f"route_trunks: {source.name} holds no global route")
tcl("set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] "
    "-clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
rule_name = tcl("set clock_trunk_rule")
trunk_layers = tcl("set clock_trunk_layers").split()
access_layers = [layer for layer in tcl("set signal_layers").split() if layer not in trunk_layers]
trunks = trunk_hold.trunk_nets(block, rule_name)

# Pin windows are the only places where a trunk may use a layer below the trunk layers. A window reaches 1.68 um
# past the pin: a stacked via with Metal2 and Metal3 pads at minimum area, and a jog of two Metal4 pitches to a
# track that takes the double-width wire. The trunk report holds the same window.
reach = round(1.68 * dbu)
windows = {}
for net in trunks:
    boxes = []
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    windows[net.getId()] = boxes

# An obstruction holds for every net, so trunks whose windows touch are routed in different rounds. Otherwise
# a trunk could run through the window of a neighbour's pin, such as a gate's output through the window of the
# buffer that it drives.
bin_size = 20 * dbu
binned = {}
for net_id, boxes in windows.items():
    for box in boxes:
        for column in range(box[0] // bin_size, box[2] // bin_size + 1):
            for row in range(box[1] // bin_size, box[3] // bin_size + 1):
                binned.setdefault((column, row), []).append((net_id, box))
neighbours = {net_id: set() for net_id in windows}
for entries in binned.values():
    for first, (ax0, ay0, ax1, ay1) in entries:
        for second, (bx0, by0, bx1, by1) in entries:
            if first != second and ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                neighbours[first].add(second)
round_of = {}
for net_id in sorted(windows, key=lambda key: (-len(neighbours[key]), key)):
    taken = {round_of[other] for other in neighbours[net_id] if other in round_of}
    chosen = 0
    while chosen in taken:
        chosen += 1
    round_of[net_id] = chosen
rounds = max(round_of.values()) + 1

# One round a session, since a second detailed_route in one session keeps the first one's obstructions and
# runs ten times slower.
if round_number < 0:
    print(f"route_trunks: {len(trunks)} trunk nets in {rounds} rounds")
    partial.unlink(missing_ok=True)
    for number in range(rounds):
        log = build / "logs" / f"7_2_trunks_{number}.log"
        command = ["openroad", "-no_splash", "-threads", tcl("set route_threads"), "-python", "-exit", __file__]
        with open(log, "w") as output:
            result = subprocess.run(command, env={**os.environ, "TRUNK_ROUND": str(number)}, stdout=output, stderr=subprocess.STDOUT)
        lines = [line for line in log.read_text().splitlines() if line.startswith("route_trunks:")]
        print("\n".join(lines))
        if result.returncode != 0 or not any("saved" in line for line in lines):
            sys.exit(f"route_trunks: round {number} failed, see {log}")
    partial.rename(target)
    print(f"route_trunks: {target.name} written")
    sys.exit(0)

current = [net for net in trunks if round_of[net.getId()] == round_number]
earlier = [net for net in trunks if round_of[net.getId()] < round_number]
later = [net for net in trunks if round_of[net.getId()] > round_number]
trunk_ids = {net.getId() for net in trunks}
others = [net for net in block.getNets()
          if net.getId() not in trunk_ids and net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]

# Earlier rounds are held at their drawn size. Grown by the rule's extra spacing, they left a trunk of a later
# round no legal way past them.
held, held_guides, held_obstructions = trunk_hold.hold(block, earlier, {})
parked = trunk_hold.park(later + others)

# lower layers closed outside this round's windows
opened = odb.Polygon90Sets()
for net in current:
    for x0, y0, x1, y1 in windows[net.getId()]:
        opened.append(odb.newSetFromRect(x0, y0, x1, y1))
die = block.getDieArea()
closed = odb.getRectangles(odb.subtractSet(odb.newSetFromRect(die.xMin(), die.yMin(), die.xMax(), die.yMax()), odb.orSets(opened)))
closures = []
for name in access_layers:
    layer = block.getTech().findLayer(name)
    for box in closed:
        closure = odb.dbObstruction_create(block, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        closure.setEffectiveWidth(layer.getWidth())
        closures.append(closure)
print(f"route_trunks: round {round_number}: {len(current)} trunk nets, {len(held)} held, {len(parked)} parked, "
      f"{len(closures)} closures on {' '.join(access_layers)}")

drc_report = reports / f"7_2_trunks_{round_number}_drc.rpt"
tcl(f"detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc {drc_report}")
violations = int(tcl("drt::detailed_route_num_drvs"))

for closure in closures:
    odb.dbObstruction_destroy(closure)
taken = trunk_hold.release(held, held_guides, held_obstructions)
trunk_hold.unpark(parked)
if taken:
    sys.exit(f"route_trunks: round {round_number}: the router gave held trunks a wire: {' '.join(taken[:5])}")

# A trunk that the router could not finish inside its windows loses its wire and keeps its guides, and the
# route stage then routes it with the other nets.
blamed = set()
if violations:
    for line in drc_report.read_text().splitlines():
        if line.strip().startswith("srcs:"):
            blamed |= {token[4:].replace("\\", "") for token in line.split() if token.startswith("net:")}
dropped = [net for net in current if net.getName() in blamed or net.getWire() is None]
for net in dropped:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
if violations and not dropped:
    sys.exit(f"route_trunks: round {round_number}: {violations} violations that name no trunk of this round")
tcl(f"write_db {partial}")
print(f"route_trunks: round {round_number} saved, {violations} violations, "
      f"{len(dropped)} trunks left to the route stage{': ' if dropped else ''}{' '.join(net.getName() for net in dropped)}")
