#!/usr/bin/env bash
# Standard-cell power of romansh_eq in its three power states, from gate-level activity
set -uo pipefail
cd "$(dirname "$0")/../.."

name=power-states
build=build/checks/power_states
model=build/checks/power_states_model
source=.
top_netlist=build/romansh_eq/6_final.v
top_spef=build/romansh_eq/6_final.spef
tile_netlist=build/eq_tile/6_final.v
tile_spef=build/eq_tile/6_final.spef
states=tests/checks/power_states/states.txt
time_limit=1800
threads="${THREADS:-4}"
jobs=3

fail() {
  echo "FAIL $name: $*"
  exit 1
}

usage="usage: power_states.sh [--top-netlist FILE] [--top-spef FILE|none] [--tile-netlist FILE] [--tile-spef FILE]
       [--states FILE] [--source DIR] [--build DIR] [--model DIR] [--time-limit SECONDS] [--jobs COUNT]"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$usage"
  case "$1" in
    --top-netlist) top_netlist="$2" ;;
    --top-spef) top_spef="$2" ;;
    --tile-netlist) tile_netlist="$2" ;;
    --tile-spef) tile_spef="$2" ;;
    --states) states="$2" ;;
    --source) source="$2" ;;
    --build) build="$2" ;;
    --model) model="$2" ;;
    --time-limit) time_limit="$2" ;;
    --jobs) jobs="$2" ;;
    *) fail "$usage" ;;
  esac
  shift 2
done
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "--jobs takes a count of at least 1"

# tools and kit
for tool in verilator sta python3 sha256sum timeout flock; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cell_sources=("$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cell_dir/empty.v")
bench_sources=("$source/rtl/eq_pkg.sv" "$source/tb/models/fakeram7_256x32.sv" "$source/tb/romansh_eq_tb.sv"
  tests/checks/power_states/power_states_tb.sv tests/checks/power_states/power_states.vlt)
vectors="$source/tests/cases/vectors"
for file in "${cell_sources[@]}" "${bench_sources[@]}" tests/checks/power_states.py tests/checks/power_states.tcl \
    constraints/romansh_eq.func.sdc "$states"; do
  [ -f "$file" ] || fail "$file not found"
done
[ -d "$vectors" ] || fail "$vectors not found"
echo "$(verilator --version), $(sta -version 2>&1 | head -1) (OpenSTA)"
[ "$source" = . ] || echo "sources: $source"

# netlists and parasitics
development=0
if [ "$top_spef" = none ]; then
  development=1
  top_spef=""
  echo "DEVELOPMENT RUN: the top is read without parasitics"
fi
for file in "$top_netlist" $top_spef "$tile_netlist" "$tile_spef"; do
  [ -f "$file" ] || fail "$file not found"
done
echo "top:  $top_netlist ${top_spef:-(no parasitics)}"
echo "tile: $tile_netlist $tile_spef"

# The flow may write these files again while the check runs, so every step reads one copy.
rm -rf "$build"
mkdir -p "$build/inputs" "$model"
netlists="$top_netlist ${top_spef:-(no top parasitics)}, $tile_netlist $tile_spef"
cp "$top_netlist" "$build/inputs/top.v" || fail "cannot copy $top_netlist"
cp "$tile_netlist" "$build/inputs/tile.v" || fail "cannot copy $tile_netlist"
cp "$tile_spef" "$build/inputs/tile.spef" || fail "cannot copy $tile_spef"
top_netlist="$build/inputs/top.v"
tile_netlist="$build/inputs/tile.v"
tile_spef="$build/inputs/tile.spef"
if [ -n "$top_spef" ]; then
  cp "$top_spef" "$build/inputs/top.spef" || fail "cannot copy $top_spef"
  top_spef="$build/inputs/top.spef"
fi

# activity windows
python3 tests/checks/power_states.py windows --states "$states" --vectors "$vectors" > "$build/windows.txt" \
  || { tail -1 "$build/windows.txt"; exit 1; }
echo "windows (state, run, adc_valid, first vector line, cycles):"
cut -d' ' -f1-5 "$build/windows.txt" | sed 's/^/  /'

