#!/usr/bin/env bash
# One-line RTL fault against the testbench: the bench is built from RTL edited by a sed
# file and passes this check only when a named run then fails (BENCH FAIL or no BENCH PASS).
# The fault file's header names the runs, as "# runs: NAME [NAME...]".
set -uo pipefail
cd "$(dirname "$0")/../.."

name=bench-fault
build=""
edit_file=""
threads="${THREADS:-8}"
time_limit=60
period_ns=0.9033

fail() {
  echo "FAIL $name: $*"
  exit 1
}

usage="usage: bench_fault.sh --sed FILE --build DIR [--threads N]"
while [ $# -gt 0 ]; do
  case "$1" in
    --sed) [ $# -ge 2 ] || fail "$usage"; edit_file="$2"; shift 2 ;;
    --build) [ $# -ge 2 ] || fail "$usage"; build="$2"; shift 2 ;;
    --threads) [ $# -ge 2 ] || fail "$usage"; threads="$2"; shift 2 ;;
    *) fail "$usage" ;;
  esac
done
[ -n "$edit_file" ] && [ -n "$build" ] || fail "$usage"
[ -f "$edit_file" ] || fail "$edit_file not found"
fault=$(basename "$edit_file" .sed)

# tools and kit
for tool in verilator sed awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
seq_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$seq_cells" ] || fail "$seq_cells not found"

runs=$(sed -n 's/^# runs: *//p' "$edit_file" | head -1)
[ -n "$runs" ] || fail "$edit_file has no '# runs:' line"
for run in $runs; do
  [ -f "tests/cases/vectors/$run.txt" ] || fail "no vector file for run $run"
done

# RTL copy with the fault; exactly one line of one file must change
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl" || fail "cannot copy rtl"
edited=()
for file in "$build"/rtl/*.sv; do
  sed -f "$edit_file" "$file" > "$file.edited" || fail "sed -f $edit_file failed on $file"
  if ! cmp -s "$file" "$file.edited"; then
    lines=$(diff "$file" "$file.edited" | grep -c '^<')
    [ "$lines" -eq 1 ] || fail "$edit_file changes $lines lines of $(basename "$file"), not one"
    edited+=("$(basename "$file")")
    diff "$file" "$file.edited" | sed -n 's/^[<>] /  /p'
  fi
  mv "$file.edited" "$file"
done
[ ${#edited[@]} -eq 1 ] || fail "$edit_file changes ${#edited[@]} RTL files, not one"
echo "fault $fault in rtl/${edited[0]}"

# bench, as tb/bench.mk builds it
awk '/^primitive altos_latch \(/,/^endprimitive/; /^module ICGx1_ASAP7_75t_R /,/^endmodule/' \
  "$seq_cells" > "$build/asap7_icg.v"
grep -q '^module ICGx1_ASAP7_75t_R' "$build/asap7_icg.v" || fail "ICGx1_ASAP7_75t_R not found in $seq_cells"
sources=("$build/rtl/eq_pkg.sv")
for file in "$build"/rtl/*.sv; do
  [ "$file" = "$build/rtl/eq_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/models/fakeram7_256x32.sv tb/romansh_eq_tb.sv "$build/asap7_icg.v")
verilator --binary --timing -j "$threads" -Wno-fatal --timescale 1ns/1ps \
  --top-module romansh_eq_tb --Mdir "$build/obj" -o ../romansh_eq_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "verilator stopped, see $build/build.log"; }

# Each named run must fail; a run that ends in BENCH PASS lets the fault through.
# Verilator's own report lines start with "- " and are skipped when the last line is taken.
caught=()
missed=()
for run in $runs; do
  timeout "$time_limit" "$build/romansh_eq_tb" +test="$run" +period_ns="$period_ns" > "$build/$run.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$build/$run.log" | tail -1)
  first=$(grep -m 1 '^MISMATCH' "$build/$run.log")
  if [ $status -eq 124 ]; then
    echo "  $run: ran past $time_limit s (caught as a hang)"
    caught+=("$run")
  elif [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ]; then
    echo "  $run: BENCH PASS"
    missed+=("$run")
  else
    echo "  $run: status $status, '$last'${first:+, first: $first}"
    caught+=("$run")
  fi
done
[ ${#missed[@]} -eq 0 ] || fail "fault $fault passes run ${missed[*]}"
echo "PASS $name: fault $fault fails run ${caught[*]}"
