# ---------------------------------------------------------------------------
# report_clocks.tcl : chip clock insertion and skew at one corner
# ---------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
}

# Arrival midway between early and late, as the port budgets count it
proc mean_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER), arrivals from the ref_clk, adc_clk and host_clk pads in ns"
puts $report ""

# ---------------------------------------------------------------------------
# Top registers
# ---------------------------------------------------------------------------

# Rising-edge registers clocked by each clock alone; the partitions are no
# sinks here, and the generator's counter and dividers run on ref_clk
# ahead of clk_core's mux.
puts $report [format "%-10s %6s %8s %8s %8s %8s %8s %8s" clock sinks min 5% mean 95% max spread]
set means {}
foreach clock {clk_core clk_div2 clk_div4 adc_clk host_clk} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[lmap found [get_property $pin clocks] {get_name $found}] ne $clock} continue
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {[regexp {^u_clock_gen\.(count|div2_q|div4_q|tx_q|run)\W} [get_full_name $inst]]} continue
    lappend times [mean_arrival $pin]
  }
  if {![llength $times]} continue
  set times [lsort -real $times]
  set count [llength $times]
  set low   [lindex $times 0]
  set high  [lindex $times end]
  set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
  dict set means $clock $mean
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $count $low \
                  [lindex $times [expr {$count / 20}]] $mean [lindex $times [expr {$count * 19 / 20}]] \
                  $high [expr {$high - $low}]]
}

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

puts $report ""
puts $report [format "%-12s %10s %10s %10s" partition clk_core clk_div2 clk_div4]
set pins {}
foreach index {0 1 2 3} {
  set row {}
  foreach clock {clk_core clk_div2 clk_div4} {
    set time [mean_arrival [get_pins u_channel_$index/$clock]]
    lappend row [format %.3f $time]
    dict lappend pins $clock $time
  }
  puts $report [format "%-12s %10s %10s %10s" u_channel_$index {*}$row]
}
set all [concat {*}[dict values $pins]]
puts $report [format "pin spread, all twelve pins: %.3f" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
dict for {clock times} $pins {
  puts $report [format "pin spread, %-8s: %.3f" $clock [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# ---------------------------------------------------------------------------
# Timer's own figures
# ---------------------------------------------------------------------------

puts $report ""
close $report
report_clock_skew -digits 3 >> $::env(REPORT)
report_worst_slack -max -digits 3 >> $::env(REPORT)
report_worst_slack -min -digits 3 >> $::env(REPORT)
report_tns -digits 3 >> $::env(REPORT)
