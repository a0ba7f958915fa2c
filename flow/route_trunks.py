import os
import re
import subprocess
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
import trunks as trunk_tools  # noqa: E402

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
trunks = trunk_tools.trunk_nets(block, rule_name)

# Pin windows are the only places where a trunk may use a layer below the trunk layers. The clock tree stage
# spaced the tree cells so that windows of two trunk nets meet only where the nets are a tree cell's input and
# output, and those differ by one tree level. Nets of even levels are routed first, then nets of odd levels.
reach = round(float(tcl("set clock_trunk_pin_reach")) * dbu)
windows = trunk_tools.windows(trunks, reach)
level = trunk_tools.levels(trunks)
round_of = {net_id: net_level % 2 for net_id, net_level in level.items()}
rounds = 5
clashes = [pair for pair in trunk_tools.touching(windows, 20 * dbu) if round_of[pair[0]] == round_of[pair[1]]]
if round_number < 0:
    print(f"route_trunks: {len(clashes)} pairs of trunk nets in one round with touching windows")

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

# Trunks that break the antenna rule, or come within the repair's margin of it, get their diodes in a round of
# their own, which takes their wires. The route stage then finds no trunk to repair. The repair turns the global
# route of every other net into wire as well, which the next round took for routed nets whose pins it could not
# reach under its closures, so that wire is removed again.
if round_number == 2:
    wired = {net.getId() for net in block.getNets() if net.getWire() is not None}
    failing = int(tcl(f"check_antennas -report_file {reports}/7_2_trunks_antennas.txt"))
    tcl("repair_antennas [lindex $antenna_cell 0] -ratio_margin $antenna_margin")
    for net in block.getNets():
        if net.getWire() is not None and net.getId() not in wired:
            odb.dbWire_destroy(net.getWire())
    unwired = [net.getName() for net in trunks if net.getWire() is None]
    tcl(f"write_db {partial}")
    print(f"route_trunks: round 2 saved, {failing} trunks break the antenna rule, {len(unwired)} trunks lost their "
          f"wires to diodes{': ' if unwired else ''}{' '.join(unwired)}")
    sys.exit(0)

# trunks that a late round routes again lose their wires, and every other trunk is held
def routed_again(nets):
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    again = {net.getId() for net in nets}
    return nets, [net for net in trunks if net.getId() not in again], []


# A trunk can still drop to Metal3 in the window of another trunk of its round, where the two windows lie close
# without touching. Round 3 routes such trunks again, few and far apart, with only their own windows open
# and every other trunk held, together with the trunks that lost their wires to diodes.
if round_number == 3:
    current, earlier, later = routed_again([net for net in trunks if net.getWire() is None
                                            or trunk_tools.stray_length(net, windows[net.getId()], access_layers) > 0])
# A trunk still without a wire met a held trunk where it had to reach a pin, as at a clock gate, whose input and
# output pins lie 1.55 um apart. The last round routes it again together with the trunks whose wire lies at the
# places of its violations in the rounds before.
elif round_number == 4:
    # Round 3 routes trunks anew, and two of them broke the antenna rule again in a trial, so antennas are
    # repaired once more as in round 2, and the trunks that lose their wires to diodes join this round.
    wired = {net.getId() for net in block.getNets() if net.getWire() is not None}
    failing = int(tcl(f"check_antennas -report_file {reports}/7_2_trunks_antennas_4.txt"))
    if failing:
        tcl("repair_antennas [lindex $antenna_cell 0] -ratio_margin $antenna_margin")
        for net in block.getNets():
            if net.getWire() is not None and net.getId() not in wired:
                odb.dbWire_destroy(net.getWire())
    print(f"route_trunks: round 4: {failing} trunks break the antenna rule")
    places = []
    for number in (1, 3):
        report = reports / f"7_2_trunks_{number}_drc.rpt"
        for line in (report.read_text().splitlines() if report.is_file() else []):
            found = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in found.groups())
                places.append((x0 - reach, y0 - reach, x1 + reach, y1 + reach))
    unwired = [net for net in trunks if net.getWire() is None]
    met = [net for net in trunks if net.getWire() is not None and any(
        x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1
        for _, x0, y0, x1, y1 in trunk_tools.wire_shapes(net.getWire()) for bx0, by0, bx1, by1 in places)]
    current, earlier, later = routed_again(unwired + met if unwired else [])
else:
    current = [net for net in trunks if round_of[net.getId()] == round_number]
    earlier = [net for net in trunks if round_of[net.getId()] < round_number]
    later = [net for net in trunks if round_of[net.getId()] > round_number]
if not current:
    tcl(f"write_db {partial}")
    print(f"route_trunks: round {round_number} saved, no trunk nets to route")
    sys.exit(0)
trunk_ids = {net.getId() for net in trunks}
others = [net for net in block.getNets()
          if net.getId() not in trunk_ids and net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]

# Earlier rounds are held at their drawn size. Grown by the rule's extra spacing, they left a trunk of a later
# round no legal way past them.
held, held_guides, held_obstructions = trunk_tools.hold(block, earlier, {})
parked = trunk_tools.park(later + others)

# lower layers closed outside this round's windows
# A trunk may leave Metal4 only within one pin's window. Where two windows of a net overlap, the router joined
# their pins on Metal3 across both, so the openings are cut apart between the pins.
gap = round(float(tcl("set clock_trunk_window_gap")) * dbu)
opened = odb.Polygon90Sets()
for net in current:
    for x0, y0, x1, y1 in trunk_tools.separated_windows(net, reach, gap):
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
taken = trunk_tools.release(held, held_guides, held_obstructions)
trunk_tools.unpark(parked)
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
