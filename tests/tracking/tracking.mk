# ---------------------------------------------------------------------------
# tracking.mk : chip testbench run with both carrier loops on
# ---------------------------------------------------------------------------

BUILD            ?= $(CURDIR)/build
PDK_ROOT         ?= /opt/pdk
TRACKING_BUILD   := $(BUILD)/tracking
TRACKING_THREADS ?= 4

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

TRACKING_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TRACKING_CELLS  := $(TRACKING_BUILD)/cells/sg13g2_stdcell.v
TRACKING_MODELS := $(TRACKING_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(TRACKING_CELLS) \
                   $(TRACKING_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                   $(TRACKING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(TRACKING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                   $(TRACKING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

TRACKING_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bsr_top.json"))["files"]))')
TRACKING_BENCH := tb/bsr_top_tb.sv
TRACKING_CASE  := $(addprefix tests/cases/tracking,.cmd.hex .stim.hex .rec.hex)

# Run-time copy of the kit's cell models without their timing checks, whose
# delayed signals Verilator leaves undriven
$(TRACKING_CELLS): tests/tracking/verilator_cells.py
	python3 tests/tracking/verilator_cells.py $(TRACKING_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

# The chip bench as sign-off builds it: the kit's models in their
# functional form, unknowns started at random and one simulation thread.
# The pad models' pins are inout, which Verilator flags where the wrappers
# drive them as plain inputs.
# $(call tracking_build,RTL_FILES,DIR)
define tracking_build
mkdir -p $(2)
printf '%s\n' $(TRACKING_MODELS) $(1) $(TRACKING_BENCH) > $(2)/files.f
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module bsr_top_tb --x-initial unique --x-assign unique --threads 1 -j $(TRACKING_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir $(2)/obj -f $(2)/files.f > $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)
endef

# Verilator's own closing lines start with a dash and are dropped, so that
# the bench's verdict is the last line.
# $(call tracking_run,DIR)
tracking_run = $(1)/obj/Vbsr_top_tb +verilator+seed+1 +test=tracking +adc_phase_ps=6300 \
  +host_phase_ps=15500 +period_ns=7.8125 > $(1)/tracking.log 2>&1
tracking_verdict = $$(sed '/^- /d; /^$$/d' $(1)/tracking.log | tail -n 1)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

.PHONY: check-tracking test-check-tracking

check-tracking: $(TRACKING_CELLS) $(TRACKING_RTL) $(TRACKING_BENCH) $(TRACKING_CASE)
	$(call tracking_build,$(TRACKING_RTL),$(TRACKING_BUILD))
	@$(call tracking_run,$(TRACKING_BUILD)); status=$$?; \
	  grep -E '^(ERROR|phase hold)' $(TRACKING_BUILD)/tracking.log | head -40; \
	  grep -E 'records, .* responses' $(TRACKING_BUILD)/tracking.log; \
	  test $$status -eq 0 && test "$(call tracking_verdict,$(TRACKING_BUILD))" = 'BENCH PASS'

# The phase detector of the planted fault reads the slot output after the
# leakage subtraction again, so the tracker locks to the canceller's residue
# and the record phases drift between replies.
TRACKING_FAULT := $(TRACKING_BUILD)/fault

test-check-tracking: $(TRACKING_CELLS) $(TRACKING_RTL) $(TRACKING_BENCH) $(TRACKING_CASE)
	python3 tests/faults/tracker_fault.py rtl/carrier_tracker.sv $(TRACKING_FAULT)/carrier_tracker.sv
	$(call tracking_build,$(patsubst rtl/carrier_tracker.sv,$(TRACKING_FAULT)/carrier_tracker.sv,$(TRACKING_RTL)),$(TRACKING_FAULT))
	@if $(call tracking_run,$(TRACKING_FAULT)); then \
	  echo "test-check-tracking: the bench passed with the fault"; exit 1; fi; \
	grep -q '^BENCH FAIL' $(TRACKING_FAULT)/tracking.log || \
	  { echo "test-check-tracking: no BENCH FAIL with the fault"; exit 1; }; \
	grep -q 'phase hold broken' $(TRACKING_FAULT)/tracking.log || \
	  { echo "test-check-tracking: the fault is not reported as a broken phase hold"; exit 1; }; \
	echo "test-check-tracking: the fault fails the bench, $$(grep -E 'records, .* errors' $(TRACKING_FAULT)/tracking.log)"
