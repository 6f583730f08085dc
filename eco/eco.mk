# Functional ECO on the frozen build's signed-off database: the report kept when the port
# stage empties the buffer on the same edge. Included by the Makefile.
#   make eco-gds        the ECO's database and GDS in build/eco/flow

ECO_BUILD ?= build/eco
ECO_FLOW := $(ECO_BUILD)/flow
ECO_SOURCE := $(ECO_BUILD)/src
ECO_START ?= $(BUILD)/final.odb
ECO_OPENROAD := openroad -exit -no_init -threads $(THREADS)
ECO_TCL := flow/back_end.tcl flow/config.tcl flow/setup.tcl flow/checks.tcl flow/timing.tcl
ECO_FROZEN_SOURCES := $(RTL) $(shell find tb model tests -type f 2>/dev/null | sort) design.json doc/plan.rst doc/interface.rst
ECO_STAMP = @flow/stamp $@ "threads=$(THREADS)"
ECO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib* \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# One OpenROAD session of the ECO: script, log name
define eco_session
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "$(2): $(1), log in $(ECO_FLOW)/logs/$(2).log"
	@start=$$SECONDS; \
	if ! FLOW_BUILD=$(ECO_FLOW) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START:.odb=.spef) $(3) $(ECO_OPENROAD) $(1) > $(ECO_FLOW)/logs/$(2).log 2>&1; then \
	  tail -20 $(ECO_FLOW)/logs/$(2).log; echo "$(2) failed"; exit 1; \
	fi; \
	echo "$(2): $$((SECONDS - start)) s" | tee $(ECO_FLOW)/logs/$(2).time
endef

.PHONY: eco-source eco-synth eco-netlist eco-place eco-route eco-check eco-gds eco-bench-released eco-rectify-fail eco-place-fail

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_BUILD)/synth/synth.v
eco-netlist: $(ECO_FLOW)/eco_netlist.odb
eco-place: $(ECO_FLOW)/eco_placed.odb
eco-route: $(ECO_FLOW)/eco_routed.odb
eco-gds: $(ECO_FLOW)/final.gds

# ---------------------------------------------------------------- patched copy and its synthesis

$(ECO_BUILD)/stamps/source: FORCE
	$(ECO_STAMP) $(ECO_FROZEN_SOURCES) eco/report_keep.patch eco/make_source.sh
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/stamps/source
	@eco/make_source.sh $(ECO_BUILD)

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))' 2>/dev/null)

$(ECO_BUILD)/stamps/synth: $(ECO_SOURCE)/design.json FORCE
	$(ECO_STAMP) $(ECO_SOURCE)/design.json $(ECO_RTL) flow/synth.tcl flow/config.tcl
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_BUILD)/synth/logs
	@echo "eco synth: flow/synth.tcl on the patched copy, log in $(ECO_BUILD)/synth/logs/synth.log"
	@start=$$SECONDS; \
	if ! FLOW_BUILD=$(ECO_BUILD)/synth FLOW_RTL="$(ECO_RTL)" yosys -c flow/synth.tcl > $(ECO_BUILD)/synth/logs/synth.log 2>&1; then \
	  tail -15 $(ECO_BUILD)/synth/logs/synth.log; echo "eco synth failed"; exit 1; \
	fi; \
	echo "eco synth: $$((SECONDS - start)) s" | tee $(ECO_BUILD)/synth/logs/synth.time
	@cat $(ECO_BUILD)/synth/reports/synth_summary.txt

# ---------------------------------------------------------------- netlist patch

$(ECO_BUILD)/stamps/dump: $(ECO_START) FORCE
	$(ECO_STAMP) $(ECO_START) eco/dump_netlist.tcl
$(ECO_FLOW)/start_netlist.tsv: $(ECO_BUILD)/stamps/dump
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco dump: eco/dump_netlist.tcl, log in $(ECO_FLOW)/logs/dump_netlist.log"
	@ECO_DATABASE=$(ECO_START) ECO_NETLIST=$@ $(ECO_OPENROAD) eco/dump_netlist.tcl > $(ECO_FLOW)/logs/dump_netlist.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/dump_netlist.log; exit 1; }

$(ECO_BUILD)/stamps/rectify: $(ECO_FLOW)/start_netlist.tsv $(ECO_BUILD)/synth/synth.v FORCE
	$(ECO_STAMP) $(ECO_FLOW)/start_netlist.tsv $(ECO_BUILD)/synth/synth.v eco/rectify.py
$(ECO_FLOW)/eco_edits.tcl: $(ECO_BUILD)/stamps/rectify
	@mkdir -p $(ECO_FLOW)/reports
	@echo "eco rectify: eco/rectify.py, report in $(ECO_FLOW)/reports/eco_patch.txt"
	@python3 eco/rectify.py --database $(ECO_FLOW)/start_netlist.tsv --patched $(ECO_BUILD)/synth/synth.v \
	  --libs "$(ECO_LIBS)" --edits $(ECO_FLOW)/eco_edits.tcl --nets $(ECO_FLOW)/eco_nets.tcl \
	  --report $(ECO_FLOW)/reports/eco_patch.txt > $(ECO_FLOW)/logs/rectify.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/rectify.log; rm -f $@; exit 1; }
	@sed -n '/^rectification/,/^load pins/p' $(ECO_FLOW)/reports/eco_patch.txt

