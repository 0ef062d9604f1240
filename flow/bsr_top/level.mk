# ---------------------------------------------------------------------------
# level.mk : make targets of the chip level
# ---------------------------------------------------------------------------

TOP_BUILD   := $(BUILD)/bsr_top
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/bsr_top/base
TOP_CONFIG  := flow/bsr_top/config.mk
TOP_SDC     := sdc/bsr_top_func.sdc
TOP_HOOKS   := $(TOP_CONFIG) $(addprefix flow/bsr_top/,outline.tcl pad_plan.tcl footprint.tcl partitions.tcl \
                 pad_ring.tcl rows.tcl pdn.tcl scan_replace.tcl tracks.tcl)
TOP_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bsr_top.json"))["files"]))')
TOP_NETLIST := $(TOP_BUILD)/synth/netlist.v

# The partition is read as a hardened block, from its abstract and views
PARTITION_VIEWS ?= $(BUILD)/antenna_channel/abstract
PARTITION_LEF   := $(PARTITION_VIEWS)/antenna_channel.lef
PARTITION_LIBS  := $(foreach corner,slow typ fast,$(PARTITION_VIEWS)/antenna_channel_$(corner).lib)
export PARTITION_VIEWS

TOP_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(PARTITION_VIEWS)/antenna_channel_slow.lib
TOP_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(PARTITION_LEF)

CLEAN_DIRS += $(TOP_BUILD) $(PARTITION_VIEWS)

.PHONY: synth-bsr_top floorplan-bsr_top place-bsr_top picture-bsr_top early-bsr_top
.PHONY: cts-bsr_top grt-bsr_top route-bsr_top eco-bsr_top routed-bsr_top final-bsr_top
.PHONY: abstract-antenna_channel

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------

# The views come from the routed partition and its extracted parasitics.
# Each corner's Liberty is written in a session of its own: with several
# corners loaded, every view would take the slow corner's clock-to-output.
# The SDC is read without its driving cells, which the view would otherwise
# count into every arc. The netlist and SPEF serve flat timing of the chip.
abstract-antenna_channel: $(PARTITION_LIBS) $(PARTITION_LEF) \
                          $(PARTITION_VIEWS)/antenna_channel.v $(PARTITION_VIEWS)/antenna_channel.spef

PARTITION_CORNER_LIBS_slow := $(CHANNEL_SLOW_LIBS)
PARTITION_CORNER_LIBS_typ  := $(CHANNEL_TYP_LIBS)
PARTITION_CORNER_LIBS_fast := $(CHANNEL_FAST_LIBS)

$(PARTITION_VIEWS)/antenna_channel.v: $(CHANNEL_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(CHANNEL_RESULTS)/6_final.v $@

$(PARTITION_VIEWS)/antenna_channel.spef: $(VIEWS_OUT)/antenna_channel/antenna_channel_typ.spef
	mkdir -p $(@D)
	cp $< $@

$(PARTITION_VIEWS)/antenna_channel.sdc: $(CHANNEL_SDC)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(PARTITION_LEF): $(PARTITION_VIEWS)/antenna_channel_slow.lib

$(PARTITION_VIEWS)/antenna_channel_%.lib: $(VIEWS_OUT)/antenna_channel/antenna_channel_%.spef \
                                          $(PARTITION_VIEWS)/antenna_channel.sdc scripts/write_views.tcl
	ODB=$(CHANNEL_RESULTS)/6_final.odb SDC=$(PARTITION_VIEWS)/antenna_channel.sdc SPEF=$< \
	  CORNER=$* OUT=$(PARTITION_VIEWS) LIBS="$(PARTITION_CORNER_LIBS_$*)" $(if $(filter slow,$*),GEOMETRY=1) \
	  $(call layout_script,scripts/write_views.tcl,$(PARTITION_VIEWS)/$*.log)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The partition is linked as a cell of its timing view, so its own RTL is
# left out. Pads and partition come after the standard cells.
synth-bsr_top: $(TOP_NETLIST) $(TOP_BUILD)/synth/units.rst

# Cells of each unit, the pad ring as one and the partitions as blocks
$(TOP_BUILD)/synth/units.rst: $(TOP_NETLIST) scripts/unit_cells.py
	python3 scripts/unit_cells.py --netlist $< --liberty $(SYNTH_LIB_FILES) \
	  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(PARTITION_VIEWS)/antenna_channel_slow.lib \
	  --top-label '(chip top)' --block antenna_channel \
	  --fold 'g_pad_*=pad ring' 'u_pad_*=pad ring' 'u_east_*=pad ring' 'u_west_*=pad ring' \
	         'u_north_*=pad ring' 'u_south_*=pad ring' \
	  --json $(TOP_BUILD)/synth/units.json > $@

$(TOP_BUILD)/synth/inputs.sum: $(PARTITION_LIBS) $(PARTITION_LEF) FORCE
	$(call update_sum,$(TOP_FILES) $(TOP_SDC) $(PARTITION_VIEWS)/antenna_channel_slow.lib tools/synth.tcl tools/tools.mk)

# Private, so that the partition's synthesis, when the top's target builds
# it first, does not read the partition's own view
$(TOP_NETLIST): private SYNTH_LIB_FILES += $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(PARTITION_VIEWS)/antenna_channel_slow.lib
$(TOP_NETLIST): private SYNTH_LEF_FILES += $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PARTITION_LEF)
$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.sum
	$(call run_synthesis,bsr_top,$(filter-out rtl/antenna_channel.sv,$(TOP_FILES)),$(TOP_SDC),$(TOP_BUILD)/synth)
	touch $@

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

