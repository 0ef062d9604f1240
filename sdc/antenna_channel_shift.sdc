# ---------------------------------------------------------------------------
# antenna_channel_shift.sdc : antenna channel partition, scan shift mode
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

# In shift mode the top's clock muxes put ref_clk on all three clock pins,
# so scan_clk is one clock with the three ports as its sources.
set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports {clk_core clk_div2 clk_div4}]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The top's trunks deliver the three clock pins up to 0.1 ns apart, which
# in shift mode is skew inside scan_clk that the partition alone does not
# see. The clock gets that range as source latency. A path launched and
# captured from the same pin shares the pin's latency, which the removal of
# common clock path pessimism takes back, so only the paths between two
# pins carry the allowance. As clock uncertainty it bound every path and
# cost 3,259 hold cells.
set pin_skew 0.1
set_clock_latency -source -early 0.0        [get_clocks scan_clk]
set_clock_latency -source -late  $pin_skew  [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift: test mode and the scan enable are held high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Same shares as in functional mode, of the scan clock period
set input_share  0.4
set output_share 0.6

set scan_clock [at_mean_arrival scan_clk]

set data_inputs [get_ports {rst_core_n rst_div2_n rst_div4_n core_phase* smp_* pre_req pre_slot* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set data_outputs [get_ports {slot_* pre_valid pre_last pre_id* pre_i* pre_q* cfg_ready cfg_rvalid cfg_rdata* scan_out*}]

set_input_delay  {*}$scan_clock -max [expr {$input_share * $scan_period}]  $data_inputs
set_input_delay  {*}$scan_clock -min 0.0                                    $data_inputs
set_output_delay {*}$scan_clock -max [expr {$output_share * $scan_period}] $data_outputs
set_output_delay {*}$scan_clock -min 0.0                                    $data_outputs
