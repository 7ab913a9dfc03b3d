# Layout stages through placement

LAYOUT_LEVELS := pucch_carrier pucch_rx
LAYOUT_THREADS ?= 8
LAYOUT_VIEWER ?= openroad

# Rewrite a stamp only when the hash of its inputs changes
ifndef stamp
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(1)) | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef
FORCE:
.PHONY: FORCE
endif
TECH_DIR ?= build/tech

LAYOUT_BUILD ?= build
layout_netlist = $(or $(NETLIST_$(1)),build/$(1)/synth/synth.v)
layout_sdc = $(or $(SDC_$(1)),constraints/$(1).func.sdc)
layout_dir = $(LAYOUT_BUILD)/$(1)/place
block_lefs_pucch_carrier :=
block_libs_pucch_carrier :=
block_lefs_pucch_rx := build/pucch_carrier/views/pucch_carrier.lef
block_libs_pucch_rx := build/pucch_carrier/views/pucch_carrier_ss.lib
# The top is laid out with the grid streams budgeted tighter than at sign-off (see the file)
SDC_pucch_rx := flow/pucch_rx.layout.sdc

# Run one stage script for a level
define layout_run
	@mkdir -p $(call layout_dir,$(1))/logs
	@echo "layout: $(1) $(3)"
	@($(4) LEVEL=$(1) BUILD_DIR=$(LAYOUT_BUILD)/$(1) TECH_DIR=$(TECH_DIR) THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(call layout_netlist,$(1)) SDC_FILE=$(call layout_sdc,$(1)) \
	BLOCK_LEFS="$(block_lefs_$(1))" BLOCK_LIBS="$(block_libs_$(1))" \
	$(PNR_RUN) flow/$(2).tcl 2>&1 && echo 0 > $(call layout_dir,$(1))/logs/$(3).status || echo $$$$? > $(call layout_dir,$(1))/logs/$(3).status) \
	| tee $(call layout_dir,$(1))/logs/$(3).log
	@exit $$$$(cat $(call layout_dir,$(1))/logs/$(3).status)
endef

# Stage after the first: redone when its script, settings or the earlier stage's layout change
define layout_stage
$(LAYOUT_BUILD)/$(1)/place/$(2).sha: FORCE $(LAYOUT_BUILD)/$(1)/place/$(3).odb
	$$(call stamp,$(LAYOUT_BUILD)/$(1)/place/$(3).def flow/common.tcl flow/$(4).tcl flow/$(1).cfg $(5))

$(LAYOUT_BUILD)/$(1)/place/$(2).odb: $(LAYOUT_BUILD)/$(1)/place/$(2).sha $(LAYOUT_BUILD)/$(1)/place/$(3).odb
	$(call layout_run,$(1),$(4),$(2))
endef

# Hold a placed DEF to the floorplan and scan targets
define layout_check
	@mkdir -p $(call layout_dir,$(1))/logs
	@(LEVEL=$(1) BUILD_DIR=$(LAYOUT_BUILD)/$(1) TECH_DIR=$(TECH_DIR) THREADS=$(LAYOUT_THREADS) \
	CHECK_DEF=$(2) BLOCK_LEFS="$(block_lefs_$(1))" \
	$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 && echo 0 > $(call layout_dir,$(1))/logs/$(3).status || echo $$$$? > $(call layout_dir,$(1))/logs/$(3).status) \
	| tee $(call layout_dir,$(1))/logs/$(3).log
	@exit $$$$(cat $(call layout_dir,$(1))/logs/$(3).status)
endef

# Stage from the clock tree on, saved in route/
define route_stage
$(LAYOUT_BUILD)/$(1)/route/$(2).sha: FORCE $(LAYOUT_BUILD)/$(1)/$(3).odb
	$$(call stamp,$(LAYOUT_BUILD)/$(1)/$(3).def flow/common.tcl flow/route.tcl flow/$(4).tcl flow/$(1).cfg flow/$(1).route.cfg $(5))

$(LAYOUT_BUILD)/$(1)/route/$(2).odb: $(LAYOUT_BUILD)/$(1)/route/$(2).sha $(LAYOUT_BUILD)/$(1)/$(3).odb
	$(call layout_run,$(1),$(4),$(2),$(6))