floorplan-bsr_top: $(TOP_RESULTS)/2_floorplan.def

$(TOP_BUILD)/floorplan/inputs.sum: $(TOP_NETLIST) FORCE
	$(call update_sum,$(TOP_NETLIST) $(TOP_SDC) $(TOP_HOOKS) $(PARTITION_LEF) $(PARTITION_LIBS) tools/tools.mk)

$(TOP_RESULTS)/2_floorplan.def: $(TOP_BUILD)/floorplan/inputs.sum
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_* $(TOP_BUILD)/place/inputs.sum
	$(call layout_inputs,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC))
	$(call layout_flow,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_RESULTS),$(TOP_NETLIST),floorplan) \
	  > $(TOP_BUILD)/floorplan/flow.log 2>&1 || (tail -30 $(TOP_BUILD)/floorplan/flow.log; exit 1)
	ODB=$(TOP_RESULTS)/2_floorplan.odb DEF=$@ \
	  $(call layout_script,scripts/write_def.tcl,$(TOP_BUILD)/floorplan/def.log)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

place-bsr_top: $(TOP_BUILD)/place/timing_slow.rpt

$(TOP_BUILD)/place/inputs.sum: $(TOP_RESULTS)/2_floorplan.def FORCE
	$(call update_sum,$(TOP_RESULTS)/2_floorplan.def $(TOP_CONFIG) flow/bsr_top/scan_stitch.tcl flow/bsr_top/clock_gen_place.tcl flow/bsr_top/pad_buffers.tcl)

$(TOP_RESULTS)/3_place.def: $(TOP_BUILD)/place/inputs.sum
	rm -f $(TOP_RESULTS)/3_* $(TOP_BUILD)/cts/inputs.sum
	$(call layout_flow,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_RESULTS),$(TOP_NETLIST),place) \
	  > $(TOP_BUILD)/place/flow.log 2>&1 || (tail -30 $(TOP_BUILD)/place/flow.log; exit 1)
	ODB=$(TOP_RESULTS)/3_place.odb DEF=$@ \
	  $(call layout_script,scripts/write_def.tcl,$(TOP_BUILD)/place/def.log)

$(TOP_BUILD)/place/timing_slow.rpt: $(TOP_RESULTS)/3_place.def scripts/report_timing.tcl
	ODB=$(TOP_RESULTS)/3_place.odb SDC=$(TOP_RESULTS)/3_place.sdc REPORT=$@ \
	  LIBS="$(TOP_SLOW_LIBS)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  $(call layout_script,scripts/report_timing.tcl,$(TOP_BUILD)/place/timing.log)

# ---------------------------------------------------------------------------
# Picture and early sign-off
# ---------------------------------------------------------------------------

picture-bsr_top: $(TOP_BUILD)/place/layout.png

$(TOP_BUILD)/place/layout.png: $(TOP_RESULTS)/3_place.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ LEFS="$(TOP_LEFS)" \
	  $(call layout_picture,scripts/layout_picture.tcl,$(TOP_BUILD)/place/picture.log)

