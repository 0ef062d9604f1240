# ---------------------------------------------------------------------------
# write_netlist.tcl : write a layout database as a Verilog netlist
# ---------------------------------------------------------------------------

read_db $::env(ODB)
write_verilog $::env(NETLIST)
