# ---------------------------------------------------------------------------
# pad_plan.tcl : chip pads by edge, in groups with anchors
# ---------------------------------------------------------------------------

# Each group is centred on its anchor where its neighbours allow. West and
# east groups run from north to south, north and south groups from west to
# east. Anchors: partition N (its centre), channel N (the channel below
# partition N), west (the west strip), column (the partitions), east (the
# east strip). VDD, VSS, IOVDD and IOVSS are supply pads, any other name is
# a port.

set ::pad_plan {
  west {
    {partition 0} {adc_data[7]  adc_data[6]  adc_data[5]  adc_data[4]  adc_frame[0] adc_data[3]  adc_data[2]  adc_data[1]  adc_data[0]}
    {channel 0}   {VDD VSS}
    {partition 1} {adc_data[15] adc_data[14] adc_data[13] adc_data[12] adc_frame[1] adc_data[11] adc_data[10] adc_data[9]  adc_data[8]}
    {channel 1}   {IOVDD adc_clk IOVSS}
    {partition 2} {adc_data[23] adc_data[22] adc_data[21] adc_data[20] adc_frame[2] adc_data[19] adc_data[18] adc_data[17] adc_data[16]}
    {channel 2}   {VDD VSS}
    {partition 3} {adc_data[31] adc_data[30] adc_data[29] adc_data[28] adc_frame[3] adc_data[27] adc_data[26] adc_data[25] adc_data[24]}
  }
  east {
    {partition 0} {scan_out[1] scan_out[0]}
    {channel 0}   {VDD VSS}
    {partition 1} {scan_out[3] scan_out[2]}
    {channel 1}   {IOVDD scan_out[9] scan_out[8] IOVSS}
    {partition 2} {scan_out[5] scan_out[4] scan_out[7] scan_out[6]}
    {channel 2}   {VDD VSS}
    {partition 3} {host_clk host_rx_valid host_rx_data[3] host_rx_data[2] host_rx_data[1] host_rx_data[0]
                   tx_clk host_tx_valid host_tx_data[3] host_tx_data[2] host_tx_data[1] host_tx_data[0]}
  }
  south {
    {west}        {VDD VSS}
    {column}      {adc_rst_n host_rst_n core_rst_n test_mode scan_en}
    {east}        {IOVDD ref_clk IOVSS}
  }
  north {
    {west}        {IOVDD IOVSS}
    {column}      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                   scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}
    {east}        {VDD VSS}
  }
}

set ::pad_width      80.0
set ::supply_gap     10.0
set ::supply_masters {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

# Hooks are sourced inside a procedure, so the plan is kept global

# Length of one edge's pads with the fillers beside every supply pad
proc pad_edge_length {groups} {
  set length 0.0
  set previous ""
  foreach {anchor pads} $groups {
    foreach pad $pads {
      if {$previous ne "" && ([dict exists $::supply_masters $pad] || [dict exists $::supply_masters $previous])} {
        set length [expr {$length + $::supply_gap}]
      }
      set length [expr {$length + $::pad_width}]
      set previous $pad
    }
  }
  return $length
}
