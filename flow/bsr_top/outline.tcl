# ---------------------------------------------------------------------------
# outline.tcl : chip outline from partitions, top cells and pads
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] pad_plan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Each flop is counted at the area of the scan flop that replaces it
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ---------------------------------------------------------------------------
# Partition and top cell areas
# ---------------------------------------------------------------------------

set partition [$block findInst u_channel_0]
if {$partition eq "NULL"} {
  error "u_channel_0 is not in the netlist"
}
set partition_width  [expr {double([[$partition getMaster] getWidth]) / $dbu}]
set partition_height [expr {double([[$partition getMaster] getHeight]) / $dbu}]

set top_area  0.0
set west_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  set name [$master getName]
  if {[dict exists $scan_twins $name] && ![string match *u_stage? [$inst getName]]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set top_area [expr {$top_area + $area}]
  if {[regexp {^u_adc_(lane_[0-9]|fifo)[./]} [$inst getName]]} {
    set west_area [expr {$west_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Core
# ---------------------------------------------------------------------------

set site_width  0.48
set row_height  3.78
set utilization $::env(TOP_UTILIZATION)
set channel     $::env(PARTITION_CHANNEL)
set edge_margin $::env(CORE_EDGE_MARGIN)

# The column of four partitions or the taller of the west and east pad rows
# sets the height. A pad row between the corner cells reaches 30 um past
# the core at either end.
set ring_inset  [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) + $::env(IO_CORE_GAP)}]
set row_margin  [expr {2 * $::env(IO_CORE_GAP)}]
set column_height [expr {4 * $partition_height + 3 * $channel + 2 * $edge_margin}]
set core_height $column_height
foreach edge {west east} {
  set core_height [expr {max($core_height, [pad_edge_length [dict get $::pad_plan $edge]] - $row_margin)}]
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The strips hold the top's cells at the planned utilization, the ADC
# receiver in the west strip and the rest in the east strip
set west_strip [expr {max($::env(WEST_STRIP_MIN), $west_area / $utilization / $core_height)}]
set west_strip [expr {ceil($west_strip / $site_width) * $site_width}]
set east_area  [expr {$top_area - $west_area}]
set east_strip [expr {max($::env(EAST_STRIP_MIN), $east_area / $utilization / $core_height)}]
set core_width [expr {$west_strip + $partition_width + $east_strip}]

# The north and south pads must fit between the corner cells
foreach edge {north south} {
  set core_width [expr {max($core_width, [pad_edge_length [dict get $::pad_plan $edge]] - $row_margin)}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set east_strip [expr {$core_width - $west_strip - $partition_width}]

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------

# The core's corner lies on the site and row grid, so no row is cut short
set core_x     [expr {ceil($ring_inset / $site_width) * $site_width}]
set core_y     [expr {ceil($ring_inset / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x $core_y \
                        [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set ::env(BSR_WEST_STRIP) $west_strip

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "partition_um       %9.2f x %.2f" $partition_width $partition_height]
puts $report [format "column_um          %12.2f" $column_height]
puts $report [format "top_cell_area_um2  %12.1f" $top_area]
puts $report [format "west_cell_area_um2 %12.1f" $west_area]
puts $report [format "utilization        %12.2f" $utilization]
puts $report [format "west_strip_um      %12.2f" $west_strip]
puts $report [format "east_strip_um      %12.2f" $east_strip]
puts $report [format "core_um            %9.2f x %.2f" $core_width $core_height]
puts $report [format "core_area_mm2      %12.3f" [expr {$core_width * $core_height / 1e6}]]
puts $report [format "die_um             %9.2f x %.2f" $die_width $die_height]
puts $report [format "die_area_mm2       %12.3f" [expr {$die_width * $die_height / 1e6}]]
foreach edge {west east south north} {
  puts $report [format "%-18s %12.1f" ${edge}_pads_um [pad_edge_length [dict get $::pad_plan $edge]]]
}
puts $report "DIE_AREA           $::env(DIE_AREA)"
puts $report "CORE_AREA          $::env(CORE_AREA)"
close $report
puts "Chip outline: die [format %.1f $die_width] x [format %.1f $die_height] um, core [format %.1f $core_width] x [format %.1f $core_height] um"
