# ---------------------------------------------------------------------------
# scan_replace.tcl : top flops replaced by their scan twins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The scan enable pad's core output
set scan_enable [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]

# Driver of a clock net, through buffers and inverters
proc clock_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Synchronizer stages stay plain, so that no chain passes through them. The
# generator's counter and divider flops on the raw ref_clk stay plain too:
# their outputs are the divided clocks ahead of the clock muxes, and a scan
# path on them would hang data loads on clock nets.
set flops {}
set kept  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  if {[string match *u_stage? [$inst getName]]} {
    incr kept
    continue
  }
  if {[clock_driver [[$inst findITerm CLK] getNet]] eq "u_pad_ref_clk.u_cell"} {
    incr kept
    continue
  }
  lappend flops $inst
}

# The replacement keeps the instance name and every connection. SCD takes
# the flop's own output until the chains are stitched after placement.
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set pins {}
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

puts "Scan replacement: [llength $flops] flops, $kept left plain"
