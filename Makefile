# ---------------------------------------------------------------------------
# Makefile : build targets of every level
# ---------------------------------------------------------------------------

SHELL := /bin/bash
BUILD := $(CURDIR)/build

# Hand-off views, whose parasitics the timing checks of both levels also read
VIEWS_OUT := $(BUILD)/views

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
# Closing ECO
# ---------------------------------------------------------------------------

# A setting that a level's config.mk exports
# $(call flow_setting,CONFIG,NAME)
flow_setting = $(shell sed -n 's/^export $(2) *= *//p' $(1))

# The ECO measures on the extraction that sign-off makes, from the level's
# DEF on OpenROAD as sign-off runs it, and places and routes with the
# level's own flow settings. A level may give the ECO a
# hold margin of its own (ECO_HOLD_SLACK_MARGIN), since the flow's margin
# allows for estimated parasitics that the ECO no longer reads.
# $(call eco_settings,CONFIG)
eco_settings = RULES=$(PLATFORM_DIR)/rcx_patterns.rules TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  EXTRACT_TOOL=$(OPENROAD) \
  FILL_CELLS="$(call flow_setting,$(1),FILL_CELLS)" \
  MIN_ROUTING_LAYER=$(call flow_setting,$(1),MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call flow_setting,$(1),MAX_ROUTING_LAYER) \
  SETUP_SLACK_MARGIN=$(call flow_setting,$(1),SETUP_SLACK_MARGIN) \
  HOLD_SLACK_MARGIN=$(or $(call flow_setting,$(1),ECO_HOLD_SLACK_MARGIN),$(call flow_setting,$(1),HOLD_SLACK_MARGIN))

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
include tests/slots/slots.mk
include tests/length/length.mk
include tests/buffer/buffer.mk
include tests/clock_gen/clock_gen.mk
include tests/tracking/tracking.mk
include scripts/views.mk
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
# Signal layers of the chip
# ---------------------------------------------------------------------------

# The chip's signals route on Metal1 to Metal5, the pads' own metal aside
SIGNAL_LAYERS := --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --allowed Metal1 Metal2 Metal3 Metal4 Metal5 \
                 --cuts Cont Via1 Via2 Via3 Via4

.PHONY: check-signal-layers-bsr_top test-check-signal-layers

check-signal-layers-bsr_top: $(TOP_RESULTS)/5_route.def
	python3 scripts/check_signal_layers.py --def $< $(SIGNAL_LAYERS)

# The check must fail on a signal wire moved onto TopMetal1
test-check-signal-layers: $(TOP_RESULTS)/5_route.def
	python3 tests/faults/signal_on_top_metal.py $< $(BUILD)/bad_signal_layers.def
	! python3 scripts/check_signal_layers.py --def $(BUILD)/bad_signal_layers.def $(SIGNAL_LAYERS) \
	  > $(BUILD)/bad_signal_layers.log
	grep -q 'FAIL 1 routed shapes of signal nets outside' $(BUILD)/bad_signal_layers.log

# ---------------------------------------------------------------------------
# TopMetal2 space beside wide lines
# ---------------------------------------------------------------------------

# The kit's rule TM2.bR measured on both lines of each pair, since the kit's
# deck reports no pair of two wide lines. The chip's GDS holds the
# partitions, whose grid has no TopMetal2.
KIT_RULE_VALUES  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
WIDE_SPACE_BUILD := $(BUILD)/wide_space

# $(call wide_space,GDS,TOPCELL,NAME)
wide_space = mkdir -p $(WIDE_SPACE_BUILD) && rm -f $(WIDE_SPACE_BUILD)/$(3).txt $(WIDE_SPACE_BUILD)/$(3).lyrdb && \
  klayout -b -r scripts/check_wide_space.drc -rd input=$(1) -rd topcell=$(2) -rd rules=$(KIT_RULE_VALUES) \
    -rd report=$(WIDE_SPACE_BUILD)/$(3).lyrdb -rd summary=$(WIDE_SPACE_BUILD)/$(3).txt \
    > $(WIDE_SPACE_BUILD)/$(3).log 2>&1 && \
  cat $(WIDE_SPACE_BUILD)/$(3).txt && grep -q '^wide-line spacing: PASS' $(WIDE_SPACE_BUILD)/$(3).txt

.PHONY: check-wide-space-bsr_top test-check-wide-space

check-wide-space-bsr_top: $(TOP_RESULTS)/6_final.gds
	$(call wide_space,$<,bsr_top,bsr_top)

