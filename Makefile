# ---------------------------------------------------------------------------
# Makefile : build targets of every level
# ---------------------------------------------------------------------------

SHELL := /bin/bash
BUILD := $(CURDIR)/build

include tools/tools.mk
include tools/equiv.mk

# ---------------------------------------------------------------------------
# Content checksums
# ---------------------------------------------------------------------------

# A stage depends on the checksum file of its inputs, which is rewritten
# only when their content changes, so a touched but equal file reruns nothing.
# $(call update_sum,FILES)
define update_sum
@mkdir -p $(@D)
@md5sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

CLEAN_DIRS :=

include $(sort $(wildcard flow/*/level.mk))
include $(sort $(wildcard flow/*/equiv.mk))

# Project checks that read the levels' results
include tools/sim.mk
include tests/checks.mk
include tests/replay/replay.mk
include scripts/timing.mk
include flow/antenna_channel/checks.mk

.PHONY: FORCE clean
FORCE:

clean:
	rm -rf $(CLEAN_DIRS)

# ---------------------------------------------------------------------------
# Placed design checks
# ---------------------------------------------------------------------------

.PHONY: check-placed-antenna_channel check-placed-bsr_top test-check-placed

# Legal placement, macros included, and VDD and VSS in one piece
check-placed-antenna_channel: $(CHANNEL_RESULTS)/3_place.def
	ODB=$(CHANNEL_RESULTS)/3_place.odb \
	  $(call layout_script,scripts/check_placed.tcl,$(CHANNEL_BUILD)/place/check_placed.log)

check-placed-bsr_top: $(TOP_RESULTS)/3_place.def
	ODB=$(TOP_RESULTS)/3_place.odb \
	  $(call layout_script,scripts/check_placed.tcl,$(TOP_BUILD)/place/check_placed.log)

# The check must fail on two SRAMs placed over each other
test-check-placed: $(CHANNEL_RESULTS)/3_place.def
	ODB=$(CHANNEL_RESULTS)/3_place.odb BAD_ODB=$(BUILD)/bad_overlap.odb \
	  $(call layout_script,tests/faults/overlap_macro.tcl,$(BUILD)/bad_overlap.log)
	! ( ODB=$(BUILD)/bad_overlap.odb \
	  $(call layout_script,scripts/check_placed.tcl,$(BUILD)/bad_overlap_check.log) )

# ---------------------------------------------------------------------------
# Reset assertion
# ---------------------------------------------------------------------------

.PHONY: check-reset-assertion test-check-reset-assertion

# The ADC and host reset pads clear no register of a running domain
# between its edges
check-reset-assertion: $(TOP_NETLIST)
	NETLIST=$(TOP_NETLIST) TOP=bsr_top SDC=sdc/bsr_top_func.sdc LEFS="$(TOP_LEFS)" \
	  LIBS="$(TOP_SLOW_LIBS)" REPORT=$(TOP_BUILD)/synth/reset_assertion.rpt \
	  $(call layout_script,scripts/check_reset_assertion.tcl,$(TOP_BUILD)/synth/reset_assertion.log)

# The check must fail on a netlist whose FIFO reader takes the ADC reset
# directly
test-check-reset-assertion: $(TOP_NETLIST)
	mkdir -p $(BUILD)/fault_reset
	python3 tests/faults/reset_to_reader.py $(TOP_NETLIST) $(BUILD)/fault_reset/netlist.v
	! ( NETLIST=$(BUILD)/fault_reset/netlist.v TOP=bsr_top SDC=sdc/bsr_top_func.sdc LEFS="$(TOP_LEFS)" \
	  LIBS="$(TOP_SLOW_LIBS)" REPORT=$(BUILD)/fault_reset/reset_assertion.rpt \
	  $(call layout_script,scripts/check_reset_assertion.tcl,$(BUILD)/fault_reset/reset_assertion.log) )
	grep -q 'FAIL adc_rst_n clears' $(BUILD)/fault_reset/reset_assertion.rpt

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: check check-model check-function check-flow check-equiv

# Function first, then both levels through placement, then the proofs
check: check-model check-function check-flow check-equiv

check-model:
	python3 -m pytest -q model/tests

check-function:
	signoff run signoff/bsr_top.toml --only lock,design,bench,mutants --out $(BUILD)/ci/bsr_top_function
	signoff run signoff/antenna_channel.toml --only lock,design --out $(BUILD)/ci/antenna_channel_function

check-flow: place-antenna_channel check-floorplan-antenna_channel test-check-floorplan \
            check-placed-antenna_channel test-check-placed early-antenna_channel \
            final-antenna_channel check-routed-antenna_channel \
            place-bsr_top check-placed-bsr_top early-bsr_top picture-antenna_channel picture-bsr_top

# The routed partition: router rules, opens and shorts, antennas, slack in
# every mode and corner, electrical limits and the clock trees
.PHONY: check-routed-antenna_channel
check-routed-antenna_channel: final-antenna_channel
	signoff run signoff/antenna_channel.toml --only routing,antenna,slack,electrical,clocks \
	  --out $(BUILD)/ci/antenna_channel_routed

check-equiv: equiv-antenna_channel equiv-bsr_top test-equiv-fails
