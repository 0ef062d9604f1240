# ---------------------------------------------------------------------------
# chip_estimate.tcl : netlist and placement parasitics of a database
# ---------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

source $::env(RC_SCRIPT)
estimate_parasitics -placement -spef_file $::env(SPEF)

write_verilog $::env(NETLIST)
