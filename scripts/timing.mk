# ---------------------------------------------------------------------------
# timing.mk : flat chip timing, clock insertion and skew
# ---------------------------------------------------------------------------

TIMING_OUT     ?= $(BUILD)/chip_timing
TIMING_THREADS ?= 2
TIMING_CORNERS ?= slow typ fast
TIMING_MODES   ?= func shift

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Both levels' final netlists, and each corner's parasitics as the views
# carry them: the extraction that sign-off makes, scaled for the slow and
# fast corners. A single TIMING_TOP_SPEF or TIMING_CHANNEL_SPEF serves every
# corner in place of either. With TIMING_TOP_ODB set to a placed or clock
# tree database, the top's netlist and placement estimate are written from it.
TIMING_TOP_ODB ?=
ifneq ($(TIMING_TOP_ODB),)
TIMING_TOP_NETLIST := $(TIMING_OUT)/estimate/bsr_top.v
TIMING_TOP_SPEF    := $(TIMING_OUT)/estimate/bsr_top.spef
TIMING_ESTIMATE    := $(TIMING_TOP_NETLIST)
endif

TIMING_TOP_NETLIST     ?= $(TOP_RESULTS)/6_final.v
TIMING_CHANNEL_NETLIST ?= $(CHANNEL_RESULTS)/6_final.v
TIMING_CHANNEL_VIEWS   ?= $(PARTITION_VIEWS)
TIMING_TOP_SPEF        ?=
TIMING_CHANNEL_SPEF    ?=

timing_top_spef     = $(or $(TIMING_TOP_SPEF),$(VIEWS_OUT)/bsr_top/bsr_top_$(1).spef)
timing_channel_spef = $(or $(TIMING_CHANNEL_SPEF),$(VIEWS_OUT)/antenna_channel/antenna_channel_$(1).spef)

TIMING_TOP_SPEF_slow     ?= $(call timing_top_spef,slow)
TIMING_TOP_SPEF_typ      ?= $(call timing_top_spef,typ)
TIMING_TOP_SPEF_fast     ?= $(call timing_top_spef,fast)
TIMING_CHANNEL_SPEF_slow ?= $(call timing_channel_spef,slow)
TIMING_CHANNEL_SPEF_typ  ?= $(call timing_channel_spef,typ)
TIMING_CHANNEL_SPEF_fast ?= $(call timing_channel_spef,fast)

TIMING_INPUTS  = $(TIMING_ESTIMATE) \
                 $(filter $(VIEWS_OUT)/%,$(foreach corner,$(TIMING_CORNERS),$(TIMING_TOP_SPEF_$(corner)) $(TIMING_CHANNEL_SPEF_$(corner))))

# Standard cells, SRAMs and pads of each corner
TIMING_LIBS_slow = $(CHANNEL_SLOW_LIBS) $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
TIMING_LIBS_typ  = $(CHANNEL_TYP_LIBS)  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
TIMING_LIBS_fast = $(CHANNEL_FAST_LIBS) $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

.PHONY: clock-tree-bsr_top flat-timing-bsr_top test-clock-tree-fails

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# One corner a session, since with several corners loaded a generated
# clock's latency mixes them.
# $(call timing_session,SCRIPT,CORNER,MODE,REPORT,CHANNEL_LIB,TOP_SPEF)
timing_session = mkdir -p $(dir $(4)) && \
  CORNER=$(2) MODE=$(3) REPORT=$(4) SDC=sdc/bsr_top_$(3).sdc LIBS="$(TIMING_LIBS_$(2))" \
  TOP_NETLIST=$(TIMING_TOP_NETLIST) TOP_SPEF=$(or $(6),$(TIMING_TOP_SPEF_$(2))) \
  CHANNEL_NETLIST=$(TIMING_CHANNEL_NETLIST) CHANNEL_SPEF=$(TIMING_CHANNEL_SPEF_$(2)) CHANNEL_LIB=$(5) \
  $(call layout_script,$(1),$(basename $(4)).log)

