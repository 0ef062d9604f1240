# ---------------------------------------------------------------------------
# report_clock_tree.tcl : flat insertion delay and skew of one corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] chip_design.tcl]

# The clock budget counts arrival differences without derates
unset_timing_derate

set corner          $::env(CORNER)
set family          {clk_core clk_div2 clk_div4}
set top_limit       3.5
set partition_limit 5.9
set skew_limit      0.6
set pin_limit       0.1

# First rising and falling edge of each clock, in ns
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  set edge([get_name $clock]) [expr {$rise * 1e9}]
  set fall_edge([get_name $clock]) [expr {$fall * 1e9}]
}

set lines {}
set misses 0

proc emit {text} {
  lappend ::lines $text
}

proc verdict {value limit} {
  if {abs($value) <= $limit} {
    return met
  }
  incr ::misses
  return MISSED
}

proc rule {} {
  emit [string repeat - 110]
}

# ---------------------------------------------------------------------------
# Register and SRAM clock pins
# ---------------------------------------------------------------------------

# Latency is the arrival of the triggering edge at the pin less that edge's
# time at the source, so it counts from the ref_clk pad for the three clocks
# that it drives. The pin sees the other edge half a period apart, so the
# earlier of its two arrivals belongs to the rising edge and the later one
# to the falling edge, whether or not the tree inverts.
foreach pin [all_registers -edge_triggered -clock_pins -fall_clock [all_clocks]] {
  set falling($pin) 1
}

set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set clock   [get_name [lindex $clocks 0]]
  set arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  if {[info exists falling($pin)]} {
    set latency [expr {[tcl::mathfunc::max {*}$arrival] - $fall_edge($clock)}]
  } else {
    set latency [expr {[tcl::mathfunc::min {*}$arrival] - $edge($clock)}]
  }
  set instance [get_property $pin instance]
  set name     [get_full_name $pin]
  set sink($instance) [list $clock $latency $name]

  if {[regexp {^(u_channel_[0-9]+)/} $name -> partition]} {
    set level partition
  } else {
    set level top
    set unit [lindex [split [get_full_name $instance] .] 0]
    if {$unit eq [get_full_name $instance]} {
      set unit bsr_top
    }
    lappend unit_latency($clock,$unit) $latency
  }
  set kind [expr {[get_property $instance is_memory] ? "SRAMs" : "registers"}]
  set key "$clock,$level,$kind"
  lappend group_latency($key) $latency
  if {![info exists group_worst($key)] || $latency > [lindex $group_worst($key) 0]} {
    set group_worst($key) [list $latency $name]
  }
}

foreach clock $family {
  if {![info exists group_latency($clock,top,registers)] || ![info exists group_latency($clock,partition,registers)]} {
    input_error "no registers found on $clock at both levels"
  }
}

# ---------------------------------------------------------------------------
# Register pairs
# ---------------------------------------------------------------------------

# Every register output is traced through the enabled combinational arcs to
# the pins that it reaches. A divider output reaches register clock pins
# through its tree, which ends no data path. Scan pins are left out, since
# their paths are the shift mode's. Reset pins are counted apart: their pairs
# run from the synchronizers beside the generator, early on each tree, to
# every register of the domain, and their recovery and removal slack is
# judged by the flat timing.
set scan_ports  {SCD SCE}
set reset_ports {RESET_B SET_B}
foreach pin [all_registers -edge_triggered -output_pins] {
  set launch_instance [get_property $pin instance]
  if {![info exists sink($launch_instance)]} {
    continue
  }
  lassign $sink($launch_instance) launch_clock launch_latency launch_pin
  foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
    if {[get_property $end is_port] || [get_property $end is_register_clock]} {
      continue
    }
    set capture_instance [get_property $end instance]
    if {![info exists sink($capture_instance)]} {
      continue
    }
    set port [get_name [get_property $end liberty_port]]
    if {$port in $scan_ports} {
      continue
    }
    lassign $sink($capture_instance) capture_clock capture_latency capture_pin
    if {$port in $reset_ports} {
      if {$launch_clock ne $capture_clock} {
        continue
      }
      set key "$launch_clock resets"
    } elseif {$launch_clock eq $capture_clock} {
      set key $launch_clock
    } elseif {$launch_clock in $family && $capture_clock in $family} {
      set key "$launch_clock>$capture_clock"
    } else {
      continue
    }
    if {[info exists seen($launch_instance,$capture_instance,$key)]} {
      continue
    }
    set seen($launch_instance,$capture_instance,$key) 1
    incr pairs($key)
    set skew [expr {$capture_latency - $launch_latency}]
    if {![info exists worst($key)] || abs($skew) > abs([lindex $worst($key) 0])} {
      set worst($key) [list $skew $launch_pin $capture_pin]
    }
  }
}

