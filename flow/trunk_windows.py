"""usage: openroad -python -exit flow/trunk_windows.py DATABASE.odb

Counts pairs of trunk nets whose pin windows touch, within a round (same tree-level parity) and across rounds."""

import os
import sys
from collections import Counter

from openroad import Design, Tech

sys.path.insert(0, os.environ.get("FLOW_DIR", os.path.dirname(os.path.abspath(__file__))))
import trunks as trunk_tools  # noqa: E402

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    sys.exit(__doc__)
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'settings.tcl')}")
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
reach = round(float(tcl("set clock_trunk_pin_reach")) * dbu)

nets = trunk_tools.trunk_nets(block, tcl("set clock_trunk_rule"))
level = trunk_tools.levels(nets)
pairs = trunk_tools.touching(trunk_tools.windows(nets, reach), 20 * dbu)
same = [pair for pair in pairs if level[pair[0]] % 2 == level[pair[1]] % 2]
involved = {net_id for pair in same for net_id in pair}
print(f"trunk_windows: {sys.argv[1]}")
print(f"trunk_windows: {len(nets)} trunk nets, levels {dict(sorted(Counter(level.values()).items()))}")
print(f"trunk_windows: {len(pairs)} touching pairs, {len(same)} in the same round, {len(involved)} nets in those")
