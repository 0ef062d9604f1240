# ---------------------------------------------------------------------------
# macros.tcl : SRAM placement along the north and south edges
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set site  [expr {round(0.48 * $dbu)}]

# SRAMs by master, then by the unit that holds them
set calibration {}
set preamble    {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
  if {[string match *u_cal_memory* [$inst getName]]} {
    lappend calibration $inst
  } elseif {[string match *u_preamble_buffer* [$inst getName]]} {
    lappend preamble $inst
  }
}
if {[llength $calibration] != 1 || [llength $preamble] != 2} {
  error "expected one calibration memory and two preamble buffers, found [llength $calibration] and [llength $preamble]"
}
set preamble [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $preamble]

proc snap {value grid} {
  return [expr {($value / $grid) * $grid}]
}

# ---------------------------------------------------------------------------
# Calibration memory
# ---------------------------------------------------------------------------

# Flush with the north edge of the core, pins on its bottom edge facing south
set inst   [lindex $calibration 0]
set width  [[$inst getMaster] getWidth]
set height [[$inst getMaster] getHeight]
set x [snap [expr {([$core xMin] + [$core xMax] - $width) / 2}] $site]
set y [expr {[$core yMax] - $height}]
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# ---------------------------------------------------------------------------
# Preamble buffers
# ---------------------------------------------------------------------------

# Side by side, flush with the south edge, mirrored so their pins face north.
# The halos meet between them, so no logic is placed in the gap.
set row_width [expr {2 * $halo}]
foreach inst $preamble {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth]}]
}
set x [snap [expr {([$core xMin] + [$core xMax] - $row_width) / 2}] $site]
foreach inst $preamble {
  $inst setOrient MX
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
  set x [snap [expr {$x + [[$inst getMaster] getWidth] + 2 * $halo + $site - 1}] $site]
}

# ---------------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------------

# Placement blockages keep standard cells off the macros' pin and side edges
foreach inst [concat $calibration $preamble] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
