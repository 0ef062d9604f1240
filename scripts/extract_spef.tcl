# ---------------------------------------------------------------------------
# extract_spef.tcl : parasitics of a routed level at nominal wires
# ---------------------------------------------------------------------------

# The level's DEF with its LEFs, as sign-off reads it, or else its database
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}

# Cut resistances of the technology LEF
# The flow's final database keeps the via values that the platform's RC
# script set (2 ohm for Via1 to Via4 against 20 in the LEF), and the
# extraction would take those. The LEF's values go back in first.
set tech [ord::get_db_tech]
set layer ""
set cut 0
set restored {}
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "cut $layer $ohms ohm"
    lappend restored $layer
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getName] ni $restored} {
    error "cut layer [$layer getName] has no resistance in $::env(TECH_LEF)"
  }
}

# Extraction
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
