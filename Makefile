DESIGN := overlap_refit

# build selection: LANES=2 is the block, LANES=3 its three-lane derivative with
# eight SRAMs; each build keeps every stage, stamp, view and sign-off folder of
# its own
LANES ?= 2
ifeq ($(LANES),2)
CONFIG := $(DESIGN)
BUILD ?= build
COMMITTED_VIEWS_DIR := views
POWER_SOURCES_FILE := signoff/power_sources.toml
RTL_DEFINES :=
VARIANT_SETTINGS :=
else ifeq ($(LANES),3)
CONFIG := $(DESIGN)_lanes3
BUILD ?= build/lanes3
COMMITTED_VIEWS_DIR := views/lanes3
POWER_SOURCES_FILE := signoff/power_sources_lanes3.toml
RTL_DEFINES := OVERLAP_REFIT_LANES=3
VARIANT_SETTINGS := flow/settings_lanes3.tcl
else
$(error LANES is $(LANES): the block is built with 2 lanes and its derivative with 3)
endif

# outline selection: OUTLINE=compact is the two-lane block in its smaller
# outline, with the block's RTL and a floorplan of its own
OUTLINE ?= block
ifeq ($(OUTLINE),compact)
ifneq ($(LANES),2)
$(error the compact outline is built with 2 lanes, not $(LANES))
endif
CONFIG := $(DESIGN)_compact
BUILD := build/compact
COMMITTED_VIEWS_DIR := views/compact
POWER_SOURCES_FILE := signoff/power_sources_compact.toml
VARIANT_SETTINGS := flow/settings_compact.tcl
OUTLINE_UTILIZATION := 0.73
else ifneq ($(OUTLINE),block)
$(error OUTLINE is $(OUTLINE): the block's outline is block, the smaller one compact)
endif
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR := $(BUILD)/views
STAMPS := $(BUILD)/stamps
THREADS ?= 8

RTL_LIST ?= rtl/files.f
FLOW_SDC ?= constraints/flow.sdc
SIGNOFF_DIR := $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
PLATFORM := $(FLOW_HOME)/platforms/asap7

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
PLACED_DEF := $(FLOW_DIR)/4_spares.def
ROUTED_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v
ABSTRACT_LEF := $(VIEWS_DIR)/$(DESIGN).lef
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.tsv

LAYOUT_LEFS := $(KIT_DIR)/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_64x256.lef \
               $(PLATFORM)/lef/fakeram7_256x32.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

export KIT_DIR FLOW_DIR VIEWS_DIR SYNTH_NETLIST FLOW_SDC THREADS LANES COMMITTED_VIEWS_DIR RTL_DEFINES VARIANT_SETTINGS SCAN_CHAINS

include tools/tools.mk
-include checks/checks.mk
include integration/integration.mk

.PHONY: signoff all stack synth synth-modules floorplan pdn place spares cts grt route eco final views views-update place-ci power-sources picture gds ir clean-flow FORCE
.DELETE_ON_ERROR:

all: final views

# content stamps
# a stamp is rewritten only when the sum of its inputs changes, so make's dates
# follow the contents
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

KIT_FILES := $(addprefix $(KIT_DIR)/,asap7_tech_1x_201209.lef setRC.tcl make_tracks.tcl rcx_patterns.rules)
FLOW_COMMON := flow/settings.tcl $(VARIANT_SETTINGS) flow/session.tcl $(wildcard constraints/*.sdc) $(KIT_FILES) \
               $(wildcard $(LAYOUT_HOOKS)/*.tcl)
RTL_FILES = $(shell sed -e 's|//.*||; s|\#.*||' $(RTL_LIST) 2>/dev/null)

# stack
KIT_SOURCES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/setRC.tcl \
               $(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/rcx_patterns.rules
$(eval $(call stamp,stack,flow/stack/derive_stack.tcl $(KIT_SOURCES)))
stack: $(KIT_DIR)/asap7_tech_1x_201209.lef
$(KIT_DIR)/asap7_tech_1x_201209.lef: $(STAMPS)/stack.sha
	tclsh flow/stack/derive_stack.tcl $(KIT_DIR)
$(filter-out %.lef,$(KIT_FILES)): $(KIT_DIR)/asap7_tech_1x_201209.lef

# synthesis
$(eval $(call stamp,synth,tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) $(KIT_DIR)/asap7_tech_1x_201209.lef,defines=$(RTL_DEFINES)))
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),0)

synth-modules: $(SYNTH_DIR)/modules/cell_usage.rpt
$(SYNTH_DIR)/modules/cell_usage.rpt: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)/modules
	$(call run_synthesis,$(SYNTH_DIR)/modules,1)

# layout stages
# $(1) target, $(2) script, $(3) inputs besides the script and the common files
define layout_stage
$(eval $(call stamp,$(1),$(2) $(3) $(FLOW_COMMON)))
$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$$(call run_layout,$(2),$(FLOW_DIR)/logs/$(1).log)
endef

$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl,flow/scan_replace.tcl $(SYNTH_NETLIST) $(wildcard flow/pins/*.tcl)))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4_place,flow/place.tcl,flow/scan_stitch.tcl $(FLOW_DIR)/3_pdn.odb))
$(eval $(call layout_stage,4_spares,flow/spares.tcl,$(FLOW_DIR)/4_place.odb))
$(eval $(call layout_stage,5_cts,flow/cts.tcl,flow/scan_reorder.tcl $(FLOW_DIR)/4_spares.odb))
$(eval $(call layout_stage,6_grt,flow/grt.tcl,$(FLOW_DIR)/5_cts.odb))
$(eval $(call layout_stage,7_route,flow/route.tcl,$(FLOW_DIR)/6_grt.odb))
$(eval $(call layout_stage,8_eco,flow/eco.tcl,$(FLOW_DIR)/7_route.odb))

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
spares: $(FLOW_DIR)/4_spares.odb
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/8_eco.odb
$(SCAN_CHAINS): $(FLOW_DIR)/4_place.odb
$(PLACED_DEF): $(FLOW_DIR)/4_spares.odb

# final database, parasitics, GDS and picture
$(eval $(call stamp,final,flow/final.tcl $(FLOW_DIR)/8_eco.odb $(FLOW_COMMON)))
final: $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN).png
$(FINAL_DIR)/$(DESIGN).odb: $(STAMPS)/final.sha
	@mkdir -p $(FINAL_DIR) $(FLOW_DIR)/logs
	$(call run_layout,flow/final.tcl,$(FLOW_DIR)/logs/final.log)
$(ROUTED_DEF) $(FINAL_NETLIST): $(FINAL_DIR)/$(DESIGN).odb

$(eval $(call stamp,gds,flow/gds_merge.py $(FINAL_DIR)/$(DESIGN).odb $(LAYOUT_LEFS) $(CELL_GDS)))
$(FINAL_GDS): $(STAMPS)/gds.sha
	klayout -zz -r flow/gds_merge.py -rd def=$(ROUTED_DEF) -rd output=$@ -rd lefs="$(LAYOUT_LEFS)" \
	  -rd gds="$(CELL_GDS)" -rd layer_map=$(PLATFORM)/KLayout/asap7.lyt -rd empty='fakeram7_*' \
	  > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }

DRAW_PICTURE = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture.py -rd lefs="$(LAYOUT_LEFS)" \
  -rd settings=flow/settings.tcl

$(eval $(call stamp,picture,flow/picture.py flow/settings.tcl $(ROUTED_DEF) $(LAYOUT_LEFS)))
picture: $(FINAL_DIR)/$(DESIGN).png
gds: $(FINAL_GDS)
$(FINAL_DIR)/$(DESIGN).png: $(STAMPS)/picture.sha
	$(DRAW_PICTURE) -rd def=$(ROUTED_DEF) -rd output=$@ > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }

# static drop map of the placed block, fed at the strap ends
ir: $(FLOW_DIR)/4_place.odb
	$(call run_layout,flow/ir.tcl,$(FLOW_DIR)/logs/ir.log)
	@grep '^ir:' $(FLOW_DIR)/logs/ir.log

# congestion map of a new global route of the block that went to routing
.PHONY: congestion
congestion: $(FLOW_DIR)/6_grt.odb
	$(call run_layout,flow/congestion.tcl,$(FLOW_DIR)/logs/congestion.log)
	$(DRAW_PICTURE) -rd def=$(FLOW_DIR)/6_grt.def -rd congestion=$(FLOW_DIR)/reports/congestion.tsv \
	  -rd report=$(FLOW_DIR)/reports/congestion.rpt -rd output=$(FLOW_DIR)/reports/congestion.png \
	  > $(FLOW_DIR)/logs/congestion_map.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/congestion_map.log; exit 1; }
	@cat $(FLOW_DIR)/reports/congestion.rpt

# worst paths and port paths of the final layout, for the run record
closing-report: $(FINAL_DIR)/$(DESIGN).odb
	$(call run_layout,flow/closing_report.tcl,$(FLOW_DIR)/logs/closing_report.log)
	@cat $(FLOW_DIR)/reports/closing.rpt | sed -n '/^setup, func, slow corner, five/,/^$$/p;/^hold/,/^$$/p'

# cells of the final layout by kind and by unit, for the run records
.PHONY: cell-report
cell-report: $(FINAL_NETLIST)
	$(PYTHON_EXE) flow/cell_report.py $(FINAL_NETLIST) $(SYNTH_NETLIST) $(FLOW_DIR)/reports/cells.rpt $(LAYOUT_LEFS)

# supply feed points for sign-off, from the routed layout or else the placed one
power-sources:
	@mkdir -p $(FLOW_DIR)/logs
	POWER_DEF=$(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(PLACED_DEF)) POWER_SOURCES=$(POWER_SOURCES_FILE) \
	  $(call run_layout,flow/power_sources.tcl,$(FLOW_DIR)/logs/power_sources.log)

# hand-off views
$(eval $(call stamp,views,flow/views.tcl flow/views_timing.tcl flow/views_mode.tcl flow/views_header.tcl $(FINAL_DIR)/$(DESIGN).odb \
  $(FLOW_COMMON)))
views: $(ABSTRACT_LEF)
$(ABSTRACT_LEF): $(STAMPS)/views.sha
	@mkdir -p $(VIEWS_DIR)
	$(call run_layout,flow/views.tcl,$(FLOW_DIR)/logs/views.log)
	VIEW_CORNER=slow $(call run_layout,flow/views_timing.tcl,$(FLOW_DIR)/logs/views_slow.log)
	VIEW_CORNER=fast $(call run_layout,flow/views_timing.tcl,$(FLOW_DIR)/logs/views_fast.log)
	VIEW_MODE=func $(call run_layout,flow/views_mode.tcl,$(FLOW_DIR)/logs/views_func.log)
	VIEW_MODE=shift $(call run_layout,flow/views_mode.tcl,$(FLOW_DIR)/logs/views_shift.log)
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/$(DESIGN).v
	cp $(FINAL_DIR)/$(DESIGN).slow.spef $(FINAL_DIR)/$(DESIGN).fast.spef $(VIEWS_DIR)/

# committed views, those that chip integration reads
# copied as built, so that a refresh never starts the layout
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN).func.sdc $(DESIGN).shift.sdc
views-update:
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEWS_DIR)/

# CI, through placement and the placed block's checks
place-ci: $(FLOW_DIR)/4_spares.odb
	$(call run_layout,flow/place_checks.tcl,$(FLOW_DIR)/logs/place_checks.log)

clean-flow:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR) $(STAMPS)

# bench runs beside sign-off
# Sign-off's bench may not reach into the design or set LANES, so the write-queue
# assertions and the three-lane runs go through a wrapper top.
.PHONY: bench-queue bench-lanes3 bench-cases
BENCH_DIR := $(BUILD)/bench
BENCH_TB := tb/refit_model.sv tb/finder_traffic.sv tb/overlap_refit_tb.sv tb/overlap_refit_checks.sv
BENCH_RUNS = $(shell $(PYTHON_EXE) -c 'import json; print(*(",".join(word.lstrip("+") for word in run.split()) \
  for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_LANES3_RUNS := test=workload test=random,seed=1 test=empty
comma := ,

# $(1) source list, $(2) lanes, $(3) run as sign-off names it, $(4) log
bench_run = $(call simulate_bench,$(1),$(2),+$(subst $(comma), +,$(3))) > $(4) 2>&1 && grep -qx 'BENCH PASS' $(4) \
  && echo "$(3), $(2) lanes: pass" || { tail -5 $(4); echo "$(3), $(2) lanes: FAIL"; failed=1; }

$(BENCH_DIR)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(wildcard rtl/models/*.v) $(RTL_FILES) $(BENCH_TB) > $@

bench-queue: $(BENCH_DIR)/sources.f
	@test -n "$(BENCH_RUNS)" || { echo "bench-queue: no runs read from design.json"; exit 1; }
	@failed=0; $(foreach run,$(BENCH_RUNS),$(call bench_run,$<,2,$(run),$(BENCH_DIR)/lanes2.$(run).log);) test $$failed -eq 0

# every buffer must have held a second write at least once, or the assertion saw nothing
bench-lanes3: $(BENCH_DIR)/sources.f
	@failed=0; $(foreach run,$(BENCH_LANES3_RUNS),$(call bench_run,$<,3,$(run),$(BENCH_DIR)/lanes3.$(run).log);) test $$failed -eq 0
	@grep '^FIGURE' $(BENCH_DIR)/lanes3.test=workload.log
	@grep -q ', 3 lanes,' $(BENCH_DIR)/lanes3.test=workload.log && awk '$$1 == "FIGURE" { figure[$$2] = $$3 } \
	  END { exit !(figure["refits_per_lane_per_crossing"] == 2 && figure["output_latency_min_cycles"] == 44 \
	  && figure["output_latency_max_cycles"] == 44) }' $(BENCH_DIR)/lanes3.test=workload.log \
	  || { echo "bench-lanes3: the workload did not give 2 refits per lane and crossing at 44 cycles"; exit 1; }
	@cat $(BENCH_DIR)/lanes3.*.log | awk '/writes waited behind another$$/ { waited[$$3] += $$4 } \
	  END { exit !(waited["overlap_refit_checks.check_a:"] > 0 && waited["overlap_refit_checks.check_b:"] > 0) }' \
	  || { echo "bench-lanes3: a write queue never held two writes"; exit 1; }

# a bad case of tests/cases on a copy of the RTL: $(1) case, $(2) lanes, $(3) run, $(4) text of the failure
define bench_case
	@rm -rf $(BENCH_DIR)/$(1) && mkdir -p $(BENCH_DIR)/$(1) && cp -r rtl $(BENCH_DIR)/$(1)/
	@sed -i -f tests/cases/$(1).sed $(BENCH_DIR)/$(1)/rtl/*.v
	@! diff -rq rtl $(BENCH_DIR)/$(1)/rtl > /dev/null || { echo "$(1): the case changed nothing"; exit 1; }
	@printf '%s\n' $(patsubst rtl/%,$(BENCH_DIR)/$(1)/rtl/%,$(wildcard rtl/models/*.v) $(RTL_FILES)) $(BENCH_TB) \
	  > $(BENCH_DIR)/$(1)/sources.f
	@$(call simulate_bench,$(BENCH_DIR)/$(1)/sources.f,$(2),+$(subst $(comma), +,$(3))) > $(BENCH_DIR)/$(1)/run.log 2>&1; \
	  grep -q '$(4)' $(BENCH_DIR)/$(1)/run.log && echo "$(1): failed as it should" \
	  || { tail -5 $(BENCH_DIR)/$(1)/run.log; echo "$(1): the bad case was not caught"; exit 1; }
endef

bench-cases:
	$(call bench_case,stub_queue_one_entry,3,test=empty,a write was lost)
	$(call bench_case,rank_clear_on_insert,2,test=empty,BENCH FAIL)
	$(call bench_case,apb_reset_ungated,2,test=apb,APB reset$(comma) read held: apb_pready 0$(comma) apb_prdata 13579bdf)
	$(call bench_case,apb_reset_ungated,2,test=apb,APB reset$(comma) error held: apb_pready 0$(comma) apb_prdata 00000000$(comma) apb_pslverr 1)

# sign-off
# the whole block to GDS and views, then the sign-off command and the
# project's own checks on the same layout
# SIGNOFF_ARGS adds options such as --record or --release
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
signoff: all power-sources
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory checks

# the three-lane derivative, in build/lanes3
.PHONY: signoff-lanes3
signoff-lanes3:
	$(MAKE) --no-print-directory signoff LANES=3

# the compact outline, in build/compact
.PHONY: signoff-compact
signoff-compact:
	$(MAKE) --no-print-directory signoff OUTLINE=compact
include eco/eco.mk
include power/power.mk
