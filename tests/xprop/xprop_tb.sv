// ---------------------------------------------------------------------------
// xprop_tb.sv : four-state reset and mode change bench of the chip
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam real REF_HALF_FUNC  = 3.90625;
  localparam real REF_HALF_SHIFT = 20.0;
  localparam real ADC_HALF       = 12.5;
  localparam real HOST_HALF      = 20.0;

  // Minimum reset lengths of the specification
  localparam real CORE_RESET_NS  = 187.5;
  localparam real ADC_RESET_NS   = 200.0;
  localparam real HOST_RESET_NS  = 320.0;

  // Checks start this long after the last release, once the domain resets
  // (16 clk_core cycles after the synchronizer) are out too
  localparam real SETTLE_NS      = 40 * 2 * REF_HALF_FUNC;
  localparam real WINDOW_NS      = 12000.0;

  // In shift mode scan_out carries the chains' contents, and registers
  // without a reset hold their power-up unknown until written. On a netlist
  // the chains are first flushed with known data for longer than the
  // longest chain (3,067 flops on the routed chip), and scan_out is checked
  // from then on. The RTL's scan ports are tied, so it needs no flush.
`ifdef GATE_LEVEL
  localparam int  SHIFT_FLUSH    = 3200;
`else
  localparam int  SHIFT_FLUSH    = 0;
`endif

  // Fault run of the scan_out check: the tester drives unknown scan data
`ifdef XPROP_SCAN_IN_UNKNOWN
  localparam bit  SCAN_IN_UNKNOWN = 1'b1;
`else
  localparam bit  SCAN_IN_UNKNOWN = 1'b0;
`endif

  real  ref_half = REF_HALF_FUNC;
  logic ref_clk  = 1'b0;
  logic adc_clk  = 1'b0;
  logic host_clk = 1'b0;

  always #(ref_half) ref_clk = !ref_clk;

  // The outside clocks start at odd phases, as they are asynchronous
  initial begin
    #1.37;
    forever #(ADC_HALF) adc_clk = !adc_clk;
  end

  initial begin
    #6.11;
    forever #(HOST_HALF) host_clk = !host_clk;
  end

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------

  logic [3:0]  adc_frame     = '0;
  logic [31:0] adc_data      = '0;
  logic        host_rx_valid = 1'b0;
  logic [3:0]  host_rx_data  = '0;
  logic        core_rst_n    = 1'b0;
  logic        adc_rst_n     = 1'b0;
  logic        host_rst_n    = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [9:0]  scan_in       = '0;
  wire         tx_clk;
  wire         host_tx_valid;
  wire  [3:0]  host_tx_data;
  wire  [9:0]  scan_out;

  bsr_top u_dut (
    .adc_clk       (adc_clk),
    .adc_frame     (adc_frame),
    .adc_data      (adc_data),
    .host_clk      (host_clk),
    .host_rx_valid (host_rx_valid),
    .host_rx_data  (host_rx_data),
    .tx_clk        (tx_clk),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .scan_out      (scan_out),
    .ref_clk       (ref_clk),
    .core_rst_n    (core_rst_n),
    .adc_rst_n     (adc_rst_n),
    .host_rst_n    (host_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in)
  );

  // ---------------------------------------------------------------------------
  // Observed nets
  // ---------------------------------------------------------------------------

  // In the netlist the clocks and reset nets are the outputs of the kit
  // multiplexers that drive them, whose instance names the netlist keeps.
  // The start state is seen on a divider decode flop, which has no reset.