endef

# The final stage starts from the last route stage, or from an ECO on it, and extracts in OpenROAD
EXTRACT_RUN ?= openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
FINISH_FROM_pucch_carrier ?= 10_eco
FINISH_FROM_pucch_rx ?= 10_1_eco_inputs
MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeram7_256x32
block_gds_pucch_carrier :=
block_gds_pucch_rx := build/pucch_carrier/final/final.gds

define layout_rules
$(LAYOUT_BUILD)/$(1)/place/1_floorplan.sha: FORCE $(call layout_netlist,$(1)) $(block_lefs_$(1)) $(block_libs_$(1))
	$$(call stamp,$(call layout_netlist,$(1)) $(call layout_sdc,$(1)) $(block_lefs_$(1)) $(block_libs_$(1)) flow/common.tcl flow/floorplan.tcl flow/floorplan_$(1).tcl flow/$(1).cfg $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(wildcard $(TECH_DIR)/rc_$(1).tcl))

$(LAYOUT_BUILD)/$(1)/place/1_floorplan.odb: $(LAYOUT_BUILD)/$(1)/place/1_floorplan.sha
	$(call layout_run,$(1),floorplan,1_floorplan)

$(call layout_stage,$(1),2_pdn,1_floorplan,pdn,flow/pdn_$(1).tcl)
$(call layout_stage,$(1),3_scan_swap,2_pdn,scan_swap)
$(call layout_stage,$(1),4_global_place,3_scan_swap,global_place)
$(call layout_stage,$(1),5_scan_stitch,4_global_place,scan_stitch)
$(call layout_stage,$(1),6_detail_place,5_scan_stitch,detail_place)

$(LAYOUT_BUILD)/$(1)/place/reports/timing.rpt: $(LAYOUT_BUILD)/$(1)/place/6_detail_place.odb flow/place_timing.tcl
	$(call layout_run,$(1),place_timing,7_place_timing)

$(LAYOUT_BUILD)/$(1)/views/$(1).lef: $(LAYOUT_BUILD)/$(1)/final/final.odb flow/abstract_lef.tcl
	$(call layout_run,$(1),abstract_lef,8_abstract_lef)

$(LAYOUT_BUILD)/$(1)/views/$(1)_ss.lib: $(LAYOUT_BUILD)/$(1)/final/final.odb flow/abstract_timing.tcl $(call layout_sdc,$(1))
	$(call layout_run,$(1),abstract_timing,8_abstract_timing_ss,VIEW_CORNER=SLOW)

$(LAYOUT_BUILD)/$(1)/views/$(1)_tt.lib: $(LAYOUT_BUILD)/$(1)/final/final.odb flow/abstract_timing.tcl $(call layout_sdc,$(1))
	$(call layout_run,$(1),abstract_timing,8_abstract_timing_tt,VIEW_CORNER=TYPICAL)

$(LAYOUT_BUILD)/$(1)/views/$(1)_ff.lib: $(LAYOUT_BUILD)/$(1)/final/final.odb flow/abstract_timing.tcl $(call layout_sdc,$(1))
	$(call layout_run,$(1),abstract_timing,8_abstract_timing_ff,VIEW_CORNER=FAST)

# Route stages
$(call route_stage,$(1),7_cts,place/6_detail_place,cts,$(CTS_LIMITS_HOOK) $(HOLD_REPAIR_HOOK),CTS_LIMITS_HOOK=$(CTS_LIMITS_HOOK) HOLD_REPAIR_HOOK=$(HOLD_REPAIR_HOOK))
$(call route_stage,$(1),8_global_route,route/7_cts,global_route,$(NET_LAYERS_HOOK) $(HOLD_REPAIR_HOOK),NET_LAYERS_HOOK=$(NET_LAYERS_HOOK) HOLD_REPAIR_HOOK=$(HOLD_REPAIR_HOOK))
$(call route_stage,$(1),9_detail_route,route/8_global_route,detail_route,$(NET_LAYERS_HOOK),NET_LAYERS_HOOK=$(NET_LAYERS_HOOK))
$(call route_stage,$(1),10_eco,route/9_detail_route,eco,$(ROUTE_ECO_HOOK) $(NET_LAYERS_HOOK) $(HOLD_REPAIR_HOOK) flow/extract.tcl flow/judge.tcl,ROUTE_ECO_HOOK=$(ROUTE_ECO_HOOK) NET_LAYERS_HOOK=$(NET_LAYERS_HOOK) HOLD_REPAIR_HOOK=$(HOLD_REPAIR_HOOK) EXTRACT_RUN="$(EXTRACT_RUN)")

