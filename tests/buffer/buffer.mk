# ---------------------------------------------------------------------------
# buffer.mk : preamble buffer compared cycle by cycle with the model
# ---------------------------------------------------------------------------

BUILD          ?= $(CURDIR)/build
PDK_ROOT       ?= /opt/pdk
BUFFER_BUILD   := $(BUILD)/buffer
BUFFER_THREADS ?= 4
BUFFER_CYCLES  ?= 40000
BUFFER_SEED    ?= 1
BUFFER_SLOTS   := 8 12

ifndef replay_package
include tests/replay/replay.mk
endif

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

BUFFER_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BUFFER_MODELS := $(BUFFER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(BUFFER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
BUFFER_RTL    := rtl/sram_256x32.sv rtl/preamble_buffer.sv
BUFFER_BENCH  := tests/buffer/buffer_tb.sv

# The package is copied with the run's SLOTS into DIR, and the bench is
# built there with the SRAM models in their functional form.
# $(call buffer_build,SLOTS,DIR,RTL_FILES)
buffer_build = $(call replay_package,$(1),$(2)) && \
  printf '%s\n' $(BUFFER_MODELS) $(2)/bsr_pkg.sv $(3) $(BUFFER_BENCH) > $(2)/files.f && \
  { verilator --binary --timing -j $(BUFFER_THREADS) --top-module buffer_tb -DFUNCTIONAL \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --Mdir $(2)/obj -f $(2)/files.f > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; false; }; }

# $(call buffer_trace,SLOTS,DIR)
buffer_trace = python3 tests/buffer/trace.py --slots $(1) --seed $(BUFFER_SEED) --cycles $(BUFFER_CYCLES) \
  --out $(2)/trace.hex > $(2)/trace.log 2>&1 || { cat $(2)/trace.log; false; }

# $(call buffer_run,DIR)
buffer_run = $(1)/obj/Vbuffer_tb +trace=$(1)/trace.hex +cycles=$(BUFFER_CYCLES) > $(1)/bench.log 2>&1

# The mismatches and results of a run, or the log's end if the bench did
# not finish
# $(call buffer_summary,DIR)
buffer_summary = grep -E '^(MISMATCH|ERROR)' $(1)/bench.log; sed -n '/^buffer results/,/^BENCH/p' $(1)/bench.log; \
  grep -q '^buffer results' $(1)/bench.log || tail -20 $(1)/bench.log

# A run passes on a clean exit, BENCH PASS and the SLOTS value it was built for
# $(call buffer_passed,SLOTS,DIR)
buffer_passed = grep -q '^BENCH PASS' $(2)/bench.log && grep -q '^buffer results at SLOTS = $(1)$$' $(2)/bench.log

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

.PHONY: check-buffer test-check-buffer

check-buffer:
	@status=0; \
	for slots in $(BUFFER_SLOTS); do \
	  dir=$(BUFFER_BUILD)/slots_$$slots; \
	  mkdir -p $$dir; \
	  $(call buffer_trace,$$slots,$$dir) || exit 1; \
	  $(call buffer_build,$$slots,$$dir,$(BUFFER_RTL)) || exit 1; \
	  $(call buffer_run,$$dir); run=$$?; \
	  echo "=== SLOTS = $$slots"; \
	  cat $$dir/trace.log; \
	  $(call buffer_summary,$$dir); \
	  if [ $$run -ne 0 ] || ! $(call buffer_passed,$$slots,$$dir); then \
	    echo "check-buffer: the run at SLOTS = $$slots failed"; status=1; fi; \
	done; \
	exit $$status

# The planted fault never sends a replayed sample in a write cycle of slot
# 0, even while slot 0 is held. Its replays come late but whole, so only the
# trace comparison can see it.
BUFFER_FAULT       := $(BUFFER_BUILD)/fault
BUFFER_FAULT_SLOTS := 8
BUFFER_SEND_LINE   := assign send      = (fifo_fill != '0) && (!write_valid || held_flags[write_slot]);
BUFFER_SEND_FAULT  := assign send      = (fifo_fill != '0) && (!write_valid || ((write_slot == 4'd0) ? 1'b0 : held_flags[write_slot]));

test-check-buffer:
	@mkdir -p $(BUFFER_FAULT)
	@LINE="$(BUFFER_SEND_LINE)" FAULT="$(BUFFER_SEND_FAULT)" awk \
	  '{ text = $$0; sub(/^ +/, "", text) } \
	   text == ENVIRON["LINE"] { match($$0, /^ */); $$0 = substr($$0, 1, RLENGTH) ENVIRON["FAULT"]; found++ } \
	   { print } END { exit found != 1 }' rtl/preamble_buffer.sv > $(BUFFER_FAULT)/preamble_buffer.sv || \
	  { echo "test-check-buffer: the send line is not in rtl/preamble_buffer.sv exactly once"; exit 1; }
	@$(call buffer_trace,$(BUFFER_FAULT_SLOTS),$(BUFFER_FAULT))
	@$(call buffer_build,$(BUFFER_FAULT_SLOTS),$(BUFFER_FAULT),rtl/sram_256x32.sv $(BUFFER_FAULT)/preamble_buffer.sv)
	@if $(call buffer_run,$(BUFFER_FAULT)); then \
	  echo "test-check-buffer: the bench passed with the delayed send"; exit 1; fi; \
	grep -q '^BENCH FAIL' $(BUFFER_FAULT)/bench.log || \
	  { echo "test-check-buffer: no BENCH FAIL with the delayed send"; exit 1; }; \
	grep -q '^MISMATCH cycle [0-9]*: expected' $(BUFFER_FAULT)/bench.log || \
	  { echo "test-check-buffer: the delayed send is not reported as a mismatch"; exit 1; }; \
	echo "test-check-buffer: the delayed send fails the bench," \
	  "$$(sed -n 's/^  \([0-9]* mismatches\)$$/\1/p' $(BUFFER_FAULT)/bench.log), first:" \
	  "$$(grep -m 1 '^MISMATCH' $(BUFFER_FAULT)/bench.log)"
