# ---------------------------------------------------------------------------
# rows.tcl : cut the rows under the partitions and their halos
# ---------------------------------------------------------------------------

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
