#!/usr/bin/env bash
# One CI pass: each step runs, a failed step does not stop the others
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# verdict line of a signoff run: OPEN, PARTIAL and PASS are accepted here
signoff_step() {
  local out="$1"
  shift
  local log="$out.log"
  mkdir -p "$(dirname "$out")"
  signoff run "$@" --out "$out" -j "$THREADS" >"$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

step model make -s model-check
step lock signoff lock
step tile-function signoff_step build/ci/eq_tile.function signoff/eq_tile.toml --only lock,design,bench,coverage,mutants
step top-function signoff_step build/ci/romansh_eq.function signoff/romansh_eq.toml --only lock,design,bench,coverage,mutants
step tile-place make -s eq_tile-place THREADS="$THREADS"
step tile-early signoff_step build/ci/eq_tile.early signoff/eq_tile.toml --early build/eq_tile/4_place.odb
step top-synth make -s romansh_eq-synth THREADS="$THREADS"
step top-early signoff_step build/ci/romansh_eq.early signoff/romansh_eq.toml --early build/romansh_eq/1_synth.v
step floorplan-targets make -s check-targets-tile
step scan-shift make -s scan-shift-tile SCAN_TILE_NETLIST=build/eq_tile/4_place.v
step checks-bad make -s checks-bad SCAN_TILE_NETLIST=build/eq_tile/4_place.v
step bench-faults make -s bench-faults THREADS="$THREADS"
step reset-xcheck make -s reset-xcheck
step tile-gate-release make -s tile-gate-release

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
