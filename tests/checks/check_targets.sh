#!/usr/bin/env bash
# Floorplan and scan targets of the placed tile and top
set -uo pipefail
cd "$(dirname "$0")/../.."

name=check-targets
build_root=build
out=build/checks/check_targets
levels=()
placed=""
floorplan=""
time_limit=900

fail() {
  echo "FAIL $name: $*"
  exit 1
}

usage="usage: check_targets.sh [--level eq_tile|romansh_eq]... [--placed ODB] [--floorplan ODB] [--build-root DIR] [--build DIR]"
while [ $# -gt 0 ]; do
  case "$1" in
    --level) [ $# -ge 2 ] || fail "$usage"; levels+=("$2"); shift 2 ;;
    --placed) [ $# -ge 2 ] || fail "$usage"; placed="$2"; shift 2 ;;
    --floorplan) [ $# -ge 2 ] || fail "$usage"; floorplan="$2"; shift 2 ;;
    --build-root) [ $# -ge 2 ] || fail "$usage"; build_root="$2"; shift 2 ;;
    --build) [ $# -ge 2 ] || fail "$usage"; out="$2"; shift 2 ;;
    *) fail "$usage" ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(eq_tile romansh_eq)
if [ -n "$placed$floorplan" ] && [ ${#levels[@]} -ne 1 ]; then
  fail "--placed and --floorplan need exactly one --level"
fi
for level in "${levels[@]}"; do
  case "$level" in
    eq_tile|romansh_eq) ;;
    *) fail "unknown level $level" ;;
  esac
done

command -v openroad > /dev/null || fail "openroad not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Checkpoint names as the flow's make rules write them
stage_file() {
  local stage
  stage=$(grep -oE "openroad_rules,\\\$\(1\),[0-9]+,$1," flow/flow.mk | head -1 | cut -d, -f3)
  [ -n "$stage" ] && echo "${stage}_$1.odb"
}
floorplan_name=$(stage_file floorplan) || fail "no floorplan stage in flow/flow.mk"
place_name=$(stage_file place) || fail "no place stage in flow/flow.mk"

mkdir -p "$out"
tile_chains="$out/eq_tile.chains"

run_level() {
  local level="$1" level_placed="$2" level_floorplan="$3" log="$out/$1.log"
  rm -f "$log"
  env CHECK_LEVEL="$level" CHECK_PLACED="$level_placed" CHECK_FLOORPLAN="$level_floorplan" \
    CHECK_CHAIN_LENGTHS="$tile_chains" CHECK_TILE_CHAINS="$tile_chains" \
    timeout "$time_limit" openroad -threads 1 -no_splash -exit tests/checks/check_targets.tcl > "$log" 2>&1
  local status=$?
  grep -vE '^\[(INFO|WARNING) (ODB|ORD)|^  [A-Z0-9]+_ASAP7_75t_|^RESULT ' "$log"
  local verdict
  verdict=$(grep '^RESULT ' "$log" | tail -1)
  if [ $status -eq 124 ]; then
    summary="$level openroad ran past $time_limit s"
  elif [ -z "$verdict" ]; then
    summary="$level no result, openroad stopped with status $status ($log)"
  elif [ "$verdict" = "RESULT $level PASS" ]; then
    summary="$level passed"
    return 0
  else
    summary="$level ${verdict#RESULT $level FAIL }"
  fi
  return 1
}

failed=()
for level in "${levels[@]}"; do
  level_placed="${placed:-$build_root/$level/$place_name}"
  level_floorplan="${floorplan:-$build_root/$level/$floorplan_name}"

  # The top's chains run through the tile's, so their lengths come from the tile database.
  if [ "$level" = romansh_eq ] && [[ " ${levels[*]} " != *" eq_tile "* ]]; then
    rm -f "$tile_chains"
    run_level eq_tile "$build_root/eq_tile/$place_name" "$build_root/eq_tile/$floorplan_name" > /dev/null \
      || echo "tile chain lengths: $summary"
  fi
  if [ "$level" = eq_tile ]; then
    rm -f "$tile_chains"
  fi

  summary=""
  run_level "$level" "$level_placed" "$level_floorplan" || failed+=("$summary")
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "PASS $name"
else
  reasons=$(printf '%s; ' "${failed[@]}")
  fail "${reasons%; }"
fi
