# ---------------------------------------------------------------------------
# scan_replace.tcl : replace flops by their scan twins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages stay plain so that no chain passes through them
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $name] && ![string match *u_stage? [$inst getName]]} {
    lappend flops $inst
  }
}

# The replacement keeps the instance name and every connection. SCD takes
# the flop's own output until the chains are stitched after placement.
foreach inst $flops {
  set name   [$inst getName]
  set twin   [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set pins   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  if {![dict exists $pins Q]} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $output
    dict set pins Q $output
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $pins Q]
}

puts "Scan replacement: [llength $flops] flops"
