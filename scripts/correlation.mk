# Wire values and path estimates against extraction

CORRELATION_LEVELS := pucch_carrier pucch_rx
CORRELATION_LAYOUT ?= $(BUILD)
CORRELATION_DIR = $(BUILD)/correlation
CORRELATION_LOG_LINES := '^(rc table|rc spread|path correlation):'
correlation_final = $(CORRELATION_LAYOUT)/$(1)/final/final
correlation_block_lefs = $(if $(filter pucch_rx,$(1)),$(CORRELATION_LAYOUT)/pucch_carrier/views/pucch_carrier.lef)
correlation_block_libs = $(if $(filter pucch_rx,$(1)),$(CORRELATION_LAYOUT)/pucch_carrier/views/pucch_carrier_ss.lib)

# Sign-off extracts with OpenRCX in OpenROAD, and the router's own extraction differs from it by up
# to a quarter of the capacitance on M2, so the reference extraction is made in OpenROAD too
RCX_RUN ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# unit values
RC_CALIBRATION := flow/tech/rc_calibration.tsv
rc_calibration = $(if $(filter pucch_rx,$(1)),flow/tech/rc_calibration_$(1).tsv,$(RC_CALIBRATION))
rc_held = $(or $(RC_HELD),$(if $(filter pucch_rx,$(1)),$(TECH_DIR)/rc_$(1).tcl,$(TECH_DIR)/rc.tcl))
RC_TOLERANCE ?= 5
RC_COMMIT ?= $(shell git rev-parse --short HEAD)

# paths
PATH_TOLERANCE ?= 10
PATH_COUNT ?= 1000
path_rc_tcl = $(or $(PATH_RC_TCL),$(if $(filter pucch_rx,$(1)),$(TECH_DIR)/rc_$(1).tcl,$(TECH_DIR)/rc.tcl))
path_spef = $(or $(PATH_SPEF),$(call correlation_final,$(1)).spef)
path_sdc = $(or $(PATH_SDC),constraints/$(1).func.sdc)

# Run one step into a log, print its own lines and keep its exit status
define correlation_run
	@mkdir -p $(CORRELATION_DIR)/logs
	@echo "correlation: $(2) into $(CORRELATION_DIR)/logs/$(1).log"
	@$(3) > $(CORRELATION_DIR)/logs/$(1).log 2>&1 && status=0 || status=$$?; \
	grep -E $(CORRELATION_LOG_LINES) $(CORRELATION_DIR)/logs/$(1).log || true; \
	if [ $$status -ne 0 ]; then echo "correlation: $(1) exited with $$status"; fi; exit $$status
endef

# Run a step on a bad input: it must fail, with a line that matches the pattern
define correlation_bad
	@mkdir -p $(CORRELATION_DIR)/logs
	@echo "correlation: expecting $(1) to fail"
	@$(2) > $(CORRELATION_DIR)/logs/bad_$(1).log 2>&1 && status=0 || status=$$?; \
	grep -E $(CORRELATION_LOG_LINES) $(CORRELATION_DIR)/logs/bad_$(1).log | tail -4 || true; \
	if [ $$status -eq 0 ]; then echo "correlation: the bad input $(1) passed"; exit 1; fi; \
	grep -Eq '$(strip $(3))' $(CORRELATION_DIR)/logs/bad_$(1).log || { echo "correlation: $(1) lacks '$(strip $(3))'"; exit 1; }; \
	echo "correlation: $(1) failed as expected"
endef

define correlation_rules
# Routed length per layer from the database, and a fresh extraction of the DEF when the layout changes
$(CORRELATION_DIR)/$(1)/layout.sha: FORCE
	@mkdir -p $$(@D)
	@test -f $(call correlation_final,$(1)).def || { echo "correlation: no routed $(1) in $(CORRELATION_LAYOUT)"; exit 1; }
	@sha256sum $(call correlation_final,$(1)).def $(call correlation_final,$(1)).odb | sha256sum > $$@.new; \
	if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(CORRELATION_DIR)/$(1)/wires.tsv: $(CORRELATION_DIR)/$(1)/layout.sha scripts/rc_table.tcl $(TECH_DIR)/tech.tcl
	$$(call correlation_run,wires_$(1),routed wires of $(1),\
	TECH_DIR=$(TECH_DIR) LAYOUT=$(call correlation_final,$(1)).odb BLOCK_LEFS="$(call correlation_block_lefs,$(1))" \
	WIRES_OUT=$$@ $(PNR_RUN) scripts/rc_table.tcl)

$(CORRELATION_DIR)/$(1)/openrcx.spef: $(CORRELATION_DIR)/$(1)/layout.sha scripts/rc_table.tcl $(TECH_DIR)/tech.tcl
	$$(call correlation_run,extract_$(1),OpenRCX extraction of $(1),\
	TECH_DIR=$(TECH_DIR) LAYOUT=$(call correlation_final,$(1)).def BLOCK_LEFS="$(call correlation_block_lefs,$(1))" \
	SPEF_OUT=$$@ $(RCX_RUN) scripts/rc_table.tcl)

