# Hold buffers by endpoint

HOLD_LEVELS := pucch_carrier pucch_rx
HOLD_STAGE ?= final
HOLD_DIR ?= $(BUILD)/hold

# Checkpoint of a stage: final, or a numbered stage in place/ or route/
hold_folder = $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(1)),place,route)
hold_db = $(BUILD)/$(1)/$(if $(filter final,$(2)),final/final,$(call hold_folder,$(2))/$(2)).odb
hold_spef = $(if $(filter final,$(2)),$(BUILD)/$(1)/final/final.spef)

# Environment of one run: level, database, parasitics
define hold_env
LEVEL=$(1) BUILD_DIR=$(HOLD_DIR)/$(1) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
SDC_FILE=$(call layout_sdc,$(1)) BLOCK_LEFS="$(block_lefs_$(1))" BLOCK_LIBS="$(block_libs_$(1))" \
HOLD_DB=$(2) HOLD_SPEF=$(3) HOLD_DIR=$(HOLD_DIR)
endef

# Run the classification into a log, print its own lines and keep its exit status
define hold_run
	@mkdir -p $(HOLD_DIR)
	@echo "hold: $(1) into $(HOLD_DIR)/$(2).log"
	@$(3) $(PNR_RUN) scripts/hold_buffers.tcl > $(HOLD_DIR)/$(2).log 2>&1 && status=0 || status=$$?; \
	grep '^hold:' $(HOLD_DIR)/$(2).log || true; \
	if [ $$status -ne 0 ]; then echo "hold: $(2) exited with $$status"; fi; exit $$status
endef

# The stage is never a prerequisite, so that this target can't start a layout run
define hold_rules
hold-buffers-$(1):
	$$(call hold_run,$(1) at $$(HOLD_STAGE),$(1)_$$(HOLD_STAGE),\
	$$(call hold_env,$(1),$$(call hold_db,$(1),$$(HOLD_STAGE)),$$(call hold_spef,$(1),$$(HOLD_STAGE))))
.PHONY: hold-buffers-$(1)
endef
$(foreach level,$(HOLD_LEVELS),$(eval $(call hold_rules,$(level))))

# Run on a bad input: it must fail with the expected line
define hold_bad
	@echo "hold: expecting $(1) to fail"
	@$(3) $(PNR_RUN) scripts/hold_buffers.tcl > $(HOLD_DIR)/bad_$(1).log 2>&1 && status=0 || status=$$?; \
	grep '^hold:' $(HOLD_DIR)/bad_$(1).log || true; \
	if [ $$status -eq 0 ]; then echo "hold: the bad input $(1) passed"; exit 1; fi; \
	grep -Eq '$(2)' $(HOLD_DIR)/bad_$(1).log || { echo "hold: $(1) lacks '$(2)'"; exit 1; }; \
	echo "hold: $(1) failed as expected"
endef

# A stage file that is missing, and the partition stitched before any repair, which has no hold buffers
hold-buffers-bad:
	@mkdir -p $(HOLD_DIR)
	$(call hold_bad,missing_stage,^hold: FAIL missing .*/route/7_missing.odb$$,\
	$(call hold_env,pucch_carrier,$(BUILD)/pucch_carrier/route/7_missing.odb))
	$(call hold_bad,no_hold_buffers,^hold: FAIL no hold buffers in 5_scan_stitch$$,\
	$(call hold_env,pucch_carrier,$(call hold_db,pucch_carrier,5_scan_stitch)))
	@echo "hold: every bad input failed as expected"
.PHONY: hold-buffers-bad
