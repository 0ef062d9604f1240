# ---------------------------------------------------------------------------
# bsr_top_func.sdc : chip constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# test_mode and scan_en are static pins that are low in functional mode.
# Holding them low selects the divided clocks at every clock_mux and the
# synchronized resets at every reset bypass.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# clk_core family
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 7.8125 [get_ports ref_clk]

# Mux output pin by its flat name in the layout, or by its path while
# synthesis keeps the modules
proc mux_output {path} {
  set pin [get_pins -quiet [string map {/ .} $path]/X]
  if {[llength $pin] == 0} {
    set pin [get_pins $path/X]
  }
  return $pin
}

# The divided clocks are defined on the clock_mux outputs, after the divider
# flops. A generated clock on a flop's own output stops the tree builder, and
# behind the mux the timer would otherwise take the late latency through the
# select register.
create_generated_clock -name clk_div2 -source [get_ports ref_clk] -master_clock clk_core \
    -divide_by 2 [mux_output u_clock_gen/u_div2_mux/u_cell]
create_generated_clock -name clk_div4 -source [get_ports ref_clk] -master_clock clk_core \
    -divide_by 4 [mux_output u_clock_gen/u_div4_mux/u_cell]

# clk_tx is clk_div4's waveform one clk_core period early. It rises on
# clk_core edge 7 (3 periods in), one period before clk_div4's next rise.
create_generated_clock -name clk_tx -source [get_ports ref_clk] -master_clock clk_core \
    -edges {7 11 15} [mux_output u_clock_gen/u_tx_mux/u_cell]

# Forwarded to the host with the data of host_tx_*
create_generated_clock -name tx_clk -source [mux_output u_clock_gen/u_tx_mux/u_cell] \
    -master_clock clk_tx -divide_by 1 [get_ports tx_clk]

# ---------------------------------------------------------------------------
# Outside clocks
# ---------------------------------------------------------------------------

create_clock -name adc_clk  -period 25.0 [get_ports adc_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

# ---------------------------------------------------------------------------
# Uncertainty and derates
# ---------------------------------------------------------------------------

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
# ADC interface, DDR on adc_clk
# ---------------------------------------------------------------------------

set adc_inputs [get_ports {adc_frame[*] adc_data[*]}]
set_input_delay -clock adc_clk -max 6.0 $adc_inputs
set_input_delay -clock adc_clk -min 1.5 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 6.0 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 1.5 -add_delay $adc_inputs

# ---------------------------------------------------------------------------
# Host interface
# ---------------------------------------------------------------------------

set host_inputs [get_ports {host_rx_valid host_rx_data[*]}]
set_input_delay -clock host_clk -max 18.0 $host_inputs
set_input_delay -clock host_clk -min 3.0  $host_inputs

# host_tx_* leave on clk_div4 and are captured by the host on tx_clk, which
# leads clk_div4 by one clk_core period, so the default edge pairing is the
# real one and no multicycle is needed.
set host_outputs [get_ports {host_tx_valid host_tx_data[*]}]
set_output_delay -clock tx_clk -max 14.0 $host_outputs
set_output_delay -clock tx_clk -min -3.0 $host_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The reset pads are asynchronous and reach only the reset synchronizers in
# this mode. Their assertion is bounded, and removal is judged at the
# synchronizer outputs, so the pads carry no hold check.
set reset_inputs [get_ports {core_rst_n adc_rst_n host_rst_n}]
set_max_delay 7.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# adc_clk and host_clk are asynchronous to the clk_core family. Every path
# between them runs into a two-flop synchronizer or into FIFO storage that a
# synchronized Gray pointer qualifies. The data path is bounded to one
# clk_core period so that the pointer and its word arrive together, and the
# hold check, which has no meaning between unrelated clocks, is removed.
foreach {launch capture} {
    adc_clk  clk_div4
    clk_div4 adc_clk
    host_clk clk_div2
    clk_div2 host_clk
} {
    set_max_delay 7.8 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# scan_in reaches only the scan muxes, which scan_en holds on their
# functional inputs here, so its budget at 40% of clk_core is nominal.
# scan_in[8] starts the top chain at the falling-edge ADC capture flops, so
# its nominal budget counts from adc_clk, with which they are timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set_input_delay -clock clk_core -max 3.125 $core_scan_inputs
set_input_delay -clock clk_core -min 0.0   $core_scan_inputs
set_input_delay -clock adc_clk  -max 3.125 [get_ports {scan_in[8]}]
set_input_delay -clock adc_clk  -min 0.0   [get_ports {scan_in[8]}]

# scan_out carries the last flop of each chain, which the tester strobes
# only while the chains shift. Here each pin is bounded to one period of the
# clock that ends its chain: clk_div2 for the partitions' first chains and
# the top's first, clk_div4 for the partitions' second chains and host_clk
# for the top's second.
set_output_delay -clock clk_div2 -max 0.0 [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_output_delay -clock clk_div2 -min 0.0 [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_output_delay -clock clk_div4 -max 0.0 [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7]}]
set_output_delay -clock clk_div4 -min 0.0 [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7]}]
set_output_delay -clock host_clk -max 0.0 [get_ports {scan_out[9]}]
set_output_delay -clock host_clk -min 0.0 [get_ports {scan_out[9]}]
