# ---------------------------------------------------------------------------
# cts_roots.tcl : tree builder options and the partition's tap nets
# ---------------------------------------------------------------------------

source $::env(CTS_ARGS_TCL)

# The trunks are built first and left out of the tree builder's nets, so
# that they are not buffered again. Each root net gets a local tree: a
# tap's own net, or under a tap that holds clock gates, its local root's.
source [file join [file dirname [info script]] cts_trunks.tcl]

set roots [lmap cell $::root_cells {format %s_net $cell}]

# Given its nets by name, the tree builder leaves the nets behind the clock
# gates unbuffered (fanouts of 42 and 52, 2.2 ns of slew). Their trees are
# built here, ahead of the tap trees, which then count each gate's own tree
# as the insertion delay of that sink. Built in the same run, the gates were
# balanced as registers and their registers came 0.6 ns late.
set block [ord::get_db_block]
set gated {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
if {[llength $gated]} {
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
}

# Repair after global routing counts these trees as plain buffers and took
# the leaves of two of them away, which left one buffer driving 24 registers
# against the fanout limit of 8. Their cells and nets are kept.
set suffixes [lmap net $gated {string map {. _} $net}]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name]} continue
  foreach suffix $suffixes {
    if {[string match *_$suffix $name]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr kept
      break
    }
  }
}
puts "Cells of the clock gates' trees kept: $kept"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $roots]]
puts "Clock root nets: $roots"
