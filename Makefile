# PUCCH receiver build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

BUILD := build
TECH_DIR := $(BUILD)/tech
SIGNOFF_SDC_DIR := /opt/signoff
CARRIER := pucch_carrier
TOP := pucch_rx

include tools/tools.mk
include scripts/checks.mk
include scripts/targets.mk
include scripts/hold.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/correlation.mk
include scripts/wire_probe.mk

# Rewrite a stamp only when the hash of its inputs changes, so that a stage follows the
# content of its inputs and not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); printf '%s\n' $(2); } | sha256sum > $@.$$$$$$$$; \
	if cmp -s $@.$$$$$$$$ $@; then rm -f $@.$$$$$$$$; else mv $@.$$$$$$$$ $@; echo "stamp: $@ changed"; fi
endef

FORCE:
.PHONY: FORCE

# RTL file lists of the sign-off design files
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
CARRIER_FILES ?= $(call design_files,designs/$(CARRIER).json)
TOP_FILES ?= $(call design_files,design.json)

# technology set-up
$(TECH_DIR)/inputs.sha: FORCE
	$(call stamp,flow/tech/tech.py flow/tech/rc_calibration.tsv $(wildcard flow/tech/rc_calibration_*.tsv),$(FLOW_HOME))

$(TECH_DIR)/tech.mk: $(TECH_DIR)/inputs.sha
	python3 flow/tech/tech.py --out $(TECH_DIR)

tech: $(TECH_DIR)/tech.mk
.PHONY: tech

include $(TECH_DIR)/tech.mk

# synthesis
SYNTH_ENV = SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	TECH_LEF="$(TECH_LEF)" SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" RC_TCL="$(TECH_DIR)/rc.tcl" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)

CARRIER_VIEW_LIB := $(BUILD)/$(CARRIER)/views/$(CARRIER)_ss.lib
CARRIER_VIEW_LEF := $(BUILD)/$(CARRIER)/views/$(CARRIER).lef

# level, files, block views, black boxes, hierarchy kept, folder
define synth_rules
$(BUILD)/$(1)/$(6)/inputs.sha: FORCE
	@test -n "$(2)" || { echo "synthesis: no RTL file list for $(1)"; exit 1; }
	$$(call stamp,$(2) constraints/$(1).func.sdc tools/synth.tcl $(TECH_DIR)/tech.mk $(TECH_DIR)/rc.tcl $(3),$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(4) $(5))

