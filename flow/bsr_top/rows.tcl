# ---------------------------------------------------------------------------
# rows.tcl : rows cut under the partitions and out of the channels
# ---------------------------------------------------------------------------

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# The channels between the partitions, and the margins above and below the
# column, carry the wires between the strips and the partition pins. Cells
# placed in them take the channels' few horizontal tracks and join nets that
# the global router leads across the partitions. Placement blockages do not
# keep the global placer out, so the channel rows are taken out for
# placement and come back for the clock tree (channel_rows.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "antenna_channel"} {
    set box [$inst getBBox]
    set column_lx [expr {[$box xMin] - $halo}]
    set column_ux [expr {[$box xMax] + $halo}]
  }
}

proc row_piece {block row name from to} {
  set site  [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] x y
  set first [expr {($from - $x + $width - 1) / $width}]
  set count [expr {($to - $x) / $width - $first}]
  if {$count > 0} {
    odb::dbRow_create $block $name $site [expr {$x + $first * $width}] $y \
      [$row getOrient] [$row getDirection] $count [$row getSpacing]
  }
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_lx || [$box xMax] <= $column_ux} continue
  set name [$row getName]
  row_piece $block $row ${name}_west [$box xMin] $column_lx
  row_piece $block $row ${name}_east $column_ux [$box xMax]
  odb::dbRow_destroy $row
  incr removed
}
puts "Rows taken out of the channels: $removed"
