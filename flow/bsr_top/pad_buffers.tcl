# ---------------------------------------------------------------------------
# pad_buffers.tcl : a driver beside each host output pad
# ---------------------------------------------------------------------------

# The output pads' core inputs are timed from tables whose input slew ends
# at 0.2 ns, while the host transmit registers sit up to some hundred
# microns inside the core, so their wires reached 0.32 ns at the slow
# corner. Each host output pad gets a buffer at the core edge nearest to it,
# as the scan_out pads do; the register then drives only that buffer.
# Sourced by scan_stitch.tcl after global placement, whose procedures
# place_at_pad and the buffer master it uses.

set pad_driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set pad_driver_pads   {u_pad_host_tx_valid.u_cell}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend pad_driver_pads "g_pad_host_tx_data\[$bit\].u_pad.u_cell"
}

set pad_driver_count 0
foreach pad_name $pad_driver_pads {
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "output pad $pad_name not found"
  }
  set input [$pad findITerm c2p]
  set net   [$input getNet]
  if {$net eq "NULL"} {
    error "output pad $pad_name has no driver"
  }
  $input disconnect
  set buffer [odb::dbInst_create $block $pad_driver_master "pad_driver_$pad_driver_count"]
  set out    [odb::dbNet_create $block "pad_driver_net_$pad_driver_count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $input connect $out
  place_at_pad $buffer $pad $core
  incr pad_driver_count
}
puts "Pad drivers: $pad_driver_count host output pads"
