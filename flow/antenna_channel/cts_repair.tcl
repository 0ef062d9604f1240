# ---------------------------------------------------------------------------
# cts_repair.tcl : equal clock trees, then timing repair
# ---------------------------------------------------------------------------

# The port delays count from the mean register clock, which needs the tree
set ::clock_tree_built 1
source $::env(CHANNEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Insertion balance
# ---------------------------------------------------------------------------

# The three clocks arrive together at the partition pins, and every path
# among them is timed, so their trees must have equal insertion. Buffers are
# added at the root of the faster trees, one at a time, until each lies
# within a third of the allowance of the slowest at the slow corner.
set clocks    {clk_core clk_div2 clk_div4}
set tolerance 0.03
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
    insert_buffer -buffer_cell $cell -net $clock -location [list $x $y] \
      -buffer_name ${clock}_delay_$round -net_name ${clock}_delayed_$round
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