early-bsr_top: $(TOP_RESULTS)/3_place.def
	signoff run signoff/bsr_top.toml --early $< --out $(BUILD)/signoff_top_early

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

TOP_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(PARTITION_VIEWS)/antenna_channel_fast.lib
TOP_TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(PARTITION_VIEWS)/antenna_channel_typ.lib

cts-bsr_top: $(TOP_BUILD)/cts/clocks_slow.rpt $(TOP_BUILD)/cts/clocks_fast.rpt

$(TOP_BUILD)/cts/inputs.sum: $(TOP_RESULTS)/3_place.def FORCE
	$(call update_sum,$(TOP_RESULTS)/3_place.def $(TOP_CONFIG) $(TOP_SDC) sdc/bsr_top_shift.sdc flow/bsr_top/cts_roots.tcl \
	  flow/bsr_top/cts_repair.tcl flow/bsr_top/cts_trunks.tcl flow/bsr_top/channel_rows.tcl tools/cts_args.tcl)

$(TOP_RESULTS)/4_cts.def: $(TOP_BUILD)/cts/inputs.sum
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_BUILD)/route/inputs.sum
	$(call layout_flow,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_RESULTS),$(TOP_NETLIST),cts) \
	  > $(TOP_BUILD)/cts/flow.log 2>&1 || (tail -30 $(TOP_BUILD)/cts/flow.log; exit 1)
	ODB=$(TOP_RESULTS)/4_cts.odb DEF=$@ \
	  $(call layout_script,scripts/write_def.tcl,$(TOP_BUILD)/cts/def.log)

# Insertion from the pads and skew of each clock, one corner a session
$(TOP_BUILD)/cts/clocks_%.rpt: $(TOP_RESULTS)/4_cts.def flow/bsr_top/report_clocks.tcl
	ODB=$(TOP_RESULTS)/4_cts.odb SDC=$(TOP_SDC) REPORT=$@ CORNER=$* RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  LIBS="$(TOP_$(shell echo $* | tr a-z A-Z)_LIBS)" \
	  $(call layout_script,flow/bsr_top/report_clocks.tcl,$(TOP_BUILD)/cts/clocks_$*.log)

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Global routing is judged on its own, before the detailed router starts
grt-bsr_top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_BUILD)/route/inputs.sum: $(TOP_RESULTS)/4_cts.def FORCE
	$(call update_sum,$(TOP_RESULTS)/4_cts.def $(TOP_CONFIG) flow/bsr_top/route_setup.tcl)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/route/inputs.sum
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call layout_flow,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_RESULTS)/5_1_grt.odb) \
	  > $(TOP_BUILD)/route/grt.log 2>&1 || (tail -30 $(TOP_BUILD)/route/grt.log; exit 1)

route-bsr_top: $(TOP_RESULTS)/5_route.def

$(TOP_RESULTS)/5_route.def: $(TOP_RESULTS)/5_1_grt.odb
	$(call layout_flow,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_RESULTS),$(TOP_NETLIST),route) \
	  > $(TOP_BUILD)/route/flow.log 2>&1 || (tail -30 $(TOP_BUILD)/route/flow.log; exit 1)
	ODB=$(TOP_RESULTS)/5_route.odb DEF=$@ \
	  $(call layout_script,scripts/write_def.tcl,$(TOP_BUILD)/route/def.log)

# ---------------------------------------------------------------------------
# Final stage
# ---------------------------------------------------------------------------

# The kit's scripts for the seal ring and the metal fill run in KLayout with
# the kit's technology loaded
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# The last violations of the routed chip are mended on its database
eco-bsr_top: $(TOP_RESULTS)/5_4_eco.odb

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_route.def $(PARTITION_LIBS) scripts/eco.tcl scripts/eco_measure.tcl \
                            scripts/extract_spef.tcl scripts/scale_spef.py $(TOP_SDC) sdc/bsr_top_shift.sdc
	mkdir -p $(TOP_BUILD)/eco
	LEVEL=bsr_top ODB=$(TOP_RESULTS)/5_route.odb OUT_ODB=$@ REPORT=$(TOP_BUILD)/eco/eco.rpt LEFS="$(TOP_LEFS)" \
	  SDC_FUNC=$(TOP_SDC) SDC_SHIFT=sdc/bsr_top_shift.sdc \
	  LIBS_slow="$(TOP_SLOW_LIBS)" LIBS_typ="$(TOP_TYP_LIBS)" LIBS_fast="$(TOP_FAST_LIBS)" \
	  $(call eco_settings,$(TOP_CONFIG)) \
	  $(call layout_script,scripts/eco.tcl,$(TOP_BUILD)/eco/eco.log)

