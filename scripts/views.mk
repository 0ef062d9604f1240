# ---------------------------------------------------------------------------
# views.mk : hand-off views and reports of both levels
# ---------------------------------------------------------------------------

VIEWS_THREADS ?= 2
VIEW_LEVELS   := antenna_channel bsr_top
VIEW_MODES    := func shift
VIEW_CORNERS  := slow typ fast

CLEAN_DIRS += $(VIEWS_OUT)

# Private, so that a level's flow rebuilt for a view keeps its own threads
$(VIEWS_OUT)/%: private THREADS = $(VIEWS_THREADS)

.PHONY: views views-antenna_channel views-bsr_top

# ---------------------------------------------------------------------------
# Inputs of each level
# ---------------------------------------------------------------------------

view_results_antenna_channel = $(CHANNEL_RESULTS)
view_results_bsr_top         = $(TOP_RESULTS)

view_libs_antenna_channel_slow = $(CHANNEL_SLOW_LIBS)
view_libs_antenna_channel_typ  = $(CHANNEL_TYP_LIBS)
view_libs_antenna_channel_fast = $(CHANNEL_FAST_LIBS)
view_libs_bsr_top_slow         = $(TOP_SLOW_LIBS)
view_libs_bsr_top_typ          = $(TOP_TYP_LIBS)
view_libs_bsr_top_fast         = $(TOP_FAST_LIBS)

# Parasitics as sign-off extracts them, with the flow's rules and the
# technology LEF's cut resistances. Sign-off extracts once and times the
# slow corner at 1.12 times that capacitance and the fast corner at 0.88,
# with resistance unchanged.
VIEW_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_TECH_LEF   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
view_scale_slow := 1.12
view_scale_fast := 0.88

# Every view and report of a level
# $(call view_files,LEVEL)
view_files = $(addprefix $(VIEWS_OUT)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib))) \
             $(foreach report,timing ports clocks,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
               $(VIEWS_OUT)/$(1)/reports/$(report)_$(mode)_$(corner).rpt)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

views: views-antenna_channel views-bsr_top

views-antenna_channel: $(call view_files,antenna_channel)

# The chip's GDS is the filled one, so this target runs the metal fill if
# it is missing. The chip adds its partition clock pins in functional mode.
views-bsr_top: $(call view_files,bsr_top) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/bsr_top/reports/partition_clocks_func_$(corner).rpt)

# ---------------------------------------------------------------------------
# Geometry, netlist, parasitics and constraints
# ---------------------------------------------------------------------------

# $(call view_level,LEVEL)
define view_level
$(VIEWS_OUT)/$(1)/$(1).gds: $(view_results_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_OUT)/$(1)/$(1).v: $(view_results_$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(view_results_$(1))/6_final.v $$@

$(VIEWS_OUT)/$(1)/$(1).lef: $(view_results_$(1))/6_final.odb scripts/write_abstract.tcl
	mkdir -p $$(@D)/work
	ODB=$$< LEF=$$@ $$(call layout_script,scripts/write_abstract.tcl,$$(@D)/work/lef.log)

$(VIEWS_OUT)/$(1)/$(1)_typ.spef: $(view_results_$(1))/6_final.odb scripts/extract_spef.tcl
	mkdir -p $$(@D)/work
	ODB=$$< SPEF=$$@ RULES=$(VIEW_RULES) TECH_LEF=$(VIEW_TECH_LEF) \
	  $$(call layout_script,scripts/extract_spef.tcl,$$(@D)/work/spef_typ.log)

$(VIEWS_OUT)/$(1)/$(1)_slow.spef $(VIEWS_OUT)/$(1)/$(1)_fast.spef: \
$(VIEWS_OUT)/$(1)/$(1)_%.spef: $(VIEWS_OUT)/$(1)/$(1)_typ.spef scripts/scale_spef.py
	mkdir -p $$(@D)/work
	python3 scripts/scale_spef.py --factor $$(view_scale_$$*) $$< $$@ > $$(@D)/work/spef_$$*.log

$(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(1)/$(1)_$(mode).sdc): \
$(VIEWS_OUT)/$(1)/$(1)_%.sdc: sdc/$(1)_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# The Liberty views read the SDC without its driving cells, which the model
# would otherwise count into every input arc
$(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(1)/work/$(1)_$(mode).sdc): \
$(VIEWS_OUT)/$(1)/work/$(1)_%.sdc: sdc/$(1)_%.sdc
	mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))

