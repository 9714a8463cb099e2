DESIGN := overlap_refit
BUILD ?= build
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR := $(BUILD)/views
STAMPS := $(BUILD)/stamps
THREADS ?= 8
LANES ?=

RTL_LIST ?= rtl/files.f
FLOW_SDC ?= constraints/flow.sdc
SIGNOFF_DIR := $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
PLATFORM := $(FLOW_HOME)/platforms/asap7

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
PLACED_DEF := $(FLOW_DIR)/4_place.def
ROUTED_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v
ABSTRACT_LEF := $(VIEWS_DIR)/$(DESIGN).lef
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.tsv

LAYOUT_LEFS := $(KIT_DIR)/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_64x256.lef \
               $(PLATFORM)/lef/fakeram7_256x32.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

export KIT_DIR FLOW_DIR VIEWS_DIR SYNTH_NETLIST FLOW_SDC THREADS LANES SCAN_CHAINS

include tools/tools.mk
-include checks/checks.mk

.PHONY: signoff all stack synth synth-modules floorplan pdn place cts grt route eco final views place-ci power-sources picture gds ir clean-flow FORCE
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
FLOW_COMMON := flow/settings.tcl flow/session.tcl $(wildcard constraints/*.sdc) $(KIT_FILES) \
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
$(eval $(call stamp,synth,tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) $(KIT_DIR)/asap7_tech_1x_201209.lef,lanes=$(LANES)))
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

$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl,flow/scan_replace.tcl $(SYNTH_NETLIST)))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4_place,flow/place.tcl,flow/scan_stitch.tcl $(FLOW_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_cts,flow/cts.tcl,$(FLOW_DIR)/4_place.odb))
$(eval $(call layout_stage,6_grt,flow/grt.tcl,$(FLOW_DIR)/5_cts.odb))
$(eval $(call layout_stage,7_route,flow/route.tcl,$(FLOW_DIR)/6_grt.odb))
$(eval $(call layout_stage,8_eco,flow/eco.tcl,$(FLOW_DIR)/7_route.odb))

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/8_eco.odb
$(SCAN_CHAINS) $(PLACED_DEF): $(FLOW_DIR)/4_place.odb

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

$(eval $(call stamp,picture,flow/picture.tcl $(FINAL_DIR)/$(DESIGN).odb))
picture: $(FINAL_DIR)/$(DESIGN).png
gds: $(FINAL_GDS)
$(FINAL_DIR)/$(DESIGN).png: $(STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(ROUTED_DEF) PICTURE=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }

# static drop map of the placed block, fed at the strap ends
ir: $(FLOW_DIR)/4_place.odb
	$(call run_layout,flow/ir.tcl,$(FLOW_DIR)/logs/ir.log)
	@grep '^ir:' $(FLOW_DIR)/logs/ir.log

# supply feed points for sign-off, from the routed layout or else the placed one
power-sources:
	@mkdir -p $(FLOW_DIR)/logs
	POWER_DEF=$(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(PLACED_DEF)) POWER_SOURCES=signoff/power_sources.toml \
	  $(call run_layout,flow/power_sources.tcl,$(FLOW_DIR)/logs/power_sources.log)

# hand-off views
$(eval $(call stamp,views,flow/views.tcl flow/views_timing.tcl flow/views_mode.tcl $(FINAL_DIR)/$(DESIGN).odb $(FLOW_COMMON)))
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

# CI, through placement and the placed block's checks
place-ci: $(FLOW_DIR)/4_place.odb
	$(call run_layout,flow/place_checks.tcl,$(FLOW_DIR)/logs/place_checks.log)

clean-flow:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR) $(STAMPS)

# sign-off
# the whole block to GDS and views, then the sign-off command and the
# project's own checks on the same layout
signoff: all power-sources
	signoff run signoff/$(DESIGN).toml -j $(THREADS)
	$(MAKE) --no-print-directory checks
