# Hand-off of both levels

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_BAD_DIR = $(BUILD)/handoff_bad
HANDOFF_LEVELS = $(CARRIER) $(TOP)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Make runs that build the handed-off files, in order. The partition and its views get a run
# before the top's, because the top's synthesis takes the partition's views only if they exist
# when the Makefile is read. Set it empty to gather what the build folder already holds.
HANDOFF_BUILDS ?= "route-$(CARRIER) views-$(CARRIER)" "route-$(TOP)"


# One file: its name in the hand-off, its source and what made it
handoff_entry = --file $(1) $(2) '$(3)'

# Netlist, layout, parasitics for every corner and constraints of each mode
handoff_level = \
	$(call handoff_entry,$(1)/$(1).v,$(BUILD)/$(1)/final/final.v,make route-$(1) (flow/finish.tcl)) \
	$(call handoff_entry,$(1)/$(1).def,$(BUILD)/$(1)/final/final.def,make route-$(1) (flow/finish.tcl)) \
	$(call handoff_entry,$(1)/$(1).gds,$(BUILD)/$(1)/final/final.gds,make route-$(1) (flow/gds.py)) \
	$(call handoff_entry,$(1)/$(1).spef,$(BUILD)/$(1)/final/final.spef,make route-$(1) (flow/extract.tcl; the kit has one set of extraction rules, so this SPEF serves SS, TT and FF)) \
	$(foreach mode,$(HANDOFF_MODES),\
	    $(call handoff_entry,$(1)/$(1).$(mode).sdc,constraints/$(1).$(mode).sdc,committed))

# Abstract and timing views of the partition
handoff_views = \
	$(call handoff_entry,$(1)/$(1).lef,$(BUILD)/$(1)/views/$(1).lef,make views-$(1) (flow/abstract_lef.tcl)) \
	$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_entry,$(1)/$(1)_$(corner).lib,$(BUILD)/$(1)/views/$(1)_$(corner).lib,make views-$(1) (flow/abstract_timing.tcl)))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level))) $(call handoff_views,$(CARRIER))

handoff:
	@for build in $(HANDOFF_BUILDS); do \
	    echo "handoff: make $$build"; $(MAKE) --no-print-directory $$build || exit 1; \
	done
	@echo "handoff: gathering $(HANDOFF_LEVELS) into $(HANDOFF_DIR)"
	@rm -rf $(HANDOFF_DIR)
	@python3 scripts/manifest.py write --root $(HANDOFF_DIR) $(HANDOFF_FILES)

# Spoil a copy of the hand-off: one file removed, one emptied and one edited
handoff-bad: handoff
	@echo "handoff: expecting the manifest check to fail on a spoilt copy in $(HANDOFF_BAD_DIR)"
	@rm -rf $(HANDOFF_BAD_DIR)
	@cp -a $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)
	@rm $(HANDOFF_BAD_DIR)/$(TOP)/$(TOP).def
	@: > $(HANDOFF_BAD_DIR)/$(CARRIER)/$(CARRIER).lef
	@echo "set_clock_uncertainty -setup 0 [get_clocks clk]" >> $(HANDOFF_BAD_DIR)/$(TOP)/$(TOP).func.sdc
	@python3 scripts/manifest.py check $(HANDOFF_BAD_DIR)/MANIFEST.tsv > $(HANDOFF_BAD_DIR).log 2>&1 \
		&& status=0 || status=$$?; \
	grep -E 'FAIL|files listed' $(HANDOFF_BAD_DIR).log || true; \
	if [ $$status -eq 0 ]; then echo "handoff: the bad input passed"; exit 1; fi; \
	for expected in "$(TOP)/$(TOP).def: missing" "$(CARRIER)/$(CARRIER).lef: empty" \
	    "$(TOP)/$(TOP).func.sdc: checksum differs"; do \
	    grep -qF "FAIL $$expected" $(HANDOFF_BAD_DIR).log || { echo "handoff: no 'FAIL $$expected'"; exit 1; }; \
	done; \
	echo "handoff: the bad input failed as expected"

.PHONY: handoff handoff-bad
