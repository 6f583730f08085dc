# Workload power estimate of a placed or clock-tree database, before routing.
# Included by the Makefile; it also runs alone on a build folder that holds the stage's database:
#   make -f flow/power.mk BUILD=build/flow power-estimate STAGE=cts

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD ?= build/flow
STAGE ?= cts
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# Other runs share the machine
POWER_THREADS ?= 4
POWER_OPENROAD := openroad -exit -no_init -threads $(POWER_THREADS)
export FLOW_BUILD := $(BUILD)

ACTIVITY := $(BUILD)/activity/workload.saif
ACTIVITY_INPUTS := design.json $(RTL) $(wildcard tb/*.sv tb/models/*.v) tests/power/activity_trace.sv \
  scripts/workload_activity.sh scripts/kit_cell_models.sh
POWER_INPUTS := flow/power_estimate.tcl flow/back_end.tcl flow/config.tcl flow/setup.tcl flow/checks.tcl \
  flow/timing.tcl $(wildcard constraints/*.sdc) signoff/marsabit_sync.limits.toml

.PHONY: activity power-estimate FORCE
FORCE:

activity: $(ACTIVITY)
power-estimate: $(BUILD)/reports/power_$(STAGE).txt

# ---------------------------------------------------------------- workload activity

$(BUILD)/stamps/activity: FORCE
	@test -n "$(RTL)" || { echo "no RTL: design.json lists no files"; exit 1; }
	@flow/stamp $@ "threads=$(POWER_THREADS)" $(ACTIVITY_INPUTS)

$(ACTIVITY): $(BUILD)/stamps/activity
	@mkdir -p $(BUILD)/logs
	@echo "activity: scripts/workload_activity.sh, log in $(BUILD)/logs/activity.log"
	@start=$$SECONDS; \
	if ! ACTIVITY_THREADS=$(POWER_THREADS) scripts/workload_activity.sh $(BUILD)/activity > $(BUILD)/logs/activity.log 2>&1; then \
	  tail -20 $(BUILD)/logs/activity.log; echo "activity failed"; exit 1; \
	fi; \
	echo "activity: $$((SECONDS - start)) s" | tee $(BUILD)/logs/activity.time

# ---------------------------------------------------------------- power estimate

$(BUILD)/stamps/power_$(STAGE): $(BUILD)/$(STAGE).odb $(ACTIVITY) FORCE
	@flow/stamp $@ "threads=$(POWER_THREADS)" $(BUILD)/$(STAGE).odb $(ACTIVITY) $(POWER_INPUTS)

# A report without the estimate line is no report
$(BUILD)/reports/power_$(STAGE).txt: $(BUILD)/stamps/power_$(STAGE)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "power_$(STAGE): flow/power_estimate.tcl, log in $(BUILD)/logs/power_$(STAGE).log"
	@start=$$SECONDS; \
	if ! FLOW_THREADS=$(POWER_THREADS) POWER_ODB=$(BUILD)/$(STAGE).odb POWER_ACTIVITY=$(ACTIVITY) POWER_REPORT=$@ \
	    $(POWER_OPENROAD) flow/power_estimate.tcl > $(BUILD)/logs/power_$(STAGE).log 2>&1; then \
	  tail -20 $(BUILD)/logs/power_$(STAGE).log; echo "power_$(STAGE) failed"; rm -f $@; exit 1; \
	fi; \
	if ! grep -qE '^estimate_mw [0-9.]+$$' $@; then \
	  echo "power_$(STAGE): $@ has no estimate_mw line"; rm -f $@; exit 1; \
	fi; \
	echo "power_$(STAGE): $$((SECONDS - start)) s" | tee $(BUILD)/logs/power_$(STAGE).time
	@grep -E '^(activity from|logic pins|estimate_mw)' $@
