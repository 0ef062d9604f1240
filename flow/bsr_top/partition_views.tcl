# ---------------------------------------------------------------------------
# partition_views.tcl : partition abstract and timing view of one corner
# ---------------------------------------------------------------------------

# One corner per session, since with several corners loaded every view takes
# the slow corner's clock-to-output
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db  $::env(ODB)
read_sdc $::env(SDC)
source   $::env(RC_SCRIPT)

estimate_parasitics -placement

# The top adds the latency of its own tree, so the view carries none
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name antenna_channel_$::env(CORNER) $::env(LIB)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
