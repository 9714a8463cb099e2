INTEGRATION_DIR := $(BUILD)/integration
INTEGRATION_VIEW_FILES := $(addprefix $(COMMITTED_VIEWS_DIR)/$(DESIGN),.lef _ss.lib _ff.lib)
INTEGRATION_FIGURES := integration/block_figures$(patsubst $(DESIGN)%,%,$(CONFIG)).tsv
INTEGRATION_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- $(INTEGRATION_VIEW_FILES) integration), with uncommitted views or trial files)
TOP_TRACKS_ARGS = --abstract $(abspath $(COMMITTED_VIEWS_DIR)/$(DESIGN).lef) --tech-lef $(abspath $(CHECK_TECH_LEF))
run_integration = INTEGRATION_DIR=$(INTEGRATION_DIR) INTEGRATION_VIEWS=$(COMMITTED_VIEWS_DIR) $(call run_layout,$(1),$(2))

.PHONY: integration integration-views integration-cases liberty-figures

# two copies of the block as chip integration places them, from the committed views
integration: integration-views integration-cases
	@mkdir -p $(INTEGRATION_DIR)
	$(call run_integration,integration/layout.tcl,$(INTEGRATION_DIR)/layout.log)
	TIMING_CORNER=ss $(call run_integration,integration/timing.tcl,$(INTEGRATION_DIR)/timing_ss.log)
	TIMING_CORNER=ff $(call run_integration,integration/timing.tcl,$(INTEGRATION_DIR)/timing_ff.log)
	@status=0; for check in top_tracks top_straps; do \
	  $(call run_check,$$check.py --def $(abspath $(INTEGRATION_DIR))/overlap_refit_pair.def $(TOP_TRACKS_ARGS) \
	    --report $(abspath $(INTEGRATION_DIR))/$$check.rpt) > $(INTEGRATION_DIR)/$$check.log 2>&1 || status=$$?; \
	  grep '^FAIL' $(INTEGRATION_DIR)/$$check.rpt; done; \
	  tclsh integration/summary.tcl $(INTEGRATION_DIR) $(INTEGRATION_FIGURES) "$(INTEGRATION_COMMIT)" || status=1; \
	  exit $$status

# the views of the selected build, which only views-update brings into the repository
integration-views:
	@missing=0; for view in $(INTEGRATION_VIEW_FILES) $(INTEGRATION_FIGURES); do \
	  test -s $$view || { echo "integration: $$view is missing"; missing=1; }; done; \
	  test $$missing -eq 0 || { echo "integration: make LANES=$(LANES) views views-update writes the views of this build"; exit 1; }

# the checks of the top on clean cases and bad ones
integration-cases: stack
	@mkdir -p $(INTEGRATION_DIR)/cases
	@$(call run_check,top_tracks.py --def ../tests/cases/top_clear.def --abstract ../tests/cases/top_abstract.lef \
	  --tech-lef $(abspath $(CHECK_TECH_LEF)) --report $(abspath $(INTEGRATION_DIR))/cases/top_clear.rpt) \
	  > $(INTEGRATION_DIR)/cases/top_clear.log 2>&1 || { cat $(INTEGRATION_DIR)/cases/top_clear.log; exit 1; }
	@$(call expect_fail,top_tracks.py --def ../tests/cases/top_mirror_off_grid.def --abstract ../tests/cases/top_abstract.lef \
	  --tech-lef $(abspath $(CHECK_TECH_LEF)) --report $(abspath $(INTEGRATION_DIR))/cases/top_mirror_off_grid.rpt,$(INTEGRATION_DIR)/cases/top_mirror_off_grid)
	@$(call run_check,top_straps.py --def ../tests/cases/top_straps_clear.def --abstract ../tests/cases/top_straps_abstract.lef \
	  --tech-lef $(abspath $(CHECK_TECH_LEF)) --report $(abspath $(INTEGRATION_DIR))/cases/top_straps_clear.rpt) \
	  > $(INTEGRATION_DIR)/cases/top_straps_clear.log 2>&1 || { cat $(INTEGRATION_DIR)/cases/top_straps_clear.log; exit 1; }
	@$(call expect_fail,top_straps.py --def ../tests/cases/top_straps_misplaced.def --abstract ../tests/cases/top_straps_abstract.lef \
	  --tech-lef $(abspath $(CHECK_TECH_LEF)) --report $(abspath $(INTEGRATION_DIR))/cases/top_straps_misplaced.rpt,$(INTEGRATION_DIR)/cases/top_straps_misplaced)

# the port figures of the committed Liberty views, for the integration notes
liberty-figures: integration-views
	@$(PYTHON_EXE) integration/liberty_figures.py $(COMMITTED_VIEWS_DIR)/$(DESIGN)_ss.lib $(COMMITTED_VIEWS_DIR)/$(DESIGN)_ff.lib