foreach clock $family {
  if {![info exists pairs($clock)]} {
    input_error "no register pairs found on $clock"
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

emit "Clock tree of bsr_top, flat with its partitions, corner $corner, mode func"
emit "Arrivals without derates, triggering edge, in ns from the clock's source pad"
emit "Top netlist      $::env(TOP_NETLIST)"
emit "Partition        $::env(CHANNEL_NETLIST)"
emit "Top SPEF         $::env(TOP_SPEF)"
emit "Partition SPEF   $::env(CHANNEL_SPEF)"
emit "Unclocked register clock pins in this mode: $unclocked"
emit ""

# Insertion delay
emit "1. Insertion delay"
rule
emit [format "%-9s %-10s %-10s %6s %8s %8s %6s  %-9s %s" clock level sinks count min max limit verdict "latest pin"]
rule
foreach clock [lsort [array names edge]] {
  foreach level {top partition} {
    foreach kind {registers SRAMs} {
      set key "$clock,$level,$kind"
      if {![info exists group_latency($key)]} {
        continue
      }
      set values $group_latency($key)
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      if {$clock in $family} {
        set limit [expr {$level eq "top" ? $top_limit : $partition_limit}]
        set result [verdict $high $limit]
        set limit_text [format %.1f $limit]
      } else {
        set result info
        set limit_text -
      }
      emit [format "%-9s %-10s %-10s %6d %8.3f %8.3f %6s  %-9s %s" $clock $level $kind \
              [llength $values] $low $high $limit_text $result [lindex $group_worst($key) 1]]
    }
  }
}

# The forwarded clock has no register, so its latency is read at the pad pin
set tx_port [get_ports -quiet tx_clk]
if {[llength $tx_port] == 1 && [info exists edge(tx_clk)]} {
  set tx_arrival [get_property $tx_port arrival_max_rise]
  if {$tx_arrival ne ""} {
    emit [format "%-9s %-10s %-10s %6d %8.3f %8.3f %6s  %-9s %s" tx_clk top "pad pin" 1 \
            [expr {$tx_arrival - $edge(tx_clk)}] [expr {$tx_arrival - $edge(tx_clk)}] - info tx_clk]
  }
}
rule
emit ""

emit "Top registers by unit (the ADC FIFO read side is clk_div4, its write side adc_clk)"
rule
emit [format "%-9s %-28s %6s %8s %8s" clock unit count min max]
rule
foreach key [lsort [array names unit_latency]] {
  lassign [split $key ,] clock unit
  set values $unit_latency($key)
  emit [format "%-9s %-28s %6d %8.3f %8.3f" $clock $unit [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
rule
emit ""

# Skew
proc skew_row {key {judged 1}} {
  if {![info exists ::pairs($key)]} {
    emit [format "%-19s %8d %8s %6.1f  %-9s" $key 0 - $::skew_limit "no pairs"]
    return
  }
  lassign $::worst($key) skew launch capture
  if {$judged} {
    set limit  [format %.1f $::skew_limit]
    set result [verdict $skew $::skew_limit]
  } else {
    set limit  -
    set result info
  }
  emit [format "%-19s %8d %8.3f %6s  %-9s %s -> %s" $key $::pairs($key) $skew $limit $result $launch $capture]
}

emit "2. Skew within each domain (capture less launch latency, worst pair joined by a data path, reset pairs for information)"
rule
emit [format "%-19s %8s %8s %6s  %-9s %s" domain pairs skew limit verdict "launch -> capture"]
rule
foreach clock [lsort [array names edge]] {
  if {[info exists pairs($clock)] || $clock in $family} {
    skew_row $clock
  }
}
foreach clock [lsort [array names edge]] {
  set key "$clock resets"
  if {[info exists pairs($key)]} {
    skew_row $key 0
  }
}
rule
emit ""

emit "3. Skew at the crossings among clk_core, clk_div2 and clk_div4"
rule
emit [format "%-19s %8s %8s %6s  %-9s %s" crossing pairs skew limit verdict "launch -> capture"]
rule
foreach launch $family {
  foreach capture $family {
    if {$launch ne $capture} {
      skew_row "$launch>$capture"
    }
  }
}
rule
emit ""

# Partition clock pins and trees. The timer keeps no arrival at a
# hierarchical pin, so the pin is read at the cells that its net reaches
# inside the partition, which counts the wire up to the partition edge.
emit "4. Latency at the partitions' clock pins, and of each partition's own tree"
rule
emit [format "%-12s %-9s %8s %10s %10s" partition clock pin "tree min" "tree max"]
rule
foreach partition $partitions {
  foreach clock $family {
    set pin_latency ""
    foreach load [get_pins -quiet -of_objects [get_nets $partition/$clock] -filter "direction == input"] {
      set arrival [list [get_property $load arrival_max_rise] [get_property $load arrival_max_fall]]
      set latency [expr {[tcl::mathfunc::min {*}$arrival] - $edge($clock)}]
      if {$pin_latency eq "" || $latency > $pin_latency} {
        set pin_latency $latency
      }
    }
    if {$pin_latency eq ""} {
      input_error "$partition/$clock reaches no cell"
    }
    lappend clock_pins($clock) $pin_latency
    lappend all_pins $pin_latency
    set low  ""
    set high ""
    foreach instance [array names sink] {
      lassign $sink($instance) sink_clock latency name
      if {$sink_clock eq $clock && [string match $partition/* $name]} {
        set tree [expr {$latency - $pin_latency}]
        if {$low eq "" || $tree < $low} {
          set low $tree
        }
        if {$high eq "" || $tree > $high} {
          set high $tree
        }
      }
    }
    emit [format "%-12s %-9s %8.3f %10.3f %10.3f" $partition $clock $pin_latency $low $high]
  }
}
rule
emit [format "%-22s %8s %6s  %-9s" pins spread limit verdict]
rule
foreach clock $family {
  set spread [expr {[tcl::mathfunc::max {*}$clock_pins($clock)] - [tcl::mathfunc::min {*}$clock_pins($clock)]}]
  emit [format "%-22s %8.3f %6.1f  %-9s" "$clock, 4 partitions" $spread $pin_limit [verdict $spread $pin_limit]]
}
set spread [expr {[tcl::mathfunc::max {*}$all_pins] - [tcl::mathfunc::min {*}$all_pins]}]
emit [format "%-22s %8.3f %6.1f  %-9s" "all 12 clock pins" $spread $pin_limit [verdict $spread $pin_limit]]
rule
emit ""

emit "clock tree $corner: $misses missed"

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {$misses > 0} {
  exit 1
}
