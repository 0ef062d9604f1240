# ---------------------------------------------------------------------------
# flat_timing.tcl : chip timing across both levels, one corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] chip_design.tcl]

set mode   $::env(MODE)
set corner $::env(CORNER)
set family {clk_core clk_div2 clk_div4}

set lines   {}
set summary {}
set misses  0

proc emit {text} {
  lappend ::lines $text
}

proc rule {} {
  emit [string repeat - 120]
}

proc pin_name {object} {
  if {$object eq ""} {
    return -
  }
  return [get_full_name $object]
}

# Worst path of a search as {slack startpoint endpoint}, or {} for none
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [pin_name [get_property $end startpoint]] \
               [pin_name [get_property $end endpoint]]]
}

# One summary row: setup and hold slack of a set of paths
proc slack_row {kind name setup hold {extra ""}} {
  set cells {}
  foreach result [list $setup $hold] {
    if {$result eq {}} {
      lappend cells -
    } else {
      lappend cells [format %.3f [lindex $result 0]]
      if {[lindex $result 0] < 0} {
        incr ::misses
      }
    }
  }
  lappend ::summary [join [list $::mode $::corner $kind $name {*}$cells] "\t"]
  emit [format "%-30s %9s %9s%s" $name {*}$cells $extra]
  foreach label {setup hold} result [list $setup $hold] {
    if {$result ne {}} {
      emit [format "    %-5s %s -> %s" $label [lindex $result 1] [lindex $result 2]]
    }
  }
}

# ---------------------------------------------------------------------------
# Path groups
# ---------------------------------------------------------------------------

set level [expr {$flat ? "flat, partitions from their routed netlist and SPEF" : "partitions as their Liberty view"}]
emit "Timing of bsr_top, mode $mode, corner $corner, $level"
emit "Top netlist      $::env(TOP_NETLIST)"
emit "Top SPEF         $::env(TOP_SPEF)"
if {$flat} {
  emit "Partition        $::env(CHANNEL_NETLIST)"
  emit "Partition SPEF   $::env(CHANNEL_SPEF)"
} else {
  emit "Partition view   $::env(CHANNEL_LIB)"
}
emit "SDC              $::env(SDC)"
emit ""

foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set group [$end path_group_name]
    set worst($group,$delay) [list [get_property $end slack] [pin_name [get_property $end startpoint]] \
                                   [pin_name [get_property $end endpoint]]]
  }
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr failing([$end path_group_name],$delay)
  }
}
set groups [lsort -unique [lmap key [array names worst] {lindex [split $key ,] 0}]]
if {[llength $groups] == 0} {
  input_error "no timing paths found"
}

emit "1. Worst slack per path group (ns) and failing endpoints"
rule
emit [format "%-30s %9s %9s %9s %9s" group setup hold "setup <0" "hold <0"]
rule
foreach group $groups {
  set results {}
  set counts  {}
  foreach delay {max min} {
    lappend results [expr {[info exists worst($group,$delay)] ? $worst($group,$delay) : {}}]
    lappend counts  [expr {[info exists failing($group,$delay)] ? $failing($group,$delay) : 0}]
  }
  slack_row group $group {*}$results [format " %9d %9d" {*}$counts]
}
rule
emit ""

# ---------------------------------------------------------------------------
# Handoffs between the top and the partitions
# ---------------------------------------------------------------------------

# Inputs are the partition pins that take data from top registers, outputs
# those that top registers capture. Flat, the paths run through the pins to
# the registers on the far side; with the views they end or start at the pins.
# In functional mode the scan and test pins are left to the path groups,
# since scan_en holds their paths off the functional handoffs.
emit "2. Handoffs between the top and each partition (ns)"
rule
emit [format "%-30s %9s %9s" "partition and side" setup hold]
rule
foreach partition $partitions {
  set inputs  {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    set port [get_property $pin name]
    if {$port in $family || ($mode eq "func" && [string match {scan_*} $port]) || ($mode eq "func" && $port eq "test_mode")} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  if {$flat} {
    set into [list -through $inputs]
  } else {
    set into [list -to $inputs]
  }
  foreach side {inputs outputs} selection [list $into [list -through $outputs]] {
    set setup [worst_path -path_delay max {*}$selection]
    set hold  [worst_path -path_delay min {*}$selection]
    if {$setup eq {} && $hold eq {}} {
      input_error "no timing paths through the $side of $partition"
    }
    slack_row handoff "$partition $side" $setup $hold
  }
}
rule
emit ""

# ---------------------------------------------------------------------------
# Crossings and host outputs
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
  emit "3. Crossings among clk_core, clk_div2 and clk_div4 (ns)"
  rule
  emit [format "%-30s %9s %9s" "launch > capture" setup hold]
  rule
  foreach launch $family {
    foreach capture $family {
      if {$launch eq $capture} {
        continue
      }
      set selection [list -from [get_clocks $launch] -to [get_clocks $capture]]
      set setup [worst_path -path_delay max {*}$selection]
      set hold  [worst_path -path_delay min {*}$selection]
      if {$setup ne {} || $hold ne {}} {
        slack_row crossing "$launch > $capture" $setup $hold
      }
    }
  }
  rule
  emit ""

  # The host captures on tx_clk at the pins, 14.0 ns setup and 3.0 ns hold
  emit "4. Host outputs against tx_clk at the pins (ns)"
  rule
  emit [format "%-30s %9s %9s" port setup hold]
  rule
  set host_ports [get_ports {host_tx_valid host_tx_data[*]}]
  foreach port $host_ports {
    set setup [worst_path -path_delay max -to $port]
    set hold  [worst_path -path_delay min -to $port]
    if {$setup eq {} || $hold eq {}} {
      input_error "no timing path to [get_full_name $port]"
    }
    slack_row output [get_full_name $port] $setup $hold
  }
  rule
  emit ""
}

emit "timing $mode $corner: $misses negative"

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

set table [open [file rootname $::env(REPORT)].tsv w]
puts $table [join $summary "\n"]
close $table

if {$misses > 0} {
  exit 1
}
