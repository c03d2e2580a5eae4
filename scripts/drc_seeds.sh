#!/usr/bin/env bash
# Further draws of sign-off's DRC windows on a grade's final layout, and the share of the die judged.
# Usage: scripts/drc_seeds.sh GRADE PARALLEL SEED... (sign-off's own run of the grade counts as well, if present)
set -euo pipefail
cd "$(dirname "$0")/.."

grade=$1
parallel=$2
shift 2
[ $# -gt 0 ] || { echo "FAIL: no seeds given"; exit 1; }
out=build/mpie-$grade/signoff
[ -f build/mpie-$grade/6_final.gds ] || { echo "FAIL: no final GDS of grade $grade"; exit 1; }

# draws
running=0
for seed in "$@"; do
  signoff run signoff/mpie.toml -D grade="$grade" --only drc --seed "$seed" -j 2 --out "$out/drc-seed-$seed" \
    > "$out/drc-seed-$seed.log" 2>&1 &
  running=$((running + 1))
  if [ $running -ge "$parallel" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait || true

# verdicts and coverage
failed=0
runs=()
[ -d "$out/mpie/drc" ] && runs+=("$out/mpie")
for seed in "$@"; do
  verdict=$(grep -E '^(PASS|FAIL|ERROR) +drc' "$out/drc-seed-$seed.log" || echo "ERROR drc: no verdict")
  echo "seed $seed: $verdict"
  grep -E '^ +(fail|error) ' "$out/drc-seed-$seed.log" || true
  case $verdict in PASS*) ;; *) failed=1 ;; esac
  runs+=("$out/drc-seed-$seed")
done
"${PYTHON_EXE:-python3}" scripts/drc_windows.py "${runs[@]}" || failed=1
exit $failed
