# ---------------------------------------------------------------------------
# route_setup.tcl : routing layers and diodes at the partition edges
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access, so global routing leaves it the largest
# share free for the detailed router. The shares are below the partition's,
# since every wire between the strips must pass through the channels.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# ---------------------------------------------------------------------------
# Antenna diodes
# ---------------------------------------------------------------------------

# The partition abstract states no antenna area for most pins, so a net that
# crosses a partition edge can break the antenna rule in the GDS while the
# router's check passes. A diode goes beside each partition input, just
# outside the partition, and beside each top gate that a partition drives.
set block  [ord::get_db_block]
set db     [ord::get_db]
set diode  [$db findMaster sg13g2_antennanp]
set dbu    [$block getDbUnitsPerMicron]
set offset [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]

set diodes 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "antenna_channel"} continue
  set outline [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      set y   [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMax] >= [$outline xMax]} {
        set x [expr {[$outline xMax] + $offset}]
      } else {
        set x [expr {[$outline xMin] - $offset - [$diode getWidth]}]
      }
      set inst [odb::dbInst_create $block $diode "partition_diode_$diodes"]
      [$inst findITerm A] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr diodes
    } elseif {[$pin isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set gate [$sink getInst]
        if {[$gate isBlock] || [$gate isPad]} continue
        set box  [$gate getBBox]
        set inst [odb::dbInst_create $block $diode "partition_diode_$diodes"]
        [$inst findITerm A] connect $net
        $inst setLocation [$box xMax] [$box yMin]
        $inst setPlacementStatus PLACED
        incr diodes
      }
    }
  }
}
puts "Antenna diodes at the partition edges: $diodes"

global_connect
detailed_placement
check_placement -verbose
