# ---------------------------------------------------------------------------
# cts_repair.tcl : partition clock pins balanced, then timing repair
# ---------------------------------------------------------------------------

# The ports' budgets count from the built tree, so the SDC is read again
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::balance_block [ord::get_db_block]
set ::balance_dbu   [$::balance_block getDbUnitsPerMicron]
set ::balance_count 0

# Late arrival at the slow corner. The early arrival would come from the
# fast corner, since both corners are loaded.
proc ::mean_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Mean arrival at the four partitions' pins of one clock
proc ::partition_pins_mean {clock} {
  set times [lmap pin [get_pins u_channel_*/$clock] {::mean_arrival $pin}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A delay cell for the time to make up, the longest below it
proc ::delay_cell {deficit} {
  if {$deficit > 0.45} {
    return sg13g2_dlygate4sd1_1
  } elseif {$deficit > 0.18} {
    return sg13g2_buf_1
  }
  return sg13g2_buf_4
}

# One cell ahead of the given loads, or of the whole net, beside a pin
proc ::insert_delay {cell net loads location} {
  set name balance_delay_$::balance_count
  set wire balance_net_$::balance_count
  incr ::balance_count
  lassign $location x y
  if {[llength $loads]} {
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name $wire
  } else {
    insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
      -buffer_name $name -net_name $wire
  }
  set_dont_touch [get_cells $name]
}

# Beside a pin, just outside the partition's halo for a partition pin
proc ::pin_location {inst_name pin_name} {
  set box [[[$::balance_block findInst $inst_name] findITerm $pin_name] getBBox]
  list [expr {double([$box xMax]) / $::balance_dbu + 6.0}] [expr {double([$box yMin]) / $::balance_dbu}]
}

set clocks {clk_core clk_div2 clk_div4}
set muxes  {clk_core u_clock_gen.u_core_mux.u_cell clk_div2 u_clock_gen.u_div2_mux.u_cell
            clk_div4 u_clock_gen.u_div4_mux.u_cell}

# ---------------------------------------------------------------------------
# Root balance
# ---------------------------------------------------------------------------

# Every path among the three clocks is timed, and inside a partition they
# meet at every handoff, so the three reach the partition pins together.
# The earlier clocks are delayed at their mux outputs until each lies
# within 0.07 ns of the latest, measured over the four partitions. The
# target is taken once: with a new target each round, a cell of 0.13 ns
# that overshot made the others late in turn, and 16 rounds of this added
# 0.9 ns to every root.
set target 0.0
foreach clock $clocks {
  set target [expr {max($target, [::partition_pins_mean $clock])}]
}
for {set round 0} {$round < 16} {incr round} {
  set means {}
  foreach clock $clocks {
    dict set means $clock [::partition_pins_mean $clock]
  }
  puts "Partition pins, root round $round: [join [lmap {clock mean} $means {format "%s %.3f" $clock $mean}] {, }], target [format %.3f $target]"
  set added 0
  dict for {clock mean} $means {
    set deficit [expr {$target - $mean}]
    if {$deficit <= 0.07} continue
    set mux [dict get $muxes $clock]
    set net [[[$::balance_block findInst $mux] findITerm X] getNet]
    ::insert_delay [::delay_cell $deficit] [$net getName] {} [::pin_location $mux X]
    incr added
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Pin balance
# ---------------------------------------------------------------------------

# Each partition clock pin first gets a buffer of its own, so that later
# delay cells on one pin no longer load a leaf net shared with others.
foreach clock $clocks {
  foreach pin [get_pins u_channel_*/$clock] {
    lassign [split [get_full_name $pin] /] inst name
    ::insert_delay sg13g2_buf_4 {} [list $pin] [::pin_location $inst $name]
  }
}
detailed_placement
estimate_parasitics -placement

# Pins that still arrive early against the latest of all twelve get delay
# cells between their own buffer and the pin. The target is taken once, so
# that a cell that overshoots raises no new target for the rest. A delay
# cell of 0.13 ns goes in only where it leaves the pin nearer the target
# than before; a run that added one at 0.05 ns early widened the spread
# from 0.074 to 0.112 ns.
set target 0.0
foreach clock $clocks {
  foreach pin [get_pins u_channel_*/$clock] {
    set target [expr {max($target, [::mean_arrival $pin])}]
  }
}
for {set round 0} {$round < 10} {incr round} {
  set pins {}
  foreach clock $clocks {
    foreach pin [get_pins u_channel_*/$clock] {
      dict set pins [get_full_name $pin] [::mean_arrival $pin]
    }
  }
  set added 0
  dict for {name time} $pins {
    set deficit [expr {$target - $time}]
    if {$deficit <= 0.09} continue
    lassign [split $name /] inst pin
    ::insert_delay [::delay_cell $deficit] {} [list [get_pins $name]] [::pin_location $inst $pin]
    incr added
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $pins]] - [tcl::mathfunc::min {*}[dict values $pins]]}]
  puts "Partition pins, pin round $round: [format %.3f $spread] ns apart, $added delay cells"
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}

# The rest is trimmed by the strength of the cell that drives each pin: a
# pin still more than 0.03 ns early gets the next weaker buffer, which is
# taken back if the pin then arrives more than 0.03 ns late.
proc ::pin_driver {name} {
  lassign [split $name /] inst pin
  set net [[[$::balance_block findInst $inst] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set weaker {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
set db [ord::get_db]
for {set round 0} {$round < 4} {incr round} {
  set swapped {}
  foreach clock $clocks {
    foreach pin [get_pins u_channel_*/$clock] {
      set name [get_full_name $pin]
      if {$target - [::mean_arrival $pin] <= 0.03} continue
      set driver [::pin_driver $name]
      if {$driver eq ""} continue
      set master [[$driver getMaster] getName]
      if {![dict exists $weaker $master]} continue
      $driver swapMaster [$db findMaster [dict get $weaker $master]]
      lappend swapped [list $name $driver $master]
    }
  }
  if {![llength $swapped]} break
  estimate_parasitics -placement
  set kept 0
  foreach item $swapped {
    lassign $item name driver master
    if {[::mean_arrival [get_pins $name]] - $target > 0.03} {
      $driver swapMaster [$db findMaster $master]
    } else {
      incr kept
    }
  }
  estimate_parasitics -placement
  puts "Partition pins, trim round $round: $kept of [llength $swapped] weaker drivers kept"
}
detailed_placement
estimate_parasitics -placement

foreach clock $clocks {
  set arrivals [lmap pin [get_pins u_channel_*/$clock] {format %.3f [::mean_arrival $pin]}]
  puts "Partition pins of $clock: [join $arrivals {, }] ns"
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The delay cells moved the registers' clocks, so the SDC is read again
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing_helper

# ---------------------------------------------------------------------------
# Shift-mode hold
# ---------------------------------------------------------------------------

# In shift mode every clock is scan_clk, so the host and ADC trees, about
# 2.7 ns earlier than the divided clocks' trees, launch into registers that
# the functional mode times with no hold check. Both modes are loaded, each
# with both corners, and hold is repaired in shift mode as well.
read_sdc -mode func $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(TOP_SHIFT_SDC_FILE)
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Port registers, shift mode
# ---------------------------------------------------------------------------

# In shift mode the registers on port paths are held to 1.2 ns of their
# mean clock arrival.

# Clock pin latency: the falling-edge ADC registers see their edge half a
# scan_clk period later
proc ::shift_latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {$arrival > 15.0 ? $arrival - 20.0 : $arrival}
}

proc ::port_register_clocks {} {
  set inputs  [get_ports {adc_frame[*] adc_data[*] host_rx_valid host_rx_data[*] scan_in[*]}]
  set outputs [get_ports {host_tx_valid host_tx_data[*] scan_out[*]}]
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to $outputs -startpoints_only -flat]] {
    set clock [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
    if {[llength $clock]} {
      dict set cells [get_full_name $clock] $clock
    }
  }
  dict values $cells
}

proc ::mean_of {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {::shift_latency $pin}]] / [llength $pins]}
}

# ---------------------------------------------------------------------------
# ADC tree delay, shift mode
# ---------------------------------------------------------------------------

# The placer may put the ADC clock mux near the ref_clk pad. On a routed
# chip with the mux there, the ADC registers came 1.4 ns ahead of the port
# registers' mean in shift mode (slow corner), where the host and scan port
# registers sit on the divided clocks' trees. Delay cells ahead of the
# mux's ref_clk input delay the ADC tree in shift mode only, until its port
# registers lie within 0.15 ns of those on the divided clocks' trees. The
# host tree is balanced after this, against the new mean.
set tree_sinks {}
foreach {tree mux} {adc u_adc_mux.u_cell host u_host_mux.u_cell} {
  foreach pin [get_fanout -from [get_pins $mux/X] -endpoints_only -flat] {
    dict set tree_sinks [get_full_name $pin] $tree
  }
}
for {set round 0} {$round < 12} {incr round} {
  set adc     {}
  set divided {}
  foreach pin [::port_register_clocks] {
    set name [get_full_name $pin]
    if {![dict exists $tree_sinks $name]} {
      lappend divided $pin
    } elseif {[dict get $tree_sinks $name] eq "adc"} {
      lappend adc $pin
    }
  }
  if {![llength $adc] || ![llength $divided]} {
    error "port registers: [llength $adc] on the ADC tree, [llength $divided] on the divided clocks' trees"
  }
  set deficit [expr {[::mean_of $divided] - [::mean_of $adc]}]
  puts "Shift port registers, ADC round $round: [llength $adc] ADC registers [format %.3f $deficit] ns early against [llength $divided] on the divided clocks"
  if {$deficit <= 0.15} break
  ::insert_delay [::delay_cell $deficit] {} [list [get_pins u_adc_mux.u_cell/A1]] [::pin_location u_adc_mux.u_cell A1]
  detailed_placement
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Host tree delay, shift mode
# ---------------------------------------------------------------------------

# The host tree is the shortest, so the host registers among the port
# registers arrived 2.0 ns early at the slow corner on the routed chip.
# Delay cells at the host clock mux's output delay the whole host tree in
# both modes alike; the host ports' functional budgets count from the host
# registers' own mean arrival, and host_clk meets the other clocks only
# through synchronizers.
set host_mux [$::balance_block findInst u_host_mux.u_cell]
for {set round 0} {$round < 12} {incr round} {
  set ports [::port_register_clocks]
  set host_net [[$host_mux findITerm X] getNet]
  set host_sinks {}
  foreach pin [get_fanout -from [get_pins u_host_mux.u_cell/X] -endpoints_only -flat] {
    dict set host_sinks [get_full_name $pin] 1
  }
  set host {}
  foreach pin $ports {
    if {[dict exists $host_sinks [get_full_name $pin]]} {
      lappend host $pin
    }
  }
  if {![llength $host]} {
    error "no host register among the [llength $ports] port registers"
  }
  set deficit [expr {[::mean_of $ports] - [::mean_of $host]}]
  puts "Shift port registers, round $round: [llength $ports], mean [format %.3f [::mean_of $ports]] ns, [llength $host] host registers [format %.3f $deficit] ns early"
  if {$deficit <= 0.15} break
  ::insert_delay [::delay_cell $deficit] [$host_net getName] {} [::pin_location u_host_mux.u_cell X]
  detailed_placement
  estimate_parasitics -placement
}

repair_timing_helper -hold
set_mode func

detailed_placement
check_placement -verbose
