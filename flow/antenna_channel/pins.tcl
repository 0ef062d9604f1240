# ---------------------------------------------------------------------------
# pins.tcl : partition pins by interface and edge
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

# Bands are given as fractions of the edge, from south to north
proc edge_band {edge low high} {
  upvar height height
  return [format "%s:%.2f-%.2f" $edge [expr {$low * $height}] [expr {$high * $height}]]
}

# ---------------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------------

# Samples in, beside the conditioning
set_io_pin_constraint -region [edge_band left 0.40 0.60] -pin_names [get_ports {smp_valid smp_i* smp_q*}]

# ---------------------------------------------------------------------------
# East edge
# ---------------------------------------------------------------------------

# Configuration in the north, near the calibration memory
set_io_pin_constraint -region [edge_band right 0.62 0.97] -pin_names [get_ports {cfg_*}]

# Clocks, resets and phase at mid-height, where the top's trunks tap
set_io_pin_constraint -region [edge_band right 0.46 0.54] -pin_names [get_ports {clk_core clk_div2 clk_div4 rst_core_n rst_div2_n rst_div4_n core_phase*}]

# Test
set_io_pin_constraint -region [edge_band right 0.40 0.44] -pin_names [get_ports {test_mode scan_en scan_in* scan_out*}]

# Preamble read and slots out in the south, near the preamble buffers
set_io_pin_constraint -region [edge_band right 0.20 0.36] -pin_names [get_ports {pre_*}]
set_io_pin_constraint -region [edge_band right 0.03 0.18] -pin_names [get_ports {slot_*}]
