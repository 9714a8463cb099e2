# synthesis
SYNTH_TOOL := gatesyn
SYNTH_VERSION_CMD := gatesyn --version

define run_synthesis
	SYNTH_DIR=$(1) SYNTH_BY_MODULE=$(2) RTL_LIST=$(RTL_LIST) SYNTH_SDC=$(FLOW_SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# place and route
LAYOUT_TOOL := laypnr
LAYOUT_HOOKS := tools/hooks

define run_layout
	FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# simulation and equivalence, for the check targets
SIM_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck
SIMULATE_GATES := $(SIM_TOOL) sim -nospecify

include tools/eqcheck.mk
