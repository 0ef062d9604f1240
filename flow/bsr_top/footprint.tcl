# ---------------------------------------------------------------------------
# footprint.tcl : partitions first, then the pad ring around them
# ---------------------------------------------------------------------------

set footprint_dir [file dirname [info script]]
source [file join $footprint_dir partitions.tcl]
source [file join $footprint_dir pad_ring.tcl]
