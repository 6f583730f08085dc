#!/usr/bin/env bash
# core_clk duty cycle of each mux design at SS and FF: tests/switch/mux_duty.sh [DESIGN...]
set -uo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repository"
folder=build/own/mux_duty
mkdir -p "$folder"
designs=${*:-nand2_nand3 nand2_nand2 nand2_nand3_pair nand2_four inverters_nand2_nand3 inverters_x4_nand2_nand3 inverters_nand2x1p5_nand3x2 inverters_x2_gate_drive inverters_lvt_gate inverters_lvt_mux}

status=0
for design in $designs; do
  for corner in ss ff; do
    log=$folder/${design}_$corner.log
    if ! MUX_CORNER=$corner MUX_DESIGN=$design MUX_OUTPUT=$folder FLOW_BUILD=$folder FLOW_THREADS=1 \
        openroad -exit -no_init -threads 1 tests/switch/mux_duty.tcl > "$log" 2>&1; then
      echo "FAIL mux-duty: $design at ${corner^^}, see $log"
      status=1
      continue
    fi
    grep -A3 '^corner' "$log" | grep -v -e '^corner' -e '^--'
  done
done
exit $status