# The routed chip after its ECO, its parasitics and reports, without seal
# ring and fill. CI stops here.
routed-bsr_top: $(TOP_RESULTS)/6_final.odb $(foreach corner,slow typ fast,$(VIEWS_OUT)/bsr_top/bsr_top_$(corner).spef) \
                $(TOP_BUILD)/final/clocks_slow.rpt $(TOP_BUILD)/final/clocks_fast.rpt $(TOP_BUILD)/final/layout.png

final-bsr_top: routed-bsr_top $(TOP_RESULTS)/6_final.gds

# Seal ring over the whole die. The kit's script draws its width argument
# along y and its height along x, so the die's sizes go in swapped.
$(TOP_BUILD)/final/sealring.gds: $(TOP_RESULTS)/5_route.def
	mkdir -p $(@D)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	  $$(awk '/^DIEAREA/ {printf "-rd width=%.3f -rd height=%.3f", $$8 / 1000, $$7 / 1000}' $<) \
	  -rd output=$@ > $(TOP_BUILD)/final/sealring.log 2>&1 || (tail -20 $(TOP_BUILD)/final/sealring.log; exit 1)

# The flow merges cells, partition and seal ring. Its GDS is taken away, so
# that the filled one below is the only 6_final.gds.
# The finish stage starts from the ECO's database, given as the flow's fill
# stage result
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_4_eco.odb $(TOP_BUILD)/final/sealring.gds $(CHANNEL_RESULTS)/6_final.gds
	rm -f $(TOP_RESULTS)/6_*
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(call layout_flow,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_RESULTS),$(TOP_NETLIST),finish) \
	  > $(TOP_BUILD)/final/flow.log 2>&1 || (tail -30 $(TOP_BUILD)/final/flow.log; exit 1)
	rm -f $(TOP_RESULTS)/6_final.gds

# Metal fill on Metal1 to Metal5 inside the seal ring, with the partitions,
# which carry their own, and the pad ring kept free, then the project's
# Activ and GatPoly fill outside the cells. The kit's own fill script left
# Metal2 at 32% of the die and fills nothing inside the partitions.
TOP_FILL_BLOCKS := antenna_channel sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb scripts/metal_fill.py flow/bsr_top/activ_fill.py
	klayout -b -r scripts/metal_fill.py -rd input=$(TOP_RESULTS)/6_1_merged.gds -rd output=$(TOP_BUILD)/final/metal_fill.gds \
	  -rd area=seal -rd blocks="$(TOP_FILL_BLOCKS)" \
	  > $(TOP_BUILD)/final/metal_fill.log 2>&1 || (tail -20 $(TOP_BUILD)/final/metal_fill.log; exit 1)
	$(KIT_KLAYOUT) -r flow/bsr_top/activ_fill.py -rd input=$(TOP_BUILD)/final/metal_fill.gds -rd output=$@ \
	  > $(TOP_BUILD)/final/activ_fill.log 2>&1 || (tail -20 $(TOP_BUILD)/final/activ_fill.log; exit 1)
	rm -f $(TOP_BUILD)/final/metal_fill.gds

$(TOP_BUILD)/final/clocks_%.rpt: $(VIEWS_OUT)/bsr_top/bsr_top_%.spef flow/bsr_top/report_clocks.tcl
	ODB=$(TOP_RESULTS)/6_final.odb SDC=$(TOP_SDC) REPORT=$@ CORNER=$* SPEF=$< \
	  LIBS="$(TOP_$(shell echo $* | tr a-z A-Z)_LIBS)" \
	  $(call layout_script,flow/bsr_top/report_clocks.tcl,$(TOP_BUILD)/final/clocks_$*.log)

$(TOP_BUILD)/final/layout.png: $(TOP_RESULTS)/6_final.odb scripts/layout_picture.tcl
	DEF=$(TOP_RESULTS)/6_final.def PNG=$@ RESOLUTION=8 LEFS="$(TOP_LEFS)" \
	  $(call layout_picture,scripts/layout_picture.tcl,$(TOP_BUILD)/final/picture.log)
