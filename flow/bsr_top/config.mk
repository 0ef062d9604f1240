# ---------------------------------------------------------------------------
# config.mk : layout flow settings of the chip
# ---------------------------------------------------------------------------

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME     = bsr_top
export DESIGN_NICKNAME = bsr_top
export PLATFORM        = ihp-sg13g2

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/bsr_top/synth/netlist.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(PROJECT)/sdc/bsr_top_func.sdc

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

# The partition is a hardened block, read from its abstract and its timing
# view of each corner. The pad cells are added by the platform.
export PARTITION_VIEWS ?= $(PROJECT)/build/antenna_channel/abstract

export ADDITIONAL_LEFS      = $(PARTITION_VIEWS)/antenna_channel.lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/antenna_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/antenna_channel_fast.lib
export ADDITIONAL_TYP_LIBS  = $(PARTITION_VIEWS)/antenna_channel_typ.lib

export CORNERS = slow fast

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline follows from the partition abstract, the top's cell area and
# the pads, so it is computed before initialization. Above 0.60 the repaired
# cells outgrow the east strip and the placer moves them across the column,
# so the channels overflow.
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export TOP_UTILIZATION    = 0.60
export PARTITION_CHANNEL  = 50.0
export CORE_EDGE_MARGIN   = 40.0
export WEST_STRIP_MIN     = 60.0
export EAST_STRIP_MIN     = 120.0

# Ring inset from the die edge: bond pad, gap to the die edge, I/O cell and
# core ring. The kit's seal ring ends 36.4 um inside the die edge. The pad
# opening lies 2.135 um inside the bond pad's metal and is kept 25 um from
# the seal ring, the kit's recommended space for wire bonding (Pad.dR), so
# the bond pad starts 59.265 um in, taken up to the 1 um I/O site. The
# core ring takes 2 um of clearance to the pad cells and 18 um of ring:
# two 8 um lines 2 um apart on TopMetal1, two 6.5 um lines 5 um apart on
# TopMetal2 (TM2.bR).
export IO_BONDPAD_SIZE    = 70
export IO_SEALRING_OFFSET = 60
export IO_LENGTH          = 180
export IO_CORE_GAP        = 20

# Partitions and pad ring in the floorplan step. The units get no placement
# regions: the placer kept every other cell out of a region's box, so the
# partitions' interface registers, the repair buffers and the tree's buffers
# were pushed into the channels.
export FOOTPRINT_TCL        = $(FLOW_DIR)/footprint.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/rows.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export MACRO_HALO           = 5.0

# The partitions are placed by script. With a halo, the macro placer also
# bars the strips beside the outer partitions, so it gets none.
export MACRO_PLACE_HALO     = 0 0

# Pads sit on the ports, so the ports get no buffer of their own
export DONT_BUFFER_PORTS = 1

# Scan flops go in before the power grid is built
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Tracks on the cells' own grid, which the platform's tracks miss
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Signals on Metal2 to Metal5, the grid on TopMetal1 and TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60
export TNS_END_PERCENT     = 100
# The delays that the closing ECO puts ahead of partition clock pins cost
# the pad inputs into the partitions up to 0.18 ns of hold slack
export HOLD_SLACK_MARGIN   = 0.15
export SETUP_SLACK_MARGIN  = 0.05
# The repairs before routing judge slew and load from estimated wires.
# On a top built without a margin, sign-off's extraction read the head of
# the readback chain 21% over its load limit at the typical corner and 36%
# at the slow one, which adds 12% to every capacitance, so the repairs
# keep 30% below each limit (runs/chip_gate_taps.rst).
export SLEW_MARGIN = 30
export CAP_MARGIN  = 30
export SKIP_REPORT_METRICS = 1

# Chains are stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The library's fanout limit of 8 holds on clock nets too. Trunks run up to
# 2.3 mm from the ref_clk pad to the generator and on to the far registers,
# and a buffer every 600 um gave 1.3 ns less insertion than one every 150 um
# at the same skew. The partition clock pins are reached by trunks of their
# own, placed ahead of the tree builder, which builds the top's trees alone.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_BUF_DISTANCE     = 600
export CTS_SKEW_LIMIT       = 0.3
export PRE_CTS_TCL          = $(FLOW_DIR)/cts_roots.tcl
export CTS_ARGS_TCL         = $(PROJECT)/tools/cts_args.tcl

# The SDC is read again once the tree stands, before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export TOP_SDC_FILE           = $(PROJECT)/sdc/bsr_top_func.sdc
export TOP_SHIFT_SDC_FILE     = $(PROJECT)/sdc/bsr_top_shift.sdc

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Layer capacity first, then diodes at the partitions' edges
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl

# Decap cells break the Metal1 spacing rule of the kit's deck
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ---------------------------------------------------------------------------
# Final stage
# ---------------------------------------------------------------------------

# The routed partition's GDS goes in with the cells, and the seal ring,
# made from the kit's own cell for the die, joins the top cell
export ADDITIONAL_GDS = $(PROJECT)/build/antenna_channel/results/ihp-sg13g2/antenna_channel/base/6_final.gds
export SEAL_GDS       = $(PROJECT)/build/bsr_top/final/sealring.gds
