# marsabit_sync: physical flow and checks

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN := marsabit_sync
BUILD ?= build/flow
# A fixed thread count, so that runs repeat exactly
THREADS := 8

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_EXTRA_SDC FLOW_HOOK_FLOORPLAN FLOW_HOOK_PDN FLOW_HOOK_TAP FLOW_HOOK_PLACE_GLOBAL FLOW_HOOK_PLACE_DETAIL

COMMON_TCL := flow/config.tcl flow/setup.tcl flow/checks.tcl
SDC := $(wildcard constraints/*.sdc)
SETTINGS := threads=$(THREADS)

STAMP = @flow/stamp $@ "$(SETTINGS)"

# Runs one OpenROAD stage, with its log and run time
define openroad_stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): flow/$(1).tcl, log in $(BUILD)/logs/$(1).log"
	@start=$$SECONDS; \
	if ! $(OPENROAD) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1; then \
	  tail -20 $(BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; \
	fi; \
	echo "$(1): $$((SECONDS - start)) s" | tee $(BUILD)/logs/$(1).time
endef

.PHONY: all synth floorplan pdn tap place_global place_detail place report check-floorplan ci-place ci clean-flow FORCE

all: place

# ---------------------------------------------------------------- physical flow

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
tap: $(BUILD)/tap.odb
place_global: $(BUILD)/place_global.odb
place_detail: $(BUILD)/place_detail.odb

$(BUILD)/stamps/synth: FORCE
	@test -n "$(RTL)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(STAMP) $(RTL) flow/synth.tcl flow/config.tcl

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	@echo "synth: flow/synth.tcl, log in $(BUILD)/logs/synth.log"
	@start=$$SECONDS; \
	if ! FLOW_RTL="$(RTL)" yosys -c flow/synth.tcl > $(BUILD)/logs/synth.log 2>&1; then \
	  tail -15 $(BUILD)/logs/synth.log; echo "synth failed"; exit 1; \
	fi; \
	echo "synth: $$((SECONDS - start)) s" | tee $(BUILD)/logs/synth.time
	@cat $(BUILD)/reports/synth_summary.txt

$(BUILD)/stamps/floorplan: $(BUILD)/synth.v FORCE
	$(STAMP) $(BUILD)/synth.v flow/floorplan.tcl flow/scan_flops.tcl flow/pins.tcl $(COMMON_TCL) $(FLOW_HOOK_FLOORPLAN)
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(call openroad_stage,floorplan)

$(BUILD)/stamps/pdn: $(BUILD)/floorplan.odb FORCE
	$(STAMP) $(BUILD)/floorplan.odb flow/pdn.tcl $(COMMON_TCL) $(FLOW_HOOK_PDN)
$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn
	$(call openroad_stage,pdn)

$(BUILD)/stamps/tap: $(BUILD)/pdn.odb FORCE
	$(STAMP) $(BUILD)/pdn.odb flow/tap.tcl $(COMMON_TCL) $(FLOW_HOOK_TAP)
$(BUILD)/tap.odb: $(BUILD)/stamps/tap
	$(call openroad_stage,tap)

$(BUILD)/stamps/place_global: $(BUILD)/tap.odb FORCE
	$(STAMP) $(BUILD)/tap.odb flow/place_global.tcl flow/pins.tcl flow/timing.tcl $(COMMON_TCL) $(SDC) $(FLOW_EXTRA_SDC) $(FLOW_HOOK_PLACE_GLOBAL)
$(BUILD)/place_global.odb: $(BUILD)/stamps/place_global
	$(call openroad_stage,place_global)

$(BUILD)/stamps/place_detail: $(BUILD)/place_global.odb FORCE
	$(STAMP) $(BUILD)/place_global.odb flow/place_detail.tcl flow/timing.tcl $(COMMON_TCL) $(SDC) $(FLOW_EXTRA_SDC) $(FLOW_HOOK_PLACE_DETAIL)
$(BUILD)/place_detail.odb: $(BUILD)/stamps/place_detail
	$(call openroad_stage,place_detail)

# Timing after placement: setup at SS and hold at FF, in modes full and half
REPORT_STAGE ?= place_detail
REPORTS := $(foreach mode,full half,$(foreach corner,ss ff,$(BUILD)/reports/$(REPORT_STAGE)_$(mode)_$(corner).txt))

report: $(REPORTS)

$(BUILD)/stamps/report_$(REPORT_STAGE): $(BUILD)/$(REPORT_STAGE).odb FORCE
	$(STAMP) $(BUILD)/$(REPORT_STAGE).odb flow/report.tcl flow/timing.tcl $(COMMON_TCL) $(SDC)

$(BUILD)/reports/$(REPORT_STAGE)_%.txt: $(BUILD)/stamps/report_$(REPORT_STAGE)
	@mkdir -p $(BUILD)/logs
	@echo "report $*: log in $(BUILD)/logs/report_$(REPORT_STAGE)_$*.log"
	@FLOW_REPORT_STAGE=$(REPORT_STAGE) FLOW_REPORT_MODE=$(word 1,$(subst _, ,$*)) FLOW_REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/report.tcl > $(BUILD)/logs/report_$(REPORT_STAGE)_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/report_$(REPORT_STAGE)_$*.log; exit 1; }

place: place_detail report check-floorplan

# ---------------------------------------------------------------- checks

# The chains are stitched in a later stage; until then the check is told so
CHECK_DB ?= $(BUILD)/place_detail.odb
SCAN_UNSTITCHED_OK ?= 1

check-floorplan: $(CHECK_DB)
	@echo "check_floorplan on $(CHECK_DB)"
	@CHECK_DB=$(CHECK_DB) CHECK_SCAN_UNSTITCHED=$(SCAN_UNSTITCHED_OK) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log | grep -E '^(check|FAIL|PASS|  )'; \
	  exit $${PIPESTATUS[0]}

# For CI: the flow through global placement, which stops on an unconstrained endpoint,
# a constraint that names nothing, an illegal macro or an unconnected supply pin.
# The floorplan check reads the legalized placement, because buffers that repair
# adds during global placement can sit in the keep-out until legalization.
ci-place: place_global place_detail
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/place_detail.odb

# The landing checks, the README's test command
ci:
	@scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------- back end

include flow/back_end.mk
include flow/power.mk


# ---------------------------------------------------------------- own checks

include flow/own_checks.mk

# Hand-off views from the final database
.PHONY: views views-check
views views-check: $(BUILD)/final.gds
	@$(MAKE) --no-print-directory -f flow/views.mk BUILD=$(BUILD) THREADS=$(THREADS) $@

# ---------------------------------------------------------------- sign-off

# The whole sign-off: the flow to GDS, the machine's signoff command with nothing beside it,
# then the project's own checks beside the hand-off views. SIGNOFF_ARGS=--record writes
# runs/signoff.csv. In run release-6fc33db the rtl check failed on 2,396 registers while
# the own checks ran beside it and passed alone on the same build, so the checks now wait.
SIGNOFF_OUT ?= build/signoff/marsabit_sync
SIGNOFF_ARGS ?=
OWN_CHECKS := xcheck clock-report port-skew cell-mix switch-sim-rtl switch-sim-netlist switch-words-rtl switch-words-netlist scan-shift mutant-proof

.PHONY: signoff signoff-run own-checks

signoff: gds
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(OWN_BUILD)
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks > $(OWN_BUILD)/own_checks.txt 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory views views-check > $(OWN_BUILD)/views.txt 2>&1 & views=$$!; \
	wait $$own || status=1; \
	wait $$views || { status=1; echo "views or their smoke test failed"; }; \
	cat $(OWN_BUILD)/views.txt $(OWN_BUILD)/own_checks.txt; \
	exit $$status

signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@signoff run signoff/$(DESIGN).toml -j $(THREADS) -D flow=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  | tee $(SIGNOFF_OUT).txt; status=$${PIPESTATUS[0]}; \
	grep -qE '^SIGNOFF (PASS|OPEN)' $(SIGNOFF_OUT).txt || { echo "signoff gave no PASS or OPEN verdict"; exit 1; }; \
	exit $$status

# Every own check runs, whatever the others give; one line each, then the count
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	[ -z "$$failed" ]
