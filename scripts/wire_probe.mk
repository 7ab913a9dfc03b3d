# M7 test wires against extraction

WIRE_PROBE_DIR = $(BUILD)/correlation/wire_probe
WIRE_PROBE_CASES := single_narrow single_wide bus_narrow bus_wide bus_narrow_spaced
WIRE_PROBE_ESTIMATED := single_narrow single_wide
WIRE_PROBE_RC ?= $(TECH_DIR)/rc_$(TOP).tcl
WIRE_PROBE_LOG_LINES := '^wire probe:'
wire_probe_env = TECH_DIR=$(TECH_DIR) WIRE_PROBE_CASE=$(1) WIRE_PROBE_DEF=$(WIRE_PROBE_DIR)/$(1).def

# The blocks hold nine wires at most, so two threads are enough
$(WIRE_PROBE_DIR)/%: THREADS = 2

# Run one step into a log, print its own lines and fail on its status or a missing result
define wire_probe_run
	@mkdir -p $(WIRE_PROBE_DIR)/logs && rm -f $@
	@$(2) > $(WIRE_PROBE_DIR)/logs/$(1).log 2>&1 && status=0 || status=$$?; \
	grep -E $(WIRE_PROBE_LOG_LINES) $(WIRE_PROBE_DIR)/logs/$(1).log || true; \
	if [ $$status -ne 0 ]; then echo "wire probe: $(1) exited with $$status, see $(WIRE_PROBE_DIR)/logs/$(1).log"; exit $$status; fi; \
	test -s $@ || { echo "wire probe: $(1) wrote no $@"; exit 1; }
endef

# Draw each case, then extract it with sign-off's engine and the router's own
$(WIRE_PROBE_DIR)/%.def: scripts/wire_probe.tcl $(TECH_DIR)/tech.tcl
	$(call wire_probe_run,draw_$*,$(call wire_probe_env,$*) WIRE_PROBE_STEP=draw $(PNR_RUN) scripts/wire_probe.tcl)

$(WIRE_PROBE_DIR)/%.openrcx.tsv: $(WIRE_PROBE_DIR)/%.def
	$(call wire_probe_run,openrcx_$*,$(call wire_probe_env,$*) WIRE_PROBE_STEP=extract WIRE_PROBE_ENGINE=openrcx \
	WIRE_PROBE_RESULT=$@ $(RCX_RUN) scripts/wire_probe.tcl)

$(WIRE_PROBE_DIR)/%.router.tsv: $(WIRE_PROBE_DIR)/%.def
	$(call wire_probe_run,router_$*,$(call wire_probe_env,$*) WIRE_PROBE_STEP=extract WIRE_PROBE_ENGINE=router \
	WIRE_PROBE_RESULT=$@ $(PNR_RUN) scripts/wire_probe.tcl)

# Estimate the single wires on the global route with the top's unit values
$(WIRE_PROBE_DIR)/%.estimate.tsv: $(WIRE_PROBE_DIR)/%.def $(WIRE_PROBE_RC)
	$(call wire_probe_run,estimate_$*,$(call wire_probe_env,$*) WIRE_PROBE_STEP=estimate WIRE_PROBE_RC=$(WIRE_PROBE_RC) \
	WIRE_PROBE_RESULT=$@ $(PNR_RUN) scripts/wire_probe.tcl)

WIRE_PROBE_RESULTS = $(foreach case,$(WIRE_PROBE_CASES),$(WIRE_PROBE_DIR)/$(case).openrcx.tsv $(WIRE_PROBE_DIR)/$(case).router.tsv \
	$(if $(filter $(case),$(WIRE_PROBE_ESTIMATED)),$(WIRE_PROBE_DIR)/$(case).estimate.tsv))

.SECONDARY: $(foreach case,$(WIRE_PROBE_CASES),$(WIRE_PROBE_DIR)/$(case).def)

# Print the middle wire of every case and keep the table
wire-probe: $(WIRE_PROBE_RESULTS)
	@cat $^ > $(WIRE_PROBE_DIR)/table.tsv
	@awk -F '\t' 'BEGIN { \
		printf "wire probe: %-17s %-8s %6s %6s %5s %8s %7s %9s %9s %8s %7s\n", \
			"case", "engine", "w um", "s um", "wires", "R ohm", "ohm/um", "Cgnd fF", "Ccpl fF", "C fF", "fF/um" } \
		{ printf "wire probe: %-17s %-8s %6.3f %6.3f %5d %8.1f %7.2f %9.3f %9.3f %8.3f %7.4f\n", \
			$$1, $$2, $$3, $$4, $$5, $$7, $$7 / $$6, $$8, $$9, $$8 + $$9, ($$8 + $$9) / $$6 }' \
		$(WIRE_PROBE_DIR)/table.tsv
	@echo "wire probe: table in $(WIRE_PROBE_DIR)/table.tsv"

.PHONY: wire-probe
