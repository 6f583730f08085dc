#!/usr/bin/env bash
# Capture and cross-correlator unit bench at several lane counts: run_correlator.sh [work] [plusargs]
set -uo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$repository/build/unit/correlator}
shift $(( $# > 0 ? 1 : 0 ))
rtl=$repository/rtl
lane_counts=${LANE_COUNTS:-"12 16 20 24"}
mkdir -p "$work"

command -v verilator > /dev/null || { echo "run_correlator: verilator not found" >&2; exit 1; }
"$repository/scripts/kit_cell_models.sh" "$work/kit_cells" > /dev/null || exit 1
cells=$(grep -E "SEQ_SLVT" "$work/kit_cells/cells.f")

sources="$rtl/marsabit_pkg.sv $rtl/rotator_table.sv $rtl/ltf_reference.sv $rtl/rotator.sv
  $rtl/sram_1p_256x64.sv $repository/tb/models/fakeram_256x64.v $rtl/clock_gate.sv $rtl/sram_clock_gate.sv $cells
  $rtl/ltf_capture.sv $rtl/correlator_lane.sv $rtl/sample_window.sv $rtl/lag_energy.sv
  $rtl/peak_search.sv $rtl/cross_correlator.sv $repository/tests/unit/correlator_tb.sv"

passed=0
failed=0
for lanes in $lane_counts; do
  log=$work/correlator_tb_$lanes.log
  # Random initial state, as in gate-level simulation
  if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
       --x-initial unique --unroll-count 4 --output-split 4000 -CFLAGS -O1 -j 4 \
       --top-module correlator_tb -GLANES="$lanes" -Mdir "$work/lanes_$lanes" -o correlator_tb \
       $sources > "$log" 2>&1 \
     && "$work/lanes_$lanes/correlator_tb" +verilator+rand+reset+2 +verilator+seed+5 "$@" >> "$log" 2>&1 \
     && grep -q "^PASS" "$log"; then
    echo "PASS correlator_tb LANES $lanes"
    grep "^LANES" "$log"
    passed=$((passed + 1))
  else
    echo "FAIL correlator_tb LANES $lanes (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
