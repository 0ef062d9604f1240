# ---------------------------------------------------------------------------
# slots.mk : chip testbench runs at twelve slots
# ---------------------------------------------------------------------------

BUILD         ?= $(CURDIR)/build
PDK_ROOT      ?= /opt/pdk
SLOTS_BUILD   := $(BUILD)/slots
SLOTS_THREADS ?= 4
SLOTS_VALUE   := 12

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

SLOTS_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOTS_CELLS  := $(SLOTS_BUILD)/cells/sg13g2_stdcell.v
SLOTS_MODELS := $(SLOTS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(SLOTS_CELLS) \
                $(SLOTS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(SLOTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SLOTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SLOTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# The chip's RTL as its design description lists it, with the package at
# twelve slots
SLOTS_DESIGN  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bsr_top.json"))["files"]))')
SLOTS_PACKAGE := $(SLOTS_BUILD)/bsr_pkg.sv
SLOTS_BENCH   := tb/bsr_top_tb.sv

# $(call slots_rtl,FOLDER,MODULES) takes the named modules from another folder
slots_rtl = $(foreach file,$(patsubst rtl/bsr_pkg.sv,$(SLOTS_PACKAGE),$(SLOTS_DESIGN)),\
  $(if $(filter $(basename $(notdir $(file))),$(2)),$(1)/$(notdir $(file)),$(file)))

# Runs, each at its own clock phases
SLOTS_CASES              := burst_seven burst_all
SLOTS_PHASES_burst_seven := +adc_phase_ps=7400 +host_phase_ps=16100
SLOTS_PHASES_burst_all   := +adc_phase_ps=20900 +host_phase_ps=31700
SLOTS_CASE_FILES         := $(foreach name,$(SLOTS_CASES),$(addprefix tests/cases/slots$(SLOTS_VALUE)/$(name),.cmd.hex .stim.hex .rec.hex))

$(SLOTS_CELLS): tests/tracking/verilator_cells.py
	python3 tests/tracking/verilator_cells.py $(SLOTS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

# The substitution is checked, so that a changed line in the package can
# never leave the chip at its release value.
$(SLOTS_PACKAGE): rtl/bsr_pkg.sv
	mkdir -p $(@D)
	sed 's/^\( *localparam int SLOTS *= *\)[0-9]*;/\1$(SLOTS_VALUE);/' $< > $@.new
	grep -q '^ *localparam int SLOTS *= *$(SLOTS_VALUE);' $@.new || \
	  { echo "slots.mk: no SLOTS line to set in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------------------

# The chip bench as sign-off builds it, the kit's models in their
# functional form
# $(call slots_build,RTL_FILES,DIR)
define slots_build
mkdir -p $(2)
printf '%s\n' $(SLOTS_MODELS) $(1) $(SLOTS_BENCH) > $(2)/files.f
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module bsr_top_tb --x-initial unique --x-assign unique --threads 1 -j $(SLOTS_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir $(2)/obj -f $(2)/files.f > $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)
endef

# $(call slots_run,DIR,NAME)
slots_run = $(1)/obj/Vbsr_top_tb +verilator+seed+1 +test=slots$(SLOTS_VALUE)/$(2) +slots=$(SLOTS_VALUE) \
  $(SLOTS_PHASES_$(2)) +period_ns=7.8125 > $(1)/$(2).log 2>&1

# Every run goes ahead, and the status fails if any of them did. A run
# passes when it exits cleanly and the bench's verdict is its last line,
# after Verilator's closing lines, which start with a dash.
# $(call slots_runs,DIR)
define slots_runs
status=0; \
$(foreach name,$(SLOTS_CASES),\
  $(call slots_run,$(1),$(name)) || status=1; \
  verdict=$$(sed '/^- /d; /^$$/d' $(1)/$(name).log | tail -n 1); \
  grep '^ERROR' $(1)/$(name).log | head -20; \
  echo "$(name): $$(grep -E 'records, .* responses' $(1)/$(name).log), $$verdict"; \
  test "$$verdict" = 'BENCH PASS' || status=1;) \
test $$status -eq 0
endef

.PHONY: check-slots test-check-slots

check-slots: $(SLOTS_CELLS) $(SLOTS_PACKAGE) $(SLOTS_DESIGN) $(SLOTS_BENCH) $(SLOTS_CASE_FILES)
	$(call slots_build,$(call slots_rtl,rtl,),$(SLOTS_BUILD)/chip)
	@$(call slots_runs,$(SLOTS_BUILD)/chip)

# The planted fault is the replay as it stood before the interleaved
# replays, one slot at a time in arrival order. At twelve slots the last
# replays of a burst then read samples already overwritten, and their
# records must arrive with wrong bits. The record path comes from the same
# version, because its ports have changed since. The bursts keep one
# REPLY_BITS throughout, so for them the two versions differ in the replay
# alone.
SLOTS_FAULT         := $(SLOTS_BUILD)/fault
SLOTS_FAULT_VERSION := 28ec08f
SLOTS_FAULT_MODULES := preamble_buffer antenna_channel combiner bsr_top slot_control record_build \
                       record_queue host_link

test-check-slots: $(SLOTS_CELLS) $(SLOTS_PACKAGE) $(SLOTS_DESIGN) $(SLOTS_BENCH) $(SLOTS_CASE_FILES)
	mkdir -p $(SLOTS_FAULT)
	for module in $(SLOTS_FAULT_MODULES); do \
	  git show $(SLOTS_FAULT_VERSION):rtl/$$module.sv > $(SLOTS_FAULT)/$$module.sv || exit 1; done
	$(call slots_build,$(call slots_rtl,$(SLOTS_FAULT),$(SLOTS_FAULT_MODULES)),$(SLOTS_FAULT))
	@if ( $(call slots_runs,$(SLOTS_FAULT)) ) > $(SLOTS_FAULT)/runs.log; then \
	  echo "test-check-slots: the bench passed on the replay of $(SLOTS_FAULT_VERSION)"; exit 1; fi; \
	for name in $(SLOTS_CASES); do \
	  grep -q '^BENCH FAIL' $(SLOTS_FAULT)/$$name.log || \
	    { echo "test-check-slots: no BENCH FAIL in run $$name"; exit 1; }; \
	  grep -q '^ERROR .* record [0-9]* bits: expected' $(SLOTS_FAULT)/$$name.log || \
	    { echo "test-check-slots: run $$name not failed on record bits"; exit 1; }; \
	  echo "test-check-slots: run $$name fails on the replay of $(SLOTS_FAULT_VERSION)," \
	    "$$(grep -c '^ERROR .* record [0-9]* bits: expected' $(SLOTS_FAULT)/$$name.log) records with wrong bits," \
	    "first: $$(grep -m 1 '^ERROR .* record [0-9]* bits: expected' $(SLOTS_FAULT)/$$name.log | sed 's/^ERROR at [^]]*] //')"; \
	done
