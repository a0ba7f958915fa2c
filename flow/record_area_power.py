"""usage: openroad -python -exit flow/record_area_power.py FINAL.odb SIGNOFF_REPORT.json RECORD.txt REPAIR.log ..."""

import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

from openroad import Design, Tech


def fail(message):
    print(f"record_area_power: FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 5:
    fail(__doc__)
database, report_path, record_path = (Path(name) for name in sys.argv[1:4])
logs = [Path(name) for name in sys.argv[4:]]
for path in [database, report_path, *logs]:
    if not path.is_file():
        fail(f"cannot read {path}")

# hold buffers, by the name that repair_timing gives them
tech = Tech()
design = Design(tech)
design.readDb(str(database))
block = design.getBlock()
if block is None:
    fail(f"{database} holds no block")
dbu = block.getDbUnitsPerMicron()
# the resizer names its cells holdN, the ECO its direct delay cells hold_direct_N
hold_name = re.compile(r"hold(_direct_)?\d+")
hold_masters = Counter()
hold_area = 0.0
for inst in block.getInsts():
    if hold_name.fullmatch(inst.getName()):
        master = inst.getMaster()
        hold_masters[master.getName()] += 1
        hold_area += master.getWidth() * master.getHeight() / dbu / dbu
hold_count = sum(hold_masters.values())

# and by the repair logs, which must agree
inserted = 0
for log in logs:
    text = log.read_text(errors="replace")
    counts = [int(count) for count in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text)]
    # The hold ECO counts its new cells in the database, since the resizer's line gave 45 for 53 there.
    added = re.findall(r"^eco: (\d+) delay cells added", text, re.MULTILINE)
    if added:
        counts = [int(count) for count in added]
    if not counts and "No hold violations found" not in text:
        fail(f"{log} has no hold repair line (RSZ-0032, or no hold violations found)")
    print(f"record_area_power: {log}: {sum(counts)} hold buffers inserted")
    inserted += sum(counts)
if inserted != hold_count:
    fail(f"{hold_count} instances named hold* in {database}, but the repair logs inserted {inserted}")

# sign-off figures
try:
    report = json.loads(report_path.read_text())
except (OSError, ValueError) as error:
    fail(f"cannot parse {report_path}: {error}")
checks = report.get("checks", {})
figures = report.get("figures", {})


def figure(name):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        fail(f"{report_path} has no figure {name}")
    return float(value)


def item(check, name):
    for entry in checks.get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    fail(f"{report_path} has no item {name} under the check {check}")


power_total = item("power", "total")
match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", power_total.get("text", ""))
if not match:
    fail(f"unparsed power item in {report_path}: {power_total.get('text')}")
workload, power_mode, power_corner = match.group(2, 3, 4)
drops = []
for net in ("VDD", "VSS"):
    entry = item("ir", f"drop/{net}")
    found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", entry.get("text", ""))
    if not found:
        fail(f"unparsed drop item in {report_path}: {entry.get('text')}")
    drops.append((net, float(found.group(1)), float(found.group(2)), float(found.group(3)), found.group(4), entry.get("status")))

# the figures must be of the same database
digest = hashlib.sha256(database.read_bytes()).hexdigest()
if digest not in report.get("inputs", {}).values():
    fail(f"{report_path} is not a sign-off run of {database} (no input with its sha256)")

cell_area = figure("cell_area_um2")
macro_area = figure("macro_area_um2")
rows = [
    ("hold buffers", f"{hold_count}", f"{database.name}, instances named hold<N>; {inserted} inserted by the repair logs"),
    ("hold buffer cells", ", ".join(f"{name} {count}" for name, count in sorted(hold_masters.items())), ""),
    ("hold buffer area", f"{hold_area:,.1f} um2", f"{100 * hold_area / cell_area:.1f}% of the standard-cell area"),
    ("standard-cell area", f"{cell_area:,.1f} um2", "sign-off, without fill"),
    ("macro area", f"{macro_area:,.1f} um2", "sign-off"),
    ("power", f"{figure('power_mw'):.2f} mW", f"sign-off, bench run {workload}, mode {power_mode}, corner {power_corner}"),
]
for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
    rows.append((f"  {name}", f"{figure(name + '_power_mw'):.3f} mW", ""))
rows.append(("workload", f"{figure('workload_ns') / 1e6:.2f} ms", "simulated time of the bench run"))
for net, percent, limit, millivolts, where, status in drops:
    rows.append((f"static drop {net}", f"{percent:.2f}% ({millivolts:.2f} mV)", f"sign-off limit {limit:g}%, worst at {where}, {status}"))

width = max(len(row[0]) for row in rows)
value_width = max(len(row[1]) for row in rows)
lines = [f"Area and power of {block.getName()}, {database.name} with sign-off report {report_path} (verdict: {report.get('verdict')})", ""]
lines += [f"{name.ljust(width)}  {value.ljust(value_width)}  {note}".rstrip() for name, value, note in rows]
lines.append("")
lines.append("Power and drop are the sign-off run's: the bench's workload run on the final netlist gives every pin's activity,")
lines.append("and the power is computed at the typical corner with extracted parasitics.")
record_path.parent.mkdir(parents=True, exist_ok=True)
record_path.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"record_area_power: PASS {record_path}")
