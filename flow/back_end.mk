# marsabit_sync back end: scan, clock tree, repair, routing, ECO, fill, final views and GDS.
# Included by the Makefile after place_detail; it also runs alone on a placed database:
#   make -f flow/back_end.mk BUILD=build/flow gds

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD ?= build/flow
THREADS ?= 8
PYTHON_EXE ?= python3
BACK_END_OPENROAD := openroad -exit -no_init -threads $(THREADS)
BACK_END_TCL := flow/back_end.tcl flow/config.tcl flow/setup.tcl flow/checks.tcl flow/timing.tcl
BACK_END_SDC := $(wildcard constraints/*.sdc)
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)

# Modes that the ECO repairs, one session each, the main mode last as in the repair steps.
# If a mode needed a repair, the last session routes every signal net but the clock nets again on its global route.
ECO_MODES ?= shift half full
# One for each entry of repair_steps in flow/back_end.tcl
REPAIR_STEPS := 0 1 2 3 4
BACK_END_SETTINGS := threads=$(THREADS)
BACK_END_STAMP = @flow/stamp $@ "$(BACK_END_SETTINGS)"

# One OpenROAD session with its log and run time: script, log name, environment
define back_end_session
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(2): flow/$(1).tcl, log in $(BUILD)/logs/$(2).log"
	@start=$$SECONDS; \
	if ! $(3) $(BACK_END_OPENROAD) flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1; then \
	  tail -20 $(BUILD)/logs/$(2).log; echo "$(2) failed"; exit 1; \
	fi; \
	echo "$(2): $$((SECONDS - start)) s" | tee $(BUILD)/logs/$(2).time
endef

.PHONY: scan cts route eco final gds back_end report-back-end FORCE
FORCE:

scan: $(BUILD)/scan.odb
cts: $(BUILD)/repair.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
back_end: gds report-back-end

# ---------------------------------------------------------------- scan and clock tree

$(BUILD)/stamps/scan: $(BUILD)/place_detail.odb FORCE
	$(BACK_END_STAMP) $(BUILD)/place_detail.odb flow/scan_stitch.tcl $(BACK_END_TCL) $(BACK_END_SDC)
$(BUILD)/scan.odb: $(BUILD)/stamps/scan
	$(call back_end_session,scan_stitch,scan_stitch)

$(BUILD)/stamps/cts: $(BUILD)/scan.odb FORCE
	$(BACK_END_STAMP) $(BUILD)/scan.odb flow/cts.tcl $(BACK_END_TCL) $(BACK_END_SDC)
$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(call back_end_session,cts,cts)

# Each step rewrites repair.odb: one mode and one corner a session
$(BUILD)/stamps/repair: $(BUILD)/cts.odb FORCE
	$(BACK_END_STAMP) $(BUILD)/cts.odb flow/repair.tcl $(BACK_END_TCL) $(BACK_END_SDC)
$(BUILD)/repair.odb: $(BUILD)/stamps/repair
	@$(foreach step,$(REPAIR_STEPS),$(MAKE) --no-print-directory -f flow/back_end.mk repair-step STEP=$(step) || exit 1;)

.PHONY: repair-step
repair-step:
	$(call back_end_session,repair,repair_$(STEP),FLOW_REPAIR_STEP=$(STEP))

# ---------------------------------------------------------------- routing

$(BUILD)/stamps/route_global: $(BUILD)/repair.odb FORCE
	$(BACK_END_STAMP) $(BUILD)/repair.odb flow/route_global.tcl $(BACK_END_TCL) $(BACK_END_SDC)
$(BUILD)/route_global.odb: $(BUILD)/stamps/route_global
	$(call back_end_session,route_global,route_global)

$(BUILD)/stamps/route: $(BUILD)/route_global.odb FORCE
	$(BACK_END_STAMP) $(BUILD)/route_global.odb flow/route_detail.tcl $(BACK_END_TCL)
$(BUILD)/route.odb: $(BUILD)/stamps/route
	$(call back_end_session,route_detail,route_detail)

# ---------------------------------------------------------------- ECO, fill, final views

$(BUILD)/stamps/eco: $(BUILD)/route.odb FORCE
	@flow/stamp $@ "$(BACK_END_SETTINGS) eco=$(ECO_MODES)" $(BUILD)/route.odb $(BUILD)/route.spef flow/eco.tcl $(BACK_END_TCL) $(BACK_END_SDC)
$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	@rm -f $(BUILD)/eco_placed.odb $(BUILD)/reports/eco.txt
	@for step in $(ECO_MODES) route; do \
	  $(MAKE) --no-print-directory -f flow/back_end.mk eco-step STEP=$$step || exit 1; \
	done

.PHONY: eco-step
eco-step:
	$(call back_end_session,eco,eco_$(STEP),FLOW_ECO_STEP=$(STEP))

# Flavor swaps for what the ECO's routing left, one mode a session, the main mode first
SWAP_MODES ?= full half shift
$(BUILD)/stamps/swap: $(BUILD)/eco.odb FORCE
	$(BACK_END_STAMP) $(BUILD)/eco.odb $(BUILD)/eco.spef flow/eco_swap.tcl $(BACK_END_TCL) $(BACK_END_SDC)
# Each mode: a session that decides the swaps, then one that applies them to the database
$(BUILD)/swap.odb: $(BUILD)/stamps/swap
	@rm -f $(BUILD)/swap.odb $(BUILD)/reports/swap.txt $(BUILD)/reports/swap_*.list
	@for step in $(SWAP_MODES); do \
	  $(MAKE) --no-print-directory -f flow/back_end.mk swap-step STEP=$$step || exit 1; \
	done

.PHONY: swap-step
swap-step:
	$(call back_end_session,eco_swap,swap_$(STEP),FLOW_SWAP_STEP=$(STEP) FLOW_SWAP_PHASE=decide)
	$(call back_end_session,eco_swap,swap_apply_$(STEP),FLOW_SWAP_STEP=$(STEP) FLOW_SWAP_PHASE=apply)

$(BUILD)/stamps/fill: $(BUILD)/swap.odb FORCE
	$(BACK_END_STAMP) $(BUILD)/swap.odb flow/fill.tcl $(BACK_END_TCL)
$(BUILD)/fill.odb: $(BUILD)/stamps/fill
	$(call back_end_session,fill,fill)

$(BUILD)/stamps/final: $(BUILD)/fill.odb FORCE
	$(BACK_END_STAMP) $(BUILD)/fill.odb flow/final.tcl $(BACK_END_TCL)
$(BUILD)/final.odb: $(BUILD)/stamps/final
	$(call back_end_session,final,final)

$(BUILD)/stamps/gds: $(BUILD)/final.odb FORCE
	$(BACK_END_STAMP) $(BUILD)/final.def flow/gds.py
$(BUILD)/final.gds: $(BUILD)/stamps/gds
	@echo "gds: flow/gds.py, log in $(BUILD)/logs/gds.log"
	@start=$$SECONDS; \
	if ! klayout -zz -r flow/gds.py -rd build=$(BUILD) > $(BUILD)/logs/gds.log 2>&1; then \
	  tail -20 $(BUILD)/logs/gds.log; echo "gds failed"; exit 1; \
	fi; \
	echo "gds: $$((SECONDS - start)) s" | tee $(BUILD)/logs/gds.time

# ---------------------------------------------------------------- timing reports

# After the repair (placement parasitics), after routing and at the end (extracted)
REPORT_STAGES := repair route final
REPORT_MODES := full half shift
REPORT_CORNERS := ss ff

define timing_report
$(BUILD)/reports/timing_$(1)_$(2)_$(3).txt: $(BUILD)/$(1).odb flow/timing_report.tcl
	$$(call back_end_session,timing_report,timing_$(1)_$(2)_$(3),FLOW_REPORT_STAGE=$(1) FLOW_REPORT_MODE=$(2) FLOW_REPORT_CORNER=$(3))
endef
$(foreach stage,$(REPORT_STAGES),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(eval $(call timing_report,$(stage),$(mode),$(corner))))))

report-back-end: $(foreach stage,$(REPORT_STAGES),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(BUILD)/reports/timing_$(stage)_$(mode)_$(corner).txt)))