# Unit values per layer against extraction, with the values in force held to the tolerance
rc-table-$(1): $(CORRELATION_DIR)/$(1)/wires.tsv $(CORRELATION_DIR)/$(1)/openrcx.spef
	$$(call correlation_run,rc_table_$(1),unit R and C of $(1) against extraction,\
	python3 scripts/rc_table.py --wires $(CORRELATION_DIR)/$(1)/wires.tsv --spef $(CORRELATION_DIR)/$(1)/openrcx.spef \
	--compare-spef $(call correlation_final,$(1)).spef --show $(RC_CALIBRATION) \
	--hold $(call rc_held,$(1)) --tolerance $(RC_TOLERANCE))

# Write the calibration that tech.py reads, then hold it to the same extraction
rc-calibration-$(1): $(CORRELATION_DIR)/$(1)/wires.tsv $(CORRELATION_DIR)/$(1)/openrcx.spef
	$$(call correlation_run,rc_calibration_$(1),calibration from $(1),\
	python3 scripts/rc_table.py --wires $(CORRELATION_DIR)/$(1)/wires.tsv --spef $(CORRELATION_DIR)/$(1)/openrcx.spef \
	--write-calibration $(call rc_calibration,$(1)) --layout $(call correlation_final,$(1)).def \
	--source "the routed $(1) of commit $$(RC_COMMIT) extracted by OpenRCX with the kit's rules and via resistances" \
	--target "make rc-calibration-$(1)" --kit $$(TECH_PLATFORM_DIR)/setRC.tcl \
	--hold $(call rc_calibration,$(1)) --tolerance $(RC_TOLERANCE))

# The worst setup paths at SS on the global routes' estimate, and the same pairs extracted
$(CORRELATION_DIR)/$(1)/paths/estimate.json: FORCE
	$$(call correlation_run,paths_estimate_$(1),$(PATH_COUNT) worst setup paths of $(1) on estimated wires,\
	TECH_DIR=$(TECH_DIR) SIDE=estimate RESULT_DIR=$$(@D) \
	STAGE_DB=$(CORRELATION_LAYOUT)/$(1)/route/8_global_route.odb SDC_FILE=$(call path_sdc,$(1)) \
	BLOCK_LEFS="$(call correlation_block_lefs,$(1))" BLOCK_LIBS="$(call correlation_block_libs,$(1))" \
	RC_TCL=$(call path_rc_tcl,$(1)) PATH_COUNT=$(PATH_COUNT) $(PNR_RUN) scripts/path_correlation.tcl)

$(CORRELATION_DIR)/$(1)/paths/extracted.json: $(CORRELATION_DIR)/$(1)/paths/estimate.json
	$$(call correlation_run,paths_extracted_$(1),the same pairs of $(1) on extracted wires,\
	TECH_DIR=$(TECH_DIR) SIDE=extracted RESULT_DIR=$$(@D) \
	STAGE_DB=$(call correlation_final,$(1)).odb SDC_FILE=$(call path_sdc,$(1)) \
	BLOCK_LEFS="$(call correlation_block_lefs,$(1))" BLOCK_LIBS="$(call correlation_block_libs,$(1))" \
	SPEF=$(call path_spef,$(1)) PAIRS=$$(@D)/estimate.pairs.tsv $(PNR_RUN) scripts/path_correlation.tcl)

path-correlation-$(1): $(CORRELATION_DIR)/$(1)/paths/extracted.json $(CORRELATION_DIR)/$(1)/wires.tsv
	$$(call correlation_run,path_correlation_$(1),estimated against extracted paths of $(1),\
	python3 scripts/path_correlation.py --estimate $(CORRELATION_DIR)/$(1)/paths/estimate.json \
	--extracted $(CORRELATION_DIR)/$(1)/paths/extracted.json --tolerance $(PATH_TOLERANCE) \
	--wires $(CORRELATION_DIR)/$(1)/wires.tsv --guides $(CORRELATION_DIR)/$(1)/paths/guides.tsv \
	--estimate-spef $(CORRELATION_DIR)/$(1)/paths/estimate.spef --extracted-spef $(call path_spef,$(1)) \
	--table $(CORRELATION_DIR)/$(1)/paths/paths.tsv)

.PHONY: rc-table-$(1) rc-calibration-$(1) path-correlation-$(1)
endef
$(foreach level,$(CORRELATION_LEVELS),$(eval $(call correlation_rules,$(level))))

# Both checks on bad inputs, on the partition's routed layout
CORRELATION_BAD_DIR = $(CORRELATION_DIR)/bad
CORRELATION_BAD_LEVEL := pucch_carrier
CORRELATION_BAD_FILES = $(CORRELATION_DIR)/$(CORRELATION_BAD_LEVEL)

