#!/usr/bin/env bash
# Four-state reset check of romansh_eq in Icarus Verilog
set -uo pipefail
cd "$(dirname "$0")/../.."

name=reset-xcheck
build=build/checks/reset_xcheck
source=.
edit_file=""
netlists=()
time_limit=600

fail() {
  echo "FAIL $name: $*"
  exit 1
}

usage="usage: reset_xcheck.sh [--source DIR] [--sed FILE] [--netlist FILE]... [--build DIR] [--time-limit SECONDS]"
while [ $# -gt 0 ]; do
  case "$1" in
    --source) [ $# -ge 2 ] || fail "$usage"; source="$2"; shift 2 ;;
    --sed) [ $# -ge 2 ] || fail "$usage"; edit_file="$2"; shift 2 ;;
    --netlist) [ $# -ge 2 ] || fail "$usage"; netlists+=("$2"); shift 2 ;;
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
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
seq_cells="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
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

# sources
sources=("$build/rtl/eq_pkg.sv")
if [ ${#netlists[@]} -eq 0 ]; then
  # The kit file holds the latch primitive twice, so only its first copy is taken.
  awk '/^primitive altos_latch \(/ && !seen { copy = 1 }
       copy { print }
       /^endprimitive/ { if (copy) seen = 1; copy = 0 }
       /^module ICGx1_ASAP7_75t_R /, /^endmodule/' "$seq_cells" > "$build/asap7_icg.v"
  grep -q '^module ICGx1_ASAP7_75t_R ' "$build/asap7_icg.v" || fail "ICGx1_ASAP7_75t_R not found in $seq_cells"
  grep -q '^primitive altos_latch ' "$build/asap7_icg.v" || fail "altos_latch not found in $seq_cells"
  for file in "$build"/rtl/*.sv; do
    [ "$file" = "$build/rtl/eq_pkg.sv" ] || sources+=("$file")
  done
  sources+=("$build/asap7_icg.v")
  echo "design: rtl"
else
  # A netlist replaces every RTL file that defines one of its modules.
  defined=" "
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "$netlist not found"
    defined+="$(awk '$1 == "module" { sub(/[ (;].*/, "", $2); printf "%s ", $2 }' "$netlist")"
  done
  for file in "$build"/rtl/*.sv; do
    [ "$file" = "$build/rtl/eq_pkg.sv" ] && continue
    keep=1
    for module in $(awk '$1 == "module" { sub(/[ (;#].*/, "", $2); print $2 }' "$file"); do
      case "$defined" in *" $module "*) keep=0 ;; esac
    done
    [ $keep -eq 1 ] && sources+=("$file")
  done
  sources+=("${netlists[@]}")

  # The kit models exist in RVT only, so the other Vts get renamed copies.
  for vt in R L SL; do
    cat "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$seq_cells" "$cell_dir/empty.v" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$build/cells_$vt.v" || fail "cannot build the $vt cell models"
    sources+=("$build/cells_$vt.v")
  done
  echo "design: netlist ${netlists[*]}"
fi
sources+=("$sram_model" tests/checks/reset_xcheck_tb.sv)

# compile
iverilog -g2012 -s reset_xcheck_tb -o "$build/reset_xcheck.vvp" "${sources[@]}" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry:' "$build/compile.log" | grep -i -A 1 'error' | head -10
  fail "iverilog stopped with status $status, see $build/compile.log"
fi
# Icarus declines constant selects in always_comb sensitivity (it watches the whole vector)
# and ifnone on edge paths in the kit's specify blocks, which it does not simulate anyway.
sorry=$(grep -c 'sorry:' "$build/compile.log")
other=$(grep 'sorry:' "$build/compile.log" | grep -vc -e 'constant selects in always_' -e 'ifnone with an edge-sensitive path')
[ "$other" -eq 0 ] || fail "iverilog declined $other constructs, see $build/compile.log"
[ "$sorry" -eq 0 ] || echo "iverilog: $sorry known notes (always_comb constant selects, specify ifnone)"

# simulate
timeout "$time_limit" vvp -n "$build/reset_xcheck.vvp" > "$build/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$build/sim.log" | grep -v '^XCHECK ' | tail -40
[ $status -eq 124 ] && fail "simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $build/sim.log"
verdict=$(grep '^XCHECK ' "$build/sim.log" | tail -1)
case "$verdict" in
  "XCHECK PASS") echo "PASS $name" ;;
  "XCHECK FAIL "*) fail "${verdict#XCHECK FAIL }" ;;
  *) fail "no verdict in $build/sim.log" ;;
esac
