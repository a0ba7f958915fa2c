#!/usr/bin/env bash
set -euo pipefail

usage="usage: checks/scan_flush.sh [-d design.json] [-t top] [-p period ns] [-s seconds] WORK CHAINS NETLIST.v...
CHAINS has one line per chain, 'SCAN_IN SCAN_OUT LENGTH [CLOCK]' (for example 'scan_in[0] scan_out[0] 812 clk_fec'),
with LENGTH the number of scan flops from SCAN_IN to SCAN_OUT. Lines starting with # are comments."

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/design.json
top=
period=40.0
limit=1800
while getopts "d:t:p:s:" option; do
  case $option in
    d) design=$OPTARG ;;
    t) top=$OPTARG ;;
    p) period=$OPTARG ;;
    s) limit=$OPTARG ;;
    *) fail "$usage" ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 3 ] || fail "$usage"
work=$1
chains=$2
shift 2
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -r "$design" ] || fail "cannot read $design"
[ -r "$chains" ] || fail "cannot read $chains"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
netlist=()
for source in "$@"; do
  [ -r "$source" ] || fail "cannot read $source"
  netlist+=("$(realpath "$source")")
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
chains=$(realpath "$chains")
echo "scan_flush: chains $chains"
echo "scan_flush: netlist ${netlist[*]}"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for master in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("macros", [])))' "$design"); do
  models+=("$srams/$master.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -r "$model" ] || fail "cannot read $model"
done

# Clock buffers have no delay in Icarus, so a flop deeper in the tree samples SCD on a
# later delta of the same edge, after the flop ahead of it has changed Q, and the chain
# loses a bit. The run therefore uses a copy of the kit model with 0.1 ns on Q and Q_N
# of every flop, which puts each Q change after the whole edge.
python3 - "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell.v" <<'EOF' || exit 1
import re, sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = 0


def delay_outputs(found):
    global flops
    body = found[0]
    if not re.search(r"^\s*ihp_dff\w*\s*\(", body, re.M):
        return body
    body, count = re.subn(r"^(\s*buf)(\s*\(\s*Q(?:_N)?\s*,)", r"\1 #0.1\2", body, flags=re.M)
    if count == 0:
        print(f"scan_flush: FAIL no Q output found in flop model {found[1]} of {source}")
        sys.exit(1)
    flops += 1
    return body


text = re.sub(r"^module\s+(\w+)\b.*?^endmodule\b", delay_outputs, text, flags=re.M | re.S)
if flops == 0:
    print(f"scan_flush: FAIL no flop model found in {source}")
    sys.exit(1)
open(target, "w").write(text)
print(f"scan_flush: {flops} flop models with 0.1 ns on Q")
EOF
models[0]=$work/sg13g2_stdcell.v

# testbench: every clock at the shift period, resets off, scan_en and test_mode high, a marked 0011 pattern into each chain
python3 - "$design" "$chains" "$top" "$period" "$work" "${netlist[@]}" <<'EOF' || exit 1
import json, re, sys

design_path, chains_path, top, period, work = sys.argv[1:6]
design = json.load(open(design_path))
top = top or design["top"]


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


chains = []
for number, line in enumerate(open(chains_path), 1):
    text = line.split("#", 1)[0].strip()
    if not text:
        continue
    fields = text.split()
    if len(fields) not in (3, 4) or not fields[2].isdigit() or int(fields[2]) < 1:
        fail(f"{chains_path} line {number} is not 'SCAN_IN SCAN_OUT LENGTH [CLOCK]': {line.strip()}")
    chains.append((fields[0], fields[1], int(fields[2]), fields[3] if len(fields) == 4 else ""))
if not chains:
    fail(f"{chains_path} lists no chain")

# the top's own port declarations, to see that every scan port has a chain
source = "".join(open(path).read() for path in sys.argv[6:])
module = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b(.*?)\bendmodule\b", source, re.S)
if not module:
    fail(f"no module {top} in the netlist")
ports = {}
for direction, high, low, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module[1]):
    for name in names.split(","):
        ports[name.strip().lstrip("\\")] = (direction, int(high) if high else None, int(low) if low else None)


def split(port):
    found = re.fullmatch(r"([\w$]+)(?:\[(\d+)\])?", port)
    if not found:
        fail(f"cannot read port name {port}")
    return found[1], None if found[2] is None else int(found[2])


used = {}
for scan_in, scan_out, _, _ in chains:
    for port, direction in ((scan_in, "input"), (scan_out, "output")):
        base, bit = split(port)
        if base not in ports or ports[base][0] != direction:
            fail(f"{top} has no {direction} {base}")
        used.setdefault(base, set()).add(bit)
for base, bits in used.items():
    _, high, low = ports[base]
    declared = {None} if high is None else set(range(min(high, low), max(high, low) + 1))
    if declared != bits:
        fail(f"bits {sorted(declared - bits)} of {base} have no chain in {chains_path}")

