# ---------------------------------------------------------------------------
# bsr_top_shift.sdc : chip constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# With test_mode high every clock_mux selects ref_clk, so the dividers and
# both outside clocks are bypassed and one clock shifts every chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The resets are held inactive while the chains shift. In test mode they run
# from the pads straight to the registers, so shifted data never resets one.
set_case_analysis 1 [get_ports {core_rst_n adc_rst_n host_rst_n}]

# ---------------------------------------------------------------------------
# scan_clk
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports ref_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set inputs_driven [get_ports {adc_clk adc_frame[*] adc_data[*] host_clk host_rx_valid host_rx_data[*]
                              ref_clk core_rst_n adc_rst_n host_rst_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $inputs_driven

set_load 10.0 [get_ports {tx_clk host_tx_valid host_tx_data[*] scan_out[*]}]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The tester drives scan_in at most 16 ns (40% of the period) after the
# scan_clk edge at the pins and holds it at least 4 ns, and strobes scan_out
# 16 ns ahead of the next edge. That leaves 24 ns for the pad, the route to
# the farthest chain end and the clock insertion delay on either side.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  -clock scan_clk -max 16.0 $scan_inputs
set_input_delay  -clock scan_clk -min 4.0  $scan_inputs
set_output_delay -clock scan_clk -max 16.0 $scan_outputs
set_output_delay -clock scan_clk -min 0.0  $scan_outputs

# ---------------------------------------------------------------------------
# Functional ports
# ---------------------------------------------------------------------------

# The functional pins are held by the tester at the scan port budget, so
# that the capture paths behind them stay timed in this mode as well.
set functional_inputs  [get_ports {adc_frame[*] adc_data[*] host_rx_valid host_rx_data[*]}]
set functional_outputs [get_ports {host_tx_valid host_tx_data[*]}]
set_input_delay  -clock scan_clk -max 16.0 $functional_inputs
set_input_delay  -clock scan_clk -min 4.0  $functional_inputs
set_output_delay -clock scan_clk -max 16.0 $functional_outputs
set_output_delay -clock scan_clk -min 0.0  $functional_outputs

# ---------------------------------------------------------------------------
# tx_clk
# ---------------------------------------------------------------------------

# In shift mode tx_clk forwards scan_clk and the tester does not strobe it.
# Its falling edge at half the period leaves about 1.5 ns for the output pad,
# which takes 3.9 ns or more at the slow corner with 10 pF at every drive
# strength, so it is a clock at its pin rather than data.
create_generated_clock -name tx_clk -source [get_ports ref_clk] -divide_by 1 [get_ports tx_clk]
