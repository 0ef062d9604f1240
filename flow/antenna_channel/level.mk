# ---------------------------------------------------------------------------
# level.mk : make targets of the antenna channel partition
# ---------------------------------------------------------------------------

CHANNEL_BUILD   := $(BUILD)/antenna_channel
CHANNEL_RESULTS := $(CHANNEL_BUILD)/results/ihp-sg13g2/antenna_channel/base
CHANNEL_CONFIG  := flow/antenna_channel/config.mk
CHANNEL_SDC     := sdc/antenna_channel_func.sdc
CHANNEL_HOOKS   := $(CHANNEL_CONFIG) $(addprefix flow/antenna_channel/,outline.tcl scan_replace.tcl macros.tcl pins.tcl rows.tcl pdn.tcl tracks.tcl)
CHANNEL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/antenna_channel.json"))["files"]))')
CHANNEL_NETLIST := $(CHANNEL_BUILD)/synth/netlist.v
CHANNEL_SRAMS   := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Liberty of each corner, standard cells first
channel_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach name,$(CHANNEL_SRAMS),$(SRAM_DIR)/lib/$(name)_$(2).lib)
CHANNEL_SLOW_LIBS := $(call channel_libs,slow_1p08V_125C,slow_1p08V_125C)
CHANNEL_TYP_LIBS  := $(call channel_libs,typ_1p20V_25C,typ_1p20V_25C)
CHANNEL_FAST_LIBS := $(call channel_libs,fast_1p32V_m40C,fast_1p32V_m55C)

CLEAN_DIRS += $(CHANNEL_BUILD)

.PHONY: synth-antenna_channel floorplan-antenna_channel place-antenna_channel
.PHONY: picture-antenna_channel check-floorplan-antenna_channel early-antenna_channel test-check-floorplan
.PHONY: cts-antenna_channel grt-antenna_channel route-antenna_channel eco-antenna_channel routed-antenna_channel final-antenna_channel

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
# Clock tree
# ---------------------------------------------------------------------------

cts-antenna_channel: $(CHANNEL_BUILD)/cts/clocks.rpt

$(CHANNEL_BUILD)/cts/inputs.sum: $(CHANNEL_RESULTS)/3_place.def FORCE
	$(call update_sum,$(CHANNEL_RESULTS)/3_place.def $(CHANNEL_CONFIG) $(CHANNEL_SDC) flow/antenna_channel/cts_repair.tcl flow/antenna_channel/cts_roots.tcl flow/antenna_channel/cts_trunks.tcl tools/cts_args.tcl)

$(CHANNEL_RESULTS)/4_cts.def: $(CHANNEL_BUILD)/cts/inputs.sum
	rm -f $(CHANNEL_RESULTS)/4_* $(CHANNEL_RESULTS)/5_* $(CHANNEL_RESULTS)/6_*
	$(call layout_flow,$(CHANNEL_CONFIG),$(CHANNEL_BUILD),$(CHANNEL_RESULTS),$(CHANNEL_NETLIST),cts) \
	  > $(CHANNEL_BUILD)/cts/flow.log 2>&1 || (tail -30 $(CHANNEL_BUILD)/cts/flow.log; exit 1)
	ODB=$(CHANNEL_RESULTS)/4_cts.odb DEF=$@ \
	  $(call layout_script,scripts/write_def.tcl,$(CHANNEL_BUILD)/cts/def.log)

# Insertion and skew of each clock at both corners
$(CHANNEL_BUILD)/cts/clocks.rpt: $(CHANNEL_RESULTS)/4_cts.def scripts/report_clocks.tcl
	ODB=$(CHANNEL_RESULTS)/4_cts.odb SDC=$(CHANNEL_SDC) REPORT=$@ PARASITICS=placement \
	  CHANNEL_SLOW_LIBS="$(CHANNEL_SLOW_LIBS)" CHANNEL_FAST_LIBS="$(CHANNEL_FAST_LIBS)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  $(call layout_script,scripts/report_clocks.tcl,$(CHANNEL_BUILD)/cts/clocks.log)

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Global routing is judged on its own, before the detailed router starts
grt-antenna_channel: $(CHANNEL_RESULTS)/5_1_grt.odb

