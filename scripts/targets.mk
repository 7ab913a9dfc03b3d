# Targets that the sign-off does not measure

TARGET_DIR = $(BUILD)/targets
TARGET_PARTITION := pucch_carrier
TARGET_TOP := pucch_rx
TARGET_INSTANCES := u_carrier0 u_carrier1 u_carrier2 u_carrier3
TARGET_VIEWS = $(BUILD)/$(TARGET_PARTITION)/views
TARGET_MODES := func shift
TARGET_CORNERS := SS FF
# margin of the partition's minimum input delays below the top's earliest arrival (the plan's)
INPUT_BUDGET_MARGIN ?= 10
TARGET_LOG_LINES := '^(target|targets|clock tree|clock|design|timing|estimate|bad input|input budget):'

# Routed and extracted data once both levels have it, else the placed databases with estimated wires
TARGET_STAGE ?= $(if $(and $(wildcard $(BUILD)/$(TARGET_PARTITION)/final/final.spef),$(wildcard $(BUILD)/$(TARGET_TOP)/final/final.spef)),final,place)
ifeq ($(TARGET_STAGE),final)
target_def = $(BUILD)/$(1)/final/final.def
target_netlist = $(BUILD)/$(1)/final/final.v
target_spef = $(BUILD)/$(1)/final/final.spef
TARGET_PARASITICS := extracted from the routed layout
TARGET_TREE := 1
else
target_def = $(BUILD)/$(1)/place/6_detail_place.def
target_netlist = $(TARGET_DIR)/$(1)/placed.v
target_spef = $(TARGET_DIR)/$(1)/placed.spef
TARGET_PARASITICS := estimated from placement before the clock tree
TARGET_TREE := 0
endif
target_block_lefs = $(if $(filter $(TARGET_TOP),$(1)),$(TARGET_VIEWS)/$(TARGET_PARTITION).lef)

# Run one script into a log, print its own lines and keep its exit status
define target_run
	@mkdir -p $(TARGET_DIR)/logs
	@echo "targets: $(2) into $(TARGET_DIR)/logs/$(1).log"
	@$(3) > $(TARGET_DIR)/logs/$(1).log 2>&1 && status=0 || status=$$?; \
	grep -E $(TARGET_LOG_LINES) $(TARGET_DIR)/logs/$(1).log || true; \
	if [ $$status -ne 0 ]; then echo "targets: $(1) exited with $$status"; fi; exit $$status
endef

# Run a check on a bad input: it must fail, with every line that the case expects
define target_bad
	@mkdir -p $(TARGET_DIR)/logs
	@echo "targets: expecting $(1) to fail"
	@$(2) > $(TARGET_DIR)/logs/bad_$(1).log 2>&1 && status=0 || status=$$?; \
	grep -E $(TARGET_LOG_LINES)'|^ir:' $(TARGET_DIR)/logs/bad_$(1).log | grep -Ev '^target: .* PASS' || true; \
	if [ $$status -eq 0 ]; then echo "targets: the bad input $(1) passed"; exit 1; fi; \
	while read -r expected; do \
	    grep -Eq "$$expected" $(TARGET_DIR)/logs/bad_$(1).log || { echo "targets: $(1) lacks '$$expected'"; exit 1; }; \
	done < tests/targets/expected/$(1).txt; \
	echo "targets: $(1) failed as expected"
endef

# Netlist and SPEF of a placed level, with wires estimated as the placement stages do
define target_estimate_rules
target-placed-$(1):
	$$(call target_run,estimate_$(1),netlist and estimated parasitics of the placed $(1),\
	LEVEL=$(1) TECH_DIR=$(TECH_DIR) PLACED_DB=$(BUILD)/$(1)/place/6_detail_place.odb \
	BLOCK_LEFS="$(call target_block_lefs,$(1))" BLOCK_LIBS="$(if $(filter $(TARGET_TOP),$(1)),$(TARGET_VIEWS)/$(TARGET_PARTITION)_ss.lib)" \
	SPEF_OUT=$(TARGET_DIR)/$(1)/placed.spef NETLIST_OUT=$(TARGET_DIR)/$(1)/placed.v \
	$(PNR_RUN) scripts/target_estimate.tcl)

