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
source = build / "7_2_trunks.odb"
target = build / "7_route.odb"
kept = build / "7_route_open.odb"

tcl("read_views slow")
tcl(f"read_db {source}")
tcl("set_thread_count $route_threads")
if tcl("grt::have_routes") != "1":
    sys.exit(f"route: {source.name} holds no global route")
tcl("set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] "
    "-clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]")
block = design.getBlock()
rule_name = tcl("set clock_trunk_rule")
trunks = trunk_tools.trunk_nets(block, rule_name)
growth = trunk_tools.rule_growth(block, rule_name, tcl("set clock_trunk_layers").split())


# The trunks were routed by the trunk stage and are held while every other net is routed. A trunk without a wire,
# left by the trunk stage or stripped by a diode, is routed here with the other nets.
def route_around_trunks(report):
    unwired = [net.getName() for net in trunks if net.getWire() is None]
    held, guides, obstructions = trunk_tools.hold(block, trunks, growth)
    print(f"route: {len(held)} trunk nets held by {len(obstructions)} obstructions, {len(unwired)} routed with the "
          f"other nets{': ' if unwired else ''}{' '.join(unwired)}")
    tcl(f"detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc {report} -drc_report_iter_step 10")
    violations = int(tcl("drt::detailed_route_num_drvs"))
    taken = trunk_tools.release(held, guides, obstructions)
    if taken:
        sys.exit(f"route: the router gave {len(taken)} held trunk nets a wire: {' '.join(taken[:5])}")
    return violations


# The antenna repair legalizes its diodes and takes the wires of every net whose cells it moved. Cells on trunk
# nets, diodes of the earlier stages among them, are made firm, so that no trunk loses its wire to the repair and
# goes to the router.
firmed = 0
for net in trunks:
    for iterm in net.getITerms():
        if iterm.getInst().getPlacementStatus() == "PLACED":
            iterm.getInst().setPlacementStatus("FIRM")
            firmed += 1
print(f"route: {firmed} cells on trunk nets made firm")

violations = route_around_trunks(reports / "7_route_drc.rpt")

# Each round of diodes reroutes only the nets it touched, but still reruns the router's first passes. The trunks
# had their diodes in the trunk stage. They are held while the repair runs, since its margin took trunks near the
# limit and their wires, which the router then drew with shorts at their pins.
for number in range(int(tcl("set antenna_rounds"))):
    if tcl(f"check_antennas -report_file {reports}/7_route_antennas_{number}.txt") == "0":
        break
    held, guides, obstructions = trunk_tools.hold(block, trunks, {})
    tcl("repair_antennas [lindex $antenna_cell 0] -ratio_margin $antenna_margin")
    for net, wire in held:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    trunk_tools.release(held, guides, obstructions)
    violations = route_around_trunks(reports / f"7_route_drc_{number}.rpt")
tcl(f"check_antennas -report_file {reports}/7_route_antennas.txt")
print(f"route: the router ended with {violations} violations")
tcl("save_stage 7_route")

# The router checks only the nets it routes, and has left a net it edited open while reporting no violations.
# A database with an open net is kept under another name, so that make takes no 7_route.odb from this run.
kept.unlink(missing_ok=True)
check = subprocess.run(["openroad", "-no_splash", "-python", "-exit", os.path.join(os.environ["FLOW_DIR"], "route_opens.py"), str(target)],
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(check.stdout)
if check.returncode != 0 or not re.search(r"^route_opens: PASS", check.stdout, re.MULTILINE):
    target.rename(kept)
    found = re.search(r"^route_opens: FAIL (.*)$", check.stdout, re.MULTILINE)
    verdict = found.group(1) if found else "the open-net check did not finish"
    sys.exit(f"route: {verdict}, database kept as {kept.name}")
