INTEGRATION_DIR := $(BUILD)/integration
INTEGRATION_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- views integration), with uncommitted views or trial files)
TOP_TRACKS_ARGS = --abstract $(abspath views/$(DESIGN).lef) --tech-lef $(abspath $(CHECK_TECH_LEF))

.PHONY: integration integration-cases

# two copies of the block as chip integration places them, from the committed views
integration: integration-cases
	@mkdir -p $(INTEGRATION_DIR)
	INTEGRATION_DIR=$(INTEGRATION_DIR) $(call run_layout,integration/layout.tcl,$(INTEGRATION_DIR)/layout.log)
	TIMING_CORNER=ss INTEGRATION_DIR=$(INTEGRATION_DIR) $(call run_layout,integration/timing.tcl,$(INTEGRATION_DIR)/timing_ss.log)
	TIMING_CORNER=ff INTEGRATION_DIR=$(INTEGRATION_DIR) $(call run_layout,integration/timing.tcl,$(INTEGRATION_DIR)/timing_ff.log)
	@status=0; $(call run_check,top_tracks.py --def $(abspath $(INTEGRATION_DIR))/overlap_refit_pair.def $(TOP_TRACKS_ARGS) \
	  --report $(abspath $(INTEGRATION_DIR))/top_tracks.rpt) > $(INTEGRATION_DIR)/top_tracks.log 2>&1 || status=$$?; \
	  grep '^FAIL' $(INTEGRATION_DIR)/top_tracks.rpt; \
	  tclsh integration/summary.tcl $(INTEGRATION_DIR) integration/block_figures.tsv "$(INTEGRATION_COMMIT)" || status=1; \
	  exit $$status

# the check of the top on a clean case and a bad one
integration-cases: stack
	@mkdir -p $(INTEGRATION_DIR)/cases
	@$(call run_check,top_tracks.py --def ../tests/cases/top_clear.def --abstract ../tests/cases/top_abstract.lef \
	  --tech-lef $(abspath $(CHECK_TECH_LEF)) --report $(abspath $(INTEGRATION_DIR))/cases/top_clear.rpt) \
	  > $(INTEGRATION_DIR)/cases/top_clear.log 2>&1 || { cat $(INTEGRATION_DIR)/cases/top_clear.log; exit 1; }
	@$(call expect_fail,top_tracks.py --def ../tests/cases/top_mirror_off_grid.def --abstract ../tests/cases/top_abstract.lef \
	  --tech-lef $(abspath $(CHECK_TECH_LEF)) --report $(abspath $(INTEGRATION_DIR))/cases/top_mirror_off_grid.rpt,$(INTEGRATION_DIR)/cases/top_mirror_off_grid)
