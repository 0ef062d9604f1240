# ---------------------------------------------------------------------------
# pdn.tcl : chip power grid on TopMetal1 and TopMetal2
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The core ring sits in the 20 um between the core and the pad cells and
# takes its supply from the pads' core rails. The rails drop from TopMetal1
# straps, which run upright in the strips and channels and stop at the
# partitions. TopMetal2 straps cross the whole core, partitions included.
define_pdn_grid -name core -voltage_domains CORE

# The ring holds only TopMetal1 and TopMetal2, which no standard cell uses,
# so it starts at the core's edge. Both layers span 18 um. On TopMetal1 (the
# east and west sides) two 8 um lines stand 2 um apart. On TopMetal2 (the
# north and south sides) a line wider than 5 um needs 5 um of space over a
# run of more than 50 um (TM2.bR), so two 6.5 um lines stand 5 um apart.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {8.0 6.5} -spacings {2.0 5.0} \
  -core_offsets 0.0 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 50.40 -offset 20.00 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.00 -pitch 50.40 -offset 20.00 -extend_to_core_ring

# The stacks from the rails to TopMetal1 are four cuts wide. Stacks as wide
# as the 6 um straps closed Metal2 to Metal5 under every strap, about a
# quarter of the vertical tracks in the strips.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Partition grid
# ---------------------------------------------------------------------------

# Each partition brings its own TopMetal1 straps as supply pins. The core
# grid's TopMetal2 straps above them only need the vias down.
define_pdn_grid -name partition -macro -cells antenna_channel -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}

add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
