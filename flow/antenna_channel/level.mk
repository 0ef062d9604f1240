# ---------------------------------------------------------------------------
# level.mk : make targets of the antenna channel partition
# ---------------------------------------------------------------------------

CHANNEL_BUILD   := $(BUILD)/antenna_channel
CHANNEL_RESULTS := $(CHANNEL_BUILD)/results/ihp-sg13g2/antenna_channel/base
CHANNEL_CONFIG  := flow/antenna_channel/config.mk
CHANNEL_SDC     := sdc/antenna_channel_func.sdc
CHANNEL_HOOKS   := $(CHANNEL_CONFIG) $(addprefix flow/antenna_channel/,outline.tcl scan_replace.tcl macros.tcl pins.tcl rows.tcl pdn.tcl)
CHANNEL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/antenna_channel.json"))["files"]))')
CHANNEL_NETLIST := $(CHANNEL_BUILD)/synth/netlist.v

CLEAN_DIRS += $(CHANNEL_BUILD)

.PHONY: synth-antenna_channel floorplan-antenna_channel place-antenna_channel
.PHONY: picture-antenna_channel check-floorplan-antenna_channel early-antenna_channel test-check-floorplan

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth-antenna_channel: $(CHANNEL_BUILD)/synth/units.rst

$(CHANNEL_BUILD)/synth/inputs.sum: FORCE
	$(call update_sum,$(CHANNEL_FILES) $(CHANNEL_SDC) tools/synth.tcl tools/tools.mk)

$(CHANNEL_NETLIST): $(CHANNEL_BUILD)/synth/inputs.sum
	$(call run_synthesis,antenna_channel,$(CHANNEL_FILES),$(CHANNEL_SDC),$(CHANNEL_BUILD)/synth)
	touch $@

$(CHANNEL_BUILD)/synth/units.rst: $(CHANNEL_NETLIST) scripts/unit_cells.py
	python3 scripts/unit_cells.py --netlist $< --liberty $(SYNTH_LIB_FILES) \
	  --json $(CHANNEL_BUILD)/synth/units.json > $@

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

floorplan-antenna_channel: $(CHANNEL_RESULTS)/2_floorplan.def

$(CHANNEL_BUILD)/floorplan/inputs.sum: $(CHANNEL_NETLIST) FORCE
	$(call update_sum,$(CHANNEL_NETLIST) $(CHANNEL_SDC) $(CHANNEL_HOOKS) tools/tools.mk)

$(CHANNEL_RESULTS)/2_floorplan.def: $(CHANNEL_BUILD)/floorplan/inputs.sum
	rm -f $(CHANNEL_RESULTS)/1_* $(CHANNEL_RESULTS)/2_* $(CHANNEL_RESULTS)/3_*
	$(call layout_inputs,$(CHANNEL_RESULTS),$(CHANNEL_NETLIST),$(CHANNEL_SDC))
	$(call layout_flow,$(CHANNEL_CONFIG),$(CHANNEL_BUILD),$(CHANNEL_RESULTS),$(CHANNEL_NETLIST),floorplan) \
	  > $(CHANNEL_BUILD)/floorplan/flow.log 2>&1 || (tail -30 $(CHANNEL_BUILD)/floorplan/flow.log; exit 1)
	ODB=$(CHANNEL_RESULTS)/2_floorplan.odb DEF=$@ \
	  $(call layout_script,scripts/write_def.tcl,$(CHANNEL_BUILD)/floorplan/def.log)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

place-antenna_channel: $(CHANNEL_BUILD)/place/timing_slow.rpt

$(CHANNEL_BUILD)/place/inputs.sum: $(CHANNEL_RESULTS)/2_floorplan.def FORCE
	$(call update_sum,$(CHANNEL_RESULTS)/2_floorplan.def $(CHANNEL_CONFIG) flow/antenna_channel/scan_stitch.tcl)

$(CHANNEL_RESULTS)/3_place.def: $(CHANNEL_BUILD)/place/inputs.sum
	rm -f $(CHANNEL_RESULTS)/3_*
	$(call layout_flow,$(CHANNEL_CONFIG),$(CHANNEL_BUILD),$(CHANNEL_RESULTS),$(CHANNEL_NETLIST),place) \
	  > $(CHANNEL_BUILD)/place/flow.log 2>&1 || (tail -30 $(CHANNEL_BUILD)/place/flow.log; exit 1)
	ODB=$(CHANNEL_RESULTS)/3_place.odb DEF=$@ \
	  $(call layout_script,scripts/write_def.tcl,$(CHANNEL_BUILD)/place/def.log)

$(CHANNEL_BUILD)/place/timing_slow.rpt: $(CHANNEL_RESULTS)/3_place.def scripts/report_timing.tcl
	ODB=$(CHANNEL_RESULTS)/3_place.odb SDC=$(CHANNEL_RESULTS)/3_place.sdc REPORT=$@ \
	  LIBS="$(SYNTH_LIB_FILES)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  $(call layout_script,scripts/report_timing.tcl,$(CHANNEL_BUILD)/place/timing.log)

picture-antenna_channel: $(CHANNEL_BUILD)/place/layout.png

$(CHANNEL_BUILD)/place/layout.png: $(CHANNEL_RESULTS)/3_place.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES)" \
	  $(call layout_picture,scripts/layout_picture.tcl,$(CHANNEL_BUILD)/place/picture.log)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-floorplan-antenna_channel: $(CHANNEL_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --chains --def $< --lef $(SYNTH_LEF_FILES) --config $(CHANNEL_CONFIG)

# The check must fail on a layout that breaks the plan
test-check-floorplan:
	python3 tests/cases/bad_floorplan/make_bad_floorplan.py $(BUILD)/bad_floorplan.def
	cmp $(BUILD)/bad_floorplan.def tests/cases/bad_floorplan/bad_floorplan.def
	! python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan/bad_floorplan.def \
	  --lef $(SYNTH_LEF_FILES) --config $(CHANNEL_CONFIG)

early-antenna_channel: $(CHANNEL_RESULTS)/3_place.def
	signoff run signoff/antenna_channel.toml --early $< --out $(BUILD)/signoff_ch_early
