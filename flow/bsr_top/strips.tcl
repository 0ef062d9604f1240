# ---------------------------------------------------------------------------
# strips.tcl : placement regions of the top units in the strips
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "antenna_channel"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set column [[lindex $partitions 0] getBBox]

set west_lx [$core xMin]
set west_ux [expr {[$column xMin] - $halo}]
set east_lx [expr {[$column xMax] + $halo}]
set east_ux [$core xMax]
set middle  [expr {([$core yMin] + [$core yMax]) / 2}]

# Cells of one unit, by the unit's instance name at the front of theirs
proc unit_cells {block unit} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] == 0 || [string first "$unit/" [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "unit $unit has no cells"
  }
  return $cells
}

# Height in dbu that a unit needs across a strip at the top's utilization
proc unit_height {cells width} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {round($area / $::env(TOP_UTILIZATION) / $width)}]
}

# Inclusive regions hold a unit's cells inside its box and leave the box
# open to other cells, such as the buffers of the tree and of repair.
proc unit_region {block unit cells boxes} {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box xl yl xh yh
    odb::dbBox_create $region $xl $yl $xh $yh
    puts [format "Region %-14s %8.1f %8.1f %8.1f %8.1f" $unit \
            [expr {$xl / 1000.0}] [expr {$yl / 1000.0}] [expr {$xh / 1000.0}] [expr {$yh / 1000.0}]]
  }
  foreach inst $cells {
    $region addInst $inst
  }
}

# ---------------------------------------------------------------------------
# West strip
# ---------------------------------------------------------------------------

# Each ADC lane stands beside its own pads and partition. The FIFO gets no
# region of its own, since regions must not overlap: its banks follow their
# lanes and their partitions' smp_* pins by wire length.
foreach inst $partitions {
  set index [string range [$inst getName] end end]
  set box   [$inst getBBox]
  set unit  u_adc_lane_$index
  unit_region $block $unit [unit_cells $block $unit] [list [list $west_lx [$box yMin] $west_ux [$box yMax]]]
}

# ---------------------------------------------------------------------------
# East strip
# ---------------------------------------------------------------------------

# The host link lies beside the host pads, which face the last partition
set cells  [unit_cells $block u_host_link]
set box    [[lindex $partitions end] getBBox]
set height [expr {max([unit_height $cells [expr {$east_ux - $east_lx}]], [$box dy])}]
set centre [expr {([$box yMin] + [$box yMax]) / 2}]
set host_ly [expr {max($centre - $height / 2, [$core yMin])}]
set host_uy [expr {min($centre + $height / 2, [$core yMax])}]
unit_region $block u_host_link $cells [list [list $east_lx $host_ly $east_ux $host_uy]]

# The clock generator sits at mid-height, where the trunks north and south
# and the branch west through the middle channel start
set cells    [unit_cells $block u_clock_gen]
set height   [expr {max([unit_height $cells [expr {$east_ux - $east_lx}]], 40 * $dbu)}]
set clock_ly [expr {$middle - $height / 2}]
set clock_uy [expr {$middle + $height / 2}]
unit_region $block u_clock_gen $cells [list [list $east_lx $clock_ly $east_ux $clock_uy]]

# The combiner is centred on the generator, in two boxes above and below it.
# Regions may not overlap, so it stops at the host link.
set cells  [unit_cells $block u_combiner]
set half   [expr {[unit_height $cells [expr {$east_ux - $east_lx}]] / 2}]
set lower  [list $east_lx [expr {max($clock_ly - $half, $host_uy)}] $east_ux $clock_ly]
set upper  [list $east_lx $clock_uy $east_ux [expr {min($clock_uy + $half, [$core yMax])}]]
unit_region $block u_combiner $cells [list $lower $upper]
