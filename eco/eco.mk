.PHONY: rev2 rev2-source signoff-rev2

ifneq ($(LANES),2)
rev2 rev2-source signoff-rev2:
	@echo "$@: the revision ECO is made on the block, LANES=2"; exit 1
else

REV2_DIR := $(BUILD)/rev2
REV2_SOURCE := $(REV2_DIR)/source
REV2_SYNTH_DIR := $(REV2_DIR)/synth
REV2_FINAL_DIR := $(REV2_DIR)/final
REV2_NETLIST := $(REV2_SYNTH_DIR)/$(DESIGN).v
REV2_PATCH := eco/revision_2.patch
REV2_RTL_FILES := $(addprefix $(REV2_SOURCE)/,$(RTL_FILES))

# the revision as core_regs.v sets it, in hex
revision_of = $(shell sed -n "s/^ *localparam \[7:0\] REVISION = 8'h\([0-9A-Fa-f]*\);.*/\1/p" $(1))

# patched copy
# design.json names its files from the project's root, not from its own folder,
# so the copy's file lists point into the copy
$(eval $(call stamp,rev2_source,$(REV2_PATCH) design.json $(sort $(wildcard rtl/*.v rtl/*.f rtl/models/*.v tb/*)),copy=$(REV2_SOURCE)))
$(REV2_SOURCE)/design.json: $(STAMPS)/rev2_source.sha
	rm -rf $(REV2_SOURCE) && mkdir -p $(REV2_SOURCE)
	cp -r rtl tb design.json $(REV2_SOURCE)/
	patch -d $(REV2_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(REV2_PATCH)
	sed -e 's|"rtl/|"$(REV2_SOURCE)/rtl/|g' -e 's|"tb/|"$(REV2_SOURCE)/tb/|g' design.json > $@
	sed -e 's|^rtl/|$(REV2_SOURCE)/rtl/|' rtl/files.f > $(REV2_SOURCE)/files.f
$(REV2_SOURCE)/files.f $(REV2_RTL_FILES): $(REV2_SOURCE)/design.json
rev2-source: $(REV2_SOURCE)/design.json

# synthesis of the copy, for equivalence
$(eval $(call stamp,rev2_synth,tools/synth.tcl $(REV2_SOURCE)/files.f $(REV2_RTL_FILES) \
  $(wildcard constraints/*.sdc) $(KIT_DIR)/asap7_tech_1x_201209.lef,defines=$(RTL_DEFINES)))
$(REV2_NETLIST): private RTL_LIST := $(REV2_SOURCE)/files.f
$(REV2_NETLIST): $(STAMPS)/rev2_synth.sha
	@mkdir -p $(REV2_SYNTH_DIR)
	$(call run_synthesis,$(REV2_SYNTH_DIR),0)

# metal-only change on the routed block
$(eval $(call stamp,rev2_eco,flow/eco_revision.tcl $(FINAL_DIR)/$(DESIGN).odb rtl/core_regs.v \
  $(REV2_SOURCE)/rtl/core_regs.v $(FLOW_COMMON)))
$(REV2_FINAL_DIR)/$(DESIGN).odb: $(STAMPS)/rev2_eco.sha
	@mkdir -p $(REV2_FINAL_DIR) $(REV2_DIR)/logs $(REV2_DIR)/reports
	FLOW_DIR=$(REV2_DIR) ECO_BASE_DB=$(FINAL_DIR)/$(DESIGN).odb BASE_REVISION=$(call revision_of,rtl/core_regs.v) \
	  NEW_REVISION=$(call revision_of,$(REV2_SOURCE)/rtl/core_regs.v) \
	  $(call run_layout,flow/eco_revision.tcl,$(REV2_DIR)/logs/eco_revision.log)
	@grep '^eco:' $(REV2_DIR)/logs/eco_revision.log
$(REV2_FINAL_DIR)/$(DESIGN).def $(REV2_FINAL_DIR)/$(DESIGN).v: $(REV2_FINAL_DIR)/$(DESIGN).odb

# GDS, merged as the block's
$(eval $(call stamp,rev2_gds,flow/gds_merge.py $(REV2_FINAL_DIR)/$(DESIGN).odb $(LAYOUT_LEFS) $(CELL_GDS)))
$(REV2_FINAL_DIR)/$(DESIGN).gds: $(STAMPS)/rev2_gds.sha
	klayout -zz -r flow/gds_merge.py -rd def=$(REV2_FINAL_DIR)/$(DESIGN).def -rd output=$@ -rd lefs="$(LAYOUT_LEFS)" \
	  -rd gds="$(CELL_GDS)" -rd layer_map=$(PLATFORM)/KLayout/asap7.lyt -rd empty='fakeram7_*' \
	  > $(REV2_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(REV2_DIR)/logs/gds.log; exit 1; }

rev2: $(REV2_FINAL_DIR)/$(DESIGN).gds $(REV2_NETLIST)

# sign-off of the new revision against the block's layout
signoff-rev2: rev2
	signoff run signoff/overlap_refit_rev2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

endif

# revision 3: clear-on-read counters from logic spares
.PHONY: rev3 rev3-source rev3-changes rev3-views rev3-views-update rev3-timing rev3-picture rev3-checks rev3-case-spares rev3-case-base bench-rev3 bench-rev3-lanes3 signoff-ci-rev3 signoff-rev3

ifneq ($(LANES),2)
rev3 rev3-source rev3-changes rev3-views rev3-views-update rev3-timing rev3-picture rev3-checks rev3-case-spares rev3-case-base bench-rev3 bench-rev3-lanes3 signoff-ci-rev3 signoff-rev3:
	@echo "$@: the revision ECO is made on the block, LANES=2"; exit 1
else

REV3_DIR := $(BUILD)/rev3
REV3_SOURCE := $(REV3_DIR)/source
REV3_SYNTH_DIR := $(REV3_DIR)/synth
REV3_FINAL_DIR := $(REV3_DIR)/final
REV3_VIEWS_DIR := $(REV3_DIR)/views
REV3_NETLIST := $(REV3_SYNTH_DIR)/$(DESIGN).v
REV3_PATCH := eco/revision_3.patch
REV3_CHANGE := eco/revision_3.eco
REV3_CHANGES := eco/revision_3.changes
REV3_RTL_FILES := $(addprefix $(REV3_SOURCE)/,$(RTL_FILES))

# patched copy
$(eval $(call stamp,rev3_source,$(REV3_PATCH) design.json $(sort $(wildcard rtl/*.v rtl/*.f rtl/models/*.v tb/*)),copy=$(REV3_SOURCE)))
$(REV3_SOURCE)/design.json: $(STAMPS)/rev3_source.sha
	rm -rf $(REV3_SOURCE) && mkdir -p $(REV3_SOURCE)
	cp -r rtl tb design.json $(REV3_SOURCE)/
	patch -d $(REV3_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(REV3_PATCH)
	sed -i -e 's|"rtl/|"$(REV3_SOURCE)/rtl/|g' -e 's|"tb/|"$(REV3_SOURCE)/tb/|g' $@
	sed -e 's|^rtl/|$(REV3_SOURCE)/rtl/|' rtl/files.f > $(REV3_SOURCE)/files.f
$(REV3_SOURCE)/files.f $(REV3_RTL_FILES): $(REV3_SOURCE)/design.json
rev3-source: $(REV3_SOURCE)/design.json

# synthesis of the copy, for equivalence
$(eval $(call stamp,rev3_synth,tools/synth.tcl $(REV3_SOURCE)/files.f $(REV3_RTL_FILES) \
  $(wildcard constraints/*.sdc) $(KIT_DIR)/asap7_tech_1x_201209.lef,defines=$(RTL_DEFINES)))
$(REV3_NETLIST): private RTL_LIST := $(REV3_SOURCE)/files.f
$(REV3_NETLIST): $(STAMPS)/rev3_synth.sha
	@mkdir -p $(REV3_SYNTH_DIR)
	$(call run_synthesis,$(REV3_SYNTH_DIR),0)

# change list
# The committed list is the generator's output on the block's routed layout;
# the stage stops when the two differ, and rev3-changes writes it again.
$(REV3_DIR)/revision_3.changes: eco/spare_pick.py $(REV3_CHANGE) $(ROUTED_DEF) $(FINAL_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/spare_pick.py $(REV3_CHANGE) $(ROUTED_DEF) $(FINAL_NETLIST) eco3_ $(SCAN_CHAINS) > $@
rev3-changes: $(REV3_DIR)/revision_3.changes
	cp $< $(REV3_CHANGES)

# metal-only change on the routed block
$(eval $(call stamp,rev3_eco,flow/eco_spares.tcl $(FINAL_DIR)/$(DESIGN).odb $(REV3_CHANGES) $(FLOW_COMMON)))
$(REV3_FINAL_DIR)/$(DESIGN).odb: $(STAMPS)/rev3_eco.sha $(REV3_DIR)/revision_3.changes
	@cmp -s $(REV3_DIR)/revision_3.changes $(REV3_CHANGES) \
	  || { echo "rev3: $(REV3_CHANGES) is not the generator's output on this layout, see make rev3-changes"; exit 1; }
	@mkdir -p $(REV3_FINAL_DIR) $(REV3_DIR)/logs $(REV3_DIR)/reports
	FLOW_DIR=$(REV3_DIR) ECO_BASE_DB=$(FINAL_DIR)/$(DESIGN).odb ECO_CHANGES=$(REV3_CHANGES) \
	  $(call run_layout,flow/eco_spares.tcl,$(REV3_DIR)/logs/eco_spares.log)
	@grep '^eco:' $(REV3_DIR)/logs/eco_spares.log
$(REV3_FINAL_DIR)/$(DESIGN).def $(REV3_FINAL_DIR)/$(DESIGN).v: $(REV3_FINAL_DIR)/$(DESIGN).odb

# scan chains: the spare flop in front of the chain flop that the list names
REV3_SCAN_CHAINS := $(REV3_DIR)/scan_chains.tsv
$(REV3_SCAN_CHAINS): $(REV3_CHANGES) $(SCAN_CHAINS)
	@mkdir -p $(@D)
	awk -F '\t' -v OFS='\t' 'NR == FNR { split($$0, word, " "); if (word[1] == "scan") { spare = word[2]; chain = word[3]; at = word[4] } next } \
	  FNR == 1 { if (spare == "") exit 1; print; next } \
	  $$1 == chain && $$2 == at { print chain, at, spare, $$4 } \
	  $$1 == chain && $$2 >= at { $$2 = $$2 + 1 } { print }' $(REV3_CHANGES) $(SCAN_CHAINS) > $@

# GDS, merged as the block's
$(eval $(call stamp,rev3_gds,flow/gds_merge.py $(REV3_FINAL_DIR)/$(DESIGN).odb $(LAYOUT_LEFS) $(CELL_GDS)))
$(REV3_FINAL_DIR)/$(DESIGN).gds: $(STAMPS)/rev3_gds.sha
	klayout -zz -r flow/gds_merge.py -rd def=$(REV3_FINAL_DIR)/$(DESIGN).def -rd output=$@ -rd lefs="$(LAYOUT_LEFS)" \
	  -rd gds="$(CELL_GDS)" -rd layer_map=$(PLATFORM)/KLayout/asap7.lyt -rd empty='fakeram7_*' \
	  > $(REV3_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(REV3_DIR)/logs/gds.log; exit 1; }

# hand-off views of the revision
$(eval $(call stamp,rev3_views,flow/views.tcl flow/views_timing.tcl flow/views_mode.tcl flow/views_header.tcl \
  $(REV3_FINAL_DIR)/$(DESIGN).odb $(FLOW_COMMON)))
REV3_VIEWS_ENV := FLOW_DIR=$(REV3_DIR) VIEWS_DIR=$(REV3_VIEWS_DIR) COMMITTED_VIEWS_DIR=views/rev3 VIEWS_TARGET=rev3-views
rev3-views: $(REV3_VIEWS_DIR)/$(DESIGN).lef
$(REV3_VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/rev3_views.sha
	@mkdir -p $(REV3_VIEWS_DIR)
	$(REV3_VIEWS_ENV) $(call run_layout,flow/views.tcl,$(REV3_DIR)/logs/views.log)
	$(REV3_VIEWS_ENV) VIEW_CORNER=slow $(call run_layout,flow/views_timing.tcl,$(REV3_DIR)/logs/views_slow.log)
	$(REV3_VIEWS_ENV) VIEW_CORNER=fast $(call run_layout,flow/views_timing.tcl,$(REV3_DIR)/logs/views_fast.log)
	$(REV3_VIEWS_ENV) VIEW_MODE=func $(call run_layout,flow/views_mode.tcl,$(REV3_DIR)/logs/views_func.log)
	$(REV3_VIEWS_ENV) VIEW_MODE=shift $(call run_layout,flow/views_mode.tcl,$(REV3_DIR)/logs/views_shift.log)
rev3-views-update: $(REV3_VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p views/rev3
	cp $(addprefix $(REV3_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/rev3/

# timing of every end that the change reaches, on the revision and on the base,
# one corner a session
REV3_TIMING := $(REV3_DIR)/reports/timing
REV3_FLOP = $(shell awk '$$1 == "use" && $$3 == "flop" { print $$2 }' $(REV3_CHANGES))
$(REV3_TIMING)/rev3_slow.tsv: flow/eco_timing.tcl $(REV3_FINAL_DIR)/$(DESIGN).odb $(REV3_CHANGES)
	@mkdir -p $(@D)
	$(foreach corner,slow fast,$(foreach build,rev3 base, \
	  TIMING_DB=$(if $(filter rev3,$(build)),$(REV3_FINAL_DIR),$(FINAL_DIR))/$(DESIGN).odb \
	  TIMING_SPEF=$(if $(filter rev3,$(build)),$(REV3_FINAL_DIR),$(FINAL_DIR))/$(DESIGN).$(corner).spef \
	  TIMING_CORNER=$(corner) $(if $(filter rev3,$(build)),TIMING_FLOP=$(REV3_FLOP)) TIMING_NETS=$(REV3_DIR)/reports/eco_spares_nets.txt TIMING_REPORT=$(@D)/$(build)_$(corner).tsv \
	  $(if $(filter base,$(build)),TIMING_ENDPOINTS=$(@D)/rev3_$(corner).tsv.ends) \
	  $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit flow/eco_timing.tcl > $(@D)/$(build)_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/$(build)_$(corner).log; exit 1; };))
rev3-timing: $(REV3_TIMING)/rev3_slow.tsv

# layout detail of the change: used spares, joined cells and the changed nets
rev3-picture: $(REV3_FINAL_DIR)/eco_revision_3.png
$(REV3_FINAL_DIR)/eco_revision_3.png: flow/eco_picture.py $(REV3_FINAL_DIR)/$(DESIGN).odb $(REV3_CHANGES)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/eco_picture.py -rd def=$(REV3_FINAL_DIR)/$(DESIGN).def \
	  -rd lefs="$(LAYOUT_LEFS)" -rd changes=$(REV3_CHANGES) -rd nets=$(REV3_DIR)/reports/eco_spares_nets.txt -rd output=$@ \
	  > $(REV3_DIR)/logs/picture.log 2>&1 || { tail -20 $(REV3_DIR)/logs/picture.log; exit 1; }

rev3: $(REV3_FINAL_DIR)/$(DESIGN).gds $(REV3_NETLIST) $(REV3_VIEWS_DIR)/$(DESIGN).lef

# the patched copy's bench beside sign-off: every run at two and three lanes,
# through the wrapper top
REV3_BENCH_DIR := $(REV3_DIR)/bench
$(REV3_BENCH_DIR)/sources.f: $(REV3_SOURCE)/design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(wildcard rtl/models/*.v) $(REV3_RTL_FILES) $(addprefix $(REV3_SOURCE)/,$(BENCH_TB)) > $@
REV3_BENCH_RUNS = $(shell $(PYTHON_EXE) -c 'import json; print(*(",".join(word.lstrip("+") for word in run.split()) \
  for run in json.load(open("$(REV3_SOURCE)/design.json"))["bench"]["plusargs"]))')
REV3_BENCH_LANES ?= 2 3
bench-rev3: $(REV3_BENCH_DIR)/sources.f
	@test -n "$(REV3_BENCH_RUNS)" || { echo "bench-rev3: no runs read from the copy's design.json"; exit 1; }
	@failed=0; $(foreach lanes,$(REV3_BENCH_LANES),$(foreach run,$(REV3_BENCH_RUNS),$(call bench_run,$<,$(lanes),$(run),$(REV3_BENCH_DIR)/lanes$(lanes).$(run).log);)) \
	  test $$failed -eq 0

bench-rev3-lanes3:
	$(MAKE) --no-print-directory bench-rev3 REV3_BENCH_LANES=3

# CI: the copy's design file and bench, in a sign-off folder of their own
signoff-ci-rev3: rev3-source
	signoff run signoff/overlap_refit_rev3.toml --only design,bench --out $(REV3_DIR)/signoff-ci

# the project's own checks on the revision's layout
# The floorplan check reads the placement and the chains of the base, which a
# metal-only change keeps; the scan shift runs through the revision's netlist
# with the spare flop in its chain.
REV3_CHECKS_ENV = CHECKS_OUT=$(REV3_DIR)/checks ROUTED_DEF=$(REV3_FINAL_DIR)/$(DESIGN).def \
  FINAL_GDS=$(REV3_FINAL_DIR)/$(DESIGN).gds ABSTRACT_LEF=$(REV3_VIEWS_DIR)/$(DESIGN).lef CONTROL_NETLIST=$(REV3_NETLIST)
rev3-checks: rev3 $(REV3_SCAN_CHAINS)
	@failed=0; for check in check-stack check-m7 check-abstract check-straps check-rail-ends check-vt check-floorplan check-control; do \
	  $(MAKE) --no-print-directory $$check $(REV3_CHECKS_ENV) || failed=1; done; \
	$(MAKE) --no-print-directory spare-report $(REV3_CHECKS_ENV) SPARE_USED=$(REV3_CHANGES) || failed=1; \
	$(MAKE) --no-print-directory check-scan-shift $(REV3_CHECKS_ENV) SCAN_NETLIST=$(REV3_FINAL_DIR)/$(DESIGN).v \
	  SCAN_CHAINS=$(REV3_SCAN_CHAINS) || failed=1; \
	$(MAKE) --no-print-directory rev3-case-spares || failed=1; \
	test $$failed -eq 0

# a spare that the layout uses and the list leaves out fails the spare report
REV3_CASES := $(REV3_DIR)/checks/cases
rev3-case-spares: $(REV3_FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(REV3_CASES)
	@sed '0,/^use spare_c/{/^use spare_c/d}' $(REV3_CHANGES) > $(REV3_CASES)/spare_unlisted.changes
	@$(call expect_fail,spare_islands.py --def $(abspath $(REV3_FINAL_DIR))/$(DESIGN).def --lef $(abspath $(CHECK_TECH_LEF)) \
	  $(CHECK_LEF_ARGS) --reach $(SPARE_REACH) --used $(abspath $(REV3_CASES))/spare_unlisted.changes \
	  --table $(abspath $(REV3_CASES))/spare_unlisted.tsv --report $(abspath $(REV3_CASES))/spare_unlisted.rpt,$(REV3_CASES)/spare_unlisted)

# the list applied to revision 2's database must stop: revision 3 is made from
# the base metal, and revision 2 already holds revision bit 1's spare
rev3-case-base: $(REV2_FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(REV3_CASES)/base_rev2/logs $(REV3_CASES)/base_rev2/reports
	@if FLOW_DIR=$(REV3_CASES)/base_rev2 ECO_BASE_DB=$(REV2_FINAL_DIR)/$(DESIGN).odb ECO_CHANGES=$(REV3_CHANGES) \
	  FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit flow/eco_spares.tcl \
	  > $(REV3_CASES)/base_rev2/logs/eco_spares.log 2>&1; then \
	  echo "rev3-case-base: the list was applied to revision 2's database"; exit 1; fi
	@grep -m1 'eco: ' $(REV3_CASES)/base_rev2/logs/eco_spares.log && echo "rev3-case-base: stopped as it should"

# sign-off of the new revision against the block's layout, then the own checks
signoff-rev3: rev3
	signoff run signoff/overlap_refit_rev3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory rev3-checks

endif
