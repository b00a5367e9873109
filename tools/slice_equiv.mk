# equivalence of the slice's last netlist (routed, scan stitched) with its rtl
# The SRAMs are compared at their pins. scan_en is held low and scan_out, tied
# low in the rtl and driven by the chains in the layout, is taken off both.
# eqcheck refuses inputs reached through a symbolic link or lying in its own
# folder, so it runs in the real build folder with the inputs one level down.
SLICE_EQUIV_NETLIST ?= $(SLICE_OUT)/$(SLICE_FINAL_STAGE).v
SLICE_EQUIV_DIR = $(realpath $(SLICE_OUT))/equiv
SLICE_EQUIV_LIBS = $(filter %_SEQ_RVT_SS_nldm_220123.lib,$(ASAP7_LIBS_SS)) $(ASAP7_MACRO_LIBS)
SLICE_EQUIV_BUDGET ?= 3600

.PHONY: slice-equiv

slice-equiv: $(SLICE_OUT)/$(SLICE_FINAL_STAGE).odb
	rm -rf $(SLICE_EQUIV_DIR) && mkdir -p $(SLICE_EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top mtc_slice $(foreach lib,$(SLICE_EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(SLICE_EQUIV_DIR)/in/findings.txt -o $(SLICE_EQUIV_DIR)/in/ref.v \
	  $(SLICE_SOURCES) > $(SLICE_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(SLICE_EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\boutput(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;", r"wire\1 scan_out;", text); \
	  text = re.sub(r"(module\s+mtc_slice\s*\([^;]*?)(\bscan_out\s*,\s*|,\s*scan_out\s*(?=\)))", r"\1", text, count=1); \
	  open(sys.argv[2], "w").write(text)' $(SLICE_EQUIV_NETLIST) $(SLICE_EQUIV_DIR)/in/net.v
	cp -r $(SLICE_OUT)/synth/stages $(SLICE_EQUIV_DIR)/in/stages
	libs=$$(printf "'%s', " $(ASAP7_LIBS_SS)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mtc_slice'"; \
	  echo "verilog_design2_top: 'mtc_slice'"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(SLICE_EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(SLICE_EQUIV_DIR)/job.yaml
	cd $(SLICE_EQUIV_DIR) && $(EQ_CMD) job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
	  echo "slice-equiv: exit $$status"; exit $$status
