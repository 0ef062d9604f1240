# ---------------------------------------------------------------------------
# antenna_channel_func.sdc : antenna channel partition, functional mode
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The three clocks come from one divider at the top and rise together, so
# they are plain related input clocks here and every path among them is timed.
set core_period 7.8125
set div2_period 15.625
set div4_period 31.25

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_div2 -period $div2_period [get_ports clk_div2]
create_clock -name clk_div4 -period $div4_period [get_ports clk_div4]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

# Functional mode: scan shift and the test bypasses are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# Every input is driven by a top register or clock buffer, and every output
# loads a top register across the channel.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# An input arrives at most 40% of its clock period after the mean register
# clock, so its maximum input delay is 0.4 T and the partition keeps 0.6 T.
# An output leaves at most 40% of the period after that clock, so the top
# keeps 0.6 T, which is the maximum output delay. Minimum delays of 0 leave
# the hold margin of the top registers to the top.
set input_share  0.4
set output_share 0.6

set core_clock [at_mean_arrival clk_core]
set div2_clock [at_mean_arrival clk_div2]
set div4_clock [at_mean_arrival clk_div4]

# Resets and phase
set_input_delay {*}$core_clock -max [expr {$input_share * $core_period}] [get_ports {rst_core_n core_phase*}]
set_input_delay {*}$core_clock -min 0.0                                   [get_ports {rst_core_n core_phase*}]
set_input_delay {*}$div2_clock -max [expr {$input_share * $div2_period}] [get_ports rst_div2_n]
set_input_delay {*}$div2_clock -min 0.0                                   [get_ports rst_div2_n]
set_input_delay {*}$div4_clock -max [expr {$input_share * $div4_period}] [get_ports rst_div4_n]
set_input_delay {*}$div4_clock -min 0.0                                   [get_ports rst_div4_n]

# Samples in
set_input_delay {*}$div4_clock -max [expr {$input_share * $div4_period}] [get_ports {smp_valid smp_i* smp_q*}]
set_input_delay {*}$div4_clock -min 0.0                                   [get_ports {smp_valid smp_i* smp_q*}]

# Slots out
set_output_delay {*}$div2_clock -max [expr {$output_share * $div2_period}] [get_ports {slot_valid slot_id* slot_i* slot_q*}]
set_output_delay {*}$div2_clock -min 0.0                                    [get_ports {slot_valid slot_id* slot_i* slot_q*}]

# Preamble read
set_input_delay  {*}$div2_clock -max [expr {$input_share * $div2_period}]  [get_ports {pre_req pre_slot*}]
set_input_delay  {*}$div2_clock -min 0.0                                    [get_ports {pre_req pre_slot*}]
set_output_delay {*}$div2_clock -max [expr {$output_share * $div2_period}] [get_ports {pre_valid pre_last pre_id* pre_i* pre_q*}]
set_output_delay {*}$div2_clock -min 0.0                                    [get_ports {pre_valid pre_last pre_id* pre_i* pre_q*}]

# Configuration
set_input_delay  {*}$div2_clock -max [expr {$input_share * $div2_period}]  [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$div2_clock -min 0.0                                    [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$div2_clock -max [expr {$output_share * $div2_period}] [get_ports {cfg_ready cfg_rvalid cfg_rdata*}]
set_output_delay {*}$div2_clock -min 0.0                                    [get_ports {cfg_ready cfg_rvalid cfg_rdata*}]

# Test: the chains are timed on clk_core here, and at speed in the shift mode
set_input_delay  {*}$core_clock -max [expr {$input_share * $core_period}]  [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$core_clock -min 0.0                                    [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core_clock -max [expr {$output_share * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0                                    [get_ports scan_out*]
