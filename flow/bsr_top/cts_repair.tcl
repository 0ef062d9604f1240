# ---------------------------------------------------------------------------
# cts_repair.tcl : top and ADC trees balanced, then timing repair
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

proc ::mean_of_pins {pins} {
  set times [lmap pin $pins {::mean_arrival $pin}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Register clock pins of a clock's top tree
proc ::top_sinks {clock} {
  get_fanout -from [get_pins ${clock}_top_root/X] -endpoints_only -flat
}

# A delay cell for the time to make up, the longest that does not
# overshoot it. Ahead of a root buffer at the slow corner a delay gate
# adds about 0.22 ns, sg13g2_buf_1 0.20 and sg13g2_buf_4 0.08.
proc ::delay_cell {deficit} {
  if {$deficit >= 0.25} {
    return sg13g2_dlygate4sd1_1
  } elseif {$deficit >= 0.2} {
    return sg13g2_buf_1
  }
  return sg13g2_buf_4
}

# One cell ahead of the given loads, or of the whole net, beside a pin. The
# trunk cells are kept from repair, so the flag is lifted while a load of
# theirs moves to the new cell.
proc ::insert_delay {cell net loads location} {
  set name balance_delay_$::balance_count
  set wire balance_net_$::balance_count
  incr ::balance_count
  lassign $location x y
  set kept {}
  foreach load $loads {
    set inst [$::balance_block findInst [get_full_name [get_property $load instance]]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  if {[llength $loads]} {
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name $wire
  } else {
    insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
      -buffer_name $name -net_name $wire
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set_dont_touch [get_cells $name]
}

# Beside a pin, 6 um east of it
proc ::pin_location {inst_name pin_name} {
  set box [[[$::balance_block findInst $inst_name] findITerm $pin_name] getBBox]
  list [expr {double([$box xMax]) / $::balance_dbu + 6.0}] [expr {double([$box yMin]) / $::balance_dbu}]
}

set clocks {clk_core clk_div2 clk_div4}

# ---------------------------------------------------------------------------
# Top trees
# ---------------------------------------------------------------------------

# The three clocks meet at the top's handoffs and at the top's ports to
# the partitions, so their top trees end together. The tree of clk_core
# holds only the generator's phase and reset registers and is far shorter
# than the others. The earlier trees are delayed at their root buffer until
# each lies within 0.1 ns of the target, as a mean over its registers. The
# target is taken once, so that a cell that overshoots raises no new
# target for the others.
#
# The target is the latest tree, and no earlier than the partition pins
# plus the top lead. The flat partition's own tree takes 1.65 to 1.96 ns at
# the slow corner from its pins, behind its trunks and the trees of its
# clock gates, so the top registers must end at least 1.3 ns after the pins
# for the pairs across a partition edge to keep within 0.6 ns, and the
# top's limit of 3.5 ns leaves little above that. This estimate puts the
# pins about 0.35 ns later than the routed chip and the top registers
# about 0.1 ns later, so a lead of 0.95 ns gave 1.06 to 1.33 ns after
# routing and one of 1.25 ns 1.39 to 1.65 ns, 0.009 ns past the limit on
# one register; 1.2 ns missed it by 0.037 ns on another build. The lead is
# 1.15 ns, and the registers that launch into the partitions are delayed
# on their own below. With the partition's clock gates hung on its taps,
# its tree came about 0.25 ns shorter, and the same lead put the top
# registers at 3.06 to 3.36 ns and the partition registers at 3.07 to
# 3.32 ns in the routed chip, so the lead stays. The clk_core tree is mostly delay
# cells, which came out 0.15 ns later against the other two trees after
# routing, so its target is lower.
set top_lead  1.15
set core_lead  0.0
set pins   [get_pins {u_channel_*/clk_core u_channel_*/clk_div2 u_channel_*/clk_div4}]
set target [expr {[::mean_of_pins $pins] + $top_lead}]
foreach clock $clocks {
  set target [expr {max($target, [::mean_of_pins [::top_sinks $clock]])}]
}
for {set round 0} {$round < 20} {incr round} {
  set means {}
  foreach clock $clocks {
    dict set means $clock [::mean_of_pins [::top_sinks $clock]]
  }
  puts "Top registers, round $round: [join [lmap {clock mean} $means {format "%s %.3f" $clock $mean}] {, }], target [format %.3f $target]"
  set added 0
  dict for {clock mean} $means {
    set deficit [expr {$target - $mean}]
    if {$clock eq "clk_core"} {
      set deficit [expr {$deficit + $core_lead}]
    }
    if {$deficit <= 0.1} continue
    ::insert_delay [::delay_cell $deficit] {} [list [get_pins ${clock}_top_root/A]] [::pin_location ${clock}_top_root A]
    incr added
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}

# The divided clocks' top trees spread over 0.17 ns after routing, and the
# earliest registers pair with partition registers that arrive last. A
# leaf net whose registers lie more than 0.03 ns before their tree's mean
# gets a buffer ahead of them. This estimate sees a spread of about 0.1 ns
# and finds few such leaves (one on clk_div2 on the routed chip).
foreach clock {clk_div2 clk_div4} {
  set sinks [::top_sinks $clock]
  set mean  [::mean_of_pins $sinks]
  set early [dict create]
  foreach pin $sinks {
    if {[::mean_arrival $pin] < $mean - 0.03} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $early {
    set first [lindex $pins 0]
    ::insert_delay sg13g2_buf_4 {} $pins \
      [::pin_location [get_full_name [get_property $first instance]] [get_name [get_property $first liberty_port]]]
  }
  puts "Top registers of $clock: [dict size $early] early leaves delayed"
}
# The top registers that launch into the partitions pair with partition
# registers up to 0.3 ns later than the partition's mean, behind its clock
# gates, and the pairs across the edge came out at 0.60 to 0.63 ns on the
# routed chip with the top's latest register at 3.54 ns. Those launching
# registers, where they lie before the top tree's mean plus 0.05 ns, get a
# buffer ahead of their clock pins, leaf by leaf, which takes them about
# 0.1 ns later while the rest of the tree, and its latest register, stay.
set inputs {}
foreach pin [get_pins u_channel_*/*] {
  if {[get_property $pin direction] ne "input"} continue
  if {[string match {u_channel_*/clk_*} [get_full_name $pin]]} continue
  lappend inputs $pin
}
set launch [dict create]
foreach start [get_fanin -to $inputs -startpoints_only -flat] {
  if {[catch {get_full_name [get_property $start instance]} inst]} continue
  set clock_pin [get_pins -quiet $inst/CLK]
  if {[llength $clock_pin]} {
    dict set launch $inst $clock_pin
  }
}
foreach clock $clocks {
  set sinks [::top_sinks $clock]
  set mean  [::mean_of_pins $sinks]
  set late  [dict create]
  foreach pin $sinks {
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $launch $inst] && [::mean_arrival $pin] < $mean + 0.05} {
      dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $late {
    set first [lindex $pins 0]
    ::insert_delay sg13g2_buf_4 {} $pins \
      [::pin_location [get_full_name [get_property $first instance]] [get_name [get_property $first liberty_port]]]
  }
  puts "Top registers of $clock: [dict size $late] leaves into the partitions delayed"
}

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Partition pins
# ---------------------------------------------------------------------------

# Each trunk is matched by construction, but the three muxes switch up to
# 0.04 ns apart, and the pins of clk_div4 lie 80 um further north. The
# trunks are trimmed by the strength of their root cell while the three
# clocks' pins lie more than 0.02 ns apart: the latest clock gets the next
# stronger root or, where that does not narrow the spread, the earliest
# the next weaker one. A swap that does not narrow it is taken back.
# Slowing a trunk also delays its partition registers, which already
# arrive last against the top, so the stronger root is tried first.
set stronger {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
              sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set weaker   {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_2
              sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
proc ::swap_root {clock master} {
  set root [$::balance_block findInst ${clock}_trunk_root]
  set old  [[$root getMaster] getName]
  $root setDoNotTouch 0
  $root swapMaster [[ord::get_db] findMaster $master]
  $root setDoNotTouch 1
  estimate_parasitics -placement
  return $old
}
# Routing moves each clock's pins against this estimate by a few hundredths
# of a nanosecond, differently on each layout: clk_div2 and clk_div4 came
# out 0.012 and 0.017 ns later against clk_core than estimated on release
# 1.4's chip, and 0.022 and 0.029 ns earlier on the chip of the mended
# tracker, where a bias of 0.04 ns on clk_div2 kept the trim from slowing
# that trunk and left the routed pins 0.14 ns apart. The trim therefore
# counts every clock as estimated.
set ::pin_bias {clk_core 0.0 clk_div2 0.0 clk_div4 0.0}
proc ::pin_means {clocks} {
  lmap clock $clocks {expr {[::mean_of_pins [get_pins u_channel_*/$clock]] + [dict get $::pin_bias $clock]}}
}
proc ::pin_spread {clocks} {
  set means [::pin_means $clocks]
  expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}
}
# Tries the next root of a clock from the given table, and keeps it if the
# spread narrows
proc ::try_root {clocks clock table} {
  set master [[[$::balance_block findInst ${clock}_trunk_root] getMaster] getName]
  if {![dict exists $table $master]} {
    return 0
  }
  set before [::pin_spread $clocks]
  ::swap_root $clock [dict get $table $master]
  if {[::pin_spread $clocks] < $before} {
    return 1
  }
  ::swap_root $clock $master
  return 0
}
for {set round 0} {$round < 6} {incr round} {
  if {[::pin_spread $clocks] <= 0.02} break
  set order  [lsort -real -indices [::pin_means $clocks]]
  set early  [lindex $clocks [lindex $order 0]]
  set late   [lindex $clocks [lindex $order end]]
  if {![::try_root $clocks $late $stronger] && ![::try_root $clocks $early $weaker]} break
  puts "Partition pins, trim round $round: [join [lmap clock $clocks mean [::pin_means $clocks] {format "%s %.3f" $clock $mean}] {, }]"
}

# ---------------------------------------------------------------------------
# ADC clock
# ---------------------------------------------------------------------------

# The falling-edge capture flops have a tree of their own, but the pad's
# falling edge still reaches them late against the rising-edge registers
# that take their byte. The rising tree is delayed at its root until its
# registers lie within 0.35 ns before the falling-edge flops, which keeps
# the pair within its skew limit at the other corners too, where the
# pad's edges lie closer together.
#
# The pad's falling edge depends on the transition at its input, which
# the SDC's driving cell gives into the port's net. The routed chip's
# extraction puts 1.86 pF of bond pad on that net, and nothing stands for
# it here, so the ADC trees are measured with that load on the port.
set_load 1.86 [get_ports adc_clk]
proc ::adc_means {} {
  set rising  {}
  set falling {}
  foreach pin [get_fanout -from [get_pins adc_clk_rise_root/X] -endpoints_only -flat] {
    lappend rising [::mean_arrival $pin]
  }
  lassign [[lindex [get_clocks adc_clk] 0] waveform] rise fall
  set half [expr {$fall * 1e9}]
  foreach pin [get_fanout -from [get_pins adc_clk_fall_root/X] -endpoints_only -flat] {
    lappend falling [expr {[::mean_arrival $pin] - $half}]
  }
  list [expr {[tcl::mathop::+ {*}$rising] / [llength $rising]}] \
       [expr {[tcl::mathop::+ {*}$falling] / [llength $falling]}]
}
for {set round 0} {$round < 12} {incr round} {
  lassign [::adc_means] rising falling
  puts [format "ADC registers, round %d: rising %.3f ns, falling %.3f ns" $round $rising $falling]
  set deficit [expr {$falling - 0.35 - $rising}]
  if {$deficit <= 0.07} break
  ::insert_delay [::delay_cell $deficit] {} [list [get_pins adc_clk_rise_root/A]] [::pin_location adc_clk_rise_root A]
  detailed_placement
  estimate_parasitics -placement
}
set_load 0 [get_ports adc_clk]

foreach clock $clocks {
  set arrivals [lmap pin [get_pins u_channel_*/$clock] {format %.3f [::mean_arrival $pin]}]
  puts "Partition pins of $clock: [join $arrivals {, }] ns; top registers [format %.3f [::mean_of_pins [::top_sinks $clock]]] ns"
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

# The trunks' nets are free again for the diodes that global routing puts
# at the partition pins; their cells stay kept.
foreach net [$::balance_block getNets] {
  if {[$net isDoNotTouch] && [regexp {^(clk_(core|div2|div4)_trunk|ref_clk_generator)} [$net getName]]} {
    $net setDoNotTouch 0
  }
}
