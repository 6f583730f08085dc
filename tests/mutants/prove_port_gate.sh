#!/usr/bin/env bash
# Equivalence proof for a stuck-at mutant on the A pin of a gate in the port clock stage.
#
#   tests/mutants/prove_port_gate.sh [NET [VALUE]]      NET defaults to clk_slow, VALUE to 0
#
# The port clock stage (rtl/port_clock_stage.sv) is read twice with the kit's Liberty
# functions: as written, and with the one A pin that NET drives tied to VALUE. Yosys builds
# the miter of the two and proves with its SAT solver that no input makes them differ.
# With clk_slow this is general mutant 17 of the sign-off draw, which survives because the
# slow gate's B pin is tied low; stuck at 1 it is general mutant 26 of release 2.1's draw,
# after the mux cells changed. With clk_fast the proof must fail (the fast gate is live
# in functional modes): that is the run on a bad input.
# Exit 0: proved equivalent. Exit 1: a counterexample. Exit 2: the proof could not run.
set -uo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
net=${1:-clk_slow}
value=${2:-0}
case $value in 0|1) ;; *) echo "prove_port_gate: VALUE must be 0 or 1" >&2; exit 2 ;; esac
work=${MUTANT_PROOF_BUILD:-$repository/build/mutant_proof}/${net}_$value
mkdir -p "$work"

command -v yosys > /dev/null || { echo "prove_port_gate: yosys not found" >&2; exit 2; }
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
for part in SIMPLE_SLVT_TT_nldm_211120 INVBUF_SLVT_TT_nldm_220122; do
  source_lib=$library/asap7sc7p5t_$part.lib.gz
  [ -f "$source_lib" ] || { echo "prove_port_gate: missing $source_lib" >&2; exit 2; }
  zcat "$source_lib" > "$work/$part.lib" || exit 2
done

stage=$repository/rtl/port_clock_stage.sv
count=$(grep -c "\.A ($net)," "$stage")
if [ "$count" -ne 1 ]; then
  echo "prove_port_gate: $count A pins on net $net, expected 1" >&2
  exit 2
fi
sed -e "s/\.A ($net),/.A (1'b$value),/" -e "s/^module port_clock_stage/module port_clock_stage_mutant/" \
  "$stage" > "$work/port_clock_stage_mutant.sv"

cat > "$work/proof.ys" <<YOSYS
read_liberty $work/SIMPLE_SLVT_TT_nldm_211120.lib
read_liberty $work/INVBUF_SLVT_TT_nldm_220122.lib
read_verilog -sv $stage
read_verilog -sv $work/port_clock_stage_mutant.sv
hierarchy -check
flatten
opt_clean
miter -equiv -flatten -make_assert port_clock_stage port_clock_stage_mutant miter
sat -verify -prove-asserts -show-inputs miter
YOSYS

if yosys -q -l "$work/proof.log" -s "$work/proof.ys" > /dev/null 2>&1; then
  if grep -q "SAT proof finished - no model found: SUCCESS" "$work/proof.log"; then
    echo "prove_port_gate: $net stuck at $value at its A pin changes no output of the port clock stage (proved)"
    exit 0
  fi
  echo "prove_port_gate: yosys ended without a proof line, see $work/proof.log" >&2
  exit 2
fi
if grep -q "SAT proof finished - model found: FAIL" "$work/proof.log"; then
  echo "prove_port_gate: $net stuck at $value at its A pin changes the port clock (counterexample in $work/proof.log)"
  exit 1
fi
echo "prove_port_gate: yosys failed, see $work/proof.log" >&2
exit 2
