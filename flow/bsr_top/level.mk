# ---------------------------------------------------------------------------
# level.mk : make targets of the chip level
# ---------------------------------------------------------------------------

TOP_BUILD   := $(BUILD)/bsr_top
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/bsr_top/base
TOP_CONFIG  := flow/bsr_top/config.mk
TOP_SDC     := sdc/bsr_top_func.sdc
TOP_HOOKS   := $(TOP_CONFIG) $(sort $(wildcard flow/bsr_top/*.tcl))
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
.PHONY: abstract-antenna_channel

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------

# Each corner's view is written in a session of its own: with several
# corners loaded, every view would take the slow corner's clock-to-output.
# The placed partition's SDC is read without its driving cells, which the
# view would otherwise count into every arc.
abstract-antenna_channel: $(PARTITION_LIBS) $(PARTITION_LEF)

SRAM_VIEW_NAMES := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
PARTITION_CORNER_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(foreach name,$(SRAM_VIEW_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
PARTITION_CORNER_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(foreach name,$(SRAM_VIEW_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
PARTITION_CORNER_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(foreach name,$(SRAM_VIEW_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)

$(PARTITION_LIBS) $(PARTITION_LEF) &: $(CHANNEL_RESULTS)/3_place.def flow/bsr_top/partition_views.tcl
	mkdir -p $(PARTITION_VIEWS)
	grep -v '^set_driving_cell' $(CHANNEL_RESULTS)/3_place.sdc > $(PARTITION_VIEWS)/antenna_channel.sdc
	ODB=$(CHANNEL_RESULTS)/3_place.odb SDC=$(PARTITION_VIEWS)/antenna_channel.sdc \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl CORNER=slow LIBS="$(PARTITION_CORNER_LIBS_slow)" \
	  LIB=$(PARTITION_VIEWS)/antenna_channel_slow.lib LEF=$(PARTITION_LEF) \
	  $(call layout_script,flow/bsr_top/partition_views.tcl,$(PARTITION_VIEWS)/slow.log)
	ODB=$(CHANNEL_RESULTS)/3_place.odb SDC=$(PARTITION_VIEWS)/antenna_channel.sdc \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl CORNER=typ LIBS="$(PARTITION_CORNER_LIBS_typ)" \
	  LIB=$(PARTITION_VIEWS)/antenna_channel_typ.lib \
	  $(call layout_script,flow/bsr_top/partition_views.tcl,$(PARTITION_VIEWS)/typ.log)
	ODB=$(CHANNEL_RESULTS)/3_place.odb SDC=$(PARTITION_VIEWS)/antenna_channel.sdc \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl CORNER=fast LIBS="$(PARTITION_CORNER_LIBS_fast)" \
	  LIB=$(PARTITION_VIEWS)/antenna_channel_fast.lib \
	  $(call layout_script,flow/bsr_top/partition_views.tcl,$(PARTITION_VIEWS)/fast.log)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The partition is linked as a cell of its timing view, so its own RTL is
# left out. Pads and partition come after the standard cells.
synth-bsr_top: $(TOP_NETLIST)

$(TOP_BUILD)/synth/inputs.sum: $(PARTITION_LIBS) $(PARTITION_LEF) FORCE
	$(call update_sum,$(TOP_FILES) $(TOP_SDC) $(PARTITION_VIEWS)/antenna_channel_slow.lib tools/synth.tcl tools/tools.mk)

$(TOP_NETLIST): SYNTH_LIB_FILES += $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(PARTITION_VIEWS)/antenna_channel_slow.lib
$(TOP_NETLIST): SYNTH_LEF_FILES += $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PARTITION_LEF)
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
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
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
	$(call update_sum,$(TOP_RESULTS)/2_floorplan.def $(TOP_CONFIG))

$(TOP_RESULTS)/3_place.def: $(TOP_BUILD)/place/inputs.sum
	rm -f $(TOP_RESULTS)/3_*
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
