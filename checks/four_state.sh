#!/usr/bin/env bash
set -euo pipefail

usage="usage: checks/four_state.sh [-d design.json] [-i doc/interface.rst] [-c idle cycles] [-t seconds] WORK rtl|NETLIST.v..."

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/design.json
interface=$root/doc/interface.rst
idle=300
limit=1800
while getopts "d:i:c:t:" option; do
  case $option in
    d) design=$OPTARG ;;
    i) interface=$OPTARG ;;
    c) idle=$OPTARG ;;
    t) limit=$OPTARG ;;
    *) fail "$usage" ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || fail "$usage"
work=$1
shift
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in "$design" "$interface"; do
  [ -r "$file" ] || fail "cannot read $file"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# kit models: cells, then the SRAMs with their behavioral cores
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

# clock periods from the design, reset lengths from the interface's table
python3 - "$design" "$interface" "$idle" >"$work/lengths.vh" <<'EOF' || fail "cannot take clocks from $design or reset lengths from $interface"
import json, re, sys

design = json.load(open(sys.argv[1]))
print(f"`define TOP {design['top']}")
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
for port in ("clk_demod", "clk_fec", "ring_clk"):
    print(f"`define {port.upper()}_PERIOD {periods[port]}")

lines = open(sys.argv[2]).read().split(".. list-table:: Minimum reset lengths", 1)[1].splitlines()[1:]
rows = []
for line in lines:
    if line.strip() and not line[0].isspace():
        break
    if line.strip().startswith("* - "):
        rows.append([line.strip()[4:]])
    elif line.strip().startswith("- ") and rows:
        rows[-1].append(line.strip()[2:])
    elif line.strip() and rows:
        rows[-1][-1] += " " + line.strip()
lengths = {}
for row in rows:
    found = re.search(r"(\d+) ``(\w+)`` cycles", row[1])
    if found:
        lengths[row[0].strip("` ")] = (int(found[1]), found[2])
for name, key in (("demod_rst_n", "DEMOD"), ("fec_rst_n", "FEC"), ("ring_rst_n", "RING"), ("power-up", "POWER_UP")):
    cycles, clock = lengths[name]
    if clock not in periods:
        raise SystemExit(f"{name} is counted in cycles of {clock}, which is no clock")
    print(f"`define {key}_CYCLES {cycles}")
    print(f"`define {key}_CLOCK {clock}")
    print(f"`define {key}_CLOCK_NAME \"{clock}\"")
print(f"`define IDLE_CYCLES {sys.argv[3]}")
EOF
echo "four_state: design $design"
echo "four_state: interface $interface"
grep -v _NAME "$work/lengths.vh" | sed -n 's/^`define /four_state:   /p'

# sources: the netlist as given, or the RTL elaborated by slang into plain Verilog for Icarus
if [ "$1" = rtl ]; then
  command -v yosys >/dev/null || fail "yosys is not installed"
  files=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  echo "four_state: RTL $files"
  cat >"$work/elaborate.tcl" <<EOF
yosys -import
source $root/flow/settings.tcl
foreach library [liberty_files typ] {
  read_liberty -lib \$library
}
read_slang --keep-hierarchy --ignore-assertions --top \$::env(FOUR_STATE_TOP) {*}\$::env(FOUR_STATE_FILES)
hierarchy -top \$::env(FOUR_STATE_TOP)
setattr -unset init
yosys proc
write_verilog -noattr $work/rtl.v
EOF
  top=$(sed -n 's/^`define TOP //p' "$work/lengths.vh")
  (cd "$root" && FOUR_STATE_TOP=$top FOUR_STATE_FILES=$files yosys -q -l "$work/elaborate.log" -c "$work/elaborate.tcl") >/dev/null 2>&1 || {
    grep -m5 -e "error:" -e "^ERROR" "$work/elaborate.log" || true
    fail "elaboration failed, see $work/elaborate.log"
  }
  sources=("$work/rtl.v")
