# ---------------------------------------------------------------------------
# overlap_macro.tcl : deliberate test bug, two SRAMs on one place
# ---------------------------------------------------------------------------

# deliberate test bug: the placed-design check must reject this database

read_db $::env(ODB)
set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first  [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
write_db $::env(BAD_ODB)
