# ---------------------------------------------------------------------------
# report_timing.tcl : slow-corner timing of a placed database
# ---------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db  $::env(ODB)
read_sdc $::env(SDC)
source   $::env(RC_SCRIPT)

estimate_parasitics -placement

set report $::env(REPORT)
report_worst_slack -max -digits 3                           >  $report
report_worst_slack -min -digits 3                           >> $report
report_tns -digits 3                                        >> $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
