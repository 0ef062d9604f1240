# ---------------------------------------------------------------------------
# antenna_channel.toml : sign-off configuration of the antenna channel
# ---------------------------------------------------------------------------

include = "signoff/antenna_channel.limits.toml"
design  = "designs/antenna_channel.json"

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
