# ---------------------------------------------------------------------------
# partitions.tcl : the four partitions in one column
# ---------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set channel [expr {round($::env(PARTITION_CHANNEL) * $dbu)}]
set margin  [expr {round($::env(CORE_EDGE_MARGIN) * $dbu)}]

# Partition origins on a 3.36 um grid, the common multiple of the 0.42 and
# 0.48 um track pitches, so that its pins lie on the top's tracks
set grid    [expr {round(3.36 * $dbu)}]

# The partitions are found by their abstract, then ordered by instance name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "antenna_channel"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
  error "expected four antenna_channel instances, found [llength $partitions]"
}

# The column stands beside the west strip, u_channel_0 at the north, and is
# centred in the core height, which the pad rows can make taller than the
# column. Each partition is rounded upwards, so no channel grows beyond its
# width.
set x [expr {[$core xMin] + round($::env(BSR_WEST_STRIP) * $dbu)}]
set x [expr {($x / $grid) * $grid}]

# The channels are taken down to the grid here, so that the column is
# measured as it is built and centred: rounding each partition upwards
# instead left the channels 2.96 um short and put the difference of all
# three into the margin below the column (53.76 um against 50). The half
# of the spare height above the column is rounded up, since each partition
# then moves up to the grid.
set channel [expr {($channel / $grid) * $grid}]
set column [expr {3 * $channel}]
foreach inst $partitions {
  set column [expr {$column + [[$inst getMaster] getHeight]}]
}
set spare [expr {[$core dy] - 2 * $margin - $column}]
if {$spare < 0} {
  error "the core is [expr {-$spare / $dbu}] um too short for the partitions' column"
}
set top [expr {[$core yMax] - $margin - (($spare / 2 + $grid - 1) / $grid) * $grid}]
foreach inst $partitions {
  set height [[$inst getMaster] getHeight]
  set y [expr {$top - $height}]
  set y [expr {(($y + $grid - 1) / $grid) * $grid}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set top [expr {$y - $channel}]
}