rc-table-bad: $(CORRELATION_BAD_FILES)/wires.tsv $(CORRELATION_BAD_FILES)/openrcx.spef
	@mkdir -p $(CORRELATION_BAD_DIR)
	@awk 'BEGIN { FS = OFS = "\t" } $$1 == "M4" { $$3 = sprintf("%.5f", 1.2 * $$3) } { print }' \
		$(RC_CALIBRATION) > $(CORRELATION_BAD_DIR)/rc_calibration_m4_high.tsv
	$(call correlation_bad,calibration_20_percent_off,\
	python3 scripts/rc_table.py --wires $(CORRELATION_BAD_FILES)/wires.tsv --spef $(CORRELATION_BAD_FILES)/openrcx.spef \
	--hold $(CORRELATION_BAD_DIR)/rc_calibration_m4_high.tsv --tolerance $(RC_TOLERANCE),\
	^rc table: M4 off by [+-][0-9.]+% in R and \+20\.[0-9]% in C)
	$(call correlation_bad,missing_spef,\
	python3 scripts/rc_table.py --wires $(CORRELATION_BAD_FILES)/wires.tsv --spef $(CORRELATION_BAD_DIR)/missing.spef \
	--hold $(RC_CALIBRATION),^rc table: no SPEF)
	@echo "correlation: every bad input of the unit values failed as expected"

path-correlation-bad: $(CORRELATION_BAD_FILES)/paths/extracted.json
	@mkdir -p $(CORRELATION_BAD_DIR)/paths
	@tail -n +2 $(CORRELATION_BAD_FILES)/paths/estimate.pairs.tsv > $(CORRELATION_BAD_DIR)/shifted.pairs.tsv
	@head -1 $(CORRELATION_BAD_FILES)/paths/estimate.pairs.tsv >> $(CORRELATION_BAD_DIR)/shifted.pairs.tsv
	$(call correlation_run,paths_extracted_shifted,the pairs shifted by one on extracted wires,\
	TECH_DIR=$(TECH_DIR) SIDE=extracted RESULT_DIR=$(CORRELATION_BAD_DIR)/paths \
	STAGE_DB=$(call correlation_final,$(CORRELATION_BAD_LEVEL)).odb SDC_FILE=$(call path_sdc,$(CORRELATION_BAD_LEVEL)) \
	BLOCK_LEFS= BLOCK_LIBS= SPEF=$(call correlation_final,$(CORRELATION_BAD_LEVEL)).spef \
	PAIRS=$(CORRELATION_BAD_DIR)/shifted.pairs.tsv $(PNR_RUN) scripts/path_correlation.tcl)
	$(call correlation_bad,shifted_pairing,\
	python3 scripts/path_correlation.py --estimate $(CORRELATION_BAD_FILES)/paths/estimate.json \
	--extracted $(CORRELATION_BAD_DIR)/paths/extracted.json --tolerance $(PATH_TOLERANCE),\
	^path correlation: [0-9]+ pairs end elsewhere)
	$(call correlation_bad,zero_tolerance,\
	python3 scripts/path_correlation.py --estimate $(CORRELATION_BAD_FILES)/paths/estimate.json \
	--extracted $(CORRELATION_BAD_FILES)/paths/extracted.json --tolerance 0,^path correlation: tolerance of 0)
	$(call correlation_bad,missing_extraction,\
	TECH_DIR=$(TECH_DIR) SIDE=extracted RESULT_DIR=$(CORRELATION_BAD_DIR)/paths_missing \
	STAGE_DB=$(call correlation_final,$(CORRELATION_BAD_LEVEL)).odb SDC_FILE=$(call path_sdc,$(CORRELATION_BAD_LEVEL)) \
	BLOCK_LEFS= BLOCK_LIBS= SPEF=$(CORRELATION_BAD_DIR)/missing.spef \
	PAIRS=$(CORRELATION_BAD_FILES)/paths/estimate.pairs.tsv $(PNR_RUN) scripts/path_correlation.tcl,\
	^path correlation: can.t read .*missing.spef)
	@echo "correlation: every bad input of the path correlation failed as expected"

.PHONY: rc-table-bad path-correlation-bad

# Spread of the partition's unit values over several routed layouts, each measured by
# rc-table-pucch_carrier into a folder of its own (CORRELATION_DIR): NAME=FOLDER for each
RC_SPREAD_LAYOUTS ?=
rc_spread_args = $(foreach layout,$(RC_SPREAD_LAYOUTS),--layout $(firstword $(subst =, ,$(layout))) \
	$(lastword $(subst =, ,$(layout)))/pucch_carrier/wires.tsv $(lastword $(subst =, ,$(layout)))/pucch_carrier/openrcx.spef)

rc-spread:
	$(call correlation_run,rc_spread,spread of the unit values over $(words $(RC_SPREAD_LAYOUTS)) layouts,\
	python3 scripts/rc_spread.py $(rc_spread_args) --show $(RC_CALIBRATION) --out $(CORRELATION_DIR)/rc_spread.tsv)

# Write the centre of that spread as the calibration that tech.py reads
rc-spread-calibration:
	$(call correlation_run,rc_spread_calibration,calibration at the centre of $(words $(RC_SPREAD_LAYOUTS)) layouts,\
	python3 scripts/rc_spread.py $(rc_spread_args) --out $(CORRELATION_DIR)/rc_spread.tsv \
	--write-calibration $(RC_CALIBRATION) --target "make rc-spread-calibration")
.PHONY: rc-spread rc-spread-calibration
