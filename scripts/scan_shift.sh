#!/usr/bin/env bash
# Scan shift simulation of the final netlist through every chain (Icarus).
# Usage: scripts/scan_shift.sh [--broken] [NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."

broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  shift
fi
netlist=${1:-${NETLIST:-build/mpie-${GRADE:-1062}/6_final.v}}
log_dir=${SCAN_LOG_DIR:-$(dirname "$netlist")/logs}
out=$(dirname "$netlist")/gatelevel/scan
[ $broken -eq 0 ] || out=$out/broken
mkdir -p "$out"

fail() {
  echo "FAIL: $*"
  echo "scan shift: FAIL"
  exit 1
}

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$netlist" "$log_dir/2_floorplan.log" "$log_dir/5_1_cts_tree.log"; do
  [ -f "$file" ] || fail "no $file (SCAN_LOG_DIR names the flow's log folder)"
done

# cell models
bash scripts/gate_models.sh "$netlist" "$out/models" || fail "cell models"
models="$out/models/cells.v sim/asap7_cells.v sim/fakeram_256x128.v sim/fakeram_256x64.v"

# chains traced in the netlist
trace_arguments="--models $models --floorplan-log $log_dir/2_floorplan.log --stitch-log $log_dir/5_1_cts_tree.log"
trace_status=0
if [ $broken -eq 1 ]; then
  # The good netlist gives the expected chains and a copy with one SI pin
  # tied low, which both the trace and the simulation must then reject.
  python3 scripts/scan_chains.py "$netlist" $trace_arguments --table "$out/chains.hex" \
    --tie 9 "$out/broken.v" > "$out/trace_good.log" || fail "trace of $netlist, see $out/trace_good.log"
  grep '^mutation' "$out/trace_good.log"
  netlist=$out/broken.v
  python3 scripts/scan_chains.py "$netlist" $trace_arguments | tee "$out/trace.log" || trace_status=1
else
  python3 scripts/scan_chains.py "$netlist" $trace_arguments --table "$out/chains.hex" \
    | tee "$out/trace.log" || trace_status=1
fi

# simulation
timeout 180 iverilog -g2012 -o "$out/sim" -s scan_shift_tb tb/scan/scan_shift_tb.sv "$netlist" $models \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the scan simulation does not build"; }
start=$(date +%s)
simulation_status=0
timeout 480 vvp -n "$out/sim" +chains="$out/chains.hex" > "$out/run.log" 2>&1 || simulation_status=$?
grep -E '^(chain|SCAN|[0-9]+ shift)' "$out/run.log" || true
echo "simulation took $(( $(date +%s) - start )) s"
[ $simulation_status -ne 124 ] || fail "simulation timed out"

# verdict
failures=()
[ $trace_status -eq 0 ] || failures+=("chain trace")
grep -qx 'SCAN PASS' "$out/run.log" && ! grep -q 'SCAN FAIL' "$out/run.log" || failures+=("simulation, see $out/run.log")
passed=$(grep -cE '^chain +[0-9]+: .*: pass$' "$out/run.log" || true)
[ "$passed" -eq 16 ] || failures+=("$passed of 16 chains passed")
if [ ${#failures[@]} -gt 0 ]; then
  printf 'FAIL: %s\n' "${failures[@]}"
  echo "scan shift: FAIL"
  exit 1
fi
echo "scan shift: PASS"
