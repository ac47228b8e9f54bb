# -----------------------------------------------------------------------------
# eqcheck.mk  Equivalence of the placed partition with its RTL
# -----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.

EQCHECK_DIR    = $(BUILD)/eqcheck/$(PARTITION)
EQCHECK_WALL_S = 900

# Synthesis's stage folder guides the search. Without it a proof of the
# partition found no answer within the budget.
EQCHECK_HINTS  = $(BUILD)/$(PARTITION)/synth/stages

partition_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(PARTITION).json'))['files']))")

$(PARTITION)-eqcheck: $(BUILD)/$(PARTITION)/place.odb tools/write_netlist.tcl tools/drop_ports.py
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(PARTITION) \
	  $(addprefix --lib ,$(call cell_libs,slow) $(MEMORY_LIBS)) \
	  --blackbox fakeregfile_64x64 --remove-port scan_out \
	  -o $(EQCHECK_DIR)/in/reference.v $(partition_files) \
	  > $(EQCHECK_DIR)/reference.log 2>&1
	DESIGN=$< NETLIST=$(EQCHECK_DIR)/in/placed.v \
	  $(LAYOUT) $(LAYOUT_LOG) $(EQCHECK_DIR)/netlist.log tools/write_netlist.tcl
	python3 tools/drop_ports.py $(PARTITION) scan_out \
	  $(EQCHECK_DIR)/in/placed.v $(EQCHECK_DIR)/in/candidate.v
	cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(PARTITION)'"; \
	  echo "verilog_design2_top: '$(PARTITION)'"; \
	  echo "liberty_files: [$$(echo $(call cell_libs,slow) $(MEMORY_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml

.PHONY: $(PARTITION)-eqcheck
