# ---------------------------------------------------------------------------
# cts_repair.tcl : equal clock trees, then timing repair
# ---------------------------------------------------------------------------

# The port delays count from the mean register clock, which needs the tree
set ::clock_tree_built 1
source $::env(CHANNEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Root fanout
# ---------------------------------------------------------------------------

# The tree builder can hang every leaf buffer of a small tree on its root
# (clk_div4's north-west tap once drove 14), over the library's fanout limit
# of 8, and no later repair touches a clock net. Such a root gets a level of
# buffers instead, each driving up to eight of its loads in order of x.
set root_block [ord::get_db_block]
set root_dbu   [$root_block getDbUnitsPerMicron]
set root_limit 8
set root_count 0
foreach clock {clk_core clk_div2 clk_div4} {
  foreach q {sw nw se ne} {
    foreach name [list ${clock}_tap_$q ${clock}_local_$q] {
      set inst [$root_block findInst $name]
      if {$inst eq "NULL"} continue
      set loads {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set box [$iterm getBBox]
          lappend loads [list [$box xMin] [$box yMin] [$iterm getInst] [[$iterm getMTerm] getName]]
        }
      }
      if {[llength $loads] <= $root_limit} continue
      set loads  [lsort -integer -index 0 $loads]
      set groups [expr {([llength $loads] + $root_limit - 1) / $root_limit}]
      set size   [expr {([llength $loads] + $groups - 1) / $groups}]
      for {set k 0} {$k < $groups} {incr k} {
        set group [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        set x 0.0
        set y 0.0
        set pins {}
        foreach load $group {
          lassign $load lx ly load_inst pin
          set x [expr {$x + double($lx) / $root_dbu / [llength $group]}]
          set y [expr {$y + double($ly) / $root_dbu / [llength $group]}]
          lappend pins [get_pins [$load_inst getName]/$pin]
        }
        # The buffer's name gets a number appended, so it is found by prefix
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
          -buffer_name root_split_${root_count}_ -net_name root_split_${root_count}_net
        set_dont_touch [get_cells root_split_${root_count}_*]
        incr root_count
      }
      puts "Root $name: [llength $loads] loads split over $groups buffers"
    }
  }
}
if {$root_count} {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Tap balance
# ---------------------------------------------------------------------------

# The local trees under a clock's four taps are built apart and differ in
# depth, so each tap whose registers are reached earlier than those of the
# clock's slowest tap by more than 0.07 ns gets a delay cell at its input,
# one at a time. A buffer there adds about 0.13 ns, so a tap closer than
# that is left as it is rather than made the new slowest.
set tap_block [ord::get_db_block]
set tap_dbu   [$tap_block getDbUnitsPerMicron]
set tap_count 0

proc ::tap_mean {tap} {
  set sinks [get_fanout -from [get_pins $tap/X] -endpoints_only -flat]
  set times [lmap pin $sinks {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Under a tap that holds clock gates, the gate drivers and the local root
# are balanced first, the same way: the gated registers come through a gate
# and a tree of its own, the others through the local tree.
foreach clock {clk_core clk_div2 clk_div4} {
  foreach q {sw nw se ne} {
    set branches {}
    foreach inst [$tap_block getInsts] {
      set name [$inst getName]
      if {[string match ${clock}_gates_${q}_* $name] || $name eq "${clock}_local_$q"} {
        lappend branches $name
      }
    }
    if {[llength $branches] < 2} continue
    for {set round 0} {$round < 6} {incr round} {
      set means [dict create]
      foreach branch $branches {
        dict set means $branch [::tap_mean $branch]
      }
      set target [tcl::mathfunc::max {*}[dict values $means]]
      puts "Branches of ${clock}_tap_$q, round $round: [join [lmap {b mean} $means {format "%s %.3f" $b $mean}] {, }]"
      set added 0
      dict for {branch mean} $means {
        set deficit [expr {$target - $mean}]
        if {$deficit <= 0.07} continue
        set cell [expr {$deficit >= 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4"}]
        set inst [$tap_block findInst $branch]
        set box  [[$inst findITerm A] getBBox]
        set feed [[$inst findITerm A] getNet]
        $inst setDoNotTouch 0
        $feed setDoNotTouch 0
        insert_buffer -buffer_cell $cell -load_pins [get_pins $branch/A] \
          -location [list [expr {double([$box xMin]) / $tap_dbu - 4.0}] [expr {double([$box yMin]) / $tap_dbu}]] \
          -buffer_name tap_delay_$tap_count -net_name tap_delay_${tap_count}_net
        $inst setDoNotTouch 1
        $feed setDoNotTouch 1
        set_dont_touch [get_cells tap_delay_$tap_count]
        incr tap_count
        incr added
      }
      if {!$added} break
      estimate_parasitics -placement
    }
  }
}

foreach clock {clk_core clk_div2 clk_div4} {
  set taps [lmap q {sw nw se ne} {
    if {[$tap_block findInst ${clock}_tap_$q] eq "NULL"} continue
    format %s_tap_%s $clock $q
  }]
  for {set round 0} {$round < 6} {incr round} {
    set means [dict create]
    foreach tap $taps {
      dict set means $tap [::tap_mean $tap]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts "Taps of $clock, round $round: [join [lmap {tap mean} $means {format "%s %.3f" $tap $mean}] {, }]"
    set added 0
    dict for {tap mean} $means {
      set deficit [expr {$target - $mean}]
      if {$deficit <= 0.07} continue
      set cell [expr {$deficit >= 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4"}]
      set inst [$tap_block findInst $tap]
      set box  [[$inst findITerm A] getBBox]
      set feed [[$inst findITerm A] getNet]
      $inst setDoNotTouch 0
      $feed setDoNotTouch 0
      insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] \
        -location [list [expr {double([$box xMin]) / $tap_dbu - 4.0}] [expr {double([$box yMin]) / $tap_dbu}]] \
        -buffer_name tap_delay_$tap_count -net_name tap_delay_${tap_count}_net
      $inst setDoNotTouch 1
      $feed setDoNotTouch 1
      set_dont_touch [get_cells tap_delay_$tap_count]
      incr tap_count
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }
}

# ---------------------------------------------------------------------------
# Insertion balance
# ---------------------------------------------------------------------------

# The three clocks arrive together at the partition pins, and every path
# among them is timed, so their trees must have equal insertion. Buffers are
# added at the root of the faster trees, one at a time, until each lies
# within 0.07 ns of the slowest at the slow corner. A buffer there adds
# about 0.1 ns, and a closer tolerance had the clocks overtake each other
# round after round.
set clocks    {clk_core clk_div2 clk_div4}
set tolerance 0.07
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]

proc mean_insertions {clocks} {
  set means {}
  foreach clock $clocks {
    set pins [dict get [::clock_arrival::sinks $clock] slow]
    dict set means $clock [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  return $means
}

for {set round 0} {$round < 12} {incr round} {
  set means  [mean_insertions $clocks]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts "Clock insertion, round $round: [join [lmap {clock mean} $means {format "%s %.3f" $clock $mean}] {, }]"
  set added 0
  dict for {clock mean} $means {
    set deficit [expr {$target - $mean}]
    if {$deficit <= $tolerance} continue
    set cell [expr {$deficit > 0.2 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    set port [$block findBTerm $clock]
    set box  [$port getBBox]
    set x    [expr {double([$box xMin]) / $dbu - 5.0}]
    set y    [expr {double([$box yMin]) / $dbu}]
    set receiver [$block findInst ${clock}_receiver]
    $receiver setDoNotTouch 0
    insert_buffer -buffer_cell $cell -net $clock -location [list $x $y] \
      -buffer_name ${clock}_delay_$round -net_name ${clock}_delayed_$round
    $receiver setDoNotTouch 1
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The port delays move with the balanced trees, so the SDC is read again
source $::env(CHANNEL_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing_helper

detailed_placement
check_placement -verbose