$(CHANNEL_BUILD)/route/inputs.sum: $(CHANNEL_RESULTS)/4_cts.def FORCE
	$(call update_sum,$(CHANNEL_RESULTS)/4_cts.def $(CHANNEL_CONFIG) flow/antenna_channel/route_layers.tcl)

$(CHANNEL_RESULTS)/5_1_grt.odb: $(CHANNEL_BUILD)/route/inputs.sum
	rm -f $(CHANNEL_RESULTS)/5_* $(CHANNEL_RESULTS)/6_*
	$(call layout_flow,$(CHANNEL_CONFIG),$(CHANNEL_BUILD),$(CHANNEL_RESULTS),$(CHANNEL_NETLIST),$(CHANNEL_RESULTS)/5_1_grt.odb) \
	  > $(CHANNEL_BUILD)/route/grt.log 2>&1 || (tail -30 $(CHANNEL_BUILD)/route/grt.log; exit 1)

route-antenna_channel: $(CHANNEL_RESULTS)/5_route.def

$(CHANNEL_RESULTS)/5_route.def: $(CHANNEL_RESULTS)/5_1_grt.odb
	$(call layout_flow,$(CHANNEL_CONFIG),$(CHANNEL_BUILD),$(CHANNEL_RESULTS),$(CHANNEL_NETLIST),route) \
	  > $(CHANNEL_BUILD)/route/flow.log 2>&1 || (tail -30 $(CHANNEL_BUILD)/route/flow.log; exit 1)
	ODB=$(CHANNEL_RESULTS)/5_route.odb DEF=$@ \
	  $(call layout_script,scripts/write_def.tcl,$(CHANNEL_BUILD)/route/def.log)

# ---------------------------------------------------------------------------
# Final stage and views
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Closing ECO
# ---------------------------------------------------------------------------

# The last violations of the routed level are mended on its database. With
# none left, the database passes through unchanged and the record says so.
eco-antenna_channel: $(CHANNEL_RESULTS)/5_4_eco.odb

$(CHANNEL_RESULTS)/5_4_eco.odb: $(CHANNEL_RESULTS)/5_route.def scripts/eco.tcl scripts/eco_measure.tcl \
                                scripts/extract_spef.tcl scripts/scale_spef.py $(CHANNEL_SDC) sdc/antenna_channel_shift.sdc
	mkdir -p $(CHANNEL_BUILD)/eco
	LEVEL=antenna_channel ODB=$(CHANNEL_RESULTS)/5_route.odb OUT_ODB=$@ REPORT=$(CHANNEL_BUILD)/eco/eco.rpt \
	  LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES)" \
	  SDC_FUNC=$(CHANNEL_SDC) SDC_SHIFT=sdc/antenna_channel_shift.sdc \
	  LIBS_slow="$(CHANNEL_SLOW_LIBS)" LIBS_typ="$(CHANNEL_TYP_LIBS)" LIBS_fast="$(CHANNEL_FAST_LIBS)" \
	  $(call eco_settings,$(CHANNEL_CONFIG)) \
	  $(call layout_script,scripts/eco.tcl,$(CHANNEL_BUILD)/eco/eco.log)

# ---------------------------------------------------------------------------
# Final stage
# ---------------------------------------------------------------------------

# The routed level after its ECO, and its reports, without fill. CI stops here.
routed-antenna_channel: $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_BUILD)/final/clocks.rpt \
                        $(CHANNEL_BUILD)/final/layout.png

final-antenna_channel: routed-antenna_channel $(CHANNEL_RESULTS)/6_final.gds

