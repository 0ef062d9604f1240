# ---------------------------------------------------------------------------
# config.mk : layout flow settings of the antenna channel partition
# ---------------------------------------------------------------------------

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME     = antenna_channel
export DESIGN_NICKNAME = antenna_channel
export PLATFORM        = ihp-sg13g2

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/antenna_channel/synth/netlist.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(PROJECT)/sdc/antenna_channel_func.sdc

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS       = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Repair works on both corners, so hold is fixed where sign-off sees it
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline is derived from the netlist's cell area before initialization.
# It lies flat under the chip's west pad row. The pad row needs a chip core
# 3,500.28 um tall (926 rows); the column of four partitions, three 50 um
# channels and two 40 um edge margins fits in it with partitions of at most
# 817.57 um, so the core takes 214 rows (808.92 um, 816.48 um with its
# margins) and the width then gives the utilization.
export PARTITION_UTILIZATION = 0.64
export PARTITION_ROWS        = 214
# Growth of the cell area from synthesis to the routed partition. With the
# interleaved replays 1.051 came to 66.2% routed against the check's 66% at
# most, and 1.060 leaves about 0.2% of margin.
export PLACEMENT_GROWTH      = 1.060
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/outline.tcl

# Scan flops go in before the power grid is built
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_replace.tcl

export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export MACRO_HALO            = 10.0
export MACRO_PLACE_HALO      = $(MACRO_HALO) $(MACRO_HALO)
export IO_CONSTRAINTS        = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/rows.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

# Tracks on the cells' own grid, which the platform's tracks miss
export MAKE_TRACKS           = $(FLOW_DIR)/tracks.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Metal1 carries the cell pins and rails, so signal routes start on Metal2.
# Metal5 is the top signal layer, and TopMetal1 is left to the grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

export PLACE_DENSITY       = 0.62
export TNS_END_PERCENT     = 100
export HOLD_SLACK_MARGIN   = 0.1
# The closing ECO reads the extraction, with the capacitance scaled 12% at
# either corner, so it keeps a smaller margin. At the flow's 0.1 ns it put
# 576 hold cells into the shift paths for one miss of 0.002 ns, and took
# the routed partition past its utilization.
export ECO_HOLD_SLACK_MARGIN = 0.04
export SETUP_SLACK_MARGIN  = 0.05

# Chains are stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The library's fanout limit of 8 holds on clock nets too. The tree's own
# options, the skew limit among them, are set by the tools' hook.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_BUF_DISTANCE     = 200
export CTS_SKEW_LIMIT       = 0.08
export PRE_CTS_TCL          = $(FLOW_DIR)/cts_roots.tcl
export CTS_ARGS_TCL         = $(PROJECT)/tools/cts_args.tcl

# The port delays follow the tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CHANNEL_SDC_FILE       = $(PROJECT)/sdc/antenna_channel_func.sdc

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# Decap cells break the Metal1 spacing rule of the kit's deck
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
