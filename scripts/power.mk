# Power at the workload

POWER_DIR ?= $(BUILD)/power
POWER_THREADS ?= 2
POWER_SIGNOFF ?= $(BUILD)/signoff
# A commit whose RTL and testbench to simulate instead of the working tree (e.g. a release)
POWER_REV ?=
power_src = $(if $(POWER_REV),$(POWER_DIR)/src_$(POWER_REV),.)
power_log = $(abspath $(POWER_DIR))/workload$(if $(POWER_REV),_$(POWER_REV)).log

# Run the workload at RTL with the SRAM and clock-gate monitors bound into the locked testbench
power-activity:
	@mkdir -p $(POWER_DIR)
	@if [ -n "$(POWER_REV)" ]; then \
		echo "power: exporting rtl, tb and tests/cases of $(POWER_REV) into $(power_src)"; \
		rm -rf $(power_src) && mkdir -p $(power_src); \
		git archive $(POWER_REV) rtl tb tests/cases design.json | tar -x -C $(power_src); \
	fi
	@echo "power: workload run into $(power_log)"
	@cd $(power_src) && $(SIM_RUN) -f tb/pucch_rx_tb.f $(abspath tests/power/sram_activity.sv) --top pucch_rx_tb \
		$(call SIM_THREAD_FLAGS,$(POWER_THREADS)) +test=workload > $(power_log) 2>&1 \
		&& status=0 || status=$$?; \
	grep -E '^(BENCH|FIGURE)' $(power_log) || true; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(power_log); then echo "power: the workload run failed"; exit 1; fi; \
	echo "power: $$(grep -c '^POWER sram' $(power_log)) SRAM and $$(grep -c '^POWER gate' $(power_log)) clock-gate monitors reported"

# Tables from the sign-off runs' power results and the workload run's counts
power-breakdown:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --limits signoff --activity $(power_log) \
		--gate-table $(POWER_DIR)/clock_gates.tsv > $(POWER_DIR)/breakdown.txt 2>&1 \
		&& status=0 || status=$$?; \
	cat $(POWER_DIR)/breakdown.txt; exit $$status
.PHONY: power-activity power-breakdown

# Run on a bad input: it must fail with the expected line
define power_bad
	@echo "power: expecting $(1) to fail"
	@python3 scripts/power_breakdown.py --signoff $(POWER_DIR)/bad_$(1) --limits signoff \
		> $(POWER_DIR)/bad_$(1).log 2>&1 && status=0 || status=$$?; \
	grep '^power: FAIL' $(POWER_DIR)/bad_$(1).log || true; \
	if [ $$status -eq 0 ]; then echo "power: the bad input $(1) passed"; exit 1; fi; \
	grep -Eq '$(2)' $(POWER_DIR)/bad_$(1).log || { echo "power: $(1) lacks '$(2)'"; exit 1; }; \
	echo "power: $(1) failed as expected"
endef

# Copy of the sign-off results with links to the real files, and one file replaced
define power_bad_copy
	@rm -rf $(POWER_DIR)/bad_$(1) && mkdir -p $(POWER_DIR)/bad_$(1)
	@for level in $(CARRIER) $(TOP); do \
		for file in report.json power/instances.tsv activity/activity.tcl layout/final.v $$(cd $(POWER_SIGNOFF)/$$level && ls power/macro*.lib); do \
			mkdir -p $(POWER_DIR)/bad_$(1)/$$level/$$(dirname $$file); \
			ln -s $(abspath $(POWER_SIGNOFF))/$$level/$$file $(POWER_DIR)/bad_$(1)/$$level/$$file; \
		done; \
	done
endef

# The partition's instance table cut mid-line, and the top's activity missing
power-breakdown-bad:
	@mkdir -p $(POWER_DIR)
	$(call power_bad_copy,truncated)
	@rm $(POWER_DIR)/bad_truncated/$(CARRIER)/power/instances.tsv
	@head -c 4000000 $(POWER_SIGNOFF)/$(CARRIER)/power/instances.tsv > $(POWER_DIR)/bad_truncated/$(CARRIER)/power/instances.tsv
	$(call power_bad,truncated,^power: FAIL .*/$(CARRIER)/power/instances.tsv:[0-9]+: last line has no end)
	$(call power_bad_copy,missing)
	@rm $(POWER_DIR)/bad_missing/$(TOP)/activity/activity.tcl
	$(call power_bad,missing,^power: FAIL missing .*/$(TOP)/activity/activity.tcl$$)
	@echo "power: every bad input failed as expected"
.PHONY: power-breakdown-bad
