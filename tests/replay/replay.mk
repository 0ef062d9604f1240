# ---------------------------------------------------------------------------
# replay.mk : preamble replay testbench of the partition
# ---------------------------------------------------------------------------

BUILD        ?= $(CURDIR)/build
PDK_ROOT     ?= /opt/pdk
REPLAY_BUILD := $(BUILD)/replay

ifndef run_replay_bench
include tools/replay.mk
endif

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Models of the kit cells and macros that the wrappers instantiate
REPLAY_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REPLAY_MODELS := $(REPLAY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(REPLAY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(REPLAY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(REPLAY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(REPLAY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# The partition's RTL as its design description lists it
REPLAY_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/antenna_channel.json"))["files"]))')
REPLAY_BENCH := tests/replay/replay_tb.sv

# Every SLOTS value of the RTL. The bench takes SLOTS from the package, so
# each run compiles its own copy of the package in place of rtl/bsr_pkg.sv.
REPLAY_SLOTS := 4 5 6 7 8 9 10 11 12

# $(call replay_package,SLOTS,DIR)
replay_package = mkdir -p $(2) && \
  sed "s/^\( *localparam int SLOTS *= *\)[0-9][0-9]*;/\1$(1);/" rtl/bsr_pkg.sv > $(2)/bsr_pkg.sv && \
  test "$$(grep -c "^ *localparam int SLOTS = $(1);" $(2)/bsr_pkg.sv)" -eq 1

# $(call replay_rtl,PACKAGE_DIR)
replay_rtl = $(patsubst rtl/bsr_pkg.sv,$(1)/bsr_pkg.sv,$(REPLAY_RTL))

# $(call replay_list,RTL_FILES,LIST)
replay_list = mkdir -p $(dir $(2)) && printf '%s\n' $(REPLAY_MODELS) $(1) $(REPLAY_BENCH) > $(2)

# The first errors and the results table of a run, or the log's end if the
# bench did not finish
# $(call replay_summary,LOG)
replay_summary = grep '^ERROR' $(1) | head -30; sed -n '/^replay results/,$$p' $(1); \
  grep -q '^replay results' $(1) || tail -20 $(1)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

.PHONY: check-replay check-replay-verilator test-check-replay

# A run passes on a clean exit, BENCH PASS and the SLOTS value it was built for
check-replay:
	@status=0; \
	for slots in $(REPLAY_SLOTS); do \
	  dir=$(REPLAY_BUILD)/slots_$$slots; \
	  $(call replay_package,$$slots,$$dir) || { echo "check-replay: no package with SLOTS = $$slots"; exit 1; }; \
	  $(call replay_list,$(call replay_rtl,$$dir),$$dir/files.f); \
	  $(call run_replay_bench,$$dir/files.f,$$dir/replay.log); run=$$?; \
	  echo "=== SLOTS = $$slots"; \
	  $(call replay_summary,$$dir/replay.log); \
	  if [ $$run -ne 0 ] || ! grep -q '^BENCH PASS' $$dir/replay.log || \
	     ! grep -q "^replay results at SLOTS = $$slots\$$" $$dir/replay.log; then \
	    echo "check-replay: the run at SLOTS = $$slots failed"; status=1; fi; \
	done; \
	echo "=== replay maxima"; \
	echo "               max age                    max latency (ns)"; \
	echo "SLOTS     A    B    C    D        A       B       C       D"; \
	for slots in $(REPLAY_SLOTS); do \
	  sed -n 's/^replay maxima //p' $(REPLAY_BUILD)/slots_$$slots/replay.log | grep . || \
	    printf '%5d  no figures\n' $$slots; \
	done; \
	exit $$status

# The same bench in Verilator, whose process order in a time step differs,
# at one SLOTS value
REPLAY_VERILATOR_SLOTS ?= 8

check-replay-verilator:
	@$(call replay_package,$(REPLAY_VERILATOR_SLOTS),$(REPLAY_BUILD)/verilator)
	@$(call replay_list,$(call replay_rtl,$(REPLAY_BUILD)/verilator),$(REPLAY_BUILD)/verilator/files.f)
	verilator --binary --timing -j $(REPLAY_THREADS) --top-module replay_tb -DFUNCTIONAL \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --Mdir $(REPLAY_BUILD)/verilator/obj -f $(REPLAY_BUILD)/verilator/files.f \
	  > $(REPLAY_BUILD)/verilator/build.log 2>&1 || (tail -20 $(REPLAY_BUILD)/verilator/build.log; exit 1)
	@$(REPLAY_BUILD)/verilator/obj/Vreplay_tb > $(REPLAY_BUILD)/verilator/replay.log 2>&1; \
	  status=$$?; $(call replay_summary,$(REPLAY_BUILD)/verilator/replay.log); \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(REPLAY_BUILD)/verilator/replay.log && \
	  grep -q '^replay results at SLOTS = $(REPLAY_VERILATOR_SLOTS)$$' $(REPLAY_BUILD)/verilator/replay.log

# Each planted fault must fail the bench with its own kind of error: a start
# one sample late at a request right after a live output, pre_last one
# sample early, and replayed samples sent with the live samples of slots
# that are not held.
REPLAY_FAULTS      := start last held
REPLAY_FAULT_start := (case C, phase 1) starts at index
REPLAY_FAULT_last  := pre_last on index
REPLAY_FAULT_held  := which is not held

test-check-replay:
	@for fault in $(REPLAY_FAULTS); do \
	  dir=$(REPLAY_BUILD)/fault_$$fault; \
	  mkdir -p $$dir; \
	  python3 tests/faults/replay_fault.py $$fault rtl/preamble_buffer.sv $$dir/preamble_buffer.sv || exit 1; \
	  printf '%s\n' $(REPLAY_MODELS) $(patsubst rtl/preamble_buffer.sv,$$dir/preamble_buffer.sv,$(REPLAY_RTL)) \
	    $(REPLAY_BENCH) > $$dir/files.f; \
	  if $(call run_replay_bench,$$dir/files.f,$$dir/replay.log); then \
	    echo "test-check-replay: the bench passed with fault $$fault"; exit 1; fi; \
	  grep -q '^BENCH FAIL' $$dir/replay.log || { echo "test-check-replay: no BENCH FAIL with fault $$fault"; exit 1; }; \
	  case $$fault in $(foreach name,$(REPLAY_FAULTS),($(name)) sign='$(REPLAY_FAULT_$(name))';;) \
	    (*) echo "test-check-replay: no message to look for with fault $$fault"; exit 1;; esac; \
	  grep -q "$$sign" $$dir/replay.log || { echo "test-check-replay: fault $$fault not reported as such"; exit 1; }; \
	  echo "test-check-replay: fault $$fault fails the bench, $$(grep '^replay:' $$dir/replay.log)"; \
	done