# The check must fail on two TopMetal2 ring lines 8 um wide and 2 um apart
test-check-wide-space:
	mkdir -p $(WIDE_SPACE_BUILD)
	klayout -b -r tests/faults/wide_ring.py -rd output=$(WIDE_SPACE_BUILD)/wide_ring.gds
	! ( $(call wide_space,$(WIDE_SPACE_BUILD)/wide_ring.gds,wide_ring,wide_ring) )
	grep -q '^wide-line spacing: FAIL (1 markers)' $(WIDE_SPACE_BUILD)/wide_ring.txt

# ---------------------------------------------------------------------------
# Reset assertion
# ---------------------------------------------------------------------------

# The layout tool has no switch for OpenSTA's clear and preset arcs, so this
# check runs on OpenROAD itself
# $(call sta_script,SCRIPT,LOG)
sta_script = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

.PHONY: check-reset-assertion test-check-reset-assertion

# The partitions are read flat from their synthesized netlist, so that the
# core reset is judged at their SRAMs
RESET_CHECK_LIBS := $(filter-out $(PARTITION_VIEWS)/%,$(TOP_SLOW_LIBS)) \
                    $(foreach name,$(CHANNEL_SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
RESET_CHECK_LEFS := $(filter-out $(PARTITION_LEF),$(TOP_LEFS)) \
                    $(foreach name,$(CHANNEL_SRAMS),$(SRAM_DIR)/lef/$(name).lef)

# $(call reset_check,NETLIST,REPORT,LOG)
reset_check = NETLIST=$(1) CHANNEL_NETLIST=$(CHANNEL_NETLIST) TOP=bsr_top SDC=sdc/bsr_top_func.sdc \
  LEFS="$(RESET_CHECK_LEFS)" LIBS="$(RESET_CHECK_LIBS)" REPORT=$(2) \
  $(call sta_script,scripts/check_reset_assertion.tcl,$(3))

# The ADC and host reset pads clear no register of a running domain
# between its edges, and the core reset pad reaches no SRAM through
# asynchronous clears
check-reset-assertion: $(TOP_NETLIST) $(CHANNEL_NETLIST)
	$(call reset_check,$(TOP_NETLIST),$(TOP_BUILD)/synth/reset_assertion.rpt,$(TOP_BUILD)/synth/reset_assertion.log)

# The check must fail on a netlist whose FIFO reader takes the ADC reset
# directly, and on one whose clk_div2 domain reset takes the core reset's
# synchronizer directly
test-check-reset-assertion: $(TOP_NETLIST) $(CHANNEL_NETLIST)
	mkdir -p $(BUILD)/fault_reset
	python3 tests/faults/reset_to_reader.py $(TOP_NETLIST) $(BUILD)/fault_reset/netlist.v
	! ( $(call reset_check,$(BUILD)/fault_reset/netlist.v,$(BUILD)/fault_reset/reset_assertion.rpt,$(BUILD)/fault_reset/reset_assertion.log) )
	grep -q 'FAIL adc_rst_n clears' $(BUILD)/fault_reset/reset_assertion.rpt
	python3 tests/faults/reset_to_memory.py $(TOP_NETLIST) $(BUILD)/fault_reset/memory_netlist.v
	! ( $(call reset_check,$(BUILD)/fault_reset/memory_netlist.v,$(BUILD)/fault_reset/memory.rpt,$(BUILD)/fault_reset/memory.log) )
	grep -q 'FAIL core_rst_n reaches [0-9]* SRAM pins' $(BUILD)/fault_reset/memory.rpt

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: check check-model check-function check-flow check-project check-equiv

# Function first, then both levels to GDS, the project's own checks of the
# layouts, then the proofs
check: check-model check-function check-flow check-project check-equiv

check-model: check-pull-in test-check-pull-in
	python3 -m pytest -q model/tests

# The loop sweep against the ranges that the specification states, and the
# same sweep on a model whose phase detector reads the cancelled output
PULL_IN_JOBS ?= $(shell nproc)

.PHONY: check-pull-in test-check-pull-in
check-pull-in:
	python3 model/pull_in.py --check --jobs $(PULL_IN_JOBS)

test-check-pull-in:
	@mkdir -p $(BUILD)/pull_in
	@python3 tests/faults/loops_fault.py --model model --out $(BUILD)/pull_in/model
	@if python3 $(BUILD)/pull_in/model/pull_in.py --check --levels 256 --jobs $(PULL_IN_JOBS) \
	    --specification doc/plan.rst > $(BUILD)/pull_in/fault.log 2>&1; then \
	  echo "test-check-pull-in: the sweep passed with the detector on the cancelled output"; exit 1; fi
	@grep -q 'not pulled in' $(BUILD)/pull_in/fault.log || \
	  { echo "test-check-pull-in: the fault was not reported as a pull-in failure"; exit 1; }
	@echo "test-check-pull-in: the detector on the cancelled output fails the sweep," \
	  "$$(tail -1 $(BUILD)/pull_in/fault.log)"

check-function: check-replay check-slots check-length check-buffer check-clock-gen check-tracking \
                test-check-replay test-check-slots test-check-length test-check-buffer test-check-clock-gen \
                test-check-tracking xprop-bsr_top test-xprop-fails
	signoff run signoff/bsr_top.toml --only lock,design,bench,mutants --out $(BUILD)/ci/bsr_top_function
	signoff run signoff/antenna_channel.toml --only lock,design --out $(BUILD)/ci/antenna_channel_function

check-flow: place-antenna_channel check-floorplan-antenna_channel test-check-floorplan \
            check-placed-antenna_channel test-check-placed early-antenna_channel \
            routed-antenna_channel check-routed-antenna_channel \
            place-bsr_top check-placed-bsr_top early-bsr_top routed-bsr_top check-routed-bsr_top \
            picture-antenna_channel picture-bsr_top

# The routed levels: router rules, opens and shorts, antennas, slack in
# every mode and corner, electrical limits and the clock trees, and at the
# chip its crossings and macro views
.PHONY: check-routed-antenna_channel check-routed-bsr_top
check-routed-antenna_channel: routed-antenna_channel
	signoff run signoff/antenna_channel.toml --only routing,antenna,slack,electrical,clocks \
	  --out $(BUILD)/ci/antenna_channel_routed

check-routed-bsr_top: routed-bsr_top
	signoff run signoff/bsr_top.toml --only routing,antenna,slack,electrical,clocks,crossings,macros \
	  --out $(BUILD)/ci/bsr_top_routed

# ---------------------------------------------------------------------------
# Project checks of the layouts
# ---------------------------------------------------------------------------

# A check that still fails on the design passes here only while its miss
# stands in signoff/pending under the given key, and a check that passes
# must have no such row.
# $(call listed_miss,TARGET,KEY)
define listed_miss
@if $(MAKE) --no-print-directory $(1); then \
  if grep -q '^$(2) ' signoff/pending; then echo "$(1) passes: remove the pending row $(2)"; exit 1; fi; \
else \
  if grep -q '^$(2) ' signoff/pending; then echo "$(1) fails, listed in signoff/pending as $(2)"; \
  else echo "$(1) fails and is not listed in signoff/pending"; exit 1; fi; \
fi
endef

.PHONY: check-clock-tree-listed check-flat-timing-listed check-xprop-netlist-listed

check-project: check-channels test-check-channels check-reset-assertion test-check-reset-assertion \
               scan-antenna_channel scan-bsr_top test-scan-fails xprop-antenna_channel \
               check-xprop-netlist-listed test-xprop-netlist-fails check-clock-tree-listed test-clock-tree-fails \
               check-flat-timing-listed check-signal-layers-bsr_top test-check-signal-layers \
               check-wide-space-bsr_top test-check-wide-space

check-clock-tree-listed: routed-bsr_top
	$(call listed_miss,clock-tree-bsr_top,clock_tree_chip)

check-flat-timing-listed: routed-bsr_top
	$(call listed_miss,flat-timing-bsr_top,flat_timing_chip)

check-xprop-netlist-listed: routed-bsr_top
	$(call listed_miss,xprop-bsr_top-netlist,xprop_chip_netlist)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every level from its sources to GDS through its closing ECO, the hand-off
# views, the full sign-off run of each level, the partition first, and the
# project's own checks. Every step runs, and the target fails if any of them
# did.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-antenna_channel final-bsr_top views || exit 1; \
	signoff run signoff/antenna_channel.toml || status=1; \
	signoff run signoff/bsr_top.toml || status=1; \
	for target in check-channels check-reset-assertion check-signal-layers-bsr_top check-wide-space-bsr_top \
	              test-check-wide-space scan-antenna_channel scan-bsr_top \
	              xprop-bsr_top xprop-antenna_channel xprop-bsr_top-netlist test-xprop-netlist-fails check-replay \
	              check-slots check-length check-buffer check-clock-gen check-tracking check-pull-in clock-tree-bsr_top \
	              flat-timing-bsr_top \
	              equiv-antenna_channel equiv-bsr_top; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED: $$target"; status=1; }; \
	done; \
	exit $$status

check-equiv: equiv-antenna_channel equiv-bsr_top test-equiv-fails
