# ---------------------------------------------------------------------------
# length.mk : planted fault of the record length run
# ---------------------------------------------------------------------------

LENGTH_BUILD := $(BUILD)/length

# The planted fault is the record path as it stood before each record kept
# its own length. The combiner then aligned the bits with REPLY_BITS as it
# stood when the record was formed, and the record queue took the nibble
# count when the record was pushed, so records that wait in the combiner
# across a REPLY_BITS write must arrive with wrong bits at both SLOTS values.
LENGTH_FAULT_VERSION := 821811e
LENGTH_FAULT_MODULES := bsr_top combiner slot_control record_build record_queue host_link
LENGTH_FAULT_RTL     := $(LENGTH_BUILD)/rtl
LENGTH_PHASES        := +adc_phase_ps=3700 +host_phase_ps=27500

# $(call length_rtl,PACKAGE) is the chip's RTL with the fault's modules
length_rtl = $(foreach file,$(patsubst rtl/bsr_pkg.sv,$(1),$(SLOTS_DESIGN)),\
  $(if $(filter $(basename $(notdir $(file))),$(LENGTH_FAULT_MODULES)),$(LENGTH_FAULT_RTL)/$(notdir $(file)),$(file)))

# $(call length_fault_run,DIR,TEST,SLOTS,PHASES)
define length_fault_run
$(1)/obj/Vbsr_top_tb +verilator+seed+1 +test=$(2) +slots=$(3) $(4) +period_ns=7.8125 > $(1)/run.log 2>&1; \
if test "$$(sed '/^- /d; /^$$/d' $(1)/run.log | tail -n 1)" = 'BENCH PASS'; then \
  echo "test-check-length: run $(2) passed on the record path of $(LENGTH_FAULT_VERSION)"; exit 1; fi; \
grep -q '^ERROR .* record [0-9]* bits: expected' $(1)/run.log || \
  { echo "test-check-length: run $(2) not failed on record bits"; exit 1; }; \
echo "test-check-length: run $(2) fails on the record path of $(LENGTH_FAULT_VERSION)," \
  "$$(grep -c '^ERROR .* record [0-9]* bits: expected' $(1)/run.log) records with wrong bits," \
  "first: $$(grep -m 1 '^ERROR .* record [0-9]* bits: expected' $(1)/run.log | sed 's/^ERROR at [^]]*] //')"
endef

.PHONY: test-check-length

test-check-length: $(SLOTS_CELLS) $(SLOTS_PACKAGE) $(SLOTS_DESIGN) $(SLOTS_BENCH) \
                   tests/cases/length_change.cmd.hex tests/cases/length_change.stim.hex \
                   tests/cases/length_change.rec.hex $(SLOTS_CASE_FILES)
	mkdir -p $(LENGTH_FAULT_RTL)
	for module in $(LENGTH_FAULT_MODULES); do \
	  git show $(LENGTH_FAULT_VERSION):rtl/$$module.sv > $(LENGTH_FAULT_RTL)/$$module.sv || exit 1; done
	$(call slots_build,$(call length_rtl,rtl/bsr_pkg.sv),$(LENGTH_BUILD)/slots8)
	$(call slots_build,$(call length_rtl,$(SLOTS_PACKAGE)),$(LENGTH_BUILD)/slots12)
	@$(call length_fault_run,$(LENGTH_BUILD)/slots8,length_change,8,$(LENGTH_PHASES))
	@$(call length_fault_run,$(LENGTH_BUILD)/slots12,slots12/length_change,12,$(SLOTS_PHASES_length_change))
