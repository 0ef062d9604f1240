# ---------------------------------------------------------------------------
# report_clocks.tcl : insertion and skew of each clock tree
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(CHANNEL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CHANNEL_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$::env(PARASITICS) eq "placement"} {
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
}

# ---------------------------------------------------------------------------
# Register clock pins
# ---------------------------------------------------------------------------

# Mean of early and late arrival at each rising-edge register, as the port
# budgets count it; SRAMs and clock gates are no sinks here.
set report [open $::env(REPORT) w]
puts $report [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ns mean_ns max_ns spread_ns]
foreach clock {clk_core clk_div2 clk_div4} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}
close $report

# ---------------------------------------------------------------------------
# Timer's own reports
# ---------------------------------------------------------------------------

set report $::env(REPORT)
report_clock_latency -digits 3       >> $report
report_clock_skew -digits 3          >> $report
report_clock_skew -hold -digits 3    >> $report
report_worst_slack -max -digits 3    >> $report
report_worst_slack -min -digits 3    >> $report
report_tns -digits 3                 >> $report