$(BUILD)/$(1)/$(6)/synth.v: $(BUILD)/$(1)/$(6)/inputs.sha
	@echo "synthesis: $(1) into $$(@D)"
	@$(SYNTH_ENV) SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES="$(2)" SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_BLOCK_LIBS="$(filter %.lib,$(3))" SYNTH_BLOCK_LEFS="$(filter %.lef,$(3))" \
	SYNTH_BLACKBOXES="$(4)" SYNTH_KEEP_HIERARCHY=$(5) \
	$(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $$(@D)/synth.log || true
	python3 scripts/unit_counts.py $$@ --top $(1) --depth 2 --out $$(@D)/units.txt
endef

$(eval $(call synth_rules,$(CARRIER),$(CARRIER_FILES),,,0,synth))
$(eval $(call synth_rules,$(TOP),$(TOP_FILES),$(CARRIER_VIEW_LIB) $(CARRIER_VIEW_LEF),$(CARRIER),0,synth))
$(eval $(call synth_rules,$(CARRIER),$(CARRIER_FILES),,,1,units))
$(eval $(call synth_rules,$(TOP),$(TOP_FILES),$(CARRIER_VIEW_LIB) $(CARRIER_VIEW_LEF),$(CARRIER),1,units))

# Build the partition's views before the top's inputs are hashed. Without this a make call that
# also rebuilds the views hashed the old ones and kept a top synthesized against them.
$(BUILD)/$(TOP)/synth/inputs.sha $(BUILD)/$(TOP)/units/inputs.sha: $(CARRIER_VIEW_LIB) $(CARRIER_VIEW_LEF)

synth-carrier: $(BUILD)/$(CARRIER)/synth/synth.v
synth-top: $(BUILD)/$(TOP)/synth/synth.v
units-carrier: $(BUILD)/$(CARRIER)/units/synth.v
units-top: $(BUILD)/$(TOP)/units/synth.v
.PHONY: synth-carrier synth-top units-carrier units-top

# layout stages
NETLIST_$(CARRIER) := $(BUILD)/$(CARRIER)/synth/synth.v
NETLIST_$(TOP) := $(BUILD)/$(TOP)/synth/synth.v
-include flow/stages.mk

# equivalence of the partition with its RTL; the netlist defaults to synthesis
EQUIV_NETLIST ?= $(BUILD)/$(CARRIER)/synth/synth.v
EQUIV_DIR ?= $(BUILD)/$(CARRIER)/equiv

$(EQUIV_DIR)/inputs.sha: FORCE
	$(call stamp,$(EQUIV_NETLIST) $(CARRIER_FILES) tools/equivalence.sh $(TECH_DIR)/tech.mk,$(EQUIV_BUDGET_S))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha $(EQUIV_NETLIST)
	rm -f $@
	$(EQUIV_RUN) $(CARRIER) $(@D) $(EQUIV_NETLIST) $(BUILD)/$(CARRIER)/synth/stages \
		$(CARRIER_FILES) -- $(SLOW_LIBS) $(MACRO_LIBS) -- clk
	touch $@

equiv-carrier: $(EQUIV_DIR)/pass
.PHONY: equiv-carrier

# stage checks on the placed partition, one mode at a time
CHECK_STAGE ?= 6_detail_place
PLACED_CARRIER := $(BUILD)/$(CARRIER)/place/$(CHECK_STAGE)

$(PLACED_CARRIER).v: $(PLACED_CARRIER).odb scripts/check_stage.tcl constraints/$(CARRIER).func.sdc constraints/$(CARRIER).shift.sdc
	for mode in func shift; do \
		echo "check: $(CARRIER) $$mode mode"; \
		LEVEL=$(CARRIER) STAGE_DB=$< SDC_FILE=constraints/$(CARRIER).$$mode.sdc TECH_DIR=$(TECH_DIR) \
		BLOCK_LEFS= BLOCK_LIBS= NETLIST_OUT=$$([[ $$mode == func ]] && echo $@.new) \
		$(PNR_RUN) scripts/check_stage.tcl > $(PLACED_CARRIER).check_$$mode.log 2>&1 \
		|| { grep '^check:' $(PLACED_CARRIER).check_$$mode.log; tail -5 $(PLACED_CARRIER).check_$$mode.log; exit 1; }; \
		grep '^check:' $(PLACED_CARRIER).check_$$mode.log; \
	done
	mv $@.new $@

check-stage-carrier: $(PLACED_CARRIER).v
.PHONY: check-stage-carrier

# sign-off of sources, benches, mutants and early constraints
signoff-design-carrier:
	signoff run signoff/$(CARRIER).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(CARRIER).design

signoff-design-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(TOP).design

early-carrier: $(PLACED_CARRIER).odb
	signoff run signoff/$(CARRIER).toml --early $(PLACED_CARRIER).def --out $(BUILD)/signoff/$(CARRIER).early

early-top: $(BUILD)/$(TOP)/synth/synth.v
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/synth/synth.v --out $(BUILD)/signoff/$(TOP).early
.PHONY: signoff-design-carrier signoff-design-top early-carrier early-top

# floorplan and scan targets of the placed partition
floorplan-check-carrier: $(PLACED_CARRIER).odb
	$(MAKE) check-floorplan-$(CARRIER) check-floorplan-bad
.PHONY: floorplan-check-carrier

# unit testbenches and the committed cases
unit:
	BUILD_DIR=$(BUILD)/unit/grid_ingest FOUR_STATE_SIM="$(SIM_RUN)" sh tests/unit/run_grid_ingest.sh
	BUILD_DIR=$(BUILD)/unit/shift_transform FOUR_STATE_SIM="$(SIM_RUN)" sh tests/unit/run_shift_transform.sh
	BUILD_DIR=$(BUILD)/unit/covariance_accum FOUR_STATE_SIM="$(SIM_RUN)" sh tests/unit/run_covariance.sh
	BUILD_DIR=$(BUILD)/unit/combine FOUR_STATE_SIM="$(SIM_RUN)" sh tests/unit/run_combine.sh
	BUILD_DIR=$(BUILD)/unit/carrier FOUR_STATE_SIM="$(SIM_RUN)" sh tests/unit/run_carrier.sh
	BUILD_DIR=$(BUILD)/unit/engine FOUR_STATE_SIM="$(SIM_RUN)" sh tests/unit/run_engine.sh
	BUILD_DIR=$(BUILD)/unit/soft_buffer FOUR_STATE_SIM="$(SIM_RUN)" sh tests/unit/run_soft_buffer.sh
	BUILD_DIR=$(BUILD)/unit/carrier_disable FOUR_STATE_SIM="$(SIM_RUN)" sh tests/unit/run_carrier_disable.sh
	BUILD_DIR=$(BUILD)/unit/carrier_drop FOUR_STATE_SIM="$(SIM_RUN)" sh tests/unit/run_carrier_drop.sh

cases-check:
	python3 tests/gen_cases.py --check

# APB monitor on edited copies of the RTL, which must fail
apb-bad:
	BUILD_DIR=$(BUILD)/apb_bad sh tests/apb/run_bad_slave.sh
.PHONY: unit cases-check apb-bad

# whole sign-off: both levels to GDS, the command on each, the project's own checks, then the
# hand-off views. SIGNOFF_FLAGS reaches both runs of the command (--release for a release).
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
OWN_CHECKS := equiv-final-carrier margins-$(CARRIER) margins-$(TOP) scan-shift-$(CARRIER) scan-shift-$(TOP) \
	reset-x-rtl reset-x-$(CARRIER) reset-x-$(TOP) targets-$(CARRIER) targets-$(TOP) \
	clock-tree-$(CARRIER) clock-tree-$(TOP) check-floorplan-$(CARRIER) check-floorplan-$(TOP) check-floorplan-bad-top flat-timing input-budget ir-sum
equiv-final-carrier: $(BUILD)/$(CARRIER)/final/final.odb
	$(MAKE) equiv-carrier EQUIV_NETLIST=$(BUILD)/$(CARRIER)/final/final.v EQUIV_DIR=$(BUILD)/$(CARRIER)/equiv_final

signoff_step = echo "signoff: $$(date -u +%H:%M:%S) $(1)"
signoff:
	@$(call signoff_step,building $(CARRIER) and its views)
	$(MAKE) route-$(CARRIER) views-$(CARRIER)
	@$(call signoff_step,building $(TOP))
	$(MAKE) route-$(TOP)
	@status=0; \
	$(call signoff_step,sign-off of $(CARRIER)); \
	signoff run signoff/$(CARRIER).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(call signoff_step,sign-off of $(TOP)); \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(call signoff_step,$$check); $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(call signoff_step,hand-off views); \
	$(MAKE) --no-print-directory handoff HANDOFF_BUILDS= || status=1; \
	$(call signoff_step,done with status $$status); \
	exit $$status
.PHONY: signoff equiv-final-carrier

# continuous integration: the sources and the layout in two streams
ci-sources:
	@echo "ci: sources, benches and mutants (independent steps: each runs, the summary judges)"
	-scripts/ci_step.sh cases-check $(MAKE) cases-check
	-scripts/ci_step.sh margins-bad $(MAKE) margins-bad
	-scripts/ci_step.sh apb-bad $(MAKE) apb-bad
	-scripts/ci_step.sh signoff-design-carrier $(MAKE) signoff-design-carrier
	-scripts/ci_step.sh signoff-design-top $(MAKE) signoff-design-top
	-scripts/ci_step.sh unit $(MAKE) unit

# The layout's stream runs at a lower priority, so that the sign-off command's proofs on mutants,
# which count a mutant as a survivor when they do not end in time, get the cores first.
CI_LAYOUT_NICE ?= nice -n 10
ci-layout:
	@echo "ci: partition through placement"
	$(CI_LAYOUT_NICE) scripts/ci_step.sh synth-carrier $(MAKE) synth-carrier
	$(CI_LAYOUT_NICE) scripts/ci_step.sh place-carrier $(MAKE) $(PLACED_CARRIER).odb
	$(CI_LAYOUT_NICE) scripts/ci_step.sh check-stage-carrier $(MAKE) check-stage-carrier
	$(CI_LAYOUT_NICE) scripts/ci_step.sh floorplan-check-carrier $(MAKE) floorplan-check-carrier
	$(CI_LAYOUT_NICE) scripts/ci_step.sh early-carrier $(MAKE) early-carrier
	@echo "ci: equivalence of the placed partition"
	$(CI_LAYOUT_NICE) scripts/ci_step.sh equiv-placed-carrier $(MAKE) equiv-carrier EQUIV_NETLIST=$(PLACED_CARRIER).v \
		EQUIV_DIR=$(BUILD)/$(CARRIER)/equiv_placed
	@echo "ci: partition views, then the top's synthesis and early constraints"
	$(CI_LAYOUT_NICE) scripts/ci_step.sh views-carrier $(MAKE) views-$(CARRIER)
	$(CI_LAYOUT_NICE) scripts/ci_step.sh synth-top $(MAKE) synth-top
	$(CI_LAYOUT_NICE) scripts/ci_step.sh early-top $(MAKE) early-top

# Both branches run to their end; the summary names each step's status and time, repeats the
# tail of any failed step's log at the end, and gives the verdict.
ci:
	rm -rf $(BUILD)/ci
	$(MAKE) -j2 --output-sync=line ci-sources ci-layout; status=$$?; \
		scripts/ci_summary.sh && test $$status -eq 0
	@echo "ci: done"
.PHONY: ci ci-sources ci-layout

clean:
	rm -rf $(BUILD)/$(CARRIER) $(BUILD)/$(TOP) $(TECH_DIR)
.PHONY: clean
