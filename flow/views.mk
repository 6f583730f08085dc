# marsabit_sync hand-off views and their smoke test, from the final database.
# Included by the Makefile after the back end; it also runs alone on a finished build folder:
#   make -f flow/views.mk BUILD=build/flow views views-check

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN ?= marsabit_sync
BUILD ?= build/flow
THREADS ?= 8
PYTHON_EXE ?= python3
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)

VIEWS_DIR ?= $(BUILD)/views
VIEWS_OPENROAD := openroad -exit -no_init -threads $(THREADS)
VIEWS_TCL := flow/back_end.tcl flow/config.tcl flow/setup.tcl flow/checks.tcl flow/timing.tcl
VIEWS_MODES := full half shift
MODEL_MODES := full half
MODEL_CORNERS := ss ff

VIEW_GDS := $(VIEWS_DIR)/$(DESIGN).gds
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEW_PHYSICAL := $(VIEWS_DIR)/$(DESIGN)_physical.v
VIEW_SPEF := $(VIEWS_DIR)/$(DESIGN).spef
VIEW_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_LIB := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEWS := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIB)

# One OpenROAD session with its log and run time: script, log name, environment
define views_session
	@mkdir -p $(VIEWS_DIR) $(BUILD)/logs
	@echo "$(2): flow/$(1).tcl, log in $(BUILD)/logs/$(2).log"
	@start=$$SECONDS; \
	if ! $(3) $(VIEWS_OPENROAD) flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1; then \
	  tail -20 $(BUILD)/logs/$(2).log; echo "$(2) failed"; exit 1; \
	fi; \
	echo "$(2): $$((SECONDS - start)) s" | tee $(BUILD)/logs/$(2).time
endef

.PHONY: views views-check

views: $(VIEWS)
	@ls -l $(VIEWS)

# ---------------------------------------------------------------- views

# flow/final.tcl writes the netlist and the parasitics beside the database
$(BUILD)/final.spef: $(BUILD)/final.odb ;

$(VIEW_GDS): $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The kit has one set of extraction rules, so one SPEF serves SS and FF
$(VIEW_SPEF): $(BUILD)/final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) &: $(BUILD)/final.odb flow/views_physical.tcl $(VIEWS_TCL)
	$(call views_session,views_physical,views_physical,VIEWS_DIR=$(VIEWS_DIR))

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(BUILD)/final.odb $(BUILD)/final.spef flow/views_sdc.tcl $(VIEWS_TCL) constraints/%.sdc $(wildcard constraints/*.sdc)
	$(call views_session,views_sdc,views_sdc_$*,VIEWS_MODE=$* VIEWS_SDC=$@)

define timing_model
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS_DIR)/$(DESIGN)_$(1).sdc $(BUILD)/final.odb $(BUILD)/final.spef flow/views_model.tcl $(VIEWS_TCL)
	$$(call views_session,views_model,views_model_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$$< VIEWS_LIB=$$@)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# ---------------------------------------------------------------- smoke test

# Each view loaded once, as an integrator would, in a session of its own; every check
# runs, whatever the others give, then one line each
VIEWS_CHECK_LOGS := $(BUILD)/logs/views_check
# Drivers that have loads but no parasitics in the SPEF
VIEWS_UNANNOTATED_LIMIT ?= 0
# A mode at each corner, so that the SDC is read with either corner's libraries
VIEWS_CHECK_RUNS := full_ss half_ff shift_ff

define views_check_run
	@mkdir -p $(VIEWS_CHECK_LOGS)
	@start=$$SECONDS; \
	if $(2) > $(VIEWS_CHECK_LOGS)/$(1).log 2>&1 && ! grep -m 5 -E '^(Warning|Error|\[WARNING|\[ERROR)' $(VIEWS_CHECK_LOGS)/$(1).log; then \
	  echo "PASS $(1) ($$((SECONDS - start)) s)"; \
	else \
	  grep -m 10 -E '^(Error|\[ERROR)' $(VIEWS_CHECK_LOGS)/$(1).log || tail -8 $(VIEWS_CHECK_LOGS)/$(1).log; \
	  echo "FAIL $(1), log in $(VIEWS_CHECK_LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: views-check-lef views-check-physical views-check-lib $(addprefix views-check-,$(VIEWS_CHECK_RUNS))

views-check: $(VIEWS)
	@failed=""; \
	for check in lef physical lib $(VIEWS_CHECK_RUNS); do \
	  $(MAKE) --no-print-directory -f flow/views.mk BUILD=$(BUILD) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
	    PYTHON_EXE=$(PYTHON_EXE) views-check-$$check || failed="$$failed $$check"; \
	done; \
	echo "views checks failed:$${failed:- none}"; \
	[ -z "$$failed" ]

views-check-lef:
	$(call views_check_run,lef,$(PYTHON_EXE) scripts/views_check_lef.py $(VIEW_LEF) $(VIEW_GDS))

views-check-physical:
	$(call views_check_run,physical,VIEWS_CHECK=physical VIEWS_NETLIST=$(VIEW_PHYSICAL) VIEWS_LEF=$(VIEW_LEF) openroad -exit -no_init -threads $(THREADS) scripts/views_check.tcl)

views-check-lib:
	$(call views_check_run,lib,for lib in $(VIEW_LIB); do VIEWS_CHECK=lib VIEWS_LIB=$$lib sta -no_init -exit scripts/views_check.tcl || exit 1; done)

$(addprefix views-check-,$(VIEWS_CHECK_RUNS)): views-check-%:
	$(call views_check_run,$*,VIEWS_CHECK=netlist VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_NETLIST=$(VIEW_NETLIST) VIEWS_SPEF=$(VIEW_SPEF) \
	  VIEWS_SDC=$(VIEWS_DIR)/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc VIEWS_UNANNOTATED_LIMIT=$(VIEWS_UNANNOTATED_LIMIT) \
	  sta -no_init -exit scripts/views_check.tcl)
