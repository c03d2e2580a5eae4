#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output is unknown after reset.
# An RTL folder other than rtl/ may be given, to show the check failing.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=build/mpie-${GRADE:-1062}/fourstate
mkdir -p "$out"
sources=$(python3 -c "import json,sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))" "$rtl")

iverilog -g2012 -gsupported-assertions -o "$out/sim" -s fourstate_tb \
  $sources sim/fakeram_256x128.v sim/fakeram_256x64.v sim/asap7_cells.v tests/fourstate_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL: four-state simulation does not build"; exit 1; }
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -qx PASS "$out/run.log" && ! grep -q "^FAIL" "$out/run.log"
