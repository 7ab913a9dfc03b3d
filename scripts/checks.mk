# Scan shift and reset checks

CHECK_CARRIER_NETLIST ?= $(BUILD)/pucch_carrier/final/final.v
CHECK_TOP_NETLIST ?= $(BUILD)/pucch_rx/final/final.v
CHECK_CARRIER_CHAINS ?= $(BUILD)/pucch_carrier/place/scan_chains.txt
CHECK_TOP_CHAINS ?= $(BUILD)/pucch_rx/place/scan_chains.txt
CELL_MODELS ?= $(TECH_PLATFORM_DIR)/verilog/stdcell
MEMORY_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
RTL_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv $(MEMORY_MODELS)
CHECKS_ENV = NETLIST_SIM='$(NETLIST_SIM)'

# Fail unless the run in log $(1) failed (status in $$status) with every line of $(2)
define expect_failure
	grep -E '(FAIL|PASS)' $(1) || true; \
	if [ $$status -eq 0 ]; then echo "check: the bad input passed"; exit 1; fi; \
	while read -r expected; do \
	    case "$$expected" in ''|'#'*) continue ;; esac; \
	    grep -qF "$$expected" $(1) || { echo "check: no '$$expected' in $(1)"; exit 1; }; \
	done < $(2); \
	echo "check: the bad input failed as expected"
endef

# scan shift through every chain
scan-shift-pucch_carrier:
	$(CHECKS_ENV) python3 scripts/scan_shift.py --level pucch_carrier \
		--netlist $(CHECK_CARRIER_NETLIST) --chains $(CHECK_CARRIER_CHAINS) \
		--models $(CELL_MODELS) --macros $(MEMORY_MODELS) --out $(BUILD)/pucch_carrier/checks/scan_shift

scan-shift-pucch_rx:
	$(CHECKS_ENV) python3 scripts/scan_shift.py --level pucch_rx --clocks clk,pclk \
		--netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) \
		--block pucch_carrier --block-netlist $(CHECK_CARRIER_NETLIST) --block-chains $(CHECK_CARRIER_CHAINS) \
		--block-count 4 --models $(CELL_MODELS) --macros $(MEMORY_MODELS) --out $(BUILD)/pucch_rx/checks/scan_shift

scan-shift-bad:
	@echo "check: expecting the scan shift to fail on the faults of tests/scan/chain_faults"
	@mkdir -p $(BUILD)/pucch_carrier/checks
	@$(CHECKS_ENV) python3 scripts/scan_shift.py --level pucch_carrier \
		--netlist $(CHECK_CARRIER_NETLIST) --chains $(CHECK_CARRIER_CHAINS) \
		--models $(CELL_MODELS) --macros $(MEMORY_MODELS) --faults tests/scan/chain_faults/faults.txt \
		--out $(BUILD)/pucch_carrier/checks/scan_shift_bad > $(BUILD)/pucch_carrier/checks/scan_shift_bad.log 2>&1 \
		&& status=0 || status=$$?; \
	$(call expect_failure,$(BUILD)/pucch_carrier/checks/scan_shift_bad.log,tests/scan/chain_faults/expected_failures.txt)

# control outputs after reset
reset-x-rtl:
	$(CHECKS_ENV) python3 scripts/reset_x.py --level pucch_carrier --rtl-models $(RTL_MODELS) \
		--out $(BUILD)/pucch_carrier/checks/reset_x_rtl
	$(CHECKS_ENV) python3 scripts/reset_x.py --level pucch_rx --rtl-models $(RTL_MODELS) \
		--out $(BUILD)/pucch_rx/checks/reset_x_rtl

reset-x-pucch_carrier:
	$(CHECKS_ENV) python3 scripts/reset_x.py --level pucch_carrier --netlist $(CHECK_CARRIER_NETLIST) \
		--models $(CELL_MODELS) --macros $(MEMORY_MODELS) --out $(BUILD)/pucch_carrier/checks/reset_x

reset-x-pucch_rx:
	$(CHECKS_ENV) python3 scripts/reset_x.py --level pucch_rx --netlist $(CHECK_TOP_NETLIST) \
		--block pucch_carrier --block-netlist $(CHECK_CARRIER_NETLIST) \
		--models $(CELL_MODELS) --macros $(MEMORY_MODELS) --out $(BUILD)/pucch_rx/checks/reset_x

reset-x-bad:
	@echo "check: expecting the reset check to fail on the RTL edit of tests/reset/no_done_slot_reset"
	@mkdir -p $(BUILD)/pucch_carrier/checks
	@$(CHECKS_ENV) python3 scripts/reset_x.py --level pucch_carrier --rtl-models $(RTL_MODELS) \
		--edit tests/reset/no_done_slot_reset --out $(BUILD)/pucch_carrier/checks/reset_x_bad \
		> $(BUILD)/pucch_carrier/checks/reset_x_bad.log 2>&1 && status=0 || status=$$?; \
	$(call expect_failure,$(BUILD)/pucch_carrier/checks/reset_x_bad.log,tests/reset/no_done_slot_reset/expected_failures.txt)

# margin table on a route that lost 40 ps, then with no run named
MARGINS_BAD_CASE := tests/margins/bad_route
MARGINS_BAD_LOG := $(BUILD)/pucch_rx/checks/margins_bad.log

margins-bad:
	@echo "check: expecting the margin check to fail on $(MARGINS_BAD_CASE)"
	@mkdir -p $(dir $(MARGINS_BAD_LOG))
	@python3 scripts/check_margins.py --level pucch_rx --build $(MARGINS_BAD_CASE) --run bad-route \
		> $(MARGINS_BAD_LOG) 2>&1 && status=0 || status=$$?; \
	python3 scripts/check_margins.py --level pucch_rx --build $(MARGINS_BAD_CASE) \
		>> $(MARGINS_BAD_LOG) 2>&1 && status=0 || true; \
	$(call expect_failure,$(MARGINS_BAD_LOG),$(MARGINS_BAD_CASE)/expected_failures.txt)

.PHONY: scan-shift-pucch_carrier scan-shift-pucch_rx scan-shift-bad reset-x-rtl reset-x-pucch_carrier \
	reset-x-pucch_rx reset-x-bad margins-bad
