# equivalence of the top's last netlist with its rtl, each slice a black box
# eqcheck refuses inputs reached through a symbolic link or lying in its own
# folder, so it runs in the real build folder with the inputs one level down.
TOP_EQUIV_NETLIST ?= $(TOP_OUT)/$(TOP_FINAL_STAGE).v
TOP_EQUIV_DIR = $(realpath $(TOP_OUT))/equiv
TOP_EQUIV_LIBS = $(filter %_SEQ_RVT_SS_nldm_220123.lib,$(ASAP7_LIBS_SS))
TOP_EQUIV_BUDGET ?= 3600

.PHONY: top-equiv

top-equiv: $(TOP_EQUIV_NETLIST)
	rm -rf $(TOP_EQUIV_DIR) && mkdir -p $(TOP_EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top mtc_top --blackbox mtc_slice $(foreach lib,$(TOP_EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(TOP_EQUIV_DIR)/in/findings.txt -o $(TOP_EQUIV_DIR)/in/ref.v \
	  $(TOP_SOURCES) $(SLICE_RTL) > $(TOP_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(TOP_EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\boutput(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;", r"wire\1 scan_out;", text); \
	  head, rest = text.split(");", 1); names = [n.strip() for n in head.split("(", 1)[1].split(",")]; \
	  text = head.split("(", 1)[0] + "(" + ",\n    ".join(n for n in names if n != "scan_out") + ");" + rest; \
	  open(sys.argv[2], "w").write(text)' $(TOP_EQUIV_NETLIST) $(TOP_EQUIV_DIR)/in/net.v
	cp -r $(TOP_OUT)/synth/stages $(TOP_EQUIV_DIR)/in/stages
	libs=$$(printf "'%s', " $(ASAP7_LIBS_SS)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mtc_top'"; \
	  echo "verilog_design2_top: 'mtc_top'"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_csr']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(TOP_EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(TOP_EQUIV_DIR)/job.yaml
	cd $(TOP_EQUIV_DIR) && $(EQ_CMD) job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
	  echo "top-equiv: exit $$status"; exit $$status