$(TIMING_OUT)/estimate/bsr_top.v: $(TIMING_TOP_ODB) scripts/chip_estimate.tcl
	mkdir -p $(@D)
	ODB=$(TIMING_TOP_ODB) NETLIST=$@ SPEF=$(TIMING_OUT)/estimate/bsr_top.spef \
	  LIBS="$(TOP_SLOW_LIBS)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  $(call layout_script,scripts/chip_estimate.tcl,$(@D)/estimate.log)

# ---------------------------------------------------------------------------
# Clock insertion and skew
# ---------------------------------------------------------------------------

# Every corner runs, and the target fails afterwards if any missed
clock-tree-bsr_top: THREADS := $(TIMING_THREADS)
clock-tree-bsr_top: $(TIMING_INPUTS)
	@rm -f $(TIMING_OUT)/clock_tree.missed
	$(foreach corner,$(TIMING_CORNERS),\
	  $(call timing_session,scripts/report_clock_tree.tcl,$(corner),func,$(TIMING_OUT)/clock_tree_$(corner).rpt) \
	  || echo $(corner) >> $(TIMING_OUT)/clock_tree.missed;)
	@test ! -e $(TIMING_OUT)/clock_tree.missed || (echo "clock tree missed at:" `cat $(TIMING_OUT)/clock_tree.missed`; exit 1)

# The check must fail on a partition clock pin made 50 kohm slower, and the
# fault must show at that pin against the same session on the clean SPEF.
test-clock-tree-fails: THREADS := $(TIMING_THREADS)
test-clock-tree-fails: $(TIMING_INPUTS)
	mkdir -p $(TIMING_OUT)/fault
	rm -f $(TIMING_OUT)/fault/clock_tree_*.rpt
	python3 tests/faults/slow_clock_pin.py --spef $(TIMING_TOP_SPEF_slow) --pin u_channel_2:clk_div2 \
	  --out $(TIMING_OUT)/fault/bsr_top.spef
	-$(call timing_session,scripts/report_clock_tree.tcl,slow,func,$(TIMING_OUT)/fault/clock_tree_clean.rpt)
	! ( $(call timing_session,scripts/report_clock_tree.tcl,slow,func,$(TIMING_OUT)/fault/clock_tree_slow.rpt,,$(TIMING_OUT)/fault/bsr_top.spef) )
	grep -q '^clk_div2, 4 partitions .* MISSED' $(TIMING_OUT)/fault/clock_tree_slow.rpt
	clean=`awk '$$1 == "u_channel_2" && $$2 == "clk_div2" {print $$3}' $(TIMING_OUT)/fault/clock_tree_clean.rpt`; \
	  fault=`awk '$$1 == "u_channel_2" && $$2 == "clk_div2" {print $$3}' $(TIMING_OUT)/fault/clock_tree_slow.rpt`; \
	  echo "u_channel_2 clk_div2 pin: $$clean ns clean, $$fault ns with the fault"; \
	  awk -v clean=$$clean -v fault=$$fault 'BEGIN {exit !(fault - clean > 0.1)}'

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# Each mode and corner flat, then again with the partitions as their timing
# views, as the top's own flow times them; the summary sets the two side by side.
flat-timing-bsr_top: THREADS := $(TIMING_THREADS)
flat-timing-bsr_top: $(TIMING_INPUTS)
	@rm -f $(TIMING_OUT)/flat.failed
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  $(call timing_session,scripts/flat_timing.tcl,$(corner),$(mode),$(TIMING_OUT)/flat/$(mode)_$(corner).rpt) \
	  || echo $(mode)_$(corner) >> $(TIMING_OUT)/flat.failed;))
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  $(call timing_session,scripts/flat_timing.tcl,$(corner),$(mode),$(TIMING_OUT)/views/$(mode)_$(corner).rpt,$(TIMING_CHANNEL_VIEWS)/antenna_channel_$(corner).lib) \
	  || true;))
	python3 scripts/timing_summary.py --flat $(TIMING_OUT)/flat --views $(TIMING_OUT)/views > $(TIMING_OUT)/summary.rpt
	@cat $(TIMING_OUT)/summary.rpt
	@test ! -e $(TIMING_OUT)/flat.failed || (echo "flat timing failed:" `cat $(TIMING_OUT)/flat.failed`; exit 1)
