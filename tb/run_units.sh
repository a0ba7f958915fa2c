#!/usr/bin/env bash
set -u

usage="usage: tb/run_units.sh 8|16|32 [RUN...]"

fail() {
  echo "run_units: FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON:-python3}

[ $# -ge 1 ] || fail "$usage"
units=$1
shift
case $units in
  8|16|32) ;;
  *) fail "ACS_UNITS must be 8, 16 or 32, not '$units'" ;;
esac
build=${UNITS_BUILD:-$root/build/units/$units}
mkdir -p "$build"
build=$(cd "$build" && pwd)

# scratch project root
scratch=$build/root
rm -rf "$scratch"
mkdir -p "$scratch/tb"
for folder in rtl tests doc; do
  ln -s "$root/$folder" "$scratch/$folder"
done
ln -s "$root/tb/models" "$scratch/tb/models"
cp "$root/tb/run_bench.sh" "$scratch/tb/run_bench.sh"

# design.json with the bench runs narrowed
"$python" - "$root/design.json" "$scratch/design.json" "$@" <<'EOF' || fail "cannot narrow the runs of $root/design.json"
import json, sys

design = json.load(open(sys.argv[1]))
known = design["bench"]["plusargs"]
asked = [f"+test={name}" for name in sys.argv[3:]] or known
unknown = [run for run in asked if run not in known]
if unknown:
    raise SystemExit(f"not a bench run: {' '.join(unknown)}")
design["bench"]["plusargs"] = asked
json.dump(design, open(sys.argv[2], "w"), indent=2)
EOF

# A gate netlist takes no parameter, so the locked testbench has none and the
# copy gets one on its instance line only.
bench=$root/tb/baguala_fec_tb.sv
instance='  baguala_fec dut ('
found=$(grep -c -x -F "$instance" "$bench")
[ "$found" = 1 ] || fail "$bench holds the line '$instance' $found times, not once"
sed "s/^  baguala_fec dut ($/  baguala_fec #(.ACS_UNITS($units)) dut (/" "$bench" >"$scratch/tb/baguala_fec_tb.sv"
changed=$(diff "$bench" "$scratch/tb/baguala_fec_tb.sv" | grep -c '^>')
[ "$changed" = 1 ] || fail "the testbench copy differs in $changed lines, not one"

echo "ACS_UNITS $units, scratch root $scratch"
BENCH_BUILD=$build/bench "$scratch/tb/run_bench.sh"
code=$?
[ $code -eq 0 ] || fail "bench at $units ACS units exited with $code, logs in $build/bench"
