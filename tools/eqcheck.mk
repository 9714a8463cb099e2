# equivalence of the last CI netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/4_place.v
EQUIV_THREADS ?= 4
EQUIV_SECONDS ?= 900
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
                $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
              $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

.PHONY: equiv-ci

# The scan outputs leave the reference and a copy of the netlist, and scan_en
# is held low, so the comparison is of the functional mode.
equiv-ci:
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON_EXE) checks/drop_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(DESIGN) scan_out
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(abspath $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, pclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(EQUIV_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: equiv.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | tail -1; exit $$status
