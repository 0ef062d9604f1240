# ---------------------------------------------------------------------------
# clock_gen_place.tcl : clock generator beside the ref_clk pad
# ---------------------------------------------------------------------------

# The clock generator's cells are found by name after global placement and
# set in a small block at the south end of the east strip, above the ref_clk
# pad, where the trunks start. Left to the placer, they went wherever their
# ideal clock nets pulled them, once 1.3 mm away in the west strip. A
# placement region does the same job badly: the placer keeps every other
# cell out of a region's box, and at 60% utilization the cells it pushed out
# overflowed the channel below the column. The detailed placer legalizes
# the block with the rest.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set pad [$block findInst u_pad_ref_clk.u_cell]
if {$pad eq "NULL"} {
  error "the ref_clk pad is not in the design"
}
set generator {}
foreach inst [$block getInsts] {
  if {[string match u_clock_gen.* [$inst getName]]} {
    lappend generator $inst
  }
}
if {![llength $generator]} {
  error "no cell of the clock generator is in the design"
}

# The block's south-west corner: above the core's south edge by the
# margin, and west of the pad's centre by half the block's width
set columns 8
set pitch_x [expr {round(8.0 * $dbu)}]
set pitch_y [expr {round(3.78 * $dbu)}]
set box     [$pad getBBox]
set x0 [expr {([$box xMin] + [$box xMax]) / 2 - $columns * $pitch_x / 2}]
set x0 [expr {min(max($x0, [$core xMin]), [$core xMax] - $columns * $pitch_x)}]
set y0 [expr {[$core yMin] + round($::env(CORE_EDGE_MARGIN) * $dbu)}]

set k 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $generator] {
  if {[$inst isFixed]} continue
  $inst setLocation [expr {$x0 + ($k % $columns) * $pitch_x}] [expr {$y0 + ($k / $columns) * $pitch_y}]
  incr k
}
puts [format "Clock generator: %d cells set at %.1f %.1f um" $k [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
