# ---------------------------------------------------------------------------
# write_views.tcl : abstract and timing view of a hardened block
# ---------------------------------------------------------------------------

# One corner a session, since with several loaded every view takes the
# slow corner's clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The parent's tree delivers the clock, so no source latency goes in the model
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(CORNER) $::env(OUT)/${name}_$::env(CORNER).lib

if {[info exists ::env(GEOMETRY)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$name.lef
}
