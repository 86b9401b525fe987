#!/usr/bin/env bash
# Tile root clock gates after each release of the compute reset, romansh_eq RTL in Icarus Verilog
set -uo pipefail
cd "$(dirname "$0")/../.."

name=tile-gate-release
build=build/checks/tile_gate_release/rtl_run
source=.
edit_file=""
time_limit=300

fail() {
  echo "FAIL $name: $*"
  exit 1
}

usage="usage: tile_gate_release.sh [--source DIR] [--sed FILE] [--build DIR] [--time-limit SECONDS]"
while [ $# -gt 0 ]; do
  case "$1" in
    --source) [ $# -ge 2 ] || fail "$usage"; source="$2"; shift 2 ;;
    --sed) [ $# -ge 2 ] || fail "$usage"; edit_file="$2"; shift 2 ;;
    --build) [ $# -ge 2 ] || fail "$usage"; build="$2"; shift 2 ;;
    --time-limit) [ $# -ge 2 ] || fail "$usage"; time_limit="$2"; shift 2 ;;
    *) fail "$usage" ;;
  esac
done

# tools and kit
for tool in iverilog vvp sed awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
seq_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$seq_cells" ] || fail "$seq_cells not found"
sram_model="$source/tb/models/fakeram7_256x32.sv"
[ -d "$source/rtl" ] || fail "$source/rtl not found"
[ -f "$sram_model" ] || fail "$sram_model not found"
echo "$(iverilog -V 2>&1 | head -1)"
[ "$source" = . ] || echo "sources: $source"

# RTL copy, edited for a bad-input run
rm -rf "$build"
mkdir -p "$build"
cp -r "$source/rtl" "$build/rtl" || fail "cannot copy $source/rtl"
if [ -n "$edit_file" ]; then
  [ -f "$edit_file" ] || fail "$edit_file not found"
  edited=()
  for file in "$build"/rtl/*.sv; do
    sed -f "$edit_file" "$file" > "$file.edited" || fail "sed -f $edit_file failed on $file"
    cmp -s "$file" "$file.edited" || edited+=("$(basename "$file")")
    mv "$file.edited" "$file"
  done
  [ ${#edited[@]} -gt 0 ] || fail "$edit_file changes no RTL file"
  echo "rtl edited by $edit_file: ${edited[*]}"
fi

# The kit file holds the latch primitive twice, so only its first copy is taken.
awk '/^primitive altos_latch \(/ && !seen { copy = 1 }
     copy { print }
     /^endprimitive/ { if (copy) seen = 1; copy = 0 }
     /^module ICGx1_ASAP7_75t_R /, /^endmodule/' "$seq_cells" > "$build/asap7_icg.v"
grep -q '^module ICGx1_ASAP7_75t_R ' "$build/asap7_icg.v" || fail "ICGx1_ASAP7_75t_R not found in $seq_cells"
grep -q '^primitive altos_latch ' "$build/asap7_icg.v" || fail "altos_latch not found in $seq_cells"

sources=("$build/rtl/eq_pkg.sv")
for file in "$build"/rtl/*.sv; do
  [ "$file" = "$build/rtl/eq_pkg.sv" ] || sources+=("$file")
done
sources+=("$build/asap7_icg.v" "$sram_model" tests/checks/tile_gate_release_tb.sv)

# compile
iverilog -g2012 -s tile_gate_release_tb -o "$build/tile_gate_release.vvp" "${sources[@]}" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry:' "$build/compile.log" | grep -i -A 1 'error' | head -10
  fail "iverilog stopped with status $status, see $build/compile.log"
fi
# Icarus declines constant selects in always_comb sensitivity (it watches the whole vector)
# and ifnone on edge paths in the kit's specify blocks, which it does not simulate anyway.
other=$(grep 'sorry:' "$build/compile.log" | grep -vc -e 'constant selects in always_' -e 'ifnone with an edge-sensitive path')
[ "$other" -eq 0 ] || fail "iverilog declined $other constructs, see $build/compile.log"

# simulate
timeout "$time_limit" vvp -n "$build/tile_gate_release.vvp" > "$build/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$build/sim.log" | grep -v '^GATE ' | tail -24
[ $status -eq 124 ] && fail "simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $build/sim.log"
verdict=$(grep '^GATE ' "$build/sim.log" | tail -1)
case "$verdict" in
  "GATE PASS") echo "PASS $name" ;;
  "GATE FAIL "*) fail "${verdict#GATE FAIL }" ;;
  *) fail "no verdict in $build/sim.log" ;;
esac
