"""usage: openroad -python -exit flow/clock_power.py DATABASE.odb INSTANCES.tsv REPORT.txt

Clock network power by kind of tree cell, by cell and by tree level, from a table of power per instance
(instance, cell, internal, switching, leakage and total in watts)."""

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from openroad import Design, Tech


def fail(message):
    print(f"clock_power: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail(__doc__)
database, table_path, report_path = (Path(name) for name in sys.argv[1:4])
for path in (database, table_path):
    if not path.is_file():
        fail(f"cannot read {path}")

power = {}
with table_path.open() as table:
    rows = (line for line in table if not line.startswith("#"))
    for row in csv.DictReader(rows, delimiter="\t"):
        try:
            power[row["instance"]] = [float(row[name]) for name in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed row in {table_path}: {row}")
if not power:
    fail(f"{table_path} holds no instance")

tech = Tech()
design = Design(tech)
design.readDb(str(database))
block = design.getBlock()
sequential = re.compile(r"sg13g2_(s?df|dl)\w*")


def is_register_clock(iterm):
    master = iterm.getInst().getMaster()
    return master.isBlock() or (sequential.fullmatch(master.getName()) is not None and iterm.getMTerm().getName() == "CLK")


def kind_of(inst, input_net_level, onward):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "gate"
    if "_clock_tap_" in name:
        return "tap"
    if onward is None or not any(iterm.isInputSignal() for iterm in onward.getITerms()):
        return "dummy"
    if any(is_register_clock(iterm) for iterm in onward.getITerms() if iterm.isInputSignal()):
        return "leaf"
    if input_net_level == 0:
        return "root"
    if name.startswith("clock_group_"):
        return "split"
    return "trunk"


# walk each clock port's net through the tree
cells = {}
for port in block.getBTerms():
    net = port.getNet()
    if port.getIoType() != "INPUT" or net is None or net.getSigType() != "CLOCK":
        continue
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, level = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or is_register_clock(iterm):
                continue
            inst = iterm.getInst()
            outputs = [output for output in inst.getITerms() if output.isOutputSignal()]
            onward = outputs[0].getNet() if outputs else None
            cells[inst.getName().replace("\\", "")] = (inst.getMaster().getName(), kind_of(inst, level, onward), level + 1, port.getName())
            if onward is not None:
                pending.append((onward, level + 1))
if not cells:
    fail(f"{database} has no clock tree cell on a clock port's net")

missing = [name for name in cells if name not in power]
if missing:
    fail(f"{len(missing)} tree cells have no row in {table_path}: {' '.join(missing[:5])}")


def table(title, key):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, entry in cells.items():
        row = sums[key(entry)]
        row[0] += 1
        for index, value in enumerate(power[name]):
            row[index + 1] += value * 1e3
    lines = [title, f"{'':36} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"]
    for group in sorted(sums):
        count, internal, switching, leakage, total = sums[group]
        label = " ".join(str(part) for part in group)
        lines.append(f"{label:36} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}")
    count = sum(row[0] for row in sums.values())
    totals = [sum(row[index] for row in sums.values()) for index in range(1, 5)]
    lines.append(f"{'all':36} {count:6d} " + " ".join(f"{value:9.3f}" for value in totals))
    return lines, totals[3]


lines = [f"Clock network power of {block.getName()}, {database.name}, power per instance from {table_path} (mW)", ""]
by_kind, total = table("by kind and cell", lambda entry: (entry[1], entry[0]))
lines += by_kind + [""]
lines += table("by clock, tree level and cell", lambda entry: (entry[3], f"{entry[2]:2d}", entry[0]))[0] + [""]
lines.append(f"clock network total {total:.3f} mW")
report_path.parent.mkdir(parents=True, exist_ok=True)
report_path.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"clock_power: PASS {report_path}")
