# ---------------------------------------------------------------------------
# antenna_channel.toml : sign-off configuration of the antenna channel
# ---------------------------------------------------------------------------

include = "signoff/antenna_channel.limits.toml"
design  = "designs/antenna_channel.json"

# The three clocks come from one divider at the top and rise together
related_clocks = [["clk_core", "clk_div2", "clk_div4"]]

[files]
synth = "build/antenna_channel/synth/netlist.v"
def   = "build/antenna_channel/results/ihp-sg13g2/antenna_channel/base/6_final.def"
gds   = "build/antenna_channel/results/ihp-sg13g2/antenna_channel/base/6_final.gds"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/antenna_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/antenna_channel_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan, and the two chains are stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added when the chains are stitched"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Inputs arrive by 40% of their clock period after the mean register clock,
# and outputs leave by 40%, which leaves the top 60%. The drivers and loads
# are the top's registers and clock buffers across a channel.
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 60]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The partition is tested where it stands, in the chip's testbench, whose pads
# need the I/O library's models beside the standard cells.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[42]", "cfg_wdata[43]", "cfg_wdata[44]", "cfg_wdata[45]", "cfg_wdata[46]", "cfg_wdata[47]", "cfg_wdata[48]", "cfg_wdata[49]", "cfg_wdata[50]", "cfg_wdata[51]", "cfg_wdata[52]", "cfg_wdata[53]", "cfg_wdata[54]", "cfg_wdata[55]", "cfg_wdata[56]", "cfg_wdata[57]", "cfg_wdata[58]", "cfg_wdata[59]", "cfg_wdata[60]", "cfg_wdata[61]", "cfg_wdata[62]", "cfg_wdata[63]"]
reason = "the widest register, a calibration entry, holds 42 bits, so the upper write data bits have no register to go to"
