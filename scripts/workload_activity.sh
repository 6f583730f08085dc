#!/usr/bin/env bash
# The workload's switching activity in the DUT, as SAIF: scripts/workload_activity.sh FOLDER
set -uo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"
if [ $# -ne 1 ]; then
  echo "usage: scripts/workload_activity.sh FOLDER" >&2
  exit 2
fi
folder=$(mkdir -p "$1" && cd "$1" && pwd) || { echo "workload_activity: cannot make $1" >&2; exit 1; }
objects=$folder/obj
activity=$folder/workload.saif
log=$folder/workload.log
threads=${ACTIVITY_THREADS:-4}
mkdir -p "$objects"
rm -f "$activity"

# Sources as the bench builds them
rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || { echo "workload_activity: cannot read the RTL file list in design.json" >&2; exit 1; }
models=(tb/models/*.v)
bench_files=(
  tb/marsabit_tb_pkg.sv
  tb/marsabit_bench_if.sv
  tb/marsabit_agents_pkg.sv
  tb/marsabit_bench_pkg.sv
  tb/marsabit_tb.sv
)
scripts/kit_cell_models.sh "$folder/kit_cells" > "$folder/kit_cells.log" 2>&1 || {
  echo "workload_activity: kit_cell_models.sh failed, see $folder/kit_cells.log" >&2
  exit 1
}

# Build with SAIF tracing
start=$SECONDS
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --trace-saif --trace-max-array 65536 --trace-max-width 65536 --top-module marsabit_tb -Mdir "$objects" -o marsabit_tb \
    -f "$folder/kit_cells/cells.f" "${models[@]}" $rtl_files "${bench_files[@]}" \
    tests/power/activity_trace.sv > "$folder/build.log" 2>&1; then
  grep -m 20 '%Error' "$folder/build.log" >&2
  echo "workload_activity: Verilator build failed, see $folder/build.log" >&2
  exit 1
fi
echo "workload_activity: built in $((SECONDS - start)) s"

# Workload run
start=$SECONDS
"$objects/marsabit_tb" +test=workload +period_ns=0.8889 +activity="$activity" > "$log" 2>&1
status=$?
echo "workload_activity: ran in $((SECONDS - start)) s"
grep '^FIGURE' "$log" | sed 's/^/  /'
if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "workload_activity: the workload failed, see $log" >&2
  exit 1
fi
if [ ! -s "$activity" ] || ! grep -q '(INSTANCE dut' "$activity"; then
  echo "workload_activity: no DUT activity in $activity" >&2
  exit 1
fi
echo "workload_activity: $activity, $(du -m "$activity" | cut -f1) MB"
