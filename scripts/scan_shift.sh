#!/usr/bin/env bash
# Scan shift on the netlist with its delays at SS and FF, through all sixteen chains
set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"
build=build/own/scan
mkdir -p "$build"

fail() {
  echo "FAIL scan-shift: $1"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"

database=${SCAN_DB:-}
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

# Chains from the netlist, with their length and inversion
rm -f "$build/chains.args"
SCAN_DB=$database SCAN_ARGS=$build/chains.args openroad -exit -no_init -threads 1 tests/scan/chains.tcl > "$build/chains.log" 2>&1
status=$?
grep -e '^scan chains' -e '^  chain' -e '^chain' "$build/chains.log"
if grep -q '^chains not stitched' "$build/chains.log"; then
  fail "chains not stitched in $stage"
fi
[ $status -eq 0 ] && [ -s "$build/chains.args" ] || fail "chain trace failed, see $build/chains.log"

# Netlist with its delays at SS and FF, then one build for each corner
tests/switch/delay_netlist.sh "$database" "$build" || fail "no netlist with delays"
for corner in ss ff; do
  iverilog -g2012 -gspecify -s scan_tb -o "$build/$corner/scan.vvp" \
    "$build/$corner/cells.v" "$build/$corner/netlist.v" tests/scan/scan_tb.sv > "$build/build_$corner.log" 2>&1 &
done
wait -n || fail "scan bench not built, see $build/build_*.log"
wait -n || fail "scan bench not built, see $build/build_*.log"

mapfile -t chain_arguments < "$build/chains.args"
for corner in ss ff; do
  timeout -k 5 900 vvp -n "$build/$corner/scan.vvp" "${chain_arguments[@]}" > "$build/run_$corner.log" 2>&1 &
  eval "pid_$corner=$!"
done
failed=0
for corner in ss ff; do
  eval "wait \$pid_$corner"
  status=$?
  grep '^SCAN chain' "$build/run_$corner.log" | grep -v ' 0 of ' | sed "s/^SCAN /  ${corner^^}: /"
  if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$build/run_$corner.log"; then
    echo "  ${corner^^}: failed, see $build/run_$corner.log"
    failed=1
  fi
done
[ $failed -eq 0 ] || fail "a chain does not shift, see $build/run_*.log"
echo "PASS scan-shift: every chain of $stage shifts its marker through at SS and FF"
