# ---------------------------------------------------------------------------
# write_netlist.tcl : write a layout database as a Verilog netlist
# ---------------------------------------------------------------------------

read_db $::env(ODB)

# Cells without logic (fill, corners, bond pads, antenna diodes) are left
# out, because the equivalence check has no model for them.
write_verilog -remove_cells $::env(REMOVE_CELLS) $::env(NETLIST)
