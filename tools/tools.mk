# Tool commands

THREADS ?= 8

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_REF_RUN = $(SYNTH_TOOL) ref
SYNTH_SUMMARY = grep -E '^(Note|Warning): \[(FLOW-040|FLOW-046|PROOF-001|OUT-012)\]'

# place and route
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
ROUTE_ECO_HOOK := tools/hooks/route_eco.tcl
CTS_LIMITS_HOOK := tools/hooks/cts_limits.tcl
NET_LAYERS_HOOK := tools/hooks/net_layers.tcl
HOLD_REPAIR_HOOK := tools/hooks/hold_repair.tcl

# simulation
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim
# run and build threads of one simulation
SIM_THREAD_FLAGS = --threads $(1) --build-threads $(1)
NETLIST_SIM = env SIM_RUN="$(SIM_RUN)" THREADS=$(THREADS) tools/netlist_sim.sh

# equivalence
EQUIV_TOOL := eqcheck
EQUIV_BUDGET_S ?= 1800
EQUIV_RUN = EQUIV_TOOL=$(EQUIV_TOOL) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	THREADS=$(THREADS) tools/equivalence.sh

# versions
tool-versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(PNR_TOOL) -version | head -1
	@$(SIM_TOOL) --version | head -1
	@$(EQUIV_TOOL) --version | head -1
.PHONY: tool-versions
