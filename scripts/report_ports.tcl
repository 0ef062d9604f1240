# ---------------------------------------------------------------------------
# report_ports.tcl : setup and hold slack at every port
# ---------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# The SPEF goes in ahead of the SDC, as in report_timing.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Slack in ns, or "-" where no path is timed
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  format %.3f $value
}

# ---------------------------------------------------------------------------
# Clock sources
# ---------------------------------------------------------------------------

# A clock port's slack is that of every path its tree clocks, so it is
# listed without one
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

set rows {}
set worst {}
set untimed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    lappend rows [format "%-32s %-7s %9s %9s" $name clock - -]
    continue
  }
  set setup [slack $port max]
  set hold  [slack $port min]
  lappend rows [format "%-32s %-7s %9s %9s" $name $direction $setup $hold]
  if {$setup eq "-" && $hold eq "-"} {
    incr untimed
    continue
  }
  foreach {side value} [list setup $setup hold $hold] {
    if {$value eq "-"} continue
    set key "$direction $side"
    if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $value $name]
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE), corner $::env(CORNER), slack in ns of the worst path through each port"
puts $report ""
puts $report [format "%-14s %9s  %s" worst slack port]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] value name
  puts $report [format "%-14s %9s  %s" $key $value $name]
}
puts $report "untimed ports: $untimed"
puts $report ""
puts $report [format "%-32s %-7s %9s %9s" port dir setup hold]
foreach row [lsort -dictionary $rows] {
  puts $report $row
}
close $report