$(LAYOUT_BUILD)/$(1)/final/final.sha: FORCE $(LAYOUT_BUILD)/$(1)/route/$(FINISH_FROM_$(1)).odb
	$$(call stamp,$(LAYOUT_BUILD)/$(1)/route/$(FINISH_FROM_$(1)).def flow/common.tcl flow/route.tcl flow/finish.tcl flow/extract.tcl flow/judge.tcl flow/$(1).cfg flow/$(1).route.cfg)

$(LAYOUT_BUILD)/$(1)/final/final.odb: $(LAYOUT_BUILD)/$(1)/final/final.sha
	$(call layout_run,$(1),finish,11_finish,FINISH_FROM=$(FINISH_FROM_$(1)) EXTRACT_RUN="$(EXTRACT_RUN)")

$(LAYOUT_BUILD)/$(1)/final/final.gds: $(LAYOUT_BUILD)/$(1)/final/final.odb flow/gds.py $(block_gds_$(1))
	python3 flow/gds.py --def $(LAYOUT_BUILD)/$(1)/final/final.def --top $(1) --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(block_lefs_$(1)) \
		--gds $(SC_GDS) $(block_gds_$(1)) --empty $(MACRO_NAMES) --out $$@ \
		> $(LAYOUT_BUILD)/$(1)/final/gds.log 2>&1 || { tail -5 $(LAYOUT_BUILD)/$(1)/final/gds.log; exit 1; }
	@tail -1 $(LAYOUT_BUILD)/$(1)/final/gds.log

route-$(1): $(LAYOUT_BUILD)/$(1)/final/final.gds
.PHONY: route-$(1)

check-floorplan-$(1): $(LAYOUT_BUILD)/$(1)/place/6_detail_place.odb scripts/check_floorplan.tcl
	$(call layout_check,$(1),$(LAYOUT_BUILD)/$(1)/place/6_detail_place.def,check_floorplan)

place-$(1): $(LAYOUT_BUILD)/$(1)/place/reports/timing.rpt check-floorplan-$(1)
$(LAYOUT_BUILD)/$(1)/views/$(1).v: $(LAYOUT_BUILD)/$(1)/final/final.odb
	@mkdir -p $$(@D)
	cp $(LAYOUT_BUILD)/$(1)/final/final.v $$@
	cp $(LAYOUT_BUILD)/$(1)/final/final.spef $(LAYOUT_BUILD)/$(1)/views/$(1).spef
	cp $(call layout_sdc,$(1)) $(LAYOUT_BUILD)/$(1)/views/$(1).sdc

views-$(1): $(LAYOUT_BUILD)/$(1)/views/$(1).v $(LAYOUT_BUILD)/$(1)/views/$(1).lef $(LAYOUT_BUILD)/$(1)/views/$(1)_ss.lib \
	$(LAYOUT_BUILD)/$(1)/views/$(1)_tt.lib $(LAYOUT_BUILD)/$(1)/views/$(1)_ff.lib
.PHONY: place-$(1) views-$(1) check-floorplan-$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# The top's delay ECO on partition inputs that flat timing finds under their budget margin
$(eval $(call route_stage,pucch_rx,10_1_eco_inputs,route/10_eco,eco_inputs,$(NET_LAYERS_HOOK),NET_LAYERS_HOOK=$(NET_LAYERS_HOOK)))

# Floorplan check on a bad input: a macro moved onto its neighbour must fail
BAD_CASE := tests/cases/floorplan_bad
BAD_DEF := $(LAYOUT_BUILD)/pucch_carrier/place/floorplan_bad.def

