# ---------------------------------------------------------------------------
# scan_stitch.tcl : two scan chains stitched by placed location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set chain_count  2
set domain_order {clk_core clk_div2 clk_div4}
set band_height  [expr {round(30.0 * $dbu)}]

set buffer_master [$db findMaster sg13g2_buf_4]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

# A clock pin is traced back through buffers, inverters and clock gates to
# the partition pin that feeds it.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return ""
    }
    set inst   [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach domain $domain_order {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    error "scan flop [$inst getName] has no clock from a partition clock pin"
  }
  dict lappend flops $domain $inst
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Each domain is walked in horizontal bands, alternating in direction, and the
# domains follow one another, so a chain changes clock at most twice.
proc snake_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {[$box yMin] / $band_height}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

set sequence {}
foreach domain $domain_order {
  foreach inst [snake_order [dict get $flops $domain] $band_height] {
    lappend sequence [list $inst $domain]
  }
}

# The chip times each partition scan_out pin from the clock of the last flop
# of its chain, clk_div2 for the first chain and clk_div4 for the second, so
# the first chain takes every clk_core flop and at least one clk_div2 flop
# even where that makes it the longer one.
set total       [llength $sequence]
set core_count  [llength [dict get $flops clk_core]]
set first_count [expr {max(($total + 1) / 2, $core_count + 1)}]
if {$first_count >= $total - [llength [dict get $flops clk_div4]]} {
  error "the first chain cannot end on a clk_div2 flop: $core_count clk_core flops of $total"
}
set bounds [list 0 $first_count $total]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc place_near {inst reference} {
  set box [$reference getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Timing repair removes buffers that it finds needless, so the port
# buffers are kept from it.
proc place_at_pin {inst bterm core} {
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $sequence [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]

  # Scan input buffer
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set buffer   [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set feed     [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm X] connect $feed
  place_at_pin $buffer $scan_in $core

  set previous_domain ""
  set previous_inst   ""
  foreach member $members {
    lassign $member inst domain
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect

    # Lockup latch, open while the launching clock is low, so the capturing
    # flop of the next domain sees the data half a cycle later.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$lockups"]
      set high  [odb::dbNet_create $block "scan_lockup_reset_${chain}_$lockups"]
      set out   [odb::dbNet_create $block "scan_lockup_q_${chain}_$lockups"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$block findBTerm $previous_domain] getNet]
      [$latch findITerm D] connect $feed
      [$latch findITerm Q] connect $out
      place_near $latch $previous_inst
      place_near $tie $previous_inst
      set feed $out
      incr lockups
    }

    $scan_data connect $feed
    set feed [[$inst findITerm Q] getNet]
    set previous_domain $domain
    set previous_inst   $inst
  }

  # Scan output buffer in place of the tie cell of the RTL
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tielo* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $out_net
  place_at_pin $buffer $scan_out $core

  puts "Scan chain $chain: [llength $members] flops"
}

puts "Scan stitching: $total flops, $lockups lockup latches"
