# ---------------------------------------------------------------------------
# cts_trunks.tcl : own trunks to the partition clock pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The hook runs inside a procedure, so what the procedures below share is
# global
set ::trunk_inverter sg13g2_inv_16
set ::trunk_buffer   sg13g2_buf_16
set ::root_buffer    sg13g2_buf_16
set ::root_inverter  sg13g2_inv_8
set ::trunk_step     600.0
set ::clock_cells    {}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# A cell that takes over the given loads from their net and drives them on
# a new net, named after the cell with _net added. A net may not share its
# cell's name: in the SPEF that sign-off extracts, a node such as NAME:22 of
# that net then reads as pin 22 of the cell, and the net is timed with no
# wire at all (0.85 ns too early on the trunks at the slow corner). A load that repair must keep, such as the
# generator's delay cell, is kept again once it is moved.
proc ::clock_cell {master_name name loads x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set input_net [[lindex $loads 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    set kept [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $net
    [$load getInst] setDoNotTouch $kept
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  lappend ::clock_cells $name
  return $cell
}

proc ::pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc ::input_of {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# ---------------------------------------------------------------------------
# Root split
# ---------------------------------------------------------------------------

# The tree builder balances a branch behind a buffer against the other
# sinks of its net, so a net whose sinks must not wait for each other is cut
# at its driver: each group of loads gets a root cell of its own there.
proc ::other_loads {driver loads} {
  set rest {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm ne $driver && $iterm ni $loads} {
      lappend rest $iterm
    }
  }
  return $rest
}

proc ::split_root {driver loads name_loads name_rest} {
  lassign [::pin_point $driver] x y
  set rest [::other_loads $driver $loads]
  ::clock_cell $::root_buffer $name_loads $loads $x $y
  ::clock_cell $::root_buffer $name_rest $rest $x $y
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# Cells along a straight run from a driver at one point to a load at
# another, evenly spaced at about the trunk step. The wires are rounded to
# the nearest whole number of steps, so that the three clocks' trunks,
# whose pins lie up to 80 um apart, get the same cells. Returns the load
# pin that the driver is to take and the number of inverters added.
proc ::run_cells {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {max(1, round((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_step)) - 1}
}

proc ::trunk_run {prefix load from to {first ""}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set cells  [::run_cells $from $to]
  set target $load
  set inverters 0
  for {set k $cells} {$k > 0} {incr k -1} {
    set share [expr {double($k) / ($cells + 1)}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set master $::trunk_inverter
    if {$k == 1 && $first ne ""} {
      set master $first
    }
    set cell [::clock_cell $master ${prefix}_$k [list $target] $x $y]
    set target [::input_of $cell]
    if {$master eq $::trunk_inverter} {
      incr inverters
    }
  }
  list $target $inverters
}

# A run whose inversions, with those below it, come to an even number: the
# cell nearest the driver becomes a buffer, or where the run has no cell an
# inverter is added at the driver's end.
proc ::even_run {prefix load from to inversions} {
  set cells [::run_cells $from $to]
  if {($inversions + $cells) % 2 == 0} {
    return [lindex [::trunk_run $prefix $load $from $to] 0]
  }
  if {$cells > 0} {
    return [lindex [::trunk_run $prefix $load $from $to $::trunk_buffer] 0]
  }
  lassign $from x y
  ::input_of [::clock_cell $::trunk_inverter ${prefix}_0 [list $load] $x $y]
}

# An H-tree over the partition pins of one clock, built from the pins
# upward: neighbouring nodes are joined pairwise at their midpoint until one
# node remains, so that every path passes the same cells and the same
# lengths of wire. A node is {loads x y inversions}; the lowest nodes are
# the pins themselves.
proc ::build_trunk {clock pins x_trunk} {
  set nodes [lmap point [lsort -real -index 2 [lmap pin $pins {list $pin {*}[::pin_point $pin]}]] {
    lassign $point iterm x y
    list $iterm $x_trunk $y 0
  }]

  set level 0
  while {[llength $nodes] > 1} {
    set parents {}
    foreach {left right} $nodes {
      lassign $left  left_load  x left_y  inversions
      lassign $right right_load x right_y
      set y [expr {($left_y + $right_y) / 2.0}]
      set prefix ${clock}_trunk_${level}_[llength $parents]
      lassign [::trunk_run ${prefix}_south $left_load [list $x $y] [list $x $left_y]] left_load south
      lassign [::trunk_run ${prefix}_north $right_load [list $x $y] [list $x $right_y]] right_load north
      if {$south != $north} {
        error "$prefix has $south cells south and $north north"
      }
      set node [::clock_cell $::trunk_inverter $prefix [list $left_load $right_load] $x $y]
      lappend parents [list [::input_of $node] $x $y [expr {$inversions + $south + 1}]]
    }
    set nodes $parents
    incr level
  }
  lindex $nodes 0
}

# ---------------------------------------------------------------------------
# Clock generator outputs
# ---------------------------------------------------------------------------

# The ref_clk pad also reaches the scan bypass of the ADC and host clock
# muxes, 1.3 mm and more from the generator, and the tree builder held the
# generator's inputs back to meet them. The bypass gets a buffer and a tree
# of its own at the pad. The generator's seven inputs lie within 40 um of
# each other and get an inverter of their own there, fed from the pad by a
# run of trunk cells, with no tree built below it.
set pad       [[$block findInst u_pad_ref_clk.u_cell] findITerm p2c]
set bypass    {}
set generator {}
foreach iterm [[$pad getNet] getITerms] {
  if {$iterm eq $pad} continue
  if {[[$iterm getInst] getName] in {u_adc_mux.u_cell u_host_mux.u_cell}} {
    lappend bypass $iterm
  } else {
    lappend generator $iterm
  }
}
set x_sum 0.0
set y_sum 0.0
foreach iterm $generator {
  lassign [::pin_point $iterm] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set x_generator [expr {$x_sum / [llength $generator]}]
set y_generator [expr {$y_sum / [llength $generator]}]
set root [::clock_cell $::trunk_inverter ref_clk_generator_root $generator $x_generator $y_generator]
lassign [::pin_point $pad] x_pad y_pad
::even_run ref_clk_generator_feed [::input_of $root] [list $x_pad $y_pad] [list $x_generator $y_generator] 1
::clock_cell $::root_buffer ref_clk_bypass_root $bypass $x_pad $y_pad
set ::tree_roots [list ref_clk_bypass_root]

# The delay cell also drives the scan bypass of all four generator muxes,
# and with that load its slow edge set clk_core's mux 0.06 ns after the
# divided clocks' muxes. The bypass inputs, which count only in test mode,
# get a buffer of their own, so that the cell drives clk_core's mux alone.
set delay_output [[$block findInst u_clock_gen.u_core_delay.u_cell] findITerm X]
set core_input   [[$block findInst u_clock_gen.u_core_mux.u_cell] findITerm A0]
set test_inputs  [::other_loads $delay_output [list $core_input]]
lassign [::pin_point $core_input] x y
::clock_cell sg13g2_buf_4 ref_clk_test_bypass $test_inputs $x $y

# Each divided clock and clk_core leaves its mux on a short net with two
# buffers: one heads the trunk to the four partition pins, the other the
# tree of the top registers, which the tree builder makes alone. The three
# trunks run side by side, 8 um apart, just outside the partitions' halo.
# The lane nearest the halo routed with the least capacitance, and goes to
# clk_div4, whose pins lie 80 um further north than the others'; clk_core,
# whose mux switches first, takes the outer lane.
set lane 0
foreach {clock mux} {clk_div4 u_clock_gen.u_div4_mux.u_cell
                     clk_div2 u_clock_gen.u_div2_mux.u_cell
                     clk_core u_clock_gen.u_core_mux.u_cell} {
  set output [[$block findInst $mux] findITerm X]
  set pins {}
  set x_edge 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
      set x_edge [expr {max($x_edge, [[[$iterm getInst] getBBox] xMax])}]
    }
  }
  if {[llength $pins] != 4} {
    error "$clock reaches [llength $pins] partition pins, not 4"
  }
  set x [expr {double($x_edge) / $dbu + $::env(MACRO_HALO) + 1.0 + 8.0 * $lane}]
  incr lane
  lassign [::build_trunk $clock $pins $x] input x_center y_center inversions
  lassign [::pin_point $output] x_mux y_mux
  lassign [::trunk_run ${clock}_trunk_feed $input [list $x_mux $y_mux] [list $x $y_center]] input added

  # The root is an inverter where the trunk below it inverts an odd number
  # of times. A small one, since the mux drives it.
  set root_master [expr {($inversions + $added) % 2 ? $::root_inverter : $::root_buffer}]
  set top_sinks [::other_loads $output [list $input]]
  ::clock_cell $root_master ${clock}_trunk_root [list $input] $x_mux $y_mux
  ::clock_cell $::root_buffer ${clock}_top_root $top_sinks $x_mux $y_mux
  lappend ::tree_roots ${clock}_top_root
  puts [format "Trunk of %s: centre at %.0f um" $clock $y_center]
}

# ---------------------------------------------------------------------------
# ADC clock
# ---------------------------------------------------------------------------

# The falling-edge capture flops see the adc_clk pad's slow falling edge,
# about 1.1 ns later than its rising edge at the slow corner. They get a
# shallow tree of their own at the ADC clock mux, which the tree builder
# makes apart from the deep tree of the rising-edge registers.
set output [[$block findInst u_adc_mux.u_cell] findITerm X]
set falling {}
foreach iterm [[$output getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
    lappend falling $iterm
  }
}
if {![llength $falling]} {
  error "no inverter for the falling-edge ADC flops on the ADC clock"
}
::split_root $output $falling adc_clk_fall_root adc_clk_rise_root
lappend ::tree_roots adc_clk_fall_root adc_clk_rise_root

# Repair keeps every cell placed here, and the tree builder the trunks'
# nets. The root nets are left free for the trees built on them.
foreach name $::clock_cells {
  set_dont_touch [get_cells $name]
  if {$name ni $::tree_roots} {
    set_dont_touch [get_nets ${name}_net]
  }
}
puts "Clock cells placed ahead of the tree: [llength $::clock_cells]"
