# ---------------------------------------------------------------------------
# check_placed.tcl : legal placement and connected supplies
# ---------------------------------------------------------------------------

read_db $::env(ODB)

# Legal cells and macros
check_placement -verbose

# Every supply net in one piece down to the cell rails and macro pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

puts "check_placed: placement legal, VDD and VSS connected"