target-estimate-$(1): $(if $(filter place,$(TARGET_STAGE)),target-placed-$(1))
.PHONY: target-placed-$(1) target-estimate-$(1)
endef
$(foreach level,$(TARGET_PARTITION) $(TARGET_TOP),$(eval $(call target_estimate_rules,$(level))))

# the partition's hold buffers once routed: half of release 1.1's 3,222 (carrier-route-6)
TARGET_HOLD_BUFFERS := 1611
target_hold_limit = $(if $(and $(filter $(TARGET_PARTITION),$(1)),$(filter final,$(TARGET_STAGE))),$(TARGET_HOLD_BUFFERS))

# Utilization, outline, channels, SLVT share and hold buffers of each level
define target_level_rules
targets-$(1):
	$$(call target_run,targets_floorplan_$(1),floorplan targets of $(1) at the scan swap,\
	LEVEL=$(1) TECH_DIR=$(TECH_DIR) TARGET_DEF=$(BUILD)/$(1)/place/3_scan_swap.def BLOCK_LEFS="$(call target_block_lefs,$(1))" \
	$(PNR_RUN) scripts/targets.tcl)
	$$(call target_run,targets_$(1),floorplan and SLVT targets of $(1) ($(TARGET_STAGE)),\
	LEVEL=$(1) TECH_DIR=$(TECH_DIR) TARGET_DEF=$(call target_def,$(1)) BLOCK_LEFS="$(call target_block_lefs,$(1))" \
	UTILIZATION_REPORT_ONLY=1 HOLD_BUFFER_LIMIT=$(call target_hold_limit,$(1)) $(PNR_RUN) scripts/targets.tcl)
.PHONY: targets-$(1)
endef
$(foreach level,$(TARGET_PARTITION) $(TARGET_TOP),$(eval $(call target_level_rules,$(level))))

# Clock insertion and skew at slow corner, the partition alone, the top with the partition's views and flat
# the partition's insertion budget at SS, clock pin to registers (the plan's clock insertion)
TARGET_INSERTION_PS := 340
# the slew at an SRAM's clock pin, the plan's clock-pin slew at typical, held at SS
TARGET_SRAM_SLEW_PS := 60
TARGET_CLOCK_ENV = TECH_DIR=$(TECH_DIR) CORNER=SS PARTITION_MASTER=$(TARGET_PARTITION) SCAN_ENABLE=scan_en \
	INSERTION_LIMIT=$(TARGET_INSERTION_PS) SRAM_SLEW_LIMIT=$(TARGET_SRAM_SLEW_PS) \
	CLOCK_TREE_BUILT=$(TARGET_TREE) PARASITICS="$(TARGET_PARASITICS)"
TARGET_FLAT_NETLISTS = $(call target_netlist,$(TARGET_PARTITION)) $(call target_netlist,$(TARGET_TOP))
TARGET_FLAT_SPEFS = $(call target_spef,$(TARGET_TOP)) \
	$(foreach instance,$(TARGET_INSTANCES),$(instance)=$(call target_spef,$(TARGET_PARTITION)))

clock-tree-$(TARGET_PARTITION): target-estimate-$(TARGET_PARTITION)
	$(call target_run,clock_tree_$(TARGET_PARTITION),clock tree of $(TARGET_PARTITION) ($(TARGET_STAGE)),\
	$(TARGET_CLOCK_ENV) LEVEL=$(TARGET_PARTITION) TIMING_VIEW=own DESIGN_TOP=$(TARGET_PARTITION) CLOCK_PORTS=clk \
	NETLISTS=$(call target_netlist,$(TARGET_PARTITION)) SPEFS=$(call target_spef,$(TARGET_PARTITION)) \
	SDC_FILE=constraints/$(TARGET_PARTITION).func.sdc $(PNR_RUN) scripts/clock_tree.tcl)

clock-tree-$(TARGET_TOP): target-estimate-$(TARGET_PARTITION) target-estimate-$(TARGET_TOP)
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-tree-$(TARGET_TOP)-own || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-tree-$(TARGET_TOP)-flat || status=1; \
	exit $$status

