# -----------------------------------------------------------------------------
# failbits.mk  MBIST fail bit of every SRAM, one fault a run
# -----------------------------------------------------------------------------

FAIL_BITS_DIR   ?= $(CHECKS_DIR)/fail_bits
FAIL_BITS_JOBS   = 6

# The expected map is written from the block specification, not from the
# RTL, so that a swapped bit fails.
FAIL_BITS_TABLE ?= tests/fail_bits.txt

# benches: RTL, both levels' netlists, and the top's RTL with the partition's
# netlist in all four copies. A case names one file that its patched copy
# replaces.
patched = $(if $(PATCHED_FILE),$(patsubst $(PATCHED_FILE),$(PATCHED_COPY),$(1)),$(1))

FAIL_BITS_BENCH     = $(MODEL_DIR)/wiq_model_pkg.sv $(BENCH_DIR)/wiq_bench_pkg.sv
fail_bits_rtl       = $(call patched,$(CHECK_RTL_FILES)) $(CHECK_RTL_DIR)/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) \
                      $(FAIL_BITS_BENCH) $(BENCH_DIR)/winslow_iq_tb.sv
fail_bits_top       = $(BIST_BENCH) $(SRAM_MODELS) $(FAIL_BITS_TOP_NETLIST) $(FAIL_BITS_PARTITION_NETLIST) \
                      $(BENCH_DIR)/winslow_iq_tb.sv $(NETLIST_BENCH_ARGS)
fail_bits_partition = $(call patched,$(filter-out $(CHECK_RTL_DIR)/$(PARTITION).sv,$(CHECK_RTL_FILES))) $(FAIL_BITS_BENCH) \
                      $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(FAIL_BITS_PARTITION_NETLIST) $(BENCH_DIR)/winslow_iq_tb.sv

# ---------------------------------------------------------------- one run

# The run's exit status ends its log, so the table can tell a crash from a
# miss.
define fail_bit_run
	@mkdir -p $(@D)
	@read bit instance word data value < <(awk '!/^#/ && $$1 == "$*"' $(FAIL_BITS_TABLE)); \
	  $(SIMULATOR) $(SIMULATOR_OPTIONS) $(BIST_OPTIONS) $(FAIL_BITS_OPTIONS) --top winslow_iq_tb $(1) \
	    +test=bist_fault "+sram_fault=$${instance/./.*}" +sram_fault_word=$$word +sram_fault_bit=$$data \
	    +sram_fault_value=$$value > $@ 2>&1; \
	  echo "exit $$?" >> $@
endef

# one simulation thread a run, six runs at once
$(FAIL_BITS_DIR)/%.log: override THREADS = 1

$(FAIL_BITS_DIR)/rtl/bit%.log:
	$(call fail_bit_run,$(fail_bits_rtl))

$(FAIL_BITS_DIR)/top/bit%.log:
	$(call fail_bit_run,$(fail_bits_top))

$(FAIL_BITS_DIR)/partition/bit%.log:
	$(call fail_bit_run,$(fail_bits_partition))

# ---------------------------------------------------------------- all runs

# The runs read the newest netlists under CHECK_BUILD, and only final
# netlists of both levels can pass.
fail-bits: $(SCAN_DIR)/cells.v
	@top=$(call newest_stage,$(TOP),v); partition=$(call newest_stage,$(PARTITION),v); \
	  if [ -z "$$top" ] || [ -z "$$partition" ]; then echo "FAIL  fail_bit/netlists  no netlist of both levels"; exit 1; fi; \
	  test -f $(FAIL_BITS_TABLE) || { echo "FAIL  fail_bit/table  no $(FAIL_BITS_TABLE)"; exit 1; }; \
	  stages="$(TOP) $$top, $(PARTITION) $$partition"; start=$$(date +%s); \
	  rm -rf $(addprefix $(FAIL_BITS_DIR)/,rtl top partition fail_bits.txt); mkdir -p $(FAIL_BITS_DIR); \
	  all=$$(awk '!/^#/ && NF {print $$1}' $(FAIL_BITS_TABLE)); \
	  payload=$$(awk '!/^#/ && $$2 ~ /^u_cluster/ {print $$1}' $(FAIL_BITS_TABLE)); \
	  echo "fail bits: $$(echo $$all | wc -w) SRAMs on the RTL and netlists $$stages"; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(FAIL_BITS_JOBS) -k \
	    FAIL_BITS_TOP_NETLIST=$(CHECK_BUILD)/$(TOP)/$$top.v FAIL_BITS_PARTITION_NETLIST=$(CHECK_BUILD)/$(PARTITION)/$$partition.v \
	    $$(for bit in $$all; do echo $(FAIL_BITS_DIR)/rtl/bit$$bit.log $(FAIL_BITS_DIR)/top/bit$$bit.log; done) \
	    $$(for bit in $$payload; do echo $(FAIL_BITS_DIR)/partition/bit$$bit.log; done); \
	  python3 $(CHECK_SCRIPTS)/fail_bits.py $(FAIL_BITS_TABLE) $(FAIL_BITS_DIR) "$$stages" $$(( $$(date +%s) - start )); \
	  status=$$?; \
	  if [ $$top != final ] || [ $$partition != final ]; then \
	    echo "FAIL  fail_bit/netlists  not final: $$stages"; exit 1; fi; \
	  echo "table: $(FAIL_BITS_DIR)/fail_bits.txt"; exit $$status

# Each case patches one file, which the line "# patches FILE" names: the
# expected map or an RTL file. The check must fail on the fail bit that the
# line "# fails ITEM" names.
FAIL_BITS_CASES = $(wildcard tests/cases/fail_bits_*.sed)

fail-bits-cases: $(SCAN_DIR)/cells.v
	@mkdir -p $(FAIL_BITS_DIR)/cases
	@failed=0; for case in $(FAIL_BITS_CASES); do \
	  name=$$(basename $$case .sed); target=$$(sed -n 's/^# patches //p' $$case); \
	  copy=$(FAIL_BITS_DIR)/cases/$$name-$$(basename $$target); log=$(FAIL_BITS_DIR)/cases/$$name.log; \
	  sed -f $$case $$target > $$copy; \
	  if cmp -s $$target $$copy; then echo "MISSED $$case: patched nothing"; failed=1; continue; fi; \
	  if [ $$target = $(FAIL_BITS_TABLE) ]; then table=$$copy; else table=$(FAIL_BITS_TABLE); fi; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory fail-bits \
	    FAIL_BITS_DIR=$(FAIL_BITS_DIR)/cases/$$name FAIL_BITS_TABLE=$$table PATCHED_FILE=$$target PATCHED_COPY=$$copy \
	    > $$log 2>&1; \
	  $(call expect_failure,$$log,$$case) || failed=1; \
	done; exit $$failed

CHECK_CASES += fail-bits-cases

.PHONY: fail-bits fail-bits-cases
