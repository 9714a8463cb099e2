# activity of the register groups under the bench's workload
.PHONY: power-activity
POWER_DIR := $(BUILD)/power
POWER_LOG := $(POWER_DIR)/activity.lanes$(LANES).log
POWER_LANES := $(wordlist 1,$(LANES),0 1 2)

POWER_FINDER_GROUPS := word slot[0] slot[1] slot[2] slot[3] bank_0 bank_1 valid crossing write_address number
POWER_LANE_GROUPS := hits stage1 stage2 stage3 product sums radius tag_result
POWER_SOLVER_GROUPS := stage1 stage2 stage3 stage4 stage5 dividers stage6 stage9_11 tag_stage outputs \
  $(foreach stage,1 2 3 4 5 6 7 8 9 10 11,stage_gate[$(stage)])
POWER_GROUPS := $(foreach side,a b,$(addprefix u_finder_$(side).,$(POWER_FINDER_GROUPS))) \
  $(addprefix u_matcher.,merge share pairing held waiting_bx schedule) \
  u_stub_a.queue_0 u_stub_b.queue_0 $(if $(filter 3,$(LANES)),u_stub_a.queue_1 u_stub_b.queue_1) \
  $(foreach lane,$(POWER_LANES),$(addprefix g_lane[$(lane)].u_lane.,$(POWER_LANE_GROUPS))) \
  $(addprefix u_solver.,$(POWER_SOLVER_GROUPS)) \
  u_ranker.input u_ranker.g_bank[0].u_bank.held_entry u_ranker.g_bank[1].u_bank.held_entry u_ranker.out_word \
  u_regs
POWER_SRAMS := u_stub_a.u_ram u_stub_b.u_ram \
  $(foreach lane,$(POWER_LANES),g_lane[$(lane)].u_lane.u_geometry g_lane[$(lane)].u_lane.u_weight)

$(POWER_DIR)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(wildcard rtl/models/*.v) $(RTL_FILES) $(BENCH_TB) power/activity.sv > $@

power-activity: $(POWER_DIR)/sources.f
	@$(call simulate_power,$<,$(LANES),+test=workload) > $(POWER_LOG) 2>&1 \
	  || { tail -20 $(POWER_LOG); echo "power-activity: the simulator failed"; exit 1; }
	@grep -qx 'BENCH PASS' $(POWER_LOG) || { tail -5 $(POWER_LOG); echo "power-activity: the bench did not pass"; exit 1; }
	@awk -v groups='$(POWER_GROUPS)' -v srams='$(POWER_SRAMS)' \
	  'BEGIN { split(groups, group, " "); split(srams, sram, " ") } \
	   $$1 == "GROUP" || $$1 == "SRAM" { seen[$$1 " " $$2] = 1 } \
	   END { for (i in group) if (!(("GROUP " group[i]) in seen)) { print "power-activity: no line for group " group[i]; bad = 1 } \
	         for (i in sram) if (!(("SRAM " sram[i]) in seen)) { print "power-activity: no line for SRAM " sram[i]; bad = 1 } \
	         exit bad }' $(POWER_LOG)
	@grep -E '^(GROUP|SRAM) ' $(POWER_LOG)

# power of the routed block by kind, unit and clock gate, from a sign-off run's power and activity
.PHONY: power-breakdown
POWER_RUN ?= build/signoff/$(CONFIG)
POWER_RUN_NS = $(shell $(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["workload_ns"])' \
  $(POWER_RUN)/report.json)

power-breakdown:
	$(PYTHON_EXE) power/breakdown.py $(POWER_RUN)/power/instances.tsv $(FINAL_NETLIST) $(POWER_RUN)/activity/activity.tcl \
	  --run-ns $(POWER_RUN_NS)
