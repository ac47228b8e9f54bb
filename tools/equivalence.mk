# -----------------------------------------------------------------------------
# equivalence.mk  Equivalence of the placed partition with its RTL
# -----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# Only exit 0 passes. Exit 2 is no answer, which fails the step like a
# difference does.

EQUIVALENCE_DIR    = $(BUILD)/equivalence/$(PARTITION)
EQUIVALENCE_WALL_S = 600

# Synthesis's stage folder guides the search. Without it a proof of the
# partition found no answer within the budget.
EQUIVALENCE_HINTS  = $(BUILD)/$(PARTITION)/synth/stages

partition_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(PARTITION).json'))['files']))")

# The scan flops swapped in after the floorplan and the stitched chains are
# held off by scan_en, and scan_out leaves both designs.
$(PARTITION)-equivalence: $(BUILD)/$(PARTITION)/place.odb tools/write_netlist.tcl tools/drop_ports.py
	@test -f $(EQUIVALENCE_HINTS)/hints.lec || { echo "no stage folder $(EQUIVALENCE_HINTS)"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(PARTITION) \
	  $(addprefix --lib ,$(call cell_libs,slow) $(MEMORY_LIBS)) \
	  --blackbox fakeregfile_64x64 --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/findings.txt \
	  -o $(EQUIVALENCE_DIR)/in/reference.v $(partition_files) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	DESIGN=$< NETLIST=$(EQUIVALENCE_DIR)/in/placed.v \
	  $(LAYOUT) $(LAYOUT_LOG) $(EQUIVALENCE_DIR)/netlist.log tools/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }
	python3 tools/drop_ports.py $(PARTITION) scan_out \
	  $(EQUIVALENCE_DIR)/in/placed.v $(EQUIVALENCE_DIR)/in/candidate.v
	cp -r $(EQUIVALENCE_HINTS) $(EQUIVALENCE_DIR)/in/stages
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
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml

.PHONY: $(PARTITION)-equivalence
