#!/usr/bin/env bash
# Four-state reset check of the RTL top in Icarus
set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"
build=build/own/xcheck
mkdir -p "$build"

fail() {
  echo "FAIL xcheck: $1"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"

# RTL from design.json
rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"
{
  echo "+timescale+1ps/1ps"
  echo "tests/xcheck/kit_cells.v"
  ls tb/models/*.v
  for file in $rtl_files; do
    [ -f "$file" ] || fail "missing RTL file $file"
    # Icarus takes no struct member in a parameter value, so its copy of the file names the
    # rate bit's reset by its position: half is the second field of config_t, bit width - 2
    if grep -q 'CONFIG_RESET\.half' "$file"; then
      awk '/typedef struct packed \{/ && !seen {n = 0; inside = 1; seen = 1; next} inside && /;/ {n++; if (n == 2 && $NF != "half;") bad = 1; if (n == 2) inside = 0} END {exit bad}' rtl/marsabit_pkg.sv \
        || fail "half is not the second field of config_t, so the Icarus copy of $file would be wrong"
      mkdir -p "$build/rtl"
      sed 's/CONFIG_RESET\.half/CONFIG_RESET[$bits(config_t) - 2]/g' "$file" > "$build/rtl/$(basename "$file")"
      file=$build/rtl/$(basename "$file")
    fi
    echo "$file"
  done
  echo "tests/xcheck/xcheck_tb.sv"
} > "$build/files.f"

# Build; Icarus's notes on constant selects in always_* blocks are left out of the summary
if ! iverilog -g2012 -s xcheck_tb -o "$build/xcheck.vvp" -c "$build/files.f" > "$build/build.log" 2>&1; then
  grep -v -e 'sorry: constant selects' -e 'cannot be synthesized' "$build/build.log" | sort -u | head -10
  fail "Icarus cannot build the RTL, see $build/build.log"
fi

timeout -k 5 600 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
status=$?
grep '^XCHECK' "$build/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $build/run.log"
grep -q '^XCHECK FAIL' "$build/run.log" && fail "an output is unknown after reset, see $build/run.log"
grep -q '^XCHECK PASS' "$build/run.log" || fail "no verdict in $build/run.log"
echo "PASS xcheck: control outputs known after reset"
