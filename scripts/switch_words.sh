#!/usr/bin/env bash
# Model case across rate switches, words against the .expect: scripts/switch_words.sh rtl | netlist [CASE]
set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"
view=${1:-rtl}
case_name=${2:-resume}
build=build/own/switch_words_$view
mkdir -p "$build"

fail() {
  echo "FAIL switch-words $view $case_name: $1"
  exit 1
}

# Verdict of one run from its log
verdict() {
  local log=$1
  local label=$2
  local status=$3
  grep '^WORDS' "$log" | grep -v -e '^WORDS PASS$' -e '^WORDS FAIL$' | head -n 40 | sed "s/^WORDS /  $label: /"
  if [ "$status" -ne 0 ]; then
    echo "  $label: simulation ended with status $status, see $log"
    return 1
  fi
  grep -q '^WORDS FAIL$' "$log" && return 1
  grep -q '^WORDS PASS$' "$log" || { echo "  $label: no verdict in $log"; return 1; }
  return 0
}

cases=tests/cases
stim=$cases/$case_name.stim
expect=$cases/$case_name.expect
[ -f "$stim" ] || fail "missing $stim"
[ -f "$expect" ] || fail "missing $expect"
grep -q '^02000004' "$stim" || fail "$stim writes no CTRL, so it switches no rate"
plusargs=(+case="$case_name" +stim="$stim" +expect="$expect")

rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"

# RTL in Verilator, as switch_sim.sh builds it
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
      --top-module words_tb -Mdir "$build/obj" -o words_tb \
      -f "$build/kit_cells/cells.f" tb/models/*.v "${sources[@]}" tests/switch/words_tb.sv \
      > "$build/build.log" 2>&1; then
    grep -m 10 '%Error' "$build/build.log"
    fail "Verilator cannot build the bench, see $build/build.log"
  fi
  log=$build/run_$case_name.log
  start=$(date +%s)
  timeout -k 5 900 "$build/obj/words_tb" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict "$log" RTL $status || fail "see $log"
  echo "PASS switch-words rtl $case_name: every report and offset word and the counters as in $expect ($seconds s)"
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
echo "switch-words netlist $case_name: $database"

# Netlist with its delays at SS and FF, then one build for each corner
tests/switch/delay_netlist.sh "$database" "$build" || fail "no netlist with delays"
for corner in ss ff; do
  iverilog -g2012 -gspecify -s words_tb -o "$build/$corner/words.vvp" \
    "$build/$corner/cells.v" "$build/$corner/netlist.v" tests/switch/words_tb.sv > "$build/build_$corner.log" 2>&1 &
done
wait -n || fail "netlist bench not built, see $build/build_*.log"
wait -n || fail "netlist bench not built, see $build/build_*.log"

# Both corners side by side, each timed
limit=${SWITCH_WORDS_SECONDS:-7200}
for corner in ss ff; do
  (
    start=$(date +%s)
    timeout -k 5 "$limit" vvp -n "$build/$corner/words.vvp" "${plusargs[@]}" > "$build/run_${case_name}_$corner.log" 2>&1
    status=$?
    echo $(( $(date +%s) - start )) > "$build/run_${case_name}_$corner.seconds"
    exit $status
  ) &
  eval "pid_$corner=$!"
done
failed=0
times=()
for corner in ss ff; do
  eval "wait \$pid_$corner"
  status=$?
  verdict "$build/run_${case_name}_$corner.log" "${corner^^}" $status || failed=1
  times+=("${corner^^} $(cat "$build/run_${case_name}_$corner.seconds" 2>/dev/null || echo '?') s")
done
times=$(IFS=,; echo "${times[*]}" | sed 's/,/, /')

case $stage in
  place*|scan) fail "clock tree not built in $stage" ;;
esac
[ $failed -eq 0 ] || fail "see the logs in $build ($times)"
echo "PASS switch-words netlist $case_name: $stage at SS and FF, every report and offset word and the counters as in $expect ($times)"
