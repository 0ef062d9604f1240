# ---------------------------------------------------------------------------
# report_timing.tcl : slack and worst paths of a placed or routed database
# ---------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# A routed level is timed on its extracted parasitics behind a built tree.
# The SPEF is read ahead of the SDC, because port budgets taken at the mean
# clock arrival are placed by the parasitics in force when the SDC is read.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  source   $::env(RC_SCRIPT)
  estimate_parasitics -placement
}

set report $::env(REPORT)
report_worst_slack -max -digits 3                           >  $report
report_worst_slack -min -digits 3                           >> $report
report_tns -digits 3                                        >> $report
report_tns -min -digits 3                                   >> $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