clocks = [clock["port"] for clock in design["clocks"]]
resets = [design["reset"]] + design.get("more_resets", [])
for name in clocks + [reset["port"] for reset in resets] + ["scan_en"]:
    if ports.get(name, ("",))[0] != "input":
        fail(f"{top} has no input {name}")
modes = ["scan_en"]
if "test_mode" in ports:
    modes.append("test_mode")
else:
    print(f"scan_flush: note: {top} has no test_mode port")
pattern = "0011" * 8 + "1110100"
cycles = 2 * max(length for _, _, length, _ in chains) + len(pattern) + 16
half = float(period) / 2

tb = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
for clock in clocks:
    tb.append(f"  reg {clock} = 0;")
for reset in resets:
    tb.append(f"  reg {reset['port']} = {1 if reset['active'] == 'low' else 0};")
for name in modes:
    tb.append(f"  reg {name} = 1;")
for base in used:
    _, high, low = ports[base]
    vector = "" if high is None else f"[{max(high, low)}:{min(high, low)}] "
    kind = "reg" if ports[base][0] == "input" else "wire"
    tb.append(f"  {kind} {vector}{base};")
connections = clocks + [reset["port"] for reset in resets] + modes + list(used)
tb.append("")
tb.append(f"  {top} dut (")
tb.append(",\n".join(f"    .{name}({name})" for name in connections))
tb.append("  );")
tb.append("")
tb.append(f"  reg [{len(pattern) - 1}:0] pattern = {len(pattern)}'b{pattern[::-1]};")
tb.append("  integer cycle;")
tb.append("  integer dump;")
tb.append("")
tb.append("  initial begin")
tb.append(f"    dump = $fopen(\"{work}/scan_out.txt\", \"w\");")
tb.append(f"    #{half};")
tb.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
outputs = ", ".join(scan_out for _, scan_out, _, _ in chains)
tb.append(f"      $fdisplay(dump, \"%0d %b\", cycle, {{{outputs}}});")
for scan_in, _, _, _ in chains:
    tb.append(f"      {scan_in} = cycle < {len(pattern)} ? pattern[cycle] : 1'bx;")
tb.append(f"      #{half};")
tb.append("      " + " ".join(f"{clock} = 1;" for clock in clocks))
tb.append(f"      #{half};")
tb.append("      " + " ".join(f"{clock} = 0;" for clock in clocks))
tb.append("    end")
tb.append("    $fclose(dump);")
tb.append("    $finish;")
tb.append("  end")
tb.append("")
tb.append("endmodule")
open(f"{work}/scan_flush_tb.v", "w").write("\n".join(tb) + "\n")
json.dump({"chains": chains, "pattern": pattern, "cycles": cycles}, open(f"{work}/plan.json", "w"))
print(f"scan_flush: {len(chains)} chains, {cycles} shift cycles at {period} ns on {', '.join(clocks)}, pattern {pattern}")
EOF

echo "scan_flush: compiling"
(cd "$work" && iverilog -g2012 -o scan_flush.vvp -s scan_flush_tb scan_flush_tb.v "${netlist[@]}" "${models[@]}") >"$work/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$work/compile.log" | head -20
  fail "Icarus could not compile, see $work/compile.log"
}
echo "scan_flush: simulating"
status=0
(cd "$work" && timeout "$limit" vvp -n scan_flush.vvp) >"$work/simulate.log" 2>&1 || status=$?
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $work/simulate.log"

# where the pattern comes out of each chain
python3 - "$work" <<'EOF'
import json, sys

work = sys.argv[1]
plan = json.load(open(f"{work}/plan.json"))
pattern = plan["pattern"]
rows = [line.split() for line in open(f"{work}/scan_out.txt")]
if len(rows) != plan["cycles"] or any(len(row) != 2 or int(row[0]) != index for index, row in enumerate(rows)):
    print(f"scan_flush: FAIL {work}/scan_out.txt is incomplete")
    sys.exit(1)
inverse = pattern.translate(str.maketrans("01", "10"))

failed = 0
print(f"scan_flush: {'scan in':<14} {'scan out':<14} {'clock':<10} {'expected':>8} {'measured':>8}  result")
for index, (scan_in, scan_out, length, clock) in enumerate(plan["chains"]):
    stream = "".join(row[1][index] for row in rows)
    found = stream.find(pattern)
    inverted = stream.find(inverse)
    if found == length:
        result = "ok"
    elif found >= 0:
        result = f"{'too long' if found > length else 'too short'} by {abs(found - length)}"
    elif inverted >= 0:
        result = f"arrives inverted after {inverted}"
    else:
        result = "broken, pattern never arrives"
    measured = str(found) if found >= 0 else "-"
    print(f"scan_flush: {scan_in:<14} {scan_out:<14} {clock:<10} {length:>8} {measured:>8}  {result}")
    failed += result != "ok"
if failed:
    print(f"scan_flush: FAIL {failed} of {len(plan['chains'])} chains")
    sys.exit(1)
print(f"scan_flush: PASS {len(plan['chains'])} chains")
EOF
