# ---------------------------------------------------------------------------
# outline.tcl : partition outline from the synthesized cell area
# ---------------------------------------------------------------------------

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
# Areas
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macro_row_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $scan_twins $name] && ![string match *u_stage? [$inst getName]]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match *u_preamble_buffer* [$inst getName]]} {
      set macro_row_width [expr {$macro_row_width + double([$master getWidth]) / $dbu}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Core and die
# ---------------------------------------------------------------------------

# The core's height is the given number of rows. Its width holds the cells
# at the utilization, unless the preamble buffers, side by side with their
# halos and a 40 um channel on either side, need it wider.
set utilization $::env(PARTITION_UTILIZATION)
set rows        $::env(PARTITION_ROWS)
set halo        $::env(MACRO_HALO)
set site_width  0.48
set row_height  3.78
set margin_x    4.80
set margin_y    3.78

# Placement adds tie cells and repair buffers, and the clock trunks, the
# trees and the closing ECO's hold cells come on top, about 5% of the cell
# area in all on the flat outline, so the outline allows for them and the
# routed design stays within the utilization check.
set placement_growth $::env(PLACEMENT_GROWTH)
set cell_area  [expr {$cell_area * $placement_growth}]
set core_area  [expr {($cell_area + $macro_area) / $utilization}]
set min_width  [expr {$macro_row_width + 2 * $halo + 2 * 40.0}]

# The width is made up on the much finer site grid, which keeps the
# outline within a few hundred um2 of the target and the partition under
# its area goal.
set core_height [expr {$rows * $row_height}]
set core_width  [expr {max($core_area / $core_height, $min_width)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]

# The core's corner lies on the row grid, so the rows fill the core to its
# north edge, where the calibration memory stands
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2      %12.1f" $cell_area]
puts $report [format "macro_area_um2     %12.1f" $macro_area]
puts $report [format "utilization        %12.2f" $utilization]
puts $report [format "rows               %12d" $rows]
puts $report [format "core_area_um2      %12.1f" [expr {$core_width * $core_height}]]
puts $report [format "core_width_um      %12.2f" $core_width]
puts $report [format "core_height_um     %12.2f" $core_height]
puts $report "DIE_AREA           $::env(DIE_AREA)"
puts $report "CORE_AREA          $::env(CORE_AREA)"
close $report
puts "Partition outline: core [format %.2f $core_width] x [format %.2f $core_height] um from [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of SRAM"
