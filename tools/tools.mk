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

# bench runs beside sign-off, from the wrapper top: $(1) source list, $(2) LANES, $(3) plusargs
simulate_bench = $(SIM_TOOL) sim -f $(1) --top overlap_refit_checks -GLANES=$(2) --timescale 1ns/1ps --threads 1 \
  --build-threads 2 --seed 1 --error-exit 1 $(3)

# activity count of the register groups, from the power top, with the same arguments
simulate_power = $(SIM_TOOL) sim -f $(1) --top power_activity -GLANES=$(2) --timescale 1ns/1ps --threads 1 \
  --build-threads 2 --seed 1 --error-exit 1 $(3)

include tools/eqcheck.mk
