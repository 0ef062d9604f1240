# ---------------------------------------------------------------------------
# report_domains.tcl : clock insertion and skew of each domain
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

# Arrival midway between early and late, as the port budgets count it
proc mean_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Clock inputs of the macros (blocks of the database), which the timer
# counts as no registers
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
set macro_pins {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ni $blocks} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_pins $pin
    }
  }
}

# ---------------------------------------------------------------------------
# Register clock pins
# ---------------------------------------------------------------------------

# Rising-edge sinks of each clock alone, counted from the clock's own rising
# edge. Registers that drive a clock (dividers) are left out, and macros,
# the SRAMs or partitions, are a row of their own.
set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE), corner $::env(CORNER), clock arrival at the sinks in ns"
puts $report ""
puts $report [format "%-12s %-9s %6s %8s %8s %8s %8s %8s %8s" clock sinks count min 5% mean 95% max spread]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
  set times {registers {} macros {}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[lmap found [get_property $pin clocks] {get_name $found}] ne $name} continue
    set inst [$pin instance]
    if {[get_property $inst ref_name] ni $blocks && ![drives_clock $inst]} {
      dict lappend times registers [expr {[mean_arrival $pin] - $edge}]
    }
  }
  foreach pin $macro_pins {
    if {[lmap found [get_property $pin clocks] {get_name $found}] ne $name} continue
    dict lappend times macros [expr {[mean_arrival $pin] - $edge}]
  }
  dict for {kind values} $times {
    if {![llength $values]} continue
    set values [lsort -real $values]
    set count  [llength $values]
    set low    [lindex $values 0]
    set high   [lindex $values end]
    set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts $report [format "%-12s %-9s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $name $kind $count $low \
                    [lindex $values [expr {$count / 20}]] $mean [lindex $values [expr {$count * 19 / 20}]] \
                    $high [expr {$high - $low}]]
  }
}
puts $report ""
close $report

# ---------------------------------------------------------------------------
# Timer's own figures
# ---------------------------------------------------------------------------

report_clock_skew -digits 3       >> $::env(REPORT)
report_clock_skew -hold -digits 3 >> $::env(REPORT)
