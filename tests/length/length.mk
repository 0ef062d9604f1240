# ---------------------------------------------------------------------------
# length.mk : chip testbench run length_change at SLOTS 8 and 12
# ---------------------------------------------------------------------------

LENGTH_BUILD := $(BUILD)/length

# Runs, each at its own clock phases
LENGTH_TEST_8    := length_change
LENGTH_TEST_12   := slots12/length_change
LENGTH_PHASES_8  := +adc_phase_ps=3700 +host_phase_ps=27500
LENGTH_PHASES_12 := +adc_phase_ps=11300 +host_phase_ps=23900
LENGTH_CASES     := $(foreach test,$(LENGTH_TEST_8) $(LENGTH_TEST_12),\
                      $(addprefix tests/cases/$(test),.cmd.hex .stim.hex .rec.hex))

# $(call length_rtl,PACKAGE,FOLDER,MODULES) is the chip's RTL with the package
# given and the named modules taken from another folder
length_rtl = $(foreach file,$(patsubst rtl/bsr_pkg.sv,$(1),$(SLOTS_DESIGN)),\
  $(if $(filter $(basename $(notdir $(file))),$(3)),$(2)/$(notdir $(file)),$(file)))

# $(call length_run,DIR,SLOTS) runs the bench built in DIR. The run passes
# when the bench's verdict is its last line, after Verilator's closing lines.
define length_run
$(1)/obj/Vbsr_top_tb +verilator+seed+1 +test=$(LENGTH_TEST_$(2)) +slots=$(2) $(LENGTH_PHASES_$(2)) \
  +period_ns=7.8125 > $(1)/run.log 2>&1; \
verdict=$$(sed '/^- /d; /^$$/d' $(1)/run.log | tail -n 1); \
grep '^ERROR' $(1)/run.log | head -20; \
echo "$(LENGTH_TEST_$(2)): $$(grep -E 'records, .* responses' $(1)/run.log), $$verdict"
endef

.PHONY: check-length test-check-length

check-length: $(SLOTS_CELLS) $(SLOTS_PACKAGE) $(SLOTS_DESIGN) $(SLOTS_BENCH) $(LENGTH_CASES)
	$(call slots_build,$(SLOTS_DESIGN),$(LENGTH_BUILD)/chip8)
	$(call slots_build,$(call length_rtl,$(SLOTS_PACKAGE)),$(LENGTH_BUILD)/chip12)
	@( $(call length_run,$(LENGTH_BUILD)/chip8,8) ) | tee $(LENGTH_BUILD)/chip8/summary.txt; \
	( $(call length_run,$(LENGTH_BUILD)/chip12,12) ) | tee $(LENGTH_BUILD)/chip12/summary.txt; \
	status=0; \
	for slots in 8 12; do \
	  grep -q ', BENCH PASS$$' $(LENGTH_BUILD)/chip$$slots/summary.txt || status=1; done; \
	test $$status -eq 0

# The planted fault is the record path as it stood before each record kept
# its own length. The combiner then aligned the bits with REPLY_BITS as it
# stood when the record was formed, and the record queue took the nibble
# count when the record was pushed, so records that wait in the combiner
# across a REPLY_BITS write must arrive with wrong bits at both SLOTS values.
LENGTH_FAULT_VERSION := 821811e
LENGTH_FAULT_MODULES := bsr_top combiner slot_control record_build record_queue host_link
LENGTH_FAULT_RTL     := $(LENGTH_BUILD)/fault/rtl

# $(call length_fault,DIR,SLOTS)
define length_fault
( $(call length_run,$(1),$(2)) ) > $(1)/summary.txt; \
if grep -q ', BENCH PASS$$' $(1)/summary.txt; then \
  echo "test-check-length: run $(LENGTH_TEST_$(2)) passed on the record path of $(LENGTH_FAULT_VERSION)"; exit 1; fi; \
grep -q '^ERROR .* record [0-9]* bits: expected' $(1)/run.log || \
  { echo "test-check-length: run $(LENGTH_TEST_$(2)) not failed on record bits"; exit 1; }; \
echo "test-check-length: run $(LENGTH_TEST_$(2)) fails on the record path of $(LENGTH_FAULT_VERSION)," \
  "$$(grep -c '^ERROR .* record [0-9]* bits: expected' $(1)/run.log) records with wrong bits," \
  "first: $$(grep -m 1 '^ERROR .* record [0-9]* bits: expected' $(1)/run.log | sed 's/^ERROR at [^]]*] //')"
endef

test-check-length: $(SLOTS_CELLS) $(SLOTS_PACKAGE) $(SLOTS_DESIGN) $(SLOTS_BENCH) $(LENGTH_CASES)
	mkdir -p $(LENGTH_FAULT_RTL)
	for module in $(LENGTH_FAULT_MODULES); do \
	  git show $(LENGTH_FAULT_VERSION):rtl/$$module.sv > $(LENGTH_FAULT_RTL)/$$module.sv || exit 1; done
	$(call slots_build,$(call length_rtl,rtl/bsr_pkg.sv,$(LENGTH_FAULT_RTL),$(LENGTH_FAULT_MODULES)),$(LENGTH_BUILD)/fault8)
	$(call slots_build,$(call length_rtl,$(SLOTS_PACKAGE),$(LENGTH_FAULT_RTL),$(LENGTH_FAULT_MODULES)),$(LENGTH_BUILD)/fault12)
	@$(call length_fault,$(LENGTH_BUILD)/fault8,8)
	@$(call length_fault,$(LENGTH_BUILD)/fault12,12)