$(ECO_BUILD)/stamps/netlist: $(ECO_FLOW)/eco_edits.tcl FORCE
	$(ECO_STAMP) $(ECO_START) $(ECO_FLOW)/eco_edits.tcl eco/netlist.tcl $(ECO_TCL)
$(ECO_FLOW)/eco_netlist.odb: $(ECO_BUILD)/stamps/netlist
	$(call eco_session,eco/netlist.tcl,eco_netlist)

# ---------------------------------------------------------------- placement and routing

$(ECO_BUILD)/stamps/place: $(ECO_FLOW)/eco_netlist.odb FORCE
	$(ECO_STAMP) $(ECO_FLOW)/eco_netlist.odb $(ECO_START:.odb=.spef) $(ECO_FLOW)/eco_nets.tcl eco/place.tcl $(ECO_TCL) $(wildcard constraints/*.sdc)
$(ECO_FLOW)/eco_placed.odb: $(ECO_BUILD)/stamps/place
	$(call eco_session,eco/place.tcl,eco_place)

$(ECO_BUILD)/stamps/route: $(ECO_FLOW)/eco_placed.odb FORCE
	$(ECO_STAMP) $(ECO_FLOW)/eco_placed.odb eco/route.tcl $(ECO_TCL)
$(ECO_FLOW)/eco_routed.odb: $(ECO_BUILD)/stamps/route
	$(call eco_session,eco/route.tcl,eco_route)

# Timing of the routed ECO in every mode at both corners, extracted; a miss stops the ECO
ECO_CHECKS := $(foreach mode,full half shift,$(foreach corner,ss ff,$(ECO_FLOW)/reports/eco_check_$(mode)_$(corner).txt))
$(ECO_FLOW)/reports/eco_check_%.txt: $(ECO_FLOW)/eco_routed.odb eco/check.tcl $(ECO_TCL) $(wildcard constraints/*.sdc)
	$(call eco_session,eco/check.tcl,eco_check_$*,ECO_CHECK_MODE=$(word 1,$(subst _, ,$*)) ECO_CHECK_CORNER=$(word 2,$(subst _, ,$*)))
eco-check: $(ECO_CHECKS)
	@for report in $(ECO_CHECKS); do sed -n 3p $$report; done

$(ECO_FLOW)/eco_checked.odb: $(ECO_CHECKS)
	@cp $(ECO_FLOW)/eco_routed.odb $@
	@cp $(ECO_FLOW)/eco_routed.spef $(ECO_FLOW)/eco_checked.spef

# ---------------------------------------------------------------- fill, final views and GDS

$(ECO_BUILD)/stamps/fill: $(ECO_FLOW)/eco_checked.odb FORCE
	$(ECO_STAMP) $(ECO_FLOW)/eco_checked.odb eco/fill.tcl $(ECO_TCL)
$(ECO_FLOW)/fill.odb: $(ECO_BUILD)/stamps/fill
	$(call eco_session,eco/fill.tcl,eco_fill)

$(ECO_BUILD)/stamps/final: $(ECO_FLOW)/fill.odb FORCE
	$(ECO_STAMP) $(ECO_FLOW)/fill.odb flow/final.tcl $(ECO_TCL)
$(ECO_FLOW)/final.odb: $(ECO_BUILD)/stamps/final
	$(call eco_session,flow/final.tcl,final)

$(ECO_BUILD)/stamps/gds: $(ECO_FLOW)/final.odb FORCE
	$(ECO_STAMP) $(ECO_FLOW)/final.def flow/gds.py
$(ECO_FLOW)/final.gds: $(ECO_BUILD)/stamps/gds
	@echo "eco gds: flow/gds.py, log in $(ECO_FLOW)/logs/gds.log"
	@start=$$SECONDS; \
	if ! klayout -zz -r flow/gds.py -rd build=$(ECO_FLOW) > $(ECO_FLOW)/logs/gds.log 2>&1; then \
	  tail -20 $(ECO_FLOW)/logs/gds.log; echo "eco gds failed"; exit 1; \
	fi; \
	echo "eco gds: $$((SECONDS - start)) s" | tee $(ECO_FLOW)/logs/gds.time

# ---------------------------------------------------------------- the test first

# The patched bench on the released RTL: the report sweep of run protocol must drop a report
# that the specification keeps, in both rates
ECO_RELEASED_UNIT ?= rtl/report_unit.sv
eco-bench-released:
	@eco/make_source.sh build/eco_released > /dev/null
	@cp $(ECO_RELEASED_UNIT) build/eco_released/src/rtl/report_unit.sv
	@mkdir -p build/signoff
	@signoff run signoff/$(DESIGN)_eco.toml -j 4 --only bench -D eco=build/eco_released \
	  --out build/signoff/eco_bench_released > build/signoff/eco_bench_released.txt 2>&1; \
	grep -h '^SWEEP\|^ERROR' build/signoff/eco_bench_released/bench/*protocol*.log 2>/dev/null; \
	if grep -qE '^FAIL +bench' build/signoff/eco_bench_released.txt && \
	   grep -hq 'full rate, rpt_ready at -1: burst [0-9]* dropped' build/signoff/eco_bench_released/bench/*protocol*.log && \
	   grep -hq 'half rate, rpt_ready at -1: burst [0-9]* dropped' build/signoff/eco_bench_released/bench/*protocol*.log; then \
	  echo "PASS eco-bench-released: the released RTL drops the report at offset -1 in both rates"; \
	else \
	  echo "FAIL eco-bench-released: the released RTL did not fail as expected, see build/signoff/eco_bench_released"; exit 1; \
	fi

# ---------------------------------------------------------------- the ECO's own checks seen to fail

# eco/rectify.py's second simulation, on a patch with one load pin put back (eco/rectify_fail.py)
eco-rectify-fail: $(ECO_FLOW)/start_netlist.tsv $(ECO_BUILD)/synth/synth.v
	@mkdir -p $(ECO_BUILD)/fail
	@python3 eco/rectify_fail.py --database $(ECO_FLOW)/start_netlist.tsv --patched $(ECO_BUILD)/synth/synth.v \
	  --libs "$(ECO_LIBS)" --edits $(ECO_BUILD)/fail/eco_edits.tcl --nets $(ECO_BUILD)/fail/eco_nets.tcl \
	  > $(ECO_BUILD)/fail/rectify_fail.log 2>&1; status=$$?; \
	grep -E '^rectify_fail|^state-element inputs that differ after|^PASS|^FAIL' $(ECO_BUILD)/fail/rectify_fail.log; \
	test -e $(ECO_BUILD)/fail/eco_edits.tcl && { echo "FAIL eco-rectify-fail: edits were written"; exit 1; }; \
	exit $$status

# eco/place.tcl's test that no frozen cell moves, on a netlist database with one frozen cell
# off its site (eco/place_fail.tcl), run by a copy of eco/place.tcl that leaves that cell
# unlocked
ECO_FAIL_FLOW := $(ECO_BUILD)/fail/place
eco-place-fail: $(ECO_FLOW)/eco_netlist.odb
	@rm -rf $(ECO_FAIL_FLOW) && mkdir -p $(ECO_FAIL_FLOW)/logs $(ECO_FAIL_FLOW)/reports
	@cp $(ECO_FLOW)/eco_nets.tcl $(ECO_FAIL_FLOW)/
	@FLOW_BUILD=$(ECO_FAIL_FLOW) ECO_FAIL_FROM=$(ECO_FLOW) $(ECO_OPENROAD) eco/place_fail.tcl \
	  > $(ECO_FAIL_FLOW)/logs/place_fail.log 2>&1 || { tail -20 $(ECO_FAIL_FLOW)/logs/place_fail.log; exit 1; }
	@grep '^moved' $(ECO_FAIL_FLOW)/logs/place_fail.log
	@sed -e 's|^source .*back_end.tcl.*|source $(CURDIR)/flow/back_end.tcl|' \
	  -e 's|^\( *\)\$$inst setPlacementStatus LOCKED$$|\1if {[$$inst getName] ne $$::env(ECO_FAIL_CELL)} { $$inst setPlacementStatus LOCKED }|' \
	  eco/place.tcl > $(ECO_FAIL_FLOW)/place_unlocked.tcl
	@test $$(diff eco/place.tcl $(ECO_FAIL_FLOW)/place_unlocked.tcl | grep -c '^<') -eq 2 \
	  || { echo "FAIL eco-place-fail: the copy of eco/place.tcl did not change exactly its source line and its lock"; exit 1; }
	@if ECO_FAIL_CELL=$$(cat $(ECO_FAIL_FLOW)/moved_cell.txt) FLOW_BUILD=$(ECO_FAIL_FLOW) ECO_START=$(ECO_START) \
	  ECO_START_SPEF=$(ECO_START:.odb=.spef) $(ECO_OPENROAD) $(ECO_FAIL_FLOW)/place_unlocked.tcl \
	  > $(ECO_FAIL_FLOW)/logs/eco_place.log 2>&1; then \
	  echo "FAIL eco-place-fail: the copy of eco/place.tcl accepted a moved frozen cell"; exit 1; \
	fi; \
	grep -m 1 'cells moved' $(ECO_FAIL_FLOW)/logs/eco_place.log || { tail -5 $(ECO_FAIL_FLOW)/logs/eco_place.log; \
	  echo "FAIL eco-place-fail: the copy of eco/place.tcl stopped otherwise"; exit 1; }; \
	test ! -e $(ECO_FAIL_FLOW)/eco_placed.odb || { echo "FAIL eco-place-fail: a placed database was written"; exit 1; }; \
	echo "PASS eco-place-fail: the test that no frozen cell moves stopped the copy that left one cell unlocked"
