# Own checks that sign-off does not make, each ending on one PASS or FAIL line

OWN_BUILD := build/own
OWN_OPENROAD := openroad -exit -no_init -threads 1
OWN_LINES := -e '^[a-z_]* [a-z]* [SF][SF]:' -e '^[a-z_]*: ' -e '^  ' -e '^PASS ' -e '^FAIL '

.PHONY: xcheck clock-report port-skew cell-mix switch-sim-rtl switch-sim-netlist switch-words-rtl switch-words-netlist scan-shift mutant-proof

xcheck:
	@scripts/xcheck_reset.sh

switch-sim-rtl:
	@scripts/switch_sim.sh rtl

switch-sim-netlist:
	@scripts/switch_sim.sh netlist

# A model case across rate switches, every report and offset word against its .expect. The
# netlist runs the short round_trip case: resume took 77 to 81 minutes a corner there.
switch-words-rtl:
	@scripts/switch_words.sh rtl resume

switch-words-netlist:
	@scripts/switch_words.sh netlist round_trip

scan-shift:
	@scripts/scan_shift.sh

# General mutant 17 (the slow gate of the port clock stage, whose B pin is tied low) proved
# equivalent, and the same proof on the live fast gate, which must find a counterexample
mutant-proof:
	@status=0; \
	for value in 0 1; do \
	  tests/mutants/prove_port_gate.sh clk_slow $$value; slow=$$?; \
	  tests/mutants/prove_port_gate.sh clk_fast $$value; fast=$$?; \
	  if [ $$slow -ne 0 ] || [ $$fast -ne 1 ]; then \
	    echo "FAIL mutant_proof: stuck at $$value, clk_slow proof exit $$slow (0 wanted), clk_fast exit $$fast (1 wanted)"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS mutant_proof: clk_slow mutants stuck at 0 and 1 proved equivalent, clk_fast mutants refuted"; \
	exit $$status

cell-mix:
	@mkdir -p $(OWN_BUILD)
	@$(OWN_OPENROAD) scripts/cell_mix.tcl > $(OWN_BUILD)/cell_mix.log 2>&1; status=$$?; \
	grep $(OWN_LINES) $(OWN_BUILD)/cell_mix.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(OWN_BUILD)/cell_mix.log; then \
	  echo "FAIL cell_mix: OpenROAD ended with status $$status, see $(OWN_BUILD)/cell_mix.log"; \
	fi; \
	exit $$status

# One OpenROAD session for each mode and corner, side by side: $(1) folder, $(2) script, $(3) sessions
define own_sessions
	@mkdir -p $(OWN_BUILD)/$(1)
	@pids=(); \
	for session in $(3); do \
	  CLOCK_MODE=$${session%_*} CLOCK_CORNER=$${session#*_} FLOW_THREADS=1 \
	    $(OWN_OPENROAD) scripts/$(2) > $(OWN_BUILD)/$(1)/$$session.log 2>&1 & \
	  pids+=($$!); \
	done; \
	failed=0; \
	for pid in $${pids[@]}; do wait $$pid || failed=$$((failed + 1)); done; \
	for session in $(3); do \
	  log=$(OWN_BUILD)/$(1)/$$session.log; \
	  grep $(OWN_LINES) $$log | sed -E 's/^(PASS|FAIL) /  \1 /'; \
	  grep -q '^PASS ' $$log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL $(1): see $(OWN_BUILD)/$(1)/*.log"; exit 1; fi; \
	echo "PASS $(1): $(words $(3)) sessions"
endef

clock-report:
	$(call own_sessions,clock-report,clock_report.tcl,full_ss full_ff half_ss half_ff shift_ss shift_ff)

port-skew:
	$(call own_sessions,port-skew,port_skew.tcl,full_ss full_ff)
