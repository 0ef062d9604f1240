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
# within 0.05 ns of the latest, measured over the four partitions.
for {set round 0} {$round < 16} {incr round} {
  set means {}
  foreach clock $clocks {
    dict set means $clock [::partition_pins_mean $clock]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts "Partition pins, root round $round: [join [lmap {clock mean} $means {format "%s %.3f" $clock $mean}] {, }]"
  set added 0
  dict for {clock mean} $means {
    set deficit [expr {$target - $mean}]
    if {$deficit <= 0.05} continue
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
# that a cell that overshoots raises no new target for the rest.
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
    if {$deficit <= 0.05} continue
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
repair_timing_helper -hold
set_mode func

detailed_placement
check_placement -verbose
