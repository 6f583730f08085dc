#!/usr/bin/env bash
# Rate switches under traffic: scripts/switch_sim.sh rtl | netlist
set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"
view=${1:-rtl}
build=build/own/switch_$view
mkdir -p "$build"

fail() {
  echo "FAIL switch-sim $view: $1"
  exit 1
}

# Verdict of one run from its log
verdict() {
  local log=$1
  local label=$2
  local status=$3
  sed "s/^SWITCH /  $label: /" < <(grep '^SWITCH' "$log" | grep -v -e '^SWITCH PASS' -e '^SWITCH FAIL')
  if [ "$status" -ne 0 ]; then
    echo "  $label: simulation ended with status $status, see $log"
    return 1
  fi
  grep -q '^SWITCH FAIL' "$log" && return 1
  grep -q '^SWITCH PASS' "$log" || { echo "  $label: no verdict in $log"; return 1; }
  return 0
}

rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"

# RTL in Verilator, as the bench builds it
if [ "$view" = rtl ]; then
  command -v verilator > /dev/null || fail "verilator is not installed"
  sources=()
  for file in $rtl_files; do
    [ -f "$file" ] || fail "missing RTL file $file"
    sources+=("$file")
  done
  scripts/kit_cell_models.sh "$build/kit_cells" > "$build/kit_cells.log" 2>&1 \
    || fail "kit_cell_models.sh failed, see $build/kit_cells.log"
  if ! verilator --binary --timing -j 4 --timescale 1ps/10fs -Wno-fatal -Wno-lint -Wno-style \
      --top-module switch_tb -Mdir "$build/obj" -o switch_tb \
      -f "$build/kit_cells/cells.f" tb/models/*.v "${sources[@]}" tests/switch/switch_tb.sv \
      > "$build/build.log" 2>&1; then
    grep -m 10 '%Error' "$build/build.log"
    fail "Verilator cannot build the bench, see $build/build.log"
  fi
  timeout -k 5 300 "$build/obj/switch_tb" +switches=8 > "$build/run.log" 2>&1
  status=$?
  verdict "$build/run.log" RTL $status || fail "see $build/run.log"
  echo "PASS switch-sim rtl: eight switches, no core_clk phase under 444 ps, no beat lost"
  exit 0
fi

[ "$view" = netlist ] || fail "the view is rtl or netlist"
command -v iverilog > /dev/null || fail "iverilog is not installed"

# The routed database, else the placed one
database=${SWITCH_DB:-}
if [ -z "$database" ]; then
  for stage in final fill eco route route_global repair cts scan place_detail; do
    if [ -f "${FLOW_BUILD:-build/flow}/$stage.odb" ]; then
      database=${FLOW_BUILD:-build/flow}/$stage.odb
      break
    fi
  done
fi
[ -n "$database" ] && [ -f "$database" ] || fail "no database in ${FLOW_BUILD:-build/flow}"
stage=$(basename "$database" .odb)
echo "switch-sim netlist: $database"

# Netlist with its delays at SS and FF, then one build for each corner
tests/switch/delay_netlist.sh "$database" "$build" || fail "no netlist with delays"
for corner in ss ff; do
  iverilog -g2012 -gspecify -DNETLIST -s switch_tb -o "$build/$corner/switch.vvp" \
    "$build/$corner/cells.v" "$build/$corner/netlist.v" tests/switch/switch_tb.sv > "$build/build_$corner.log" 2>&1 &
done
wait -n || fail "netlist bench not built, see $build/build_*.log"
wait -n || fail "netlist bench not built, see $build/build_*.log"

for corner in ss ff; do
  timeout -k 5 900 vvp -n "$build/$corner/switch.vvp" +switches=2 +watchdog_ns=4000 > "$build/run_$corner.log" 2>&1 &
  eval "pid_$corner=$!"
done
failed=0
for corner in ss ff; do
  eval "wait \$pid_$corner"
  status=$?
  verdict "$build/run_$corner.log" "${corner^^}" $status || failed=1
done

# core_clk phases again from the routed SDF through $sdf_annotate, on the clock path alone.
# Icarus takes the SDF values in the time unit of each cell, not the SDF's TIMESCALE,
# so the models are compiled in picoseconds here.
models=$build/cells_ps
mkdir -p "$models"
for model in "$build"/cells/*.v; do
  sed 's#`timescale 1ns/1fs#`timescale 1ps/1fs#' "$model" > "$models/$(basename "$model")"
done
for corner in ss ff; do
  folder=$build/clock_path_$corner
  selection=$([ $corner = ss ] && echo max || echo min)
  log=$folder/run.log
  mkdir -p "$folder"
  if ! python3 tests/switch/clock_path.py "$build/$stage.v" "$build/$stage.$corner.sdf" "$folder" > "$folder/extract.log" 2>&1; then
    echo "  ${corner^^} clock path: $(tail -1 "$folder/extract.log")"
    failed=1
    continue
  fi
  if ! iverilog -g2012 -gspecify -ginterconnect -T$selection -DSDF -s clock_path_tb -o "$folder/clock_path.vvp" \
      "$models"/*.v "$folder/clock_path.v" tests/switch/clock_path_tb.sv > "$folder/build.log" 2>&1; then
    echo "  ${corner^^} clock path: bench not built, see $folder/build.log"
    failed=1
    continue
  fi
  timeout -k 5 300 vvp -n "$folder/clock_path.vvp" +sdf="$folder/clock_path.sdf" > "$log" 2>&1
  status=$?
  sed "s/^CLOCKPATH /  ${corner^^} clock path with SDF: /" < <(grep '^CLOCKPATH' "$log" | grep -v -e 'PASS$' -e 'FAIL$')
  if [ $status -ne 0 ]; then
    echo "  ${corner^^} clock path: simulation ended with status $status, see $log"
    failed=1
  elif grep -q '^SDF \(ERROR\|WARNING\)' "$log"; then
    echo "  ${corner^^} clock path: SDF not fully annotated, see $log"
    failed=1
  elif grep -q '^CLOCKPATH FAIL' "$log"; then
    echo "  ${corner^^} clock path: a core_clk phase under 444 ps"
    failed=1
  elif ! grep -q '^CLOCKPATH PASS' "$log"; then
    echo "  ${corner^^} clock path: no verdict in $log"
    failed=1
  fi
done

case $stage in
  place*|scan) fail "clock tree not built in $stage" ;;
esac
[ $failed -eq 0 ] || fail "see the logs in $build"
echo "PASS switch-sim netlist: $stage at SS and FF, no core_clk phase under 444 ps with per-cell delays or with the SDF, no beat lost"
