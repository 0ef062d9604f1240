// ---------------------------------------------------------------------------
// clock_gen.sv : clock dividers, scan bypass and core reset sequence
// ---------------------------------------------------------------------------

module clock_gen
  import bsr_pkg::*;
(
  input  logic       ref_clk,
  input  logic       test_mode,
  input  logic       rst_pad_n,
  input  logic       rst_sync_n,

  output logic       clk_core,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic       tx_clk,

  output logic [1:0] core_phase,
  output logic       rst_core_n,
  output logic       rst_div2_n,
  output logic       rst_div4_n
);

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------

  // The counter is cleared synchronously and the decode flops have no reset,
  // so the divided clocks change only at ref_clk edges and never give a
  // short pulse when the reset is asserted.
  logic       run;
  logic [1:0] count;
  logic       div2_q;
  logic       div4_q;
  logic       tx_q;

  always_ff @(posedge ref_clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      run <= 1'b0;
    else
      run <= 1'b1;
  end

  always_ff @(posedge ref_clk) begin
    if (!run)
      count <= 2'd0;
    else
      count <= count + 2'd1;
  end

  always_ff @(posedge ref_clk) begin
    div2_q <= !count[0];
    div4_q <= !count[1];
    tx_q   <= count[1] ~^ count[0];
  end

  // ---------------------------------------------------------------------------
  // Clock outputs
  // ---------------------------------------------------------------------------

  // The core branch passes a delay cell matched to the decode flops, so the
  // four clocks leave the generator together. The scan bypass of every mux
  // is taken after that delay, so that they also leave together in test
  // mode, where the balance made at the mux outputs for the functional
  // clocks still applies.
  logic ref_delayed;

  clock_delay u_core_delay (
    .clk     (ref_clk),
    .clk_out (ref_delayed)
  );

  clock_mux u_core_mux (
    .clk0    (ref_delayed),
    .clk1    (ref_delayed),
    .sel     (test_mode),
    .clk_out (clk_core)
  );

  clock_mux u_div2_mux (
    .clk0    (div2_q),
    .clk1    (ref_delayed),
    .sel     (test_mode),
    .clk_out (clk_div2)
  );

  clock_mux u_div4_mux (
    .clk0    (div4_q),
    .clk1    (ref_delayed),
    .sel     (test_mode),
    .clk_out (clk_div4)
  );

  clock_mux u_tx_mux (
    .clk0    (tx_q),
    .clk1    (ref_delayed),
    .sel     (test_mode),
    .clk_out (tx_clk)
  );

  // ---------------------------------------------------------------------------
  // Core phase
  // ---------------------------------------------------------------------------

  // The phase runs in step with the divider counter without reading it, since
  // the divider is clocked ahead of clk_core by the delay cell. It is sent one
  // cycle early, because each partition registers it once more and must see 0
  // in the cycle that starts at a clk_div4 rising edge.
  logic       run_core;
  logic [1:0] phase;

  always_ff @(posedge clk_core or negedge rst_sync_n) begin
    if (!rst_sync_n)
      run_core <= 1'b0;
    else
      run_core <= 1'b1;
  end

  always_ff @(posedge clk_core or negedge rst_sync_n) begin
    if (!rst_sync_n)
      phase <= 2'd0;
    else if (run_core)
      phase <= phase + 2'd1;
  end

  assign core_phase = phase;

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------

  // One clk_core register releases all three resets. It is set on the edge
  // that starts the last clk_core cycle of a clk_div4 period, and each reset
  // flop samples it at the next edge, which all three clocks share. A divided
  // domain therefore never sees the release in the same edge it is made.
  logic [3:0] wait_count;
  logic       release_q;
  logic       rst_core_q;
  logic       rst_div2_q;
  logic       rst_div4_q;

  always_ff @(posedge clk_core or negedge rst_sync_n) begin
    if (!rst_sync_n)
      wait_count <= 4'd0;
    else if (run_core && (wait_count != 4'd15))
      wait_count <= wait_count + 4'd1;
  end

  always_ff @(posedge clk_core or negedge rst_sync_n) begin
    if (!rst_sync_n)
      release_q <= 1'b0;
    else if ((wait_count == 4'd15) && (phase == 2'd3))
      release_q <= 1'b1;
  end

  always_ff @(posedge clk_core or negedge rst_sync_n) begin
    if (!rst_sync_n)
      rst_core_q <= 1'b0;
    else
      rst_core_q <= release_q;
  end

  always_ff @(posedge clk_div2 or negedge rst_sync_n) begin
    if (!rst_sync_n)
      rst_div2_q <= 1'b0;
    else
      rst_div2_q <= release_q;
  end

  always_ff @(posedge clk_div4 or negedge rst_sync_n) begin
    if (!rst_sync_n)
      rst_div4_q <= 1'b0;
    else
      rst_div4_q <= release_q;
  end

  // Reset nets come straight from the pad in test mode.
  reset_mux u_core_bypass (
    .rst_func_n (rst_core_q),
    .rst_test_n (rst_pad_n),
    .test_mode  (test_mode),
    .rst_n      (rst_core_n)
  );

  reset_mux u_div2_bypass (
    .rst_func_n (rst_div2_q),
    .rst_test_n (rst_pad_n),
    .test_mode  (test_mode),
    .rst_n      (rst_div2_n)
  );

  reset_mux u_div4_bypass (
    .rst_func_n (rst_div4_q),
    .rst_test_n (rst_pad_n),
    .test_mode  (test_mode),
    .rst_n      (rst_div4_n)
  );

endmodule