$(BAD_DEF): $(LAYOUT_BUILD)/pucch_carrier/place/6_detail_place.odb $(BAD_CASE)/move_macro.tcl
	TECH_DIR=$(TECH_DIR) GOOD_DEF=$(LAYOUT_BUILD)/pucch_carrier/place/6_detail_place.def BAD_DEF=$@ \
	$(PNR_RUN) $(BAD_CASE)/move_macro.tcl > $(LAYOUT_BUILD)/pucch_carrier/place/logs/floorplan_bad_input.log 2>&1

check-floorplan-bad: $(BAD_DEF) scripts/check_floorplan.tcl
	@echo "check: expecting the floorplan check to fail on $(BAD_DEF)"
	@LEVEL=pucch_carrier TECH_DIR=$(TECH_DIR) CHECK_DEF=$(BAD_DEF) BLOCK_LEFS= \
	$(PNR_RUN) scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/pucch_carrier/place/logs/floorplan_bad.log 2>&1 \
	&& status=0 || status=$$?; grep -E '^(FAIL|check:)' $(LAYOUT_BUILD)/pucch_carrier/place/logs/floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check: the bad input passed"; exit 1; fi; \
	while read -r expected; do \
	    grep -q "^$$expected" $(LAYOUT_BUILD)/pucch_carrier/place/logs/floorplan_bad.log || { echo "check: no '$$expected'"; exit 1; }; \
	done < $(BAD_CASE)/expected_failures.txt; \
	echo "check: the bad input failed as expected"

# The same at the top: the clock and one of the top's scan ports moved off their edges must fail
BAD_CASE_TOP := tests/cases/floorplan_bad_top
BAD_DEF_TOP := $(LAYOUT_BUILD)/pucch_rx/place/floorplan_bad.def

$(BAD_DEF_TOP): $(LAYOUT_BUILD)/pucch_rx/place/6_detail_place.odb $(BAD_CASE_TOP)/move_pins.tcl
	TECH_DIR=$(TECH_DIR) GOOD_DEF=$(LAYOUT_BUILD)/pucch_rx/place/6_detail_place.def BAD_DEF=$@ \
	BLOCK_LEFS="$(block_lefs_pucch_rx)" \
	$(PNR_RUN) $(BAD_CASE_TOP)/move_pins.tcl > $(LAYOUT_BUILD)/pucch_rx/place/logs/floorplan_bad_input.log 2>&1

check-floorplan-bad-top: $(BAD_DEF_TOP) scripts/check_floorplan.tcl
	@echo "check: expecting the floorplan check to fail on $(BAD_DEF_TOP)"
	@LEVEL=pucch_rx TECH_DIR=$(TECH_DIR) CHECK_DEF=$(BAD_DEF_TOP) BLOCK_LEFS="$(block_lefs_pucch_rx)" \
	$(PNR_RUN) scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/pucch_rx/place/logs/floorplan_bad.log 2>&1 \
	&& status=0 || status=$$?; grep -E '^(FAIL|check:)' $(LAYOUT_BUILD)/pucch_rx/place/logs/floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check: the bad input passed"; exit 1; fi; \
	while read -r expected; do \
	    grep -q "^$$expected" $(LAYOUT_BUILD)/pucch_rx/place/logs/floorplan_bad.log || { echo "check: no '$$expected'"; exit 1; }; \
	done < $(BAD_CASE_TOP)/expected_failures.txt; \
	echo "check: the bad input failed as expected"

.PHONY: check-floorplan-bad check-floorplan-bad-top

# Pictures of the routed levels
routed-image-%: $(LAYOUT_BUILD)/%/final/final.odb flow/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) BLOCK_LEFS="$(block_lefs_$*)" \
	IMAGE_DEF=$(LAYOUT_BUILD)/$*/final/final.def IMAGE_RESOLUTION=$(if $(filter pucch_rx,$*),0.5,0.25) \
	IMAGE_FILE=doc/images/$*_routed.png $(LAYOUT_VIEWER) -no_splash -exit flow/image.tcl

# Hold each checkpoint of a level to the margin table, as the run named by RUN_<level>
margins-%: $(LAYOUT_BUILD)/%/place/reports/timing.rpt
	python3 scripts/check_margins.py --level $* --build $(LAYOUT_BUILD)/$* --run "$(RUN_$*)"


