# ---------------------------------------------------------------------------
# footprint.tcl : partitions first, then the pad ring around them
# ---------------------------------------------------------------------------

set footprint_dir [file dirname [info script]]
source [file join $footprint_dir partitions.tcl]
source [file join $footprint_dir pad_ring.tcl]

# Generator delay cell
# The floorplan's buffer removal, which runs next, took this cell out as a
# plain buffer, and with it the matched delay of clk_core and the common
# point of the scan bypass.
set_dont_touch [get_cells u_clock_gen.u_core_delay.u_cell]
