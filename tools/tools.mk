# ---------------------------------------------------------------------------
# tools.mk : gatesyn, laypnr and ORFS invocations for every level
# ---------------------------------------------------------------------------

THREADS     ?= 6
PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow

GATESYN     := gatesyn
LAYPNR      := /usr/local/bin/laypnr
OPENROAD    := openroad

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Standard cells of the slow corner first, macros' views last
SYNTH_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Pads, clock gates (only the RTL wrapper's), latches, scan flops (swapped
# in after the floorplan), hold-only delay cells, tristates and fillers
SYNTH_DONT_USE  = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                  sg13g2_dl* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* \
                  sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# $(call run_synthesis,TOP,FILES,SDC,OUT_DIR)
# The netlist is replaced only when its content changes.
define run_synthesis
mkdir -p $(4)/work
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(abspath $(3))' SYNTH_SDC_DIR=/opt/signoff \
SYNTH_OUT='$(4)/work' SYNTH_THREADS=$(THREADS) \
SYNTH_LIBS='$(SYNTH_LIB_FILES)' SYNTH_TECH_LEF='$(PLATFORM_DIR)/lef/sg13g2_tech.lef' \
SYNTH_LEFS='$(SYNTH_LEF_FILES)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  $(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
cp $(4)/work/cell_usage.txt $(4)/work/area.txt $(4)/work/timing.txt $(4)/work/results.txt $(4)/
cmp -s $(4)/work/netlist.v $(4)/netlist.v || cp $(4)/work/netlist.v $(4)/netlist.v
endef

# ---------------------------------------------------------------------------
# Layout flow
# ---------------------------------------------------------------------------

# The ORFS make runs on laypnr. Its own synthesis is never run: the netlist
# and SDC that it would make are given with -o, so only the stages that the
# caller asks for are redone.
# $(call layout_flow,CONFIG,WORK_HOME,RESULTS_DIR,NETLIST,TARGETS)
layout_flow = make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(4) \
  -o $(3)/1_2_yosys.v -o $(3)/1_2_yosys.sdc $(5)

# The netlist and SDC that the flow's first stage reads
# $(call layout_inputs,RESULTS_DIR,NETLIST,SDC)
define layout_inputs
mkdir -p $(1)
cp $(2) $(1)/1_2_yosys.v
cp $(3) $(1)/1_2_yosys.sdc
endef

# A script of OpenROAD commands on the layout tool, with the flow's settings
# in the environment.
# $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# Pictures come from OpenROAD's own viewer, which reads the DEF
# $(call layout_picture,SCRIPT,LOG)
layout_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
