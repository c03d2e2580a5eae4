#!/usr/bin/env bash
# Standard-cell power of the final layout idle against the workload, at most 15%.
# Usage: scripts/idle_power.sh [--limit RATIO] [--broken] [--columns N] [--build DIR] [NETLIST [SPEF]]
set -euo pipefail
cd "$(dirname "$0")/.."

limit=0.15
broken=0
columns=12
grade=${GRADE:-1062}
case $grade in
  1062) period_ns=0.9412 ;;
  1125) period_ns=0.8889 ;;
  *) echo "FAIL: GRADE is $grade, not 1062 or 1125"; exit 1 ;;
esac
build=build/mpie-$grade/gatelevel/power
while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    --broken) broken=1; shift ;;
    --columns) columns=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) break ;;
  esac
done
netlist=${1:-${NETLIST:-build/mpie-$grade/6_final.v}}
spef=${2:-${SPEF:-build/mpie-$grade/6_final.spef}}
idle_cycles=${IDLE_CYCLES:-20000}
out=$build/run
[ $broken -eq 0 ] || out=$build/broken
mkdir -p "$out"

fail() {
  echo "FAIL: $*"
  echo "idle power: FAIL"
  exit 1
}

[[ $columns =~ ^[0-9]+$ ]] && [ "$columns" -ge 12 ] && [ "$columns" -le 20 ] || fail "--columns $columns is not 12 to 20"
for tool in yosys verilator sta python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$netlist" "$spef" tb/mpie_tb.sv tb/power/power_top.sv tests/cases/workload/records.hex; do
  [ -f "$file" ] || fail "no $file"
done

# cell models
bash scripts/gate_models.sh "$netlist" "$build/models" || fail "cell models"
models="$build/models/cells.v sim/asap7_cells.v sim/fakeram_256x128.v sim/fakeram_256x64.v"

# simulator
# The cell models are not traced, so the dumps hold the nets of the netlist,
# and --trace-underscore keeps the nets that synthesis named _NNN_. The bench
# takes its column count from the define, since the netlist has no
# parameter. Verilator skips a build whose inputs have not changed.
start=$(date +%s)
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --trace-saif --trace-underscore \
  --output-split 5000 --output-split-cfuncs 1000 --output-split-ctrace 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -j 2 \
  --Mdir "$build/bench" --top-module power_top -o sim -Itb +define+MPIE_NUM_COLUMNS="$columns" \
  tb/power/power_top.sv tb/mpie_tb.sv "$netlist" $models \
  > "$build/bench.build.log" 2>&1 || fail "the bench does not build on the netlist, see $build/bench.build.log"
echo "simulator built in $(( $(date +%s) - start )) s ($columns columns)"

# activity
# The idle window is the difference of two idle runs that stop at its start
# and at its end, so reset and configuration stay out of it. With --broken
# two records stream in through the window, which must fail the ratio.
traffic=""
[ $broken -eq 0 ] || traffic=+idle_traffic
start=$(date +%s)
timeout 3600 "$build/bench/sim" +test=workload +period_ns=$period_ns +saif="$out/workload_nets.saif" \
  > "$out/workload.log" 2>&1 &
workload_run=$!
timeout 1800 "$build/bench/sim" +test=idle +idle_window=0 $traffic +period_ns=$period_ns \
  +saif="$out/idle_start_nets.saif" > "$out/idle_start.log" 2>&1 &
idle_start_run=$!
timeout 1800 "$build/bench/sim" +test=idle +idle_window="$idle_cycles" $traffic +period_ns=$period_ns \
  +saif="$out/idle_end_nets.saif" > "$out/idle_end.log" 2>&1 &
idle_end_run=$!
wait $workload_run || true
wait $idle_start_run || true
wait $idle_end_run || true
echo "simulations ran in $(( $(date +%s) - start )) s"
for run in workload idle_start idle_end; do
  grep -q '^BENCH PASS' "$out/$run.log" && ! grep -q 'BENCH FAIL' "$out/$run.log" \
    || fail "the $run run did not pass, see $out/$run.log"
done
grep -h '^FIGURE' "$out/workload.log"
grep -h '^idle window' "$out/idle_end.log"

scope=power_top/bench/dut
python3 scripts/saif_window.py "$scope" "$out/idle_start_nets.saif" "$out/idle_end_nets.saif" "$out/idle_window_nets.saif" \
  || fail "idle window"
python3 scripts/saif_pins.py "$netlist" "$out/workload_nets.saif" "$out/workload.saif" \
  --scope "$scope" --models $models || fail "workload pin activity"
python3 scripts/saif_pins.py "$netlist" "$out/idle_window_nets.saif" "$out/idle.saif" \
  --scope "$scope" --models $models || fail "idle pin activity"

# power
# Typical cells by default (TT, 0.7 V, 25 C), as for the sign-off power
# figure and as the only view of the fakeram.
corner=${POWER_CORNER:-TT}
echo "power at the $corner corner of the cells, grade $grade, clk period $period_ns ns"
start=$(date +%s)
analyses=()
for window in workload idle; do
  CORNER=$corner NETLIST=$netlist SPEF=$spef SAIF=$out/$window.saif SCOPE=mpie REPORT=$out/$window \
    timeout 1800 sta -no_init -exit scripts/power_window.tcl > "$out/$window.sta.log" 2>&1 &
  analyses+=($!)
done
wait ${analyses[0]} || fail "power of the workload window, see $out/workload.sta.log"
wait ${analyses[1]} || fail "power of the idle window, see $out/idle.sta.log"
echo "power analysis took $(( $(date +%s) - start )) s"

# figures
python3 - "$out" "$limit" << 'EOF' || fail "idle power"
import re
import sys

out, limit = sys.argv[1], float(sys.argv[2])


def total(path):
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "Total" and len(fields) >= 5:
            return float(fields[4])
    raise SystemExit(f"FAIL: no Total line in {path}")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def macros(path):
    rows = [line.split() for line in open(path)]
    powers = [float(fields[3]) for fields in rows
              if len(fields) == 5 and all(number(field) is not None for field in fields[:4])]
    if len(powers) != 10:
        raise SystemExit(f"FAIL: {len(powers)} SRAM macros in {path}, expected 10")
    return sum(powers)


def annotation(path):
    counts = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        raise SystemExit(f"FAIL: annotation report {path} not understood")
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    return annotated, annotated + counts["unannotated"]


failed = False
cells = {}
for window in ("workload", "idle"):
    design = total(f"{out}/{window}.design")
    sram = macros(f"{out}/{window}.macros")
    annotated, pins = annotation(f"{out}/{window}.annotation")
    cells[window] = design - sram
    share = annotated / pins
    print(f"{window:8s}  total {design * 1e3:8.3f} mW  SRAM {sram * 1e3:7.3f} mW  "
          f"standard cells {cells[window] * 1e3:8.3f} mW  annotated {annotated} of {pins} pins ({share:.1%})")
    if share < 0.90:
        print(f"FAIL: {window} activity covers {share:.1%} of the pins, below 90%")
        failed = True

ratio = cells["idle"] / cells["workload"]
print(f"idle to workload standard-cell power: {ratio:.4f} (limit {limit})")
if ratio > limit:
    print(f"FAIL: ratio {ratio:.4f} is over {limit}")
    failed = True
sys.exit(1 if failed else 0)
EOF
echo "idle power: PASS"
