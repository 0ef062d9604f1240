# ---------------------------------------------------------------------------
# eco_measure.tcl : slack, limits and clock pins of one corner
# ---------------------------------------------------------------------------

# An input that is missing ends the session with exit code 2, and the result
# file is only written once every figure has been read.
proc input_error {message} {
  puts "ERROR: $message"
  exit 2
}

foreach name {ODB SDC LIBS SPEF MODE CORNER RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    input_error "$name is not given"
  }
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(LIBS) $::env(SPEF)] {
  if {![file isfile $path] || [file size $path] == 0} {
    input_error "cannot read $path"
  }
}
file delete -force $::env(RESULT)

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The SDC counts its port budgets from the built tree, at the mean clock
# arrival that the parasitics read above give
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Slack and limits
# ---------------------------------------------------------------------------

set figures [dict create mode $::env(MODE) corner $::env(CORNER)]
dict set figures setup_wns [worst_slack -max]
dict set figures setup_tns [total_negative_slack -max]
dict set figures hold_wns  [worst_slack -min]
dict set figures hold_tns  [total_negative_slack -min]

foreach key {setup_wns hold_wns} {
  if {![string is double -strict [dict get $figures $key]]} {
    input_error "no $key in mode $::env(MODE): [dict get $figures $key]"
  }
}

# Electrical limits, pin by pin. A pin on a chip port's net carries the
# board's load, which the layout can't change, so it is counted apart.
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
}
set kinds {"max slew" max_slew "max capacitance" max_capacitance "max fanout" max_fanout}
dict for {title key} $kinds {
  dict set figures $key {}
  dict set figures ${key}_port {}
}
set kind ""
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} {
    continue
  }
  if {[dict exists $kinds $line]} {
    set kind [dict get $kinds $line]
    continue
  }
  if {$kind eq "" || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
    input_error "limit report line not understood: $line"
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $pattern]
  }
  if {[llength $pin] != 1} {
    input_error "limit report names no pin: $name"
  }
  if {[get_property $pin is_port] || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
    dict lappend figures ${kind}_port $name
  } else {
    dict lappend figures $kind $name
  }
}
foreach {key command} {max_slew max_slew_violation_count max_capacitance max_capacitance_violation_count
                       max_fanout max_fanout_violation_count} {
  set listed [expr {[llength [dict get $figures $key]] + [llength [dict get $figures ${key}_port]]}]
  if {$listed != [sta::$command]} {
    input_error "$key: $listed pins listed against a count of [sta::$command]"
  }
}

# ---------------------------------------------------------------------------
# Extraction opens
# ---------------------------------------------------------------------------

# A driver whose net the extraction joins to only some of its loads. The
# router's wire is whole, but sign-off reads such a net as partly open.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set section ""
set open_drivers {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    set expected($kind) $count
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend open_drivers $line
  }
}
if {![info exists expected(partially\ unannotated)]} {
  input_error "annotation report not understood: no count of partially unannotated drivers"
}
if {[llength $open_drivers] != $expected(partially\ unannotated)} {
  input_error "annotation report lists [llength $open_drivers] partially unannotated drivers against\
               a count of $expected(partially\ unannotated)"
}
dict set figures open_drivers $open_drivers

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# As the project's clock tree report counts them: without derates, the
# earlier of the rise and fall arrivals less the clock's rising edge. The
# hardened partitions are the blocks that are no memories, and their clock
# pins are the inputs that a clock reaches.
unset_timing_derate
foreach clock [all_clocks] {
  set edge([get_name $clock]) [expr {[lindex [$clock waveform] 0] * 1e9}]
}

set pins {}
foreach instance [get_cells *] {
  if {![get_property $instance is_macro] || [get_property $instance is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    set latency [expr {[tcl::mathfunc::min {*}$arrival] - $edge([get_name [lindex $clocks 0]])}]
    dict set pins [get_full_name $pin] [list [get_name [lindex $clocks 0]] $latency]
  }
}
dict set figures pins $pins

set stream [open $::env(RESULT) w]
puts $stream $figures
close $stream
puts [format "%s %s: setup %.3f ns, hold %.3f ns, %d limit violations, %d extraction opens, %d partition clock pins" \
        $::env(MODE) $::env(CORNER) [dict get $figures setup_wns] [dict get $figures hold_wns] \
        [expr {[llength [dict get $figures max_slew]] + [llength [dict get $figures max_capacitance]] \
               + [llength [dict get $figures max_fanout]]}] [llength $open_drivers] [dict size $pins]]
