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
tcl("source $::env(FLOW_DIR)/timing.tcl")
build = Path(tcl("set build"))
reports = Path(tcl("set reports"))
source_name = os.environ.get("ECO_SOURCE", "7_route")
target_name = os.environ.get("ECO_TARGET", "7_3_eco")
source = build / f"{source_name}.odb"
target = build / f"{target_name}.odb"
flow_dir = Path(os.environ["FLOW_DIR"])

# parasitics of the routed layout, extracted as the final stage does
extraction = subprocess.run(["openroad", "-no_init", "-exit", str(flow_dir / "eco_extract.tcl")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={**os.environ, "ECO_SOURCE": source_name})
(build / "logs" / f"{target_name}_extract.log").write_text(extraction.stdout)
spefs = {corner: build / "eco" / f"{source_name}_{corner}.spef" for corner in ("slow", "fast")}
if extraction.returncode != 0 or not all(spef.is_file() for spef in spefs.values()):
    sys.exit(f"eco: the extraction failed, see logs/{target_name}_extract.log")

tcl("read_corners {slow fast}")
tcl(f"read_db {source}")
for corner, spef in spefs.items():
    tcl(f"read_spef -corner {corner} {spef}")
tcl("set ::clock_tree_built 1")
tcl("read_checked_sdc $::env(SDC_FUNC)")
tcl("set_propagated_clock [all_clocks]")
tcl("set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] "
    "-clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]")
tcl("foreach {layer adjustment} $groute_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
block = design.getBlock()
tcl(f"report_corner_slack {reports}/{target_name}_before_slack.txt")

# Hold at the fast corner rests on the clock tree's extracted delays, which global routing underestimates on
# gated branches, so the last misses are mended here on extracted parasitics. Shift paths share the tree and are
# repaired too. Every cell but the new delay cells keeps its place.
tcl("unset_case_analysis [get_ports {scan_en test_mode}]")
tcl("set_dont_use $timing_dont_use")
tcl("unset_dont_use $hold_cells")
before = {inst.getId() for inst in block.getInsts()}
status = {}
for inst in block.getInsts():
    status[inst.getId()] = inst.getPlacementStatus()
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
tcl("global_route -start_incremental")

# In the second round a miss left on the extraction gets a delay cell in front of its pin. Once the resizer has
# changed the netlist it no longer times every net on the extraction, and in run 023 it counted a miss on a plain
# register-to-register wire (u_vit_decoder.in_soft[9]_reg/D, -10 ps at fast) as mended in both rounds.
if os.environ.get("ECO_DIRECT") == "1":
    misses = tcl("""
      set misses {}
      foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
          set pin [get_full_name [get_property $path endpoint]]
          if {[lsearch -exact $misses $pin] < 0} {
            lappend misses $pin
          }
        }
      }
      join $misses "\n"
    """).split()
    for index, pin in enumerate(misses):
        tcl(f"""
          set load [sta::sta_to_db_pin [get_pins {{{pin}}}]]
          set net [$load getNet]
          set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [lindex $hold_cells end]] hold_direct_{index}]
          set delayed [odb::dbNet_create [ord::get_db_block] hold_direct_net_{index}]
          $load disconnect
          $load connect $delayed
          [$cell findITerm A] connect $net
          [$cell findITerm X] connect $delayed
          $cell setLocation {{*}}[[$load getInst] getLocation]
          $cell setPlacementStatus PLACED
        """)
    print(f"eco: {len(misses)} hold misses on the extraction given a delay cell each: {' '.join(misses[:5])}")

tcl("repair_timing -hold -hold_margin $hold_margin")
added = [inst for inst in block.getInsts() if inst.getId() not in before]
tcl(f"report_corner_slack {reports}/{target_name}_slack.txt")
tcl("detailed_placement")
for inst in block.getInsts():
    if inst.getId() in status:
        inst.setPlacementStatus(status[inst.getId()])

# nets whose pins changed are routed again, the clock trunks held
changed = {}
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            changed[net.getId()] = net
for net in changed.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental")
tcl("set_case_analysis 0 [get_ports {scan_en test_mode}]")
print(f"eco: {len(added)} delay cells added, {len(changed)} nets routed again")
if not added:
    tcl(f"write_db {target}")
    sys.exit(0)

tcl("set_thread_count $route_threads")
rule_name = tcl("set clock_trunk_rule")
trunks = trunk_tools.trunk_nets(block, rule_name)
growth = trunk_tools.rule_growth(block, rule_name, tcl("set clock_trunk_layers").split())


def route_around_trunks(report):
    held, guides, obstructions = trunk_tools.hold(block, trunks, growth)
    print(f"eco: {len(held)} trunk nets held")
    tcl(f"detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc {report}")
    violations = int(tcl("drt::detailed_route_num_drvs"))
    taken = trunk_tools.release(held, guides, obstructions)
    if taken:
        sys.exit(f"eco: the router gave {len(taken)} held trunk nets a wire: {' '.join(taken[:5])}")
    return violations


violations = route_around_trunks(reports / f"{target_name}_drc.rpt")

# A net routed again can break the antenna rule (run 023 left one Metal3 run at 220 against 200), so diodes are
# added in rounds as in the route stage, with the trunks held while the repair runs.
for number in range(int(tcl("set antenna_rounds"))):
    if tcl(f"check_antennas -report_file {reports}/{target_name}_antennas_{number}.txt") == "0":
        break
    held, guides, obstructions = trunk_tools.hold(block, trunks, {})
    tcl("repair_antennas [lindex $antenna_cell 0] -ratio_margin $antenna_margin")
    for net, wire in held:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    trunk_tools.release(held, guides, obstructions)
    violations = route_around_trunks(reports / f"{target_name}_drc_{number}.rpt")
antennas = int(tcl(f"check_antennas -report_file {reports}/{target_name}_antennas.txt"))
print(f"eco: the router ended with {violations} violations, {antennas} nets break the antenna rule")
if violations or antennas:
    sys.exit("eco: the routed ECO is not clean")
tcl(f"write_db {target}")

check = subprocess.run(["openroad", "-no_splash", "-python", "-exit", str(flow_dir / "route_opens.py"), str(target)],
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(check.stdout)
if check.returncode != 0 or not re.search(r"^route_opens: PASS", check.stdout, re.MULTILINE):
    target.rename(build / f"{target_name}_open.odb")
    sys.exit(f"eco: an open net after the ECO, database kept as {target_name}_open.odb")