else
  sources=()
  for source in "$@"; do
    [ -r "$source" ] || fail "cannot read $source"
    sources+=("$(realpath "$source")")
  done
  echo "four_state: netlist ${sources[*]}"
fi

cat >"$work/four_state_tb.sv" <<'EOF'
`timescale 1ns/1ps
`include "lengths.vh"

module four_state_tb;

  logic        clk_demod = 0;
  logic        clk_fec = 0;
  logic        ring_clk = 0;
  logic        demod_rst_n = 0;
  logic        fec_rst_n = 0;
  logic        ring_rst_n = 0;
  logic [31:0] sb_data = 'x;
  logic        sb_valid = 'x;
  logic        sb_cif_start = 'x;
  logic [9:0]  sb_cu_index = 'x;
  logic        msc_ready = 'x;
  logic        ring_in = 'x;
  logic        ring_strobe = 'x;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [9:0]  scan_in = 'x;
  wire  [7:0]  msc_data;
  wire         msc_valid;
  wire  [1:0]  msc_tag;
  wire  [7:0]  ts_data;
  wire         ts_valid;
  wire         ts_start;
  wire         ts_error;
  wire         ring_out;
  wire  [9:0]  scan_out;

  `TOP dut (
    .clk_demod   (clk_demod),
    .demod_rst_n (demod_rst_n),
    .sb_data     (sb_data),
    .sb_valid    (sb_valid),
    .sb_cif_start(sb_cif_start),
    .sb_cu_index (sb_cu_index),
    .clk_fec     (clk_fec),
    .fec_rst_n   (fec_rst_n),
    .msc_data    (msc_data),
    .msc_valid   (msc_valid),
    .msc_tag     (msc_tag),
    .msc_ready   (msc_ready),
    .ts_data     (ts_data),
    .ts_valid    (ts_valid),
    .ts_start    (ts_start),
    .ts_error    (ts_error),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_strobe (ring_strobe),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(`CLK_DEMOD_PERIOD / 2.0) clk_demod = ~clk_demod;
  always #(`CLK_FEC_PERIOD / 2.0) clk_fec = ~clk_fec;
  always #(`RING_CLK_PERIOD / 2.0) ring_clk = ~ring_clk;

  // control outputs, sampled 50 ps after each falling clock edge
  reg checking = 0;
  reg [8*24-1:0] phase = "power-up";
  integer samples = 0;
  integer unknown [0:5];
  integer first [0:5];
  integer index;
  wire [15:0] control = {msc_valid, ts_valid, ts_start, ts_error, ring_out, scan_out};

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (index = 0; index < 6; index = index + 1) begin
      unknown[index] = 0;
      first[index] = -1;
    end
  end

  task check;
    reg [5:0] bad;
    begin
      bad[5] = ^msc_valid === 1'bx;
      bad[4] = ^ts_valid === 1'bx;
      bad[3] = ^ts_start === 1'bx;
      bad[2] = ^ts_error === 1'bx;
      bad[1] = ^ring_out === 1'bx;
      bad[0] = ^scan_out === 1'bx;
      samples = samples + 1;
      for (index = 0; index < 6; index = index + 1) begin
        if (bad[5 - index]) begin
          if (unknown[index] == 0) begin
            first[index] = $time;
            $display("four_state: %0s unknown at %0t (%0s), control outputs %b", name(index), $time, phase, control);
          end
          unknown[index] = unknown[index] + 1;
        end
      end
    end
  endtask

  function [8*10-1:0] name;
    input integer which;
    case (which)
      0: name = "msc_valid";
      1: name = "ts_valid";
      2: name = "ts_start";
      3: name = "ts_error";
      4: name = "ring_out";
      default: name = "scan_out";
    endcase
  endfunction

  always @(negedge clk_fec) if (checking) #0.05 check;
  always @(negedge clk_demod) if (checking) #0.05 check;
  always @(negedge ring_clk) if (checking) #0.05 check;

  task idle_demod;
    begin
      sb_valid = 0;
      sb_cif_start = 0;
    end
  endtask

  task idle_fec;
    begin
      msc_ready = 1;
    end
  endtask

  task idle_ring;
    begin
      ring_in = 0;
      ring_strobe = 0;
    end
  endtask

  task idle_fec_cycles;
    input integer cycles;
    begin
      repeat (cycles) @(posedge clk_fec);
    end
  endtask

  integer total;

  // sb_data and sb_cu_index stay unknown throughout, since sb_valid qualifies them
  initial begin
    $display("four_state: power-up, all resets low for %0d cycles of %0s, inputs unknown", `POWER_UP_CYCLES, `POWER_UP_CLOCK_NAME);
    repeat (`POWER_UP_CYCLES) @(posedge `POWER_UP_CLOCK);
    checking = 1;
    check;
    #(`RING_CLK_PERIOD / 4.0);
    idle_demod;
    idle_fec;
    idle_ring;
    demod_rst_n = 1;
    fec_rst_n = 1;
    ring_rst_n = 1;
    phase = "idle after power-up";
    $display("four_state: resets released at %0t, %0d clk_fec cycles idle", $time, `IDLE_CYCLES);
    idle_fec_cycles(`IDLE_CYCLES);

    phase = "demod_rst_n alone";
    $display("four_state: demod_rst_n alone for %0d cycles of %0s at %0t", `DEMOD_CYCLES, `DEMOD_CLOCK_NAME, $time);
    sb_valid = 'x;
    sb_cif_start = 'x;
    demod_rst_n = 0;
    repeat (`DEMOD_CYCLES) @(posedge `DEMOD_CLOCK);
    #(`CLK_DEMOD_PERIOD / 4.0);
    idle_demod;
    demod_rst_n = 1;
    idle_fec_cycles(100);

    phase = "fec_rst_n alone";
    $display("four_state: fec_rst_n alone for %0d cycles of %0s at %0t", `FEC_CYCLES, `FEC_CLOCK_NAME, $time);
    msc_ready = 'x;
    fec_rst_n = 0;
    repeat (`FEC_CYCLES) @(posedge `FEC_CLOCK);
    #(`CLK_FEC_PERIOD / 4.0);
    idle_fec;
    fec_rst_n = 1;
    idle_fec_cycles(100);

    phase = "ring_rst_n alone";
    $display("four_state: ring_rst_n alone for %0d cycles of %0s at %0t", `RING_CYCLES, `RING_CLOCK_NAME, $time);
    ring_in = 'x;
    ring_strobe = 'x;
    ring_rst_n = 0;
    repeat (`RING_CYCLES) @(posedge `RING_CLOCK);
    #(`RING_CLK_PERIOD / 4.0);
    idle_ring;
    ring_rst_n = 1;
    idle_fec_cycles(100);

    total = 0;
    $display("four_state: %0d samples to %0t", samples, $time);
    for (index = 0; index < 6; index = index + 1) begin
      $display("four_state:   %-10s unknown in %0d samples%0s", name(index), unknown[index], unknown[index] ? $sformatf(", first at %0d ns", first[index]) : "");
      total = total + unknown[index];
    end
    if (total)
      $display("four_state: FAIL control outputs unknown in %0d samples", total);
    else
      $display("four_state: PASS no control output unknown after reset");
    $finish;
  end

endmodule
EOF

echo "four_state: compiling"
(cd "$work" && iverilog -g2012 -o four_state.vvp -s four_state_tb -I "$work" four_state_tb.sv "${sources[@]}" "${models[@]}") >"$work/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$work/compile.log" | head -20
  fail "Icarus could not compile, see $work/compile.log"
}
echo "four_state: simulating"
status=0
(cd "$work" && timeout "$limit" vvp -n four_state.vvp) >"$work/simulate.log" 2>&1 || status=$?
grep "^four_state:" "$work/simulate.log" || true
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $work/simulate.log"
grep -q "^four_state: PASS" "$work/simulate.log" || {
  grep -q "^four_state: FAIL" "$work/simulate.log" || fail "simulation ended without a verdict, see $work/simulate.log"
  exit 1
}