clock-tree-$(TARGET_TOP)-own:
	$(call target_run,clock_tree_$(TARGET_TOP)_own,clock tree of $(TARGET_TOP) with the partition's views ($(TARGET_STAGE)),\
	$(TARGET_CLOCK_ENV) LEVEL=$(TARGET_TOP) TIMING_VIEW=own DESIGN_TOP=$(TARGET_TOP) CLOCK_PORTS="clk pclk" \
	NETLISTS=$(call target_netlist,$(TARGET_TOP)) SPEFS=$(call target_spef,$(TARGET_TOP)) \
	BLOCK_LEFS=$(TARGET_VIEWS)/$(TARGET_PARTITION).lef BLOCK_LIBS=$(TARGET_VIEWS)/$(TARGET_PARTITION)_ss.lib \
	SDC_FILE=constraints/$(TARGET_TOP).func.sdc $(PNR_RUN) scripts/clock_tree.tcl)

clock-tree-$(TARGET_TOP)-flat:
	$(call target_run,clock_tree_$(TARGET_TOP)_flat,flat clock tree of $(TARGET_TOP) ($(TARGET_STAGE)),\
	$(TARGET_CLOCK_ENV) LEVEL=$(TARGET_TOP) TIMING_VIEW=flat DESIGN_TOP=$(TARGET_TOP) CLOCK_PORTS="clk pclk" \
	NETLISTS="$(TARGET_FLAT_NETLISTS)" SPEFS="$(TARGET_FLAT_SPEFS)" \
	SDC_FILE=constraints/$(TARGET_TOP).func.sdc $(PNR_RUN) scripts/clock_tree.tcl)
.PHONY: clock-tree-$(TARGET_PARTITION) clock-tree-$(TARGET_TOP) clock-tree-$(TARGET_TOP)-own clock-tree-$(TARGET_TOP)-flat

# Flat timing in both modes at both corners, one session each, beside the top timed with the partition's views
TARGET_FLAT_DIR = $(TARGET_DIR)/flat_timing
target_view_env = $(if $(filter flat,$(1)),NETLISTS="$(TARGET_FLAT_NETLISTS)" SPEFS="$(TARGET_FLAT_SPEFS)",\
	NETLISTS=$(call target_netlist,$(TARGET_TOP)) SPEFS=$(call target_spef,$(TARGET_TOP)) \
	BLOCK_LEFS=$(TARGET_VIEWS)/$(TARGET_PARTITION).lef \
	BLOCK_LIBS=$(TARGET_VIEWS)/$(TARGET_PARTITION)_$(shell echo $(2) | tr A-Z a-z).lib)

define target_timing_rules
flat-timing-$(1)-$(2)-$(3):
	$$(call target_run,timing_$(1)_$(2)_$(3),$(1) timing of $(TARGET_TOP) in $(2) at $(3) ($(TARGET_STAGE)),\
	TECH_DIR=$(TECH_DIR) TIMING_VIEW=$(1) MODE=$(2) CORNER=$(3) DESIGN_TOP=$(TARGET_TOP) $(call target_view_env,$(1),$(3)) \
	SDC_FILE=constraints/$(TARGET_TOP).$(2).sdc CLOCK_TREE_BUILT=$(TARGET_TREE) PARASITICS="$(TARGET_PARASITICS)" \
	RESULT_DIR=$(TARGET_FLAT_DIR) $(PNR_RUN) scripts/flat_timing.tcl)
.PHONY: flat-timing-$(1)-$(2)-$(3)
endef
$(foreach view,flat abstract,$(foreach mode,$(TARGET_MODES),$(foreach corner,$(TARGET_CORNERS),\
	$(eval $(call target_timing_rules,$(view),$(mode),$(corner))))))

flat-timing: target-estimate-$(TARGET_PARTITION) target-estimate-$(TARGET_TOP)
	@rm -rf $(TARGET_FLAT_DIR)
	@started=$$(date +%s); status=0; \
	for view in flat abstract; do for mode in $(TARGET_MODES); do for corner in $(TARGET_CORNERS); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing-$$view-$$mode-$$corner || status=1; \
	done; done; done; \
	echo "flat timing: eight sessions in $$(( $$(date +%s) - started )) s"; \
	python3 scripts/target_flat_table.py $(TARGET_FLAT_DIR) --modes "$(TARGET_MODES)" \
	    --corners "$(shell echo $(TARGET_CORNERS) | tr A-Z a-z)" | tee $(TARGET_FLAT_DIR)/table.txt || status=1; \
	exit $$status
.PHONY: flat-timing

# IR drop of the two levels added per rail, from their sign-off runs
IR_REPORT_PARTITION ?= $(BUILD)/signoff/$(TARGET_PARTITION)/report.json
IR_REPORT_TOP ?= $(BUILD)/signoff/$(TARGET_TOP)/report.json

ir-sum:
	python3 scripts/ir_sum.py $(IR_REPORT_PARTITION) $(IR_REPORT_TOP)
.PHONY: ir-sum

# Every check above on a bad input
TARGET_BAD_DIR = $(TARGET_DIR)/bad

targets-bad: target-placed-$(TARGET_PARTITION) target-estimate-$(TARGET_TOP)
	@mkdir -p $(TARGET_BAD_DIR)
	@for level in $(TARGET_PARTITION) $(TARGET_TOP); do \
	    echo "targets: spoiling the placed $$level"; \
	    LEVEL=$$level TECH_DIR=$(TECH_DIR) GOOD_DEF=$(BUILD)/$$level/place/6_detail_place.def \
	    BAD_DEF=$(TARGET_BAD_DIR)/$$level.def \
	    BLOCK_LEFS="$$([ $$level = $(TARGET_TOP) ] && echo $(TARGET_VIEWS)/$(TARGET_PARTITION).lef)" \
	    $(PNR_RUN) tests/targets/bad_layout.tcl > $(TARGET_BAD_DIR)/$$level.log 2>&1 \
	    || { tail -5 $(TARGET_BAD_DIR)/$$level.log; exit 1; }; \
	    grep '^bad input:' $(TARGET_BAD_DIR)/$$level.log; \
	done
	$(call target_bad,layout_$(TARGET_PARTITION),\
	LEVEL=$(TARGET_PARTITION) TECH_DIR=$(TECH_DIR) TARGET_DEF=$(TARGET_BAD_DIR)/$(TARGET_PARTITION).def BLOCK_LEFS= \
	$(PNR_RUN) scripts/targets.tcl)
	$(call target_bad,layout_$(TARGET_TOP),\
	LEVEL=$(TARGET_TOP) TECH_DIR=$(TECH_DIR) TARGET_DEF=$(TARGET_BAD_DIR)/$(TARGET_TOP).def \
	BLOCK_LEFS=$(TARGET_VIEWS)/$(TARGET_PARTITION).lef $(PNR_RUN) scripts/targets.tcl)
	$(call target_bad,clock_unbuilt,\
	$(TARGET_CLOCK_ENV) LEVEL=$(TARGET_PARTITION) TIMING_VIEW=own DESIGN_TOP=$(TARGET_PARTITION) CLOCK_PORTS=clk \
	NETLISTS=$(TARGET_DIR)/$(TARGET_PARTITION)/placed.v SPEFS=$(TARGET_DIR)/$(TARGET_PARTITION)/placed.spef \
	SDC_FILE=constraints/$(TARGET_PARTITION).func.sdc $(PNR_RUN) scripts/clock_tree.tcl)
	$(call target_bad,flat_without_partition_wires,\
	TECH_DIR=$(TECH_DIR) TIMING_VIEW=flat MODE=func CORNER=SS DESIGN_TOP=$(TARGET_TOP) \
	NETLISTS="$(TARGET_FLAT_NETLISTS)" \
	SPEFS="$(filter-out u_carrier3=%,$(TARGET_FLAT_SPEFS))" \
	SDC_FILE=constraints/$(TARGET_TOP).func.sdc CLOCK_TREE_BUILT=$(TARGET_TREE) PARASITICS="$(TARGET_PARASITICS)" \
	RESULT_DIR=$(TARGET_BAD_DIR)/flat $(PNR_RUN) scripts/flat_timing.tcl)
	@sed 's/-min [0-9]* $$link_inputs$$/-min 500 $$link_inputs/' constraints/$(TARGET_PARTITION).func.sdc \
		> $(TARGET_BAD_DIR)/link_late.sdc
	$(call target_bad,input_budget_late,\
	TECH_DIR=$(TECH_DIR) TIMING_VIEW=flat MODE=func CORNER=FF DESIGN_TOP=$(TARGET_TOP) \
	NETLISTS="$(TARGET_FLAT_NETLISTS)" SPEFS="$(TARGET_FLAT_SPEFS)" SDC_FILE=constraints/$(TARGET_TOP).func.sdc \
	CLOCK_TREE_BUILT=$(TARGET_TREE) PARASITICS="$(TARGET_PARASITICS)" PARTITION_MASTER=$(TARGET_PARTITION) \
	PARTITION_SDC=$(TARGET_BAD_DIR)/link_late.sdc INSTANCES="$(TARGET_INSTANCES)" BUDGET_MARGIN=$(INPUT_BUDGET_MARGIN) \
	$(PNR_RUN) scripts/input_budget.tcl)
	$(call target_bad,ir_over,\
	python3 scripts/ir_sum.py tests/targets/ir/carrier_high/report.json tests/targets/ir/top/report.json)
	$(call target_bad,ir_not_run,\
	python3 scripts/ir_sum.py tests/targets/ir/carrier/report.json tests/targets/ir/top_no_ir/report.json)
	@echo "targets: every bad input failed as expected"
.PHONY: targets-bad

# Earliest arrival at the partition's inputs in the flat top at FF, against the partition's
# minimum input delays, in both modes
input-budget: target-estimate-$(TARGET_PARTITION) target-estimate-$(TARGET_TOP)
	@status=0; for mode in $(TARGET_MODES); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory input-budget-$$mode || status=1; \
	done; exit $$status

input-budget-%:
	$(call target_run,input_budget_$*,earliest inputs of $(TARGET_PARTITION) in $* mode ($(TARGET_STAGE)),\
	TECH_DIR=$(TECH_DIR) TIMING_VIEW=flat MODE=$* CORNER=FF DESIGN_TOP=$(TARGET_TOP) \
	NETLISTS="$(TARGET_FLAT_NETLISTS)" SPEFS="$(TARGET_FLAT_SPEFS)" SDC_FILE=constraints/$(TARGET_TOP).$*.sdc \
	CLOCK_TREE_BUILT=$(TARGET_TREE) PARASITICS="$(TARGET_PARASITICS)" PARTITION_MASTER=$(TARGET_PARTITION) \
	PARTITION_SDC=$(INPUT_BUDGET_SDC_$*) INSTANCES="$(TARGET_INSTANCES)" BUDGET_MARGIN=$(INPUT_BUDGET_MARGIN) \
	$(PNR_RUN) scripts/input_budget.tcl)
INPUT_BUDGET_SDC_func ?= constraints/$(TARGET_PARTITION).func.sdc
INPUT_BUDGET_SDC_shift ?= constraints/$(TARGET_PARTITION).shift.sdc
.PHONY: input-budget

# The routed partition held to no hold buffer at all, which must fail
targets-bad-hold:
	$(call target_bad,hold_buffers,\
	LEVEL=$(TARGET_PARTITION) TECH_DIR=$(TECH_DIR) TARGET_DEF=$(BUILD)/$(TARGET_PARTITION)/final/final.def BLOCK_LEFS= \
	UTILIZATION_REPORT_ONLY=1 HOLD_BUFFER_LIMIT=0 $(PNR_RUN) scripts/targets.tcl)
.PHONY: targets-bad-hold

# The routed partition's SRAM clock pins held to 20 ps of slew, which must fail
clock-tree-bad-slew: target-estimate-$(TARGET_PARTITION)
	$(call target_bad,sram_slew,\
	$(TARGET_CLOCK_ENV) SRAM_SLEW_LIMIT=20 LEVEL=$(TARGET_PARTITION) TIMING_VIEW=own DESIGN_TOP=$(TARGET_PARTITION) CLOCK_PORTS=clk \
	NETLISTS=$(call target_netlist,$(TARGET_PARTITION)) SPEFS=$(call target_spef,$(TARGET_PARTITION)) \
	SDC_FILE=constraints/$(TARGET_PARTITION).func.sdc $(PNR_RUN) scripts/clock_tree.tcl)
.PHONY: clock-tree-bad-slew
