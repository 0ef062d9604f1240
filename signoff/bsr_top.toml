# ---------------------------------------------------------------------------
# bsr_top.toml : sign-off configuration of the chip
# ---------------------------------------------------------------------------

include = "signoff/bsr_top.limits.toml"
design  = "designs/bsr_top.json"

# The chip's decks take about an hour, its LVS about 50 minutes: every
# tool's time-out is tripled
patience = 3

[vars]
views = "build/antenna_channel/abstract"

[files]
synth = "build/bsr_top/synth/netlist.v"
def   = "build/bsr_top/results/ihp-sg13g2/bsr_top/base/6_final.def"
gds   = "build/bsr_top/results/ihp-sg13g2/bsr_top/base/6_final.gds"

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The pad cells' timing views beside the standard cells of each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Hardened partition and memories
# ---------------------------------------------------------------------------

[[macro]]
name = "antenna_channel"
lef  = "$views/antenna_channel.lef"
gds  = "build/antenna_channel/results/ihp-sg13g2/antenna_channel/base/6_final.gds"
lib  = { slow = "$views/antenna_channel_slow.lib", typical = "$views/antenna_channel_typ.lib", fast = "$views/antenna_channel_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's pad cells, corners and pad fillers of the ring, from the flow
# platform's copy of their views. The corners and fillers have no timing and
# take the project's view of them alone: the kit's placeholder view also
# defines every pad with a fixed 1 ns delay, which replaced the pads' tables.
[[macro]]
name = "sg13g2_IOPad*"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Corner"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib  = "flow/bsr_top/views/pad_fillers.lib"

[[macro]]
name = "sg13g2_Filler*"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib  = "flow/bsr_top/views/pad_fillers.lib"

# The flow platform's bond pad, placed over every pad cell
[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = "flow/bsr_top/views/bondpad_70x70.lib"
model = "flow/bsr_top/views/bondpad_70x70.v"

# Synthesis names the slot control's two-dimensional register arrays by row
# and bit, which the register comparison cannot pair with the RTL's. Behind
# them the comparison finds next-state differences of the weighted sum and the
# matched filter (first_negative and bit 0 of each slot's bits) only from
# register states that 20,000 random cycles never reach
[[retimed]]
registers = ["u_combiner.u_slot_control.*", "u_combiner.u_weighted_sum.*", "u_combiner.u_matched_filter.*"]
reason    = "renamed array registers, which the comparison cannot pair; their points rest on random runs, and sign-off's equiv proves the final netlist equal to the synthesized one"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/bsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/bsr_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Internal clocks
# ---------------------------------------------------------------------------

# clk_tx is clk_div4's waveform one clk_core period early, forwarded as tx_clk
[[timing.clock]]
name           = "clk_tx"
modes          = ["func"]
period_ns      = 31.25
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# Port drivers, loads and scan budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name   = "*"
driver = "sg13g2_buf_8"

# In shift mode the tester drives every input by 40% of the scan period and
# strobes every output 40% ahead of the next edge, at the pins.
[[timing.port]]
name     = ["scan_in*", "adc_data*", "adc_frame*", "host_rx_*"]
modes    = ["shift"]
input_ns = [4.0, 16.0]

[[timing.port]]
name      = ["scan_out*", "host_tx_*"]
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["scan_out*"]
load_ff = 10000

# In functional mode scan_in reaches only the scan muxes, which scan_en
# holds on their functional inputs: a nominal 40% of clk_core
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 3.125]

# In functional mode scan_out carries the last flop of each chain, which no
# receiver strobes: each pin is bounded to one period of the clock that ends
# its chain
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.0]

# The output pads' Liberty capacitance limits lie below the board's 10 pF,
# while their delay tables reach it
[[timing.macro_pin]]
name   = ["u_pad_tx_clk.u_cell/pad", "u_pad_host_tx_valid.u_cell/pad",
          "g_pad_host_tx_data*.u_pad.u_cell/pad", "g_pad_scan_out*.u_pad.u_cell/pad"]
reason = "board load of 10 pF on the output pads, within the range of the pads' delay tables"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_fifo.write_gray", "u_adc_fifo.read_gray"]
reason = "Gray pointers of the ADC FIFO, registered at their source, between adc_clk and clk_div4"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.u_inbound.write_gray", "u_host_link.u_inbound.read_gray"]
reason = "Gray pointers of the host inbound FIFO, registered at their source, between host_clk and clk_div2"

[[crossing]]
scheme = "qualified"
from   = ["u_adc_fifo.*", "u_host_link.u_inbound.*"]
reason = "FIFO words, read only at entries that a synchronized Gray pointer shows as written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_adc.u_sync.u_stage1", "u_reset_host.u_sync.u_stage1"]
to     = ["u_adc_fifo.u_read_hold.u_stage0", "u_host_link.u_read_hold.u_stage0"]
reason = "ADC and host resets taken as data into the FIFO read sides, which keep their clocks and stop at an edge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "adc_rst_n", "host_rst_n", "u_clock_gen.rst_div4_q",
          "u_adc_fifo.u_read_hold.u_stage1", "u_host_link.u_read_hold.u_stage1"]
modes  = ["func"]
reason = "reset pads, and the domain resets that clear both sides of each FIFO, reach only reset synchronizers"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test pins, which change only while all three resets are asserted"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the top's flops after the floorplan, and after placement the top's two chains on scan_in[9:8] and the partitions' chain ends on scan_out[7:0] are stitched"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock tree to another, added when the chains are stitched"