`ifdef GATE_LEVEL
  wire       clk_core        = u_dut.\u_clock_gen.u_core_mux.u_cell .X;
  wire       clk_div2        = u_dut.\u_clock_gen.u_div2_mux.u_cell .X;
  wire       clk_div4        = u_dut.\u_clock_gen.u_div4_mux.u_cell .X;
  wire       tx_clk_core     = u_dut.\u_clock_gen.u_tx_mux.u_cell .X;
  wire       adc_clock       = u_dut.\u_adc_mux.u_cell .X;
  wire       host_clock      = u_dut.\u_host_mux.u_cell .X;
  wire       rst_core_sync_n = u_dut.\u_reset_core.u_bypass.u_cell .X;
  wire       rst_core_n      = u_dut.\u_clock_gen.u_core_bypass.u_cell .X;
  wire       rst_div2_n      = u_dut.\u_clock_gen.u_div2_bypass.u_cell .X;
  wire       rst_div4_n      = u_dut.\u_clock_gen.u_div4_bypass.u_cell .X;
  wire       rst_adc_n       = u_dut.\u_reset_adc.u_bypass.u_cell .X;
  wire       rst_host_n      = u_dut.\u_reset_host.u_bypass.u_cell .X;
  wire       combiner_rst_n  = u_dut.\u_combiner.u_reset_bypass.u_cell .X;
  wire [1:0] core_phase      = u_dut.u_channel_0.core_phase;
  wire       start_register  = u_dut.\u_clock_gen.u_div2_mux.u_cell .A0;
  wire       start_memory    = u_dut.u_channel_0.\u_cal_memory.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[0][0];
`else
  wire       clk_core        = u_dut.clk_core;
  wire       clk_div2        = u_dut.clk_div2;
  wire       clk_div4        = u_dut.clk_div4;
  wire       tx_clk_core     = u_dut.tx_clk_out;
  wire       adc_clock       = u_dut.adc_clock;
  wire       host_clock      = u_dut.host_clock;
  wire       rst_core_sync_n = u_dut.rst_core_sync_n;
  wire       rst_core_n      = u_dut.rst_core_n;
  wire       rst_div2_n      = u_dut.rst_div2_n;
  wire       rst_div4_n      = u_dut.rst_div4_n;
  wire       rst_adc_n       = u_dut.rst_adc_n;
  wire       rst_host_n      = u_dut.rst_host_n;
  wire       combiner_rst_n  = u_dut.u_combiner.local_rst_n;
  wire [1:0] core_phase      = u_dut.core_phase;
  wire       start_register  = u_dut.u_clock_gen.div2_q;
  wire       start_memory    = u_dut.u_channel_0.u_cal_memory.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0][0];
