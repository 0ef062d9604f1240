# ---------------------------------------------------------------------------
# cts_roots.tcl : tree builder options and the chip's clock root nets
# ---------------------------------------------------------------------------

source $::env(CTS_ARGS_TCL)
source [file join [file dirname [info script]] channel_rows.tcl]

set block [ord::get_db_block]

# Every clock of the chip leaves a clock mux, and the divided clocks leave
# their divider flops first. Given the pad's net alone, the tree builder
# takes every register behind the muxes as a sink of ref_clk and builds one
# deep tree through them. Each net below gets a tree of its own instead: the
# root nets left beside the trunks at the ref_clk pad and at the muxes of
# clk_core, clk_div2, clk_div4 and adc_clk, the other two pads' nets, and
# the outputs of the tx_clk and host clock muxes. The trunks themselves are
# left out, so that they are not buffered again.
source [file join [file dirname [info script]] cts_trunks.tcl]

set roots [lmap cell $::tree_roots {format %s_net $cell}]
foreach {inst pin} {
  u_pad_adc_clk.u_cell           p2c
  u_pad_host_clk.u_cell          p2c
  u_clock_gen.u_tx_mux.u_cell    X
  u_host_mux.u_cell              X
} {
  set cell [$block findInst $inst]
  if {$cell eq "NULL"} {
    error "clock root $inst is not in the design"
  }
  lappend roots [[[$cell findITerm $pin] getNet] getName]
}

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $roots]]
puts "Clock root nets: $roots"
