PYTHON_EXE ?= python3
CHECKS_OUT := $(BUILD)/checks
CASES_OUT := $(CHECKS_OUT)/cases
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_TECH_LEF = $(firstword $(wildcard $(KIT_DIR)/*tech*.lef))
CHECK_CELL_LEFS := $(foreach flavour,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_MACRO_LEFS := $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef $(CHECK_PLATFORM)/lef/fakeram7_256x32.lef
CHECK_LEF_ARGS = $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS))
CHECK_CELL_MODELS := $(CHECK_PLATFORM)/verilog/stdcell
CHECK_MACRO_MODELS := rtl/models/fakeram7_64x256.v rtl/models/fakeram7_256x32.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
CONTROL_NETLIST ?= $(SYNTH_NETLIST)
# the simulator's command line for gate netlists comes from the tools' include
SIMULATE_GATES ?=
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

# items that a build does not meet yet are listed in signoff/pending
CHECK_ENV = CHECK_PENDING=$(abspath signoff/pending) CHECK_BUILD=$(CONFIG)
run_check = ( cd checks && $(CHECK_ENV) $(PYTHON_EXE) $(1) )
# a bad input must end in FAIL, not in an error of the check itself
expect_fail = ( cd checks && $(CHECK_ENV) $(PYTHON_EXE) $(1) ) > $(abspath $(2)).log 2>&1; \
	tail -1 $(abspath $(2)).log | grep -q ': FAIL$$' && echo "$(notdir $(2)): failed as it should" \
	|| { cat $(abspath $(2)).log; echo "$(notdir $(2)): the bad input was not caught"; exit 1; }

.PHONY: checks spare-report spare-report-placed rail-ends-placed case-spares check-stack check-m7 check-abstract check-straps check-vt check-floorplan check-scan-shift check-control \
        check-rail-ends case-rail-ends check-cases case-stack case-stack-pad case-m7 case-open-items case-abstract case-straps case-vt case-floorplan case-scan-shift case-control \
        signoff-ci signoff-ci-lanes3 early-ci early-ci-lanes3 signoff-ci-compact early-ci-compact ci

checks: check-stack check-m7 check-abstract check-straps check-rail-ends spare-report check-vt check-floorplan check-scan-shift check-control

check-stack:
	$(call run_check,stack_diff.py --kit $(CHECK_PLATFORM) --derived $(abspath $(KIT_DIR)) --report $(abspath $(CHECKS_OUT))/stack_diff.rpt)

check-m7:
	$(call run_check,m7_reservation.py --def $(abspath $(ROUTED_DEF)) --gds $(abspath $(FINAL_GDS)) --tech-lef $(abspath $(CHECK_TECH_LEF)) \
	  $(CHECK_LEF_ARGS) --report $(abspath $(CHECKS_OUT))/m7_reservation.rpt)

check-abstract:
	$(call run_check,abstract_bands.py --lef $(abspath $(ABSTRACT_LEF)) --tech-lef $(abspath $(CHECK_TECH_LEF)) \
	  --report $(abspath $(CHECKS_OUT))/abstract_bands.rpt)

check-straps:
	$(call run_check,strap_share.py --def $(abspath $(ROUTED_DEF)) --tech-lef $(abspath $(CHECK_TECH_LEF)) $(CHECK_LEF_ARGS) \
	  --report $(abspath $(CHECKS_OUT))/strap_share.rpt)

# spare islands of the routed layout, and the island table
SPARE_REACH := 25
SPARE_DEF ?= $(ROUTED_DEF)
SPARE_USED ?=
SPARE_TABLE = $(CHECKS_OUT)/spare_islands.tsv
spare-report:
	@mkdir -p $(CHECKS_OUT)
	$(call run_check,spare_islands.py --def $(abspath $(SPARE_DEF)) --lef $(abspath $(CHECK_TECH_LEF)) $(CHECK_LEF_ARGS) \
	  --reach $(SPARE_REACH) --table $(abspath $(SPARE_TABLE)) --report $(abspath $(CHECKS_OUT))/spare_islands.rpt \
	  $(if $(SPARE_USED),--used $(abspath $(SPARE_USED))))
	@cat $(SPARE_TABLE)

RAIL_DEF ?= $(ROUTED_DEF)
check-rail-ends:
	$(call run_check,rail_ends.py --def $(abspath $(RAIL_DEF)) --tech-lef $(abspath $(CHECK_TECH_LEF)) $(CHECK_LEF_ARGS) \
	  --report $(abspath $(CHECKS_OUT))/rail_ends.rpt)

check-vt:
	$(call run_check,vt_share.py --layout $(abspath $(or $(wildcard $(ROUTED_DEF)),$(PLACED_DEF))) --report $(abspath $(CHECKS_OUT))/vt_share.rpt)

check-floorplan:
	$(call run_check,floorplan.py --def $(abspath $(PLACED_DEF)) $(CHECK_LEF_ARGS) --settings $(abspath flow/settings.tcl) \
	  $(if $(VARIANT_SETTINGS),--variant $(abspath $(VARIANT_SETTINGS))) $(if $(OUTLINE_UTILIZATION),--utilization $(OUTLINE_UTILIZATION)) \
	  --chains $(abspath $(SCAN_CHAINS)) --netlist $(abspath $(SYNTH_NETLIST)) --report $(abspath $(CHECKS_OUT))/floorplan.rpt)

check-scan-shift:
	$(call run_check,scan_shift.py --netlist $(abspath $(SCAN_NETLIST)) --chains $(abspath $(SCAN_CHAINS)) --cells $(CHECK_CELL_MODELS) \
	  $(addprefix --model ,$(abspath $(CHECK_MACRO_MODELS))) --simulator "$(SIMULATE_GATES)" --work $(abspath $(CHECKS_OUT))/scan_shift \
	  --report $(abspath $(CHECKS_OUT))/scan_shift.rpt)

check-control:
	$(call run_check,control_outputs.py --netlist $(abspath $(CONTROL_NETLIST)) --cells $(CHECK_CELL_MODELS) \
	  $(addprefix --model ,$(abspath $(CHECK_MACRO_MODELS))) --simulator "$(SIMULATE_GATES)" --work $(abspath $(CHECKS_OUT))/control \
	  --report $(abspath $(CHECKS_OUT))/control_outputs.rpt)

# each check once on a bad input of tests/cases, and the clean cases once through
check-cases: case-stack case-stack-pad case-m7 case-open-items case-abstract case-straps case-rail-ends case-spares case-vt case-floorplan case-scan-shift case-control

case-stack: stack
	@mkdir -p $(CASES_OUT) && rm -rf $(CASES_OUT)/stack_changed && cp -r $(KIT_DIR) $(CASES_OUT)/stack_changed
	@sed -i -f tests/cases/stack_changed.sed $(CASES_OUT)/stack_changed/*
	@$(call expect_fail,stack_diff.py --kit $(CHECK_PLATFORM) --derived $(abspath $(CASES_OUT))/stack_changed \
	  --report $(abspath $(CASES_OUT))/stack_changed.rpt,$(CASES_OUT)/stack_changed)

# the stack as the derivation of releases 1.0 to 1.3 made it, with Pad removed
case-stack-pad:
	@mkdir -p $(CASES_OUT) && rm -rf $(CASES_OUT)/stack_pad_removed && mkdir -p $(CASES_OUT)/stack_pad_removed
	@sed -f tests/cases/stack_pad_removed.sed flow/stack/derive_stack.tcl > $(CASES_OUT)/derive_stack_pad_removed.tcl
	@! cmp -s flow/stack/derive_stack.tcl $(CASES_OUT)/derive_stack_pad_removed.tcl || { echo "stack_pad_removed: the case changed nothing"; exit 1; }
	@tclsh $(CASES_OUT)/derive_stack_pad_removed.tcl $(CASES_OUT)/stack_pad_removed > $(CASES_OUT)/stack_pad_removed.derive.log
	@$(call expect_fail,stack_diff.py --kit $(CHECK_PLATFORM) --derived $(abspath $(CASES_OUT))/stack_pad_removed \
	  --report $(abspath $(CASES_OUT))/stack_pad_removed.rpt,$(CASES_OUT)/stack_pad_removed)

case-m7: stack
	@mkdir -p $(CASES_OUT)
	@for name in m7_clear m7_on_reserved; do \
	  $(call run_check,def_to_gds.py ../tests/cases/$$name.def $(abspath $(CASES_OUT))/$$name.gds $(abspath $(CHECK_TECH_LEF))) \
	    > $(CASES_OUT)/$$name.gds.log 2>&1 || exit 1; done
	@$(call run_check,m7_reservation.py --def ../tests/cases/m7_clear.def --gds $(abspath $(CASES_OUT))/m7_clear.gds \
	  --tech-lef $(abspath $(CHECK_TECH_LEF)) --report $(abspath $(CASES_OUT))/m7_clear.rpt) > $(CASES_OUT)/m7_clear.log 2>&1 \
	  || { cat $(CASES_OUT)/m7_clear.log; exit 1; }
	@$(call expect_fail,m7_reservation.py --def ../tests/cases/m7_on_reserved.def --gds $(abspath $(CASES_OUT))/m7_on_reserved.gds \
	  --tech-lef $(abspath $(CHECK_TECH_LEF)) --report $(abspath $(CASES_OUT))/m7_on_reserved.rpt,$(CASES_OUT)/m7_on_reserved)

# an open-items row over an item that passes must fail the check
case-open-items: private CHECK_ENV = CHECK_PENDING=$(abspath $(CASES_OUT))/open_items CHECK_BUILD=$(CONFIG)
case-open-items: case-m7
	@printf 'check-m7_reservation:$(CONFIG):def/reserved   a row with nothing failing under it\n' > $(CASES_OUT)/open_items
	@$(call expect_fail,m7_reservation.py --def ../tests/cases/m7_clear.def --gds $(abspath $(CASES_OUT))/m7_clear.gds \
	  --tech-lef $(abspath $(CHECK_TECH_LEF)) --report $(abspath $(CASES_OUT))/open_items.rpt,$(CASES_OUT)/open_items_case)

case-abstract: stack
	@mkdir -p $(CASES_OUT)
	@$(call run_check,abstract_bands.py --lef ../tests/cases/abstract_clear.lef --tech-lef $(abspath $(CHECK_TECH_LEF)) \
	  --report $(abspath $(CASES_OUT))/abstract_clear.rpt) > $(CASES_OUT)/abstract_clear.log 2>&1 \
	  || { cat $(CASES_OUT)/abstract_clear.log; exit 1; }
	@$(call expect_fail,abstract_bands.py --lef ../tests/cases/abstract_narrow_bands.lef --tech-lef $(abspath $(CHECK_TECH_LEF)) \
	  --report $(abspath $(CASES_OUT))/abstract_narrow_bands.rpt,$(CASES_OUT)/abstract_narrow_bands)
	@$(call expect_fail,abstract_bands.py --lef ../tests/cases/abstract_wide_notch.lef --tech-lef $(abspath $(CHECK_TECH_LEF)) \
	  --report $(abspath $(CASES_OUT))/abstract_wide_notch.rpt,$(CASES_OUT)/abstract_wide_notch)
	@$(call expect_fail,abstract_bands.py --lef ../tests/cases/abstract_covered_pin.lef --tech-lef $(abspath $(CHECK_TECH_LEF)) \
	  --report $(abspath $(CASES_OUT))/abstract_covered_pin.rpt,$(CASES_OUT)/abstract_covered_pin)

case-straps: stack
	@mkdir -p $(CASES_OUT)
	@$(call expect_fail,strap_share.py --def ../tests/cases/m7_clear.def --tech-lef $(abspath $(CHECK_TECH_LEF)) \
	  --report $(abspath $(CASES_OUT))/straps_crowded.rpt,$(CASES_OUT)/straps_crowded)

# nine islands taken out of the placed layout leave rows out of reach
case-spares: stack $(PLACED_DEF)
	@mkdir -p $(CASES_OUT)
	@sed '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c0[4-6]_r0[2-4]_/d}' $(PLACED_DEF) > $(CASES_OUT)/spares_island_missing.def
	@$(call expect_fail,spare_islands.py --def $(abspath $(CASES_OUT))/spares_island_missing.def --lef $(abspath $(CHECK_TECH_LEF)) \
	  $(CHECK_LEF_ARGS) --reach $(SPARE_REACH) --table $(abspath $(CASES_OUT))/spares_island_missing.tsv \
	  --report $(abspath $(CASES_OUT))/spares_island_missing.rpt,$(CASES_OUT)/spares_island_missing)

case-rail-ends: stack
	@mkdir -p $(CASES_OUT)
	@$(call run_check,rail_ends.py --def ../tests/cases/rail_ends_tied.def --tech-lef $(abspath $(CHECK_TECH_LEF)) \
	  --report $(abspath $(CASES_OUT))/rail_ends_tied.rpt) > $(CASES_OUT)/rail_ends_tied.log 2>&1 \
	  || { cat $(CASES_OUT)/rail_ends_tied.log; exit 1; }
	@$(call expect_fail,rail_ends.py --def ../tests/cases/rail_ends_far.def --tech-lef $(abspath $(CHECK_TECH_LEF)) \
	  --report $(abspath $(CASES_OUT))/rail_ends_far.rpt,$(CASES_OUT)/rail_ends_far)

case-vt:
	@mkdir -p $(CASES_OUT)
	@$(call expect_fail,vt_share.py --layout ../tests/cases/slvt_heavy.def --report $(abspath $(CASES_OUT))/slvt_heavy.rpt,$(CASES_OUT)/slvt_heavy)

case-floorplan:
	@mkdir -p $(CASES_OUT)
	@$(call expect_fail,floorplan.py --def ../tests/cases/floorplan_misplaced.def $(CHECK_LEF_ARGS) --settings ../flow/settings.tcl \
	  --chains ../tests/cases/scan_chains_mixed.tsv --netlist ../tests/cases/floorplan_netlist.v \
	  --report $(abspath $(CASES_OUT))/floorplan_misplaced.rpt,$(CASES_OUT)/floorplan_misplaced)

case-scan-shift:
	@mkdir -p $(CASES_OUT)
	@$(call expect_fail,scan_shift.py --netlist ../tests/cases/scan_cut_chain.v --chains ../tests/cases/scan_cut_chain.tsv \
	  --cells $(CHECK_CELL_MODELS) $(addprefix --model ,$(abspath $(CHECK_MACRO_MODELS))) --simulator "$(SIMULATE_GATES)" \
	  --work $(abspath $(CASES_OUT))/scan_shift --report $(abspath $(CASES_OUT))/scan_cut_chain.rpt,$(CASES_OUT)/scan_cut_chain)

case-control:
	@mkdir -p $(CASES_OUT)
	@$(call expect_fail,control_outputs.py --netlist ../tests/cases/control_unknown.v --cells $(CHECK_CELL_MODELS) \
	  $(addprefix --model ,$(abspath $(CHECK_MACRO_MODELS))) --simulator "$(SIMULATE_GATES)" \
	  --work $(abspath $(CASES_OUT))/control --report $(abspath $(CASES_OUT))/control_unknown.rpt,$(CASES_OUT)/control_unknown)

rail-ends-placed:
	$(MAKE) --no-print-directory check-rail-ends RAIL_DEF=$(PLACED_DEF)

spare-report-placed:
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(PLACED_DEF)

# sign-off steps of CI
SIGNOFF_CI_GROUPS ?= lock,design,bench,coverage,mutants
signoff-ci:
	@test -f $(POWER_SOURCES_FILE) || $(MAKE) --no-print-directory power-sources
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_GROUPS)

early-ci:
	@test -f $(POWER_SOURCES_FILE) || $(MAKE) --no-print-directory power-sources
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# the derivative in CI: its design file and the bench at three lanes, then its
# flow through placement and the early sign-off of the placed layout
signoff-ci-lanes3:
	$(MAKE) --no-print-directory stack signoff-ci LANES=3 SIGNOFF_CI_GROUPS=lock,design,bench

early-ci-lanes3:
	$(MAKE) --no-print-directory place-ci early-ci LANES=3

# the compact outline in CI: its design checks, then its flow through
# placement and the early sign-off of the placed layout
signoff-ci-compact:
	$(MAKE) --no-print-directory stack signoff-ci OUTLINE=compact SIGNOFF_CI_GROUPS=lock,design

early-ci-compact:
	$(MAKE) --no-print-directory place-ci early-ci OUTLINE=compact

# the CI flow stops after placement, so the chains are shifted through the
# placed netlist there
CI_STEPS := check-cases check-stack place-ci signoff-ci equiv-ci early-ci check-floorplan spare-report-placed rail-ends-placed check-vt check-scan-shift check-control \
            signoff-ci-lanes3 early-ci-lanes3 signoff-ci-rev3 bench-rev3-lanes3 signoff-ci-compact early-ci-compact

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(FLOW_DIR)/4_place.v; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
