# ---------------------------------------------------------------------------
# rows.tcl : cut the rows under the SRAMs and their halos
# ---------------------------------------------------------------------------

# Rows inside a halo would be cut off from the grid's straps, so they go
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
