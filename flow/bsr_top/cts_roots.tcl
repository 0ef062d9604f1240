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
# three pads' nets, which reach the generator and the muxes, and the output
# of every clock mux.
set roots {}
foreach {inst pin} {
  u_pad_ref_clk.u_cell           p2c
  u_pad_adc_clk.u_cell           p2c
  u_pad_host_clk.u_cell          p2c
  u_clock_gen.u_core_mux.u_cell  X
  u_clock_gen.u_div2_mux.u_cell  X
  u_clock_gen.u_div4_mux.u_cell  X
  u_clock_gen.u_tx_mux.u_cell    X
  u_adc_mux.u_cell               X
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