# ---------------------------------------------------------------------------
# Liberty views and reports
# ---------------------------------------------------------------------------

# One session for each mode and corner, with only that corner's libraries.
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output. write_views.tcl names the library after CORNER, so the
# mode goes in with it.
# $(call view_corner,LEVEL,CORNER)
define view_corner
$(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(1)/$(1)_$(mode)_$(2).lib): \
$(VIEWS_OUT)/$(1)/$(1)_%_$(2).lib: $(VIEWS_OUT)/$(1)/$(1)_$(2).spef $(VIEWS_OUT)/$(1)/work/$(1)_%.sdc scripts/write_views.tcl
	mkdir -p $$(@D)/work
	ODB=$(view_results_$(1))/6_final.odb SDC=$(VIEWS_OUT)/$(1)/work/$(1)_$$*.sdc SPEF=$$< CORNER=$$*_$(2) OUT=$$(@D) \
	  LIBS="$$(view_libs_$(1)_$(2))" $$(call layout_script,scripts/write_views.tcl,$$(@D)/work/lib_$$*_$(2).log)

$(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(1)/reports/timing_$(mode)_$(2).rpt): \
$(VIEWS_OUT)/$(1)/reports/timing_%_$(2).rpt: $(VIEWS_OUT)/$(1)/$(1)_$(2).spef sdc/$(1)_%.sdc scripts/report_timing.tcl
	mkdir -p $$(@D) $(VIEWS_OUT)/$(1)/work
	ODB=$(view_results_$(1))/6_final.odb SDC=sdc/$(1)_$$*.sdc SPEF=$$< REPORT=$$@ LIBS="$$(view_libs_$(1)_$(2))" \
	  $$(call layout_script,scripts/report_timing.tcl,$(VIEWS_OUT)/$(1)/work/timing_$$*_$(2).log)

$(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(1)/reports/ports_$(mode)_$(2).rpt): \
$(VIEWS_OUT)/$(1)/reports/ports_%_$(2).rpt: $(VIEWS_OUT)/$(1)/$(1)_$(2).spef sdc/$(1)_%.sdc scripts/report_ports.tcl
	mkdir -p $$(@D) $(VIEWS_OUT)/$(1)/work
	ODB=$(view_results_$(1))/6_final.odb SDC=sdc/$(1)_$$*.sdc SPEF=$$< REPORT=$$@ LIBS="$$(view_libs_$(1)_$(2))" \
	  MODE=$$* CORNER=$(2) $$(call layout_script,scripts/report_ports.tcl,$(VIEWS_OUT)/$(1)/work/ports_$$*_$(2).log)

$(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(1)/reports/clocks_$(mode)_$(2).rpt): \
$(VIEWS_OUT)/$(1)/reports/clocks_%_$(2).rpt: $(VIEWS_OUT)/$(1)/$(1)_$(2).spef sdc/$(1)_%.sdc scripts/report_domains.tcl
	mkdir -p $$(@D) $(VIEWS_OUT)/$(1)/work
	ODB=$(view_results_$(1))/6_final.odb SDC=sdc/$(1)_$$*.sdc SPEF=$$< REPORT=$$@ LIBS="$$(view_libs_$(1)_$(2))" \
	  MODE=$$* CORNER=$(2) $$(call layout_script,scripts/report_domains.tcl,$(VIEWS_OUT)/$(1)/work/clocks_$$*_$(2).log)
endef

$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(level),$(corner)))))

# The chip's own tree report, from the pads to the partition clock pins
$(VIEWS_OUT)/bsr_top/reports/partition_clocks_func_%.rpt: $(VIEWS_OUT)/bsr_top/bsr_top_%.spef flow/bsr_top/report_clocks.tcl
	mkdir -p $(@D) $(VIEWS_OUT)/bsr_top/work
	ODB=$(TOP_RESULTS)/6_final.odb SDC=sdc/bsr_top_func.sdc SPEF=$< REPORT=$@ CORNER=$* LIBS="$(view_libs_bsr_top_$*)" \
	  $(call layout_script,flow/bsr_top/report_clocks.tcl,$(VIEWS_OUT)/bsr_top/work/partition_clocks_func_$*.log)
