#!/usr/bin/env bash
# Clock, reset, ingress FIFO, report and register file unit benches
set -uo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$repository/build/unit/crossings}
rtl=$repository/rtl
mkdir -p "$work"

command -v verilator > /dev/null || { echo "run_crossings: verilator not found" >&2; exit 1; }
"$repository/scripts/kit_cell_models.sh" "$work/kit_cells" > /dev/null || exit 1
cells=$(grep -E "SIMPLE_SLVT|INVBUF_SLVT" "$work/kit_cells/cells.f")
clocks="$rtl/core_clock_mux.sv $rtl/port_clock_stage.sv $rtl/clock_test_mux.sv $rtl/clock_control.sv $cells"

declare -A sources=(
  [clock_mux_tb]="$clocks"
  [reset_stretch_tb]="$clocks $rtl/reset_control.sv"
  [ingress_fifo_tb]="$rtl/ingress_fifo.sv"
  [report_unit_tb]="$clocks $rtl/report_unit.sv"
  [register_file_tb]="$rtl/config_bit.sv $rtl/register_file.sv"
)

# The FIFO bench takes synchronizers whose first stage may resolve an edge late
declare -A synchronizers=(
  [ingress_fifo_tb]="$repository/tests/unit/sync_cell_skew.sv"
)

passed=0
failed=0
for bench in clock_mux_tb reset_stretch_tb ingress_fifo_tb report_unit_tb register_file_tb; do
  log=$work/$bench.log
  # Random initial state, as in gate-level simulation
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
       --x-initial unique --top-module "$bench" -Mdir "$work/$bench" -o "$bench" \
       "$rtl/marsabit_pkg.sv" "${synchronizers[$bench]:-$rtl/sync_cell.sv}" ${sources[$bench]} \
       "$repository/tests/unit/$bench.sv" > "$log" 2>&1 \
     && "$work/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+5 >> "$log" 2>&1 \
     && grep -q "^[0-9]* passed, 0 failed$" "$log"; then
    echo "PASS $bench: $(grep "passed, " "$log" | tail -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
