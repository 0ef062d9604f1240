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

# $(call replay_list,RTL_FILES,LIST)
replay_list = mkdir -p $(dir $(2)) && printf '%s\n' $(REPLAY_MODELS) $(1) $(REPLAY_BENCH) > $(2)

# The first errors and the results table of a run
# $(call replay_summary,LOG)
replay_summary = grep '^ERROR' $(1) | head -30; sed -n '/^replay results/,$$p' $(1)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

.PHONY: check-replay check-replay-verilator test-check-replay

check-replay:
	@$(call replay_list,$(REPLAY_RTL),$(REPLAY_BUILD)/files.f)
	@$(call run_replay_bench,$(REPLAY_BUILD)/files.f,$(REPLAY_BUILD)/replay.log); \
	  status=$$?; $(call replay_summary,$(REPLAY_BUILD)/replay.log); \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(REPLAY_BUILD)/replay.log

# The same bench in Verilator, whose process order in a time step differs
check-replay-verilator:
	@$(call replay_list,$(REPLAY_RTL),$(REPLAY_BUILD)/verilator/files.f)
	verilator --binary --timing -j $(REPLAY_THREADS) --top-module replay_tb -DFUNCTIONAL \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --Mdir $(REPLAY_BUILD)/verilator/obj -f $(REPLAY_BUILD)/verilator/files.f \
	  > $(REPLAY_BUILD)/verilator/build.log 2>&1 || (tail -20 $(REPLAY_BUILD)/verilator/build.log; exit 1)
	@$(REPLAY_BUILD)/verilator/obj/Vreplay_tb > $(REPLAY_BUILD)/verilator/replay.log 2>&1; \
	  status=$$?; $(call replay_summary,$(REPLAY_BUILD)/verilator/replay.log); \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(REPLAY_BUILD)/verilator/replay.log

# Each planted fault must fail the bench with its own kind of error: a start
# one sample late at a request right after a live output, and pre_last one
# sample early.
REPLAY_FAULT_start := (case C, phase 1) starts at index
REPLAY_FAULT_last  := pre_last on index

test-check-replay:
	@for fault in start last; do \
	  dir=$(REPLAY_BUILD)/fault_$$fault; \
	  mkdir -p $$dir; \
	  python3 tests/faults/replay_fault.py $$fault rtl/preamble_buffer.sv $$dir/preamble_buffer.sv || exit 1; \
	  printf '%s\n' $(REPLAY_MODELS) $(patsubst rtl/preamble_buffer.sv,$$dir/preamble_buffer.sv,$(REPLAY_RTL)) \
	    $(REPLAY_BENCH) > $$dir/files.f; \
	  if $(call run_replay_bench,$$dir/files.f,$$dir/replay.log); then \
	    echo "test-check-replay: the bench passed with fault $$fault"; exit 1; fi; \
	  grep -q '^BENCH FAIL' $$dir/replay.log || { echo "test-check-replay: no BENCH FAIL with fault $$fault"; exit 1; }; \
	  if [ $$fault = start ]; then sign='$(REPLAY_FAULT_start)'; else sign='$(REPLAY_FAULT_last)'; fi; \
	  grep -q "$$sign" $$dir/replay.log || { echo "test-check-replay: fault $$fault not reported as such"; exit 1; }; \
	  echo "test-check-replay: fault $$fault fails the bench, $$(grep '^replay:' $$dir/replay.log)"; \
	done