`endif

  // ---------------------------------------------------------------------------
  // Unknown checks
  // ---------------------------------------------------------------------------

  // 0: no check, 1: functional mode set, 2: shift mode set
  int    checking = 0;
  bit    scan_out_checked = 1'b1;
  string phase    = "power-up";
  int    failures = 0;
  int    samples  = 0;
  string unknown_name  [string];
  string unknown_phase [string];
  time   unknown_from  [string];
  time   unknown_to    [string];

  // The first sample of each unknown signal in a phase is reported at once,
  // and the span in which it stayed unknown at the end of the run.
  task automatic check(input string name, input logic [63:0] value);
    string key;
    key = {phase, ":", name};
    if ($isunknown(value)) begin
      if (!unknown_from.exists(key)) begin
        failures++;
        unknown_name[key]  = name;
        unknown_phase[key] = phase;
        unknown_from[key]  = $time;
        $display("FAIL: %s unknown at %0t ps (%s)", name, $time, phase);
      end
      unknown_to[key] = $time;
    end
  endtask

  task automatic report_spans();
    foreach (unknown_from[key])
      $display("Unknown: %s from %0t ps to %0t ps (%s)", unknown_name[key], unknown_from[key],
               unknown_to[key], unknown_phase[key]);
  endtask

  // Clocks and reset nets are checked in both modes
  task automatic check_clocks_and_resets();
    check("clk_core",        clk_core);
    check("clk_div2",        clk_div2);
    check("clk_div4",        clk_div4);
    check("tx_clk (core)",   tx_clk_core);
    check("adc_clock",       adc_clock);
    check("host_clock",      host_clock);
    check("core_phase",      core_phase);
    check("rst_core_sync_n", rst_core_sync_n);
    check("rst_core_n",      rst_core_n);
    check("rst_div2_n",      rst_div2_n);
    check("rst_div4_n",      rst_div4_n);
    check("rst_adc_n",       rst_adc_n);
    check("rst_host_n",      rst_host_n);
    check("u_combiner reset", combiner_rst_n);
    if (scan_out_checked)
      for (int bit_index = 0; bit_index < 10; bit_index++)
        check($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
  endtask

  task automatic check_functional();
    check("tx_clk",          tx_clk);
    check("host_tx_valid",   host_tx_valid);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      check($sformatf("host_tx_data[%0d]", bit_index), host_tx_data[bit_index]);
    check("u_channel_0.slot_valid", u_dut.u_channel_0.slot_valid);
    check("u_channel_0.pre_valid",  u_dut.u_channel_0.pre_valid);
    check("u_channel_0.pre_last",   u_dut.u_channel_0.pre_last);
    check("u_channel_0.cfg_ready",  u_dut.u_channel_0.cfg_ready);
    check("u_channel_0.cfg_rvalid", u_dut.u_channel_0.cfg_rvalid);
    check("u_channel_1.slot_valid", u_dut.u_channel_1.slot_valid);
    check("u_channel_1.pre_valid",  u_dut.u_channel_1.pre_valid);
    check("u_channel_1.pre_last",   u_dut.u_channel_1.pre_last);
    check("u_channel_1.cfg_ready",  u_dut.u_channel_1.cfg_ready);
    check("u_channel_1.cfg_rvalid", u_dut.u_channel_1.cfg_rvalid);
    check("u_channel_2.slot_valid", u_dut.u_channel_2.slot_valid);
    check("u_channel_2.pre_valid",  u_dut.u_channel_2.pre_valid);
    check("u_channel_2.pre_last",   u_dut.u_channel_2.pre_last);
    check("u_channel_2.cfg_ready",  u_dut.u_channel_2.cfg_ready);
    check("u_channel_2.cfg_rvalid", u_dut.u_channel_2.cfg_rvalid);
    check("u_channel_3.slot_valid", u_dut.u_channel_3.slot_valid);
    check("u_channel_3.pre_valid",  u_dut.u_channel_3.pre_valid);
    check("u_channel_3.pre_last",   u_dut.u_channel_3.pre_last);
    check("u_channel_3.cfg_ready",  u_dut.u_channel_3.cfg_ready);
    check("u_channel_3.cfg_rvalid", u_dut.u_channel_3.cfg_rvalid);
  endtask

  // Sampled 1 ns after each ref_clk edge, when a zero-delay design has settled
  always @(ref_clk) begin
    #1;
    if (checking != 0) begin
      samples++;
      check_clocks_and_resets();
      if (checking == 1)
        check_functional();
    end
  end

  // Activity, so that a stopped design cannot pass
  int responses = 0;
  int slots     = 0;

  always @(posedge host_tx_valid)
    if (checking == 1)
      responses++;

  always @(posedge clk_div2)
    if (checking == 1 && u_dut.u_channel_0.slot_valid === 1'b1)
      slots++;

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  // ADC lanes: a frame pulse in the first cycle of five, random data on both
  // edges, driven 3 ns after each edge
  int adc_cycle = 0;

  always @(adc_clk) begin
    #3.0;
    if (adc_clk) begin
      adc_frame = (adc_cycle % 5 == 0) ? 4'hF : 4'h0;
      adc_cycle++;
    end
    adc_data = $urandom;
  end

  // Host packets, one nibble a host_clk cycle, driven at the falling edge
  task automatic send_read(input logic [15:0] address);
    logic [19:0] packet;
    packet = {4'h2, address};
    for (int nibble = 4; nibble >= 0; nibble--) begin
      @(negedge host_clk);
      host_rx_valid = 1'b1;
      host_rx_data  = packet[4 * nibble +: 4];
    end
    @(negedge host_clk);
    host_rx_valid = 1'b0;
    host_rx_data  = '0;
  endtask

  // Registers with reset values only, so that every response is known
  task automatic host_traffic();
    send_read(16'h8015);
    #2000;
    send_read(16'h0003);
    #2000;
    send_read(16'h1000);
    #2000;
    send_read(16'h8000);
    #2000;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Each reset pad is released at its own minimum length after start
  // At the end of the core reset every port that it holds must show its
  // reset value: no host packet and no partition ready or valid.
  task automatic check_reset_values();
    logic [20:0] held;
    held = {host_tx_valid,
            u_dut.u_channel_0.slot_valid, u_dut.u_channel_0.pre_valid, u_dut.u_channel_0.pre_last,
            u_dut.u_channel_0.cfg_ready,  u_dut.u_channel_0.cfg_rvalid,
            u_dut.u_channel_1.slot_valid, u_dut.u_channel_1.pre_valid, u_dut.u_channel_1.pre_last,
            u_dut.u_channel_1.cfg_ready,  u_dut.u_channel_1.cfg_rvalid,
            u_dut.u_channel_2.slot_valid, u_dut.u_channel_2.pre_valid, u_dut.u_channel_2.pre_last,
            u_dut.u_channel_2.cfg_ready,  u_dut.u_channel_2.cfg_rvalid,
            u_dut.u_channel_3.slot_valid, u_dut.u_channel_3.pre_valid, u_dut.u_channel_3.pre_last,
            u_dut.u_channel_3.cfg_ready,  u_dut.u_channel_3.cfg_rvalid};
    if (held !== '0) begin
      failures++;
      $display("FAIL: host_tx_valid and partition control outputs %b at the end of the core reset (%s)", held, phase);
    end
  endtask

  task automatic release_resets();
    fork
      begin
        #(CORE_RESET_NS - 1.0);
        check_reset_values();
        #1.0;
        core_rst_n = 1'b1;
      end
      #(ADC_RESET_NS)  adc_rst_n  = 1'b1;
      #(HOST_RESET_NS) host_rst_n = 1'b1;
    join
  endtask

  task automatic assert_resets();
    @(negedge ref_clk);
    core_rst_n = 1'b0;
    adc_rst_n  = 1'b0;
    host_rst_n = 1'b0;
  endtask

  task automatic functional_window(input string name);
    phase     = name;
    responses = 0;
    slots     = 0;
    #(SETTLE_NS);
    checking = 1;
    fork
      host_traffic();
      #(WINDOW_NS);
    join
    checking = 0;
    $display("%s: %0d host responses, %0d slot outputs of channel 0", name, responses, slots);
    if (responses != 4 || slots == 0) begin
      failures++;
      $display("FAIL: %s: 4 host responses and slot outputs expected", name);
    end
  endtask

  // A simulator that starts registers at 0 would pass every check, so the
  // start state is checked before the first clock edge.
  initial begin
    #1;
    if (!$isunknown(start_register) || !$isunknown(start_memory)) begin
      failures++;
      $display("FAIL: registers or memories start known, not unknown");
    end
  end

  initial begin
    // Power-up: every register and memory unknown, resets asserted at zero
    release_resets();
    functional_window("after power-up reset");

    // Into shift mode under reset, shift, and out again under reset
    assert_resets();
    phase = "test_mode rise under reset";
    repeat (12) @(negedge ref_clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    ref_half  = REF_HALF_SHIFT;
    release_resets();
    phase = "shift";
    repeat (2) @(negedge ref_clk);
    checking = 2;
    scan_out_checked = 1'b0;
    repeat (SHIFT_FLUSH) begin
      @(negedge ref_clk);
      scan_in = SCAN_IN_UNKNOWN ? 'x : $urandom;
    end
    scan_out_checked = 1'b1;
    repeat (200) begin
      @(negedge ref_clk);
      scan_in = SCAN_IN_UNKNOWN ? 'x : $urandom;
    end
    checking = 0;

    assert_resets();
    phase = "test_mode fall under reset";
    repeat (12) @(negedge ref_clk);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    ref_half  = REF_HALF_FUNC;
    release_resets();
    functional_window("after return to func");

    report_spans();
    $display("Four-state: %0d samples, %0d failures", samples, failures);
    if (failures == 0)
      $display("Four-state: PASS");
    else begin
      $display("Four-state: FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
