#!/usr/bin/env bash
# Power results of the three states for hand-off: the power-state check, then the split by kind
set -uo pipefail
cd "$(dirname "$0")/../.."

name=power-results
build=build/handoff/power
model=build/handoff/power_model
top_netlist=build/romansh_eq/6_final.v
top_spef=build/romansh_eq/6_final.spef
tile_netlist=build/eq_tile/6_final.v
tile_spef=build/eq_tile/6_final.spef
source_root=.
time_limit=1800
threads="${THREADS:-4}"

fail() {
  echo "FAIL $name: $*"
  exit 1
}

usage="usage: handoff_power.sh [--top-netlist FILE] [--top-spef FILE] [--tile-netlist FILE] [--tile-spef FILE]
       [--build DIR] [--model DIR] [--source DIR]"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$usage"
  case "$1" in
    --top-netlist) top_netlist="$2" ;;
    --top-spef) top_spef="$2" ;;
    --tile-netlist) tile_netlist="$2" ;;
    --tile-spef) tile_spef="$2" ;;
    --build) build="$2" ;;
    --model) model="$2" ;;
    --source) source_root="$2" ;;
    *) fail "$usage" ;;
  esac
  shift 2
done
command -v sta > /dev/null || fail "sta not found"
[ "$top_spef" != none ] || fail "hand-off figures need the top's parasitics"

# activity and the standard-cell verdict
# The check runs its timers one at a time, since each holds the whole block.
mkdir -p "$build"
states="$build/states"
tests/checks/power_states.sh --top-netlist "$top_netlist" --top-spef "$top_spef" --tile-netlist "$tile_netlist" \
  --tile-spef "$tile_spef" --source "$source_root" --build "$states" --model "$model" --jobs 1 \
  > "$build/power_states.log" 2>&1
check_status=$?
tail -1 "$build/power_states.log"
[ -f "$states/windows.txt" ] || fail "the power-state check left no windows, see $build/power_states.log"
for state in full idle partial; do
  [ -f "$states/$state.results" ] || fail "the power-state check left no $state figures, see $build/power_states.log"
done

# split by kind, on the check's own copies of the inputs and its activity
# sta reads its command file as it goes, so the runs take a copy that stays put.
cp tests/checks/handoff_power.tcl "$build/handoff_power.tcl" || fail "cannot copy tests/checks/handoff_power.tcl"
while read -r state run valid line cycles window; do
  activity="$model/activity/$window.vcd"
  [ -f "$activity" ] || fail "$activity not found"
  env POWER_TOP_NETLIST="$states/inputs/top.v" POWER_TOP_SPEF="$states/inputs/top.spef" \
    POWER_TILE_NETLIST="$states/inputs/tile.v" POWER_TILE_SPEF="$states/inputs/tile.spef" \
    POWER_ACTIVITY="$activity" POWER_SCOPE=power_states_tb/bench/dut POWER_RESULTS="$build/$state.split" \
    timeout "$time_limit" sta -no_splash -threads "$threads" -exit "$build/handoff_power.tcl" \
    > "$build/$state.log" 2>&1 < /dev/null
  status=$?
  [ $status -eq 124 ] && fail "$state: the timer ran past $time_limit s"
  [ $status -eq 0 ] || fail "$state: sta stopped with status $status, see $build/$state.log"
  grep -q '^Error' "$build/$state.log" && fail "$state: $(grep -m1 '^Error' "$build/$state.log")"
  echo "$state: $run, $cycles cycles from vector line $line"
done < "$states/windows.txt"

python3 tests/checks/handoff_power.py --build "$build" --netlists "$top_netlist $top_spef, $tile_netlist $tile_spef" \
  || exit 1
[ $check_status -eq 0 ] || fail "the power-state check failed, see $build/power_states.log"
echo "PASS $name"
