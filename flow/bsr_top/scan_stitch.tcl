# ---------------------------------------------------------------------------
# scan_stitch.tcl : top chains stitched by location, partition chains to pads
# ---------------------------------------------------------------------------

# The clock generator takes its place first, so that its flops are stitched
# where they end up
source [file join [file dirname [info script]] clock_gen_place.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set band_height [expr {round(30.0 * $dbu)}]

set buffer_master [$db findMaster sg13g2_buf_4]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]

# Top chains on the last two scan pins, after the partitions' eight
set top_chains {8 9}

# Clock sources of the top, in chain order. The falling-edge ADC capture
# flops lead the first chain, so that they shift half a cycle ahead of the
# rising-edge flops of the same clock and need no lockup latch. The ADC and
# host flops neighbour only the divided clock with which they share a
# synchronizer crossing, since every other pair of those clocks is untimed
# in the functional mode.
set domain_order {
  adc_fall  u_adc_mux.u_cell                1
  adc       u_adc_mux.u_cell                0
  clk_div4  u_clock_gen.u_div4_mux.u_cell   0
  clk_core  u_clock_gen.u_core_mux.u_cell   0
  clk_div2  u_clock_gen.u_div2_mux.u_cell   0
  host      u_host_mux.u_cell               0
}

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

# A clock pin is traced back through buffers, inverters and clock gates to
# the clock mux that drives it, counting the inversions on the way.
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 24} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return {}
    }
    set inst   [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  return {}
}

set domains [dict create]
foreach {domain source inverted} $domain_order {
  dict set domains [list $source $inverted] $domain
}

set flops [dict create]
foreach {domain source inverted} $domain_order {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set key [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $key]} {
    error "scan flop [$inst getName] has no clock from a known clock mux (found '$key')"
  }
  set domain [dict get $domains $key]
  dict lappend flops $domain $inst
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Each domain is walked in horizontal bands, alternating in direction, and
# the domains follow one another.
proc snake_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {[$box yMin] / $band_height}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

set sequence {}
foreach {domain source inverted} $domain_order {
  foreach inst [snake_order [dict get $flops $domain] $band_height] {
    lappend sequence [list $inst $domain $source]
  }
}

set total        [llength $sequence]
set chain_count  [llength $top_chains]
set chain_length [expr {($total + $chain_count - 1) / $chain_count}]

# ---------------------------------------------------------------------------
# Pad connections
# ---------------------------------------------------------------------------

proc place_near {inst reference} {
  set box [$reference getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Pad buffers stand at the core edge nearest their pad, and timing repair
# is kept from removing them.
proc place_at_pad {inst pad core} {
  set box    [$pad getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

# The RTL drives every scan_out pad from a tie cell until now. The tie is
# removed and a buffer beside the pad drives it instead.
proc scan_out_pad {block master core index source} {
  set pad   [$block findInst "g_pad_scan_out\[$index\].u_pad.u_cell"]
  set input [$pad findITerm c2p]
  set old   [$input getNet]
  $input disconnect
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set net    [odb::dbNet_create $block "scan_out_core_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $input connect $net
  place_at_pad $buffer $pad $core
}

# ---------------------------------------------------------------------------
# Partition chains
# ---------------------------------------------------------------------------

# Each partition's two chains enter on scan_in[2k+1:2k] in the RTL. Their
# outputs are joined to the matching scan_out pads here.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "antenna_channel"} {
    lappend partitions $inst
  }
}
foreach inst $partitions {
  set index [string range [$inst getName] end end]
  foreach chain {0 1} {
    set pin [$inst findITerm "scan_out\[$chain\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $pin connect $net
    }
    scan_out_pad $block $buffer_master $core [expr {2 * $index + $chain}] $net
  }
}

# ---------------------------------------------------------------------------
# Top chains
# ---------------------------------------------------------------------------

# A flop whose reset pin is tied high has no reset
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Each chain ends on a flop with a reset, so that its scan_out pin is known
# once the chip is reset. The last reset flop of the chain's last domain
# moves to the end; the domains keep their order, so no lockup latch moves.
proc end_on_reset {members} {
  set last [lindex $members end]
  if {[has_reset [lindex $last 0]]} {
    return $members
  }
  for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
    set member [lindex $members $position]
    if {[lindex $member 2] ne [lindex $last 2]} break
    if {[has_reset [lindex $member 0]]} {
      return [concat [lreplace $members $position $position] [list $member]]
    }
  }
  error "scan chain ends on [[lindex $last 0] getName], and its domain has no flop with a reset before it"
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index   [lindex $top_chains $chain]
  set members [lrange $sequence [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set members [end_on_reset $members]

  # Scan input buffer beside the pad
  set pad    [$block findInst "g_pad_scan_in\[$index\].u_pad.u_cell"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set feed   [odb::dbNet_create $block "scan_in_core_$index"]
  [$buffer findITerm A] connect [[$pad findITerm p2c] getNet]
  [$buffer findITerm X] connect $feed
  place_at_pad $buffer $pad $core

  set previous_source ""
  set previous_inst   ""
  foreach member $members {
    lassign $member inst domain source
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect

    # Lockup latch where the chain passes to another clock tree. It is open
    # while the launching clock is low, so the next flop sees the data half
    # a cycle later. The falling-edge ADC flops hand over to the rising-edge
    # ones of the same clock with half a cycle to spare and need none.
    if {$previous_source ne "" && $source ne $previous_source} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$lockups"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_${index}_$lockups"]
      set high  [odb::dbNet_create $block "scan_lockup_reset_${index}_$lockups"]
      set out   [odb::dbNet_create $block "scan_lockup_q_${index}_$lockups"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $feed
      [$latch findITerm Q] connect $out
      place_near $latch $previous_inst
      place_near $tie $previous_inst
      set feed $out
      incr lockups
    }

    $scan_data connect $feed
    set feed [[$inst findITerm Q] getNet]
    set previous_source $source
    set previous_inst   $inst
  }

  scan_out_pad $block $buffer_master $core $index $feed
  puts "Scan chain $index: [llength $members] flops, from [lindex $members 0 1] to [lindex $members end 1], ending on [[lindex $members end 0] getName]"
}

puts "Scan stitching: $total top flops, $lockups lockup latches"

# ---------------------------------------------------------------------------
# Host output pads
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] pad_buffers.tcl]