# The flow's GDS is taken away, so that the filled one below is the only
# 6_final.gds and is rebuilt whenever the layout changes
# The finish stage starts from the ECO's database, given as the flow's
# fill stage result, which is newer than the routed one and so is kept
$(CHANNEL_RESULTS)/6_final.odb: $(CHANNEL_RESULTS)/5_4_eco.odb
	mkdir -p $(CHANNEL_BUILD)/final
	rm -f $(CHANNEL_RESULTS)/6_*
	cp $(CHANNEL_RESULTS)/5_4_eco.odb $(CHANNEL_RESULTS)/6_1_fill.odb
	cp $(CHANNEL_RESULTS)/5_route.sdc $(CHANNEL_RESULTS)/6_1_fill.sdc
	$(call layout_flow,$(CHANNEL_CONFIG),$(CHANNEL_BUILD),$(CHANNEL_RESULTS),$(CHANNEL_NETLIST),finish) \
	  > $(CHANNEL_BUILD)/final/flow.log 2>&1 || (tail -30 $(CHANNEL_BUILD)/final/flow.log; exit 1)
	rm -f $(CHANNEL_RESULTS)/6_final.gds

# The partition carries its own metal fill on Metal1 to Metal5, since the
# chip's fill leaves its outline alone. The SRAMs are kept free of it.
$(CHANNEL_RESULTS)/6_final.gds: $(CHANNEL_RESULTS)/6_final.odb scripts/metal_fill.py
	klayout -b -r scripts/metal_fill.py -rd input=$(CHANNEL_RESULTS)/6_1_merged.gds -rd output=$@ \
	  -rd area=outline -rd blocks="RM_IHPSG13_*" \
	  > $(CHANNEL_BUILD)/final/metal_fill.log 2>&1 || (tail -20 $(CHANNEL_BUILD)/final/metal_fill.log; exit 1)

# Trees and slack on the extracted layout, nominal wires at both corners
$(CHANNEL_BUILD)/final/clocks.rpt: $(CHANNEL_RESULTS)/6_final.odb scripts/report_clocks.tcl
	ODB=$(CHANNEL_RESULTS)/6_final.odb SDC=$(CHANNEL_SDC) REPORT=$@ PARASITICS=extracted \
	  SPEF_SLOW=$(CHANNEL_RESULTS)/6_final.spef SPEF_FAST=$(CHANNEL_RESULTS)/6_final.spef \
	  CHANNEL_SLOW_LIBS="$(CHANNEL_SLOW_LIBS)" CHANNEL_FAST_LIBS="$(CHANNEL_FAST_LIBS)" \
	  $(call layout_script,scripts/report_clocks.tcl,$(CHANNEL_BUILD)/final/clocks.log)

$(CHANNEL_BUILD)/final/layout.png: $(CHANNEL_RESULTS)/6_final.odb scripts/layout_picture.tcl
	DEF=$(CHANNEL_RESULTS)/6_final.def PNG=$@ RESOLUTION=3.2 LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SYNTH_LEF_FILES)" \
	  $(call layout_picture,scripts/layout_picture.tcl,$(CHANNEL_BUILD)/final/picture.log)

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

# ---------------------------------------------------------------------------
# Where the clock gate branches spend their insertion delay (slow corner)
# ---------------------------------------------------------------------------

.PHONY: gate-branches-antenna_channel
gate-branches-antenna_channel: $(CHANNEL_BUILD)/final/gate_branches_slow.rpt

$(CHANNEL_BUILD)/final/gate_branches_slow.rpt: $(CHANNEL_RESULTS)/6_final.odb \
                                                $(VIEWS_OUT)/antenna_channel/antenna_channel_slow.spef \
                                                scripts/report_gate_branches.tcl
	ODB=$(CHANNEL_RESULTS)/6_final.odb SDC=$(CHANNEL_SDC) SPEF=$(VIEWS_OUT)/antenna_channel/antenna_channel_slow.spef \
	  REPORT=$@ LIBS="$(CHANNEL_SLOW_LIBS)" \
	  $(call layout_script,scripts/report_gate_branches.tcl,$(CHANNEL_BUILD)/final/gate_branches.log)