# The gate-level model takes about half an hour to build, so it is kept in its own folder and
# built again only when a source, the tool or the options change.
exec 9> "$model.lock"
flock 9
started=$SECONDS
sources="$model/sources"
rm -rf "$sources.new"
mkdir -p "$sources.new"
python3 tests/checks/power_states.py netlist "$top_netlist" "$sources.new/top.v" || fail "cannot prepare $top_netlist"
python3 tests/checks/power_states.py netlist "$tile_netlist" "$sources.new/tile.v" || fail "cannot prepare $tile_netlist"
for vt in R L SL; do
  python3 tests/checks/power_states.py cells --vt "$vt" --output "$sources.new/cells_$vt.v" "${cell_sources[@]}" \
    || fail "cannot prepare the $vt cell models"
done

verilator_options=(--binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
  --trace-vcd --trace-underscore --top-module power_states_tb)
model_sources=(tests/checks/power_states/power_states.vlt "$source/rtl/eq_pkg.sv" "$sources/top.v" "$sources/tile.v"
  "$sources"/cells_{R,L,SL}.v "$source/tb/models/fakeram7_256x32.sv" "$source/tb/romansh_eq_tb.sv"
  tests/checks/power_states/power_states_tb.sv)
key=$( { verilator --version; echo "${verilator_options[*]}"
         sha256sum "$sources.new"/*.v "${bench_sources[@]}" | sed "s| $sources.new/| |; s| $source/| |"; } | sha256sum | cut -d' ' -f1)

if [ -x "$model/sim" ] && [ "$(cat "$model/key" 2> /dev/null)" = "$key" ]; then
  echo "gate-level model: up to date ($model)"
  rm -rf "$sources.new"
else
  echo "gate-level model: building in $model"
  rm -rf "$model/obj" "$model/sim" "$model/key" "$model/activity" "$sources"
  mv "$sources.new" "$sources"
  verilator "${verilator_options[@]}" --Mdir "$model/obj" -o ../sim "${model_sources[@]}" > "$model/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -E '^%Error' "$model/build.log" | head -10
    fail "verilator stopped with status $status, see $model/build.log"
  fi
  echo "$key" > "$model/key"
  rm -rf "$model/obj"
  echo "gate-level model built in $((SECONDS - started)) s"
fi

# activity in each window
# Each window is simulated once, and again only when its vector file changes. The 1.0 bench
# reads its vectors below its working folder and the 1.1 bench from +vectors, so the
# simulation runs in the source folder and is given both.
mkdir -p "$model/activity"
model_path=$(realpath "$model")
activity_path="$model_path/activity"
vectors_path=$(realpath "$vectors")
started=$SECONDS
pids=()
windows=()
while read -r state run valid line cycles window; do
  case " ${windows[*]} " in *" $window "*) continue ;; esac
  windows+=("$window")
  activity="$model/activity/$window"
  vector_key=$(sha256sum "$vectors/$run.txt" | cut -d' ' -f1)
  if [ -f "$activity.vcd" ] && [ "$(cat "$activity.key" 2> /dev/null)" = "$vector_key" ] \
      && grep -q '^WINDOW ' "$activity.log" 2> /dev/null; then
    echo "activity $window: up to date"
    continue
  fi
  rm -f "$activity.vcd" "$activity.key" "$activity.log"
  ( cd "$source" && exec timeout "$time_limit" "$model_path/sim" +test="$run" +vectors="$vectors_path" +period_ns=0.9033 \
      +window_line="$line" +window_cycles="$cycles" +activity="$activity_path/$window.vcd" ) > "$activity.log" 2>&1 &
  pids+=("$!:$window:$vector_key")
done < "$build/windows.txt"
for entry in "${pids[@]}"; do
  IFS=: read -r pid window vector_key <<< "$entry"
  wait "$pid"
  status=$?
  [ $status -eq 124 ] && fail "simulation of $window ran past $time_limit s"
  [ $status -eq 0 ] || fail "simulation of $window stopped with status $status, see $model/activity/$window.log"
  grep -q '^WINDOW ' "$model/activity/$window.log" || fail "simulation of $window gave no window, see $model/activity/$window.log"
  echo "$vector_key" > "$model/activity/$window.key"
done
[ ${#pids[@]} -eq 0 ] || echo "gate-level simulation: $((SECONDS - started)) s"

# Every window must hold its state throughout, with the bench's checks clean up to its end.
while read -r state run valid line cycles window; do
  report=$(grep '^WINDOW ' "$model/activity/$window.log")
  echo "$state: $report"
  read -r _ simulated _ valid_cycles _ mismatches _ <<< "$report"
  [ "$mismatches" -eq 0 ] || fail "$state: the bench reported $mismatches mismatches in $run before the window ended"
  [ "$simulated" -eq "$cycles" ] || fail "$state: window of $simulated cycles, expected $cycles"
  expected=$((valid * cycles))
  [ "$valid_cycles" -eq "$expected" ] || fail "$state: $valid_cycles of $cycles window cycles with adc_valid, expected $expected"
done < "$build/windows.txt"

# power at TT, one timer for each state
# A timer on the whole block holds about 5 GB, so --jobs caps how many run at once.
started=$SECONDS
while read -r state run valid line cycles window; do
  while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  rm -f "$build/$state.status"
  (
    env POWER_TOP_NETLIST="$top_netlist" POWER_TOP_SPEF="$top_spef" POWER_TILE_NETLIST="$tile_netlist" \
      POWER_TILE_SPEF="$tile_spef" POWER_ACTIVITY="$model/activity/$window.vcd" POWER_SCOPE=power_states_tb/bench/dut \
      POWER_RESULTS="$build/$state.results" \
      timeout "$time_limit" sta -no_splash -threads "$threads" -exit tests/checks/power_states.tcl \
      > "$build/$state.log" 2>&1 < /dev/null
    echo $? > "$build/$state.status"
  ) &
done < "$build/windows.txt"
wait

parasitics() {
  sed -n "s/^parasitics $1 \([0-9]*\)$/\1/p" "$results" | head -1
}

while read -r state _; do
  log="$build/$state.log"
  results="$build/$state.results"
  status=$(cat "$build/$state.status" 2> /dev/null)
  [ -n "$status" ] || fail "$state: the timer left no exit status, see $log"
  [ "$status" -eq 124 ] && fail "$state: the timer ran past $time_limit s"
  grep -q '^Error' "$log" && fail "$state: $(grep -m1 '^Error' "$log")"
  spef_warnings=$(grep -ci 'warning.*spef' "$log")
  [ "$spef_warnings" -eq 0 ] || fail "$state: $spef_warnings warnings while reading parasitics, see $log"

  # drivers without parasitics
  # The timer stops before the activity when a driver is left unexplained, so these figures
  # are read ahead of its exit status.
  unannotated=$(parasitics unannotated)
  partial=$(parasitics partial)
  netless=$(parasitics netless)
  unexplained=$(parasitics unexplained)
  if [ -n "$unannotated" ] && [ -n "$partial" ] && [ -n "$netless" ] && [ -n "$unexplained" ]; then
    netless_example=$(awk '$1 == "netless" {print $2 " (" $3 ")"; exit}' "$results")
    echo "$state: drivers without parasitics $unannotated, of them $netless on no net or on a net without loads ${netless_example:+like $netless_example}, partly without $partial"
    examples=$(awk '$1 == "unexplained" {print $3}' "$results" | head -3 | tr '\n' ' ')
    if [ $development -eq 0 ] && [ "$unexplained" -ne 0 ]; then
      fail "$state: $unexplained drivers without parasitics that drive a net, for example ${examples% }"
    fi
  fi
  [ "$status" -eq 0 ] || fail "$state: sta stopped with status $status, see $log"
  [ -n "$unannotated" ] && [ -n "$unexplained" ] || fail "$state: no parasitic annotation figures in $results"

  # Only cells without pins may be missing from the libraries.
  missing=$(grep -o 'module [^ ]* not found' "$log" | awk '{print $2}' | sort -u | grep -Ev '^(FILLER|TAPCELL|DECAP)')
  [ -z "$missing" ] || fail "$state: no Liberty view of $(echo $missing | cut -c1-200)"
  clock_warnings=$(grep -Ec '^Warning (1452|1453)' "$log")
  [ "$clock_warnings" -eq 0 ] || fail "$state: $(grep -Em1 '^Warning (1452|1453)' "$log")"
done < "$build/windows.txt"
echo "power analysis: $((SECONDS - started)) s"

# verdict
runs=()
for state in full idle partial; do
  runs+=("$(awk -v state="$state" '$1 == state {print $2}' "$build/windows.txt")")
done
development_flag=()
[ $development -eq 1 ] && development_flag=(--development)
python3 tests/checks/power_states.py verdict --full "$build/full.results" --idle "$build/idle.results" \
  --partial "$build/partial.results" --runs "${runs[@]}" --summary "$build/summary.json" \
  --netlists "$netlists" "${development_flag[@]}"
