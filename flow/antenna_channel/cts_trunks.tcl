# ---------------------------------------------------------------------------
# cts_trunks.tcl : matched trunks from the clock pins to four quadrant taps
# ---------------------------------------------------------------------------

# The partition lies flat, and its clock pins sit at mid-height on its east
# edge, 1,250 um from its westmost registers. Trees built from the pins alone
# took 1.8 to 1.9 ns at the slow corner. Each of clk_core, clk_div2 and
# clk_div4 gets a trunk of its own instead: a receiver at the pin, a run west
# along the band between the memories to the core's centre, and an H to four
# taps at the centres of the core's quadrants. Every clock load of a
# quadrant hangs on that quadrant's tap, and the tree builder builds a local
# tree under each tap. The three trunks use the same cells and the same
# lengths, in lanes a few microns apart, so the clocks stay matched, and the
# registers of a clock crossing that lie in one quadrant hang on taps of
# that quadrant for every clock.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The hook runs inside a procedure, so what the procedures below share is
# global
set ::receiver_buffer sg13g2_buf_16
set ::node_inverter   sg13g2_inv_16
set ::tap_buffer      sg13g2_buf_16
set ::lane_pitch      6.0
set ::gate_driver     sg13g2_buf_8
set ::gates_per_driver 8
set ::clock_cells     {}
set ::tap_cells       {}
set ::root_cells      {}

# A cell that takes over the given loads from their net and drives them on
# a new net, named after the cell with _net added. A net may not share its
# cell's name: in the SPEF that sign-off extracts, a node such as NAME:22 of
# that net then reads as pin 22 of the cell, and the net loses its wire.
proc ::clock_cell {master_name name loads x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set input_net [[lindex $loads 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $net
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

proc ::input_of {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc ::pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

set x_min [expr {double([$core xMin]) / $dbu}]
set y_min [expr {double([$core yMin]) / $dbu}]
set x_max [expr {double([$core xMax]) / $dbu}]
set y_max [expr {double([$core yMax]) / $dbu}]
set x_mid [expr {($x_min + $x_max) / 2.0}]
set y_mid [expr {($y_min + $y_max) / 2.0}]

# Quadrant of a point, as west or east and south or north
proc ::quadrant {x y x_mid y_mid} {
  format %s%s [expr {$y < $y_mid ? "s" : "n"}] [expr {$x < $x_mid ? "w" : "e"}]
}

set tap_x [dict create w [expr {($x_min + $x_mid) / 2.0}] e [expr {($x_mid + $x_max) / 2.0}]]
set tap_y [dict create s [expr {($y_min + $y_mid) / 2.0}] n [expr {($y_mid + $y_max) / 2.0}]]

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Placement puts a clock gate by its enable logic, at one end of its
# registers' span (the slot trackers' seed gates lay up to 360 um from
# their far registers), and its own tree then took 0.35 to 0.6 ns. Each
# gate moves to the middle of its registers; legalisation follows the tree.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} continue
  set gx 0.0
  set gy 0.0
  foreach iterm $sinks {
    lassign [::pin_point $iterm] px py
    set gx [expr {$gx + $px / [llength $sinks]}]
    set gy [expr {$gy + $py / [llength $sinks]}]
  }
  $inst setLocation [expr {round($gx * $dbu)}] [expr {round($gy * $dbu)}]
  incr moved
}
puts "Clock gates moved to the middle of their registers: $moved"

# ---------------------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------------------

set lane 0
foreach clock {clk_core clk_div2 clk_div4} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "the partition has no $clock pin"
  }
  set net [$port getNet]
  set loads [dict create sw {} nw {} se {} ne {}]
  foreach iterm [$net getITerms] {
    lassign [::pin_point $iterm] x y
    dict lappend loads [::quadrant $x $y $x_mid $y_mid] $iterm
  }
  set offset [expr {$::lane_pitch * $lane}]
  incr lane

  # Taps at the quadrant centres, each driving its quadrant's loads. A
  # quadrant without loads of the clock gets no tap.
  set taps [dict create]
  dict for {q iterms} $loads {
    if {![llength $iterms]} continue
    set x [expr {[dict get $tap_x [string index $q 1]] + $offset}]
    set y [expr {[dict get $tap_y [string index $q 0]] + $offset}]
    dict set taps $q [::clock_cell $::tap_buffer ${clock}_tap_$q $iterms $x $y]
    lappend ::tap_cells ${clock}_tap_$q

    # The clock gates of the quadrant hang on the tap itself, through gate
    # drivers of at most eight gates each, and the quadrant's other loads
    # on a local root beside the tap, whose net gets the local tree. Hung
    # at the leaves of the local tree, the gates came 0.5 to 0.75 ns after
    # the tap, ahead of their own trees.
    set gates {}
    set others {}
    foreach iterm $iterms {
      if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      } else {
        lappend others $iterm
      }
    }
    if {![llength $gates]} {
      lappend ::root_cells ${clock}_tap_$q
      continue
    }
    set gates [lsort -command {apply {{a b} {
      expr {[lindex [::pin_point $a] 1] < [lindex [::pin_point $b] 1] ? -1 : 1}
    }}} $gates]
    set drivers [expr {([llength $gates] + $::gates_per_driver - 1) / $::gates_per_driver}]
    set size [expr {([llength $gates] + $drivers - 1) / $drivers}]
    for {set k 0} {$k < $drivers} {incr k} {
      set group [lrange $gates [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
      set gx 0.0
      set gy 0.0
      foreach iterm $group {
        lassign [::pin_point $iterm] px py
        set gx [expr {$gx + $px / [llength $group]}]
        set gy [expr {$gy + $py / [llength $group]}]
      }
      ::clock_cell $::gate_driver ${clock}_gates_${q}_$k $group $gx $gy
    }
    if {[llength $others]} {
      ::clock_cell $::tap_buffer ${clock}_local_$q $others [expr {$x + 8.0}] $y
      lappend ::root_cells ${clock}_local_$q
    }
  }

  # The H: one inverter at the middle of each vertical bar, one at the
  # core's centre
  set y_bar [expr {$y_mid + $offset}]
  set arms {}
  foreach side {w e} {
    set x [expr {[dict get $tap_x $side] + $offset}]
    set inputs {}
    foreach q [list s$side n$side] {
      if {[dict exists $taps $q]} {
        lappend inputs [::input_of [dict get $taps $q]]
      }
    }
    if {![llength $inputs]} continue
    lappend arms [::input_of [::clock_cell $::node_inverter ${clock}_arm_$side $inputs $x $y_bar]]
  }
  set centre [::clock_cell $::node_inverter ${clock}_centre $arms [expr {$x_mid + $offset}] $y_bar]

  # The receiver at the pin drives the run to the centre
  lassign [::pin_point [lindex [$port getBPins] 0]] x_pin y_pin
  ::clock_cell $::receiver_buffer ${clock}_receiver [list [::input_of $centre]] [expr {$x_max - 4.0}] $y_pin
  puts [format "Trunk of %s: taps %s" $clock [join [lmap q {sw nw se ne} {format "%s %d" $q [llength [dict get $loads $q]]}] {, }]]
}

# Repair keeps every cell placed here and the nets between them. The root
# nets are left free for the trees built on them.
foreach name $::clock_cells {
  set_dont_touch [get_cells $name]
  if {$name ni $::root_cells} {
    set_dont_touch [get_nets ${name}_net]
  }
}
puts "Clock cells placed ahead of the tree: [llength $::clock_cells]"
