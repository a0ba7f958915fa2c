"""usage: python3 flow/tree_sizing.py

Clock tree cell sizes from the kit's Liberty: for each buffer, the largest load that keeps its output within each
kind of tree net's design slew at the slow corner with the aging derate, and its energy per transition at the
typical corner. Reads the settings of the clock tree stage from flow/settings.tcl."""

import os
import re
import subprocess
import sys
from bisect import bisect_right
from pathlib import Path

FLOW = Path(__file__).resolve().parent


def fail(message):
    print(f"tree_sizing: FAIL {message}")
    sys.exit(1)


def settings(names):
    script = f"source {FLOW / 'settings.tcl'}\n" + "".join(f"puts [list {name} [set {name}]]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=os.environ)
    if result.returncode:
        fail(f"settings.tcl: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}")
    return values


def cell_text(liberty, cell):
    start = liberty.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell} in the Liberty")
    end = liberty.find("\n  cell (", start + 1)
    return liberty[start:end if end > 0 else len(liberty)]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table(text, name):
    match = re.search(name + r" \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \(([^;]*)\);", text)
    if not match:
        fail(f"no table {name}")
    slews, loads, values = (numbers(group) for group in match.groups())
    if len(values) != len(slews) * len(loads):
        fail(f"table {name} has {len(values)} values for {len(slews)} by {len(loads)}")
    return slews, loads, [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]


def lookup(tab, slew, load):
    slews, loads, rows = tab

    def between(axis, value):
        index = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_share = between(slews, slew)
    column, column_share = between(loads, load)
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_share
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_share
    return low + (high - low) * row_share


def input_cap(text, pin):
    match = re.search(r"pin \(" + pin + r"\) \{[^}]*?\bcapacitance : ([\d.]+);", text)
    if not match:
        fail(f"no capacitance of pin {pin}")
    return float(match.group(1))


def output_slew(text, slew, load):
    return max(lookup(table(text, "rise_transition"), slew, load), lookup(table(text, "fall_transition"), slew, load))


def largest_load(text, slew_in, slew_out):
    """Largest load in pF at which the output slew stays within slew_out, by bisection on the tables."""
    low, high = 0.0, 1.2
    if output_slew(text, slew_in, low) > slew_out:
        return 0.0
    for _ in range(40):
        middle = (low + high) / 2
        if output_slew(text, slew_in, middle) <= slew_out:
            low = middle
        else:
            high = middle
    return low


names = ["platform_dir", "cts_size_cells", "cts_design_slew", "aging_derate", "cts_register_clock_pin", "cts_cluster_size",
         "cts_leaf_wire", "cts_trunk_wire_capacitance", "cts_leaf_wire_capacitance", "cts_buffer_distance",
         "cts_trunk_fanout", "cts_root_wire", "sram_clock_pin_capacitance", "sram_tap_stage_length", "clock_gate_cell",
         "cts_smallest_cell"]
values = settings(names)
libraries = {corner: Path(values["platform_dir"]) / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in ("slow_1p08V_125C", "typ_1p20V_25C")}
for path in libraries.values():
    if not path.is_file():
        fail(f"cannot read {path}")
slow = libraries["slow_1p08V_125C"].read_text()
typical = libraries["typ_1p20V_25C"].read_text()
derate = float(values["aging_derate"])
design = dict(zip(values["cts_design_slew"].split()[0::2], (float(value) for value in values["cts_design_slew"].split()[1::2])))
cells = values["cts_size_cells"].split()
register_cell, register_pin = values["cts_register_clock_pin"].split()
register_cap = input_cap(cell_text(slow, register_cell), register_pin)

# each cell at each design slew: input slew at the trunk's design slew, output within the kind's slew over the derate
print(f"{'cell':16} {'input fF':>8} " + " ".join(f"{kind + ' fF':>12}" for kind in design) + f" {'energy pJ':>10}")
capacity = {}
for cell in cells:
    text = cell_text(slow, cell)
    cap = input_cap(text, "A")
    capacity[cell] = {kind: largest_load(text, design["trunk"], slew / derate) for kind, slew in design.items()}
    typical_text = cell_text(typical, cell)
    energy = (lookup(table(typical_text, "rise_power"), 0.05, 0.03) + lookup(table(typical_text, "fall_power"), 0.05, 0.03)) / 2
    print(f"{cell:16} {cap * 1e3:8.2f} " + " ".join(f"{capacity[cell][kind] * 1e3:12.1f}" for kind in design) + f" {energy:10.4f}")

# load of each kind of tree net at its largest, and the smallest cell that drives it within its design slew
fanout = int(values["cts_trunk_fanout"])
cluster = int(values["cts_cluster_size"])
trunk_c = float(values["cts_trunk_wire_capacitance"])
leaf_c = float(values["cts_leaf_wire_capacitance"])
smallest_input = min(input_cap(cell_text(slow, cell), "A") for cell in cells)


smallest = dict(zip(values["cts_smallest_cell"].split()[0::2], values["cts_smallest_cell"].split()[1::2]))


def pick(kind, load):
    for cell in cells:
        if capacity[cell][kind] >= load:
            return cell
    return "none"


print()
print(f"register clock pin {register_cell}/{register_pin} {register_cap * 1e3:.2f} fF, derate {derate}")
loads = {
    "leaf": cluster * register_cap + float(values["cts_leaf_wire"]) * leaf_c,
    "trunk": float(values["cts_buffer_distance"]) * trunk_c,
    "root": float(values["cts_root_wire"]) * trunk_c,
    "tap": float(values["sram_tap_stage_length"]) * trunk_c + 2 * float(values["sram_clock_pin_capacitance"]),
}
for kind, wire_load in loads.items():
    slew_kind = kind if kind in design else "trunk"
    cell = pick(slew_kind, wire_load)
    # loads of the next stage come on top for trunk nets, at the cell this rule picks for them
    if kind in ("trunk", "root"):
        for _ in range(3):
            load = wire_load + fanout * input_cap(cell_text(slow, cell), "A") if cell != "none" else wire_load
            cell = pick(slew_kind, load)
        wire_load = load
    # a tap chain ends on a leaf, so its cells start where leaf cells do
    floor = smallest["leaf" if kind == "tap" else "trunk" if kind == "root" else kind]
    final = cells[max(cells.index(cell), cells.index(floor))] if cell != "none" else cell
    print(f"{kind:6} load {wire_load * 1e3:7.1f} fF, design slew {design[slew_kind]:.3f} ns: {cell} by load, smallest of its kind {floor}, so {final}")

# a clock gate's output, which the builder buffers like a trunk
gate = values["clock_gate_cell"]
gate_capacity = largest_load(cell_text(slow, gate), design["trunk"], design["trunk"] / derate)
print(f"{gate} drives {gate_capacity * 1e3:.1f} fF within {design['trunk']:.3f} ns")

# distance between repeaters on a trunk of one load, for each cell
print()
for cell in cells:
    reach = (capacity[cell]["trunk"] - input_cap(cell_text(slow, cell), "A")) / trunk_c
    print(f"{cell:16} drives {max(reach, 0):7.0f} um of trunk wire and one cell of its own size within {design['trunk']:.3f} ns")
