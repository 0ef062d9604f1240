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
  // Stop request
  // ---------------------------------------------------------------------------

  // The synchronizer's reset asserts between clk_core edges, so it is
  // sampled once more on clk_core. The divider and the phase register then
  // see a core reset at the same edge.
  logic run_request;

  sync_2ff u_stop_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_sync_n),
    .q     (run_request)
  );

  // ---------------------------------------------------------------------------
  // Run and halt sequence
  // ---------------------------------------------------------------------------

  // run_core falls on a core reset. The divider and the phase then finish
  // their period and hold at 0, so the divided clocks stop high. hold_n
  // asserts the domain resets five edges after run_core falls, a clk_core
  // period after the last divided edge, so no divided edge reaches a
  // register or memory while its inputs clear. run_core rises again only
  // once hold_n is asserted, and hold_n releases after four edges of
  // running. The counter and the phase start together at that release.
  logic       run_core;
  logic [3:0] stop_wait;
  logic       hold_n;

  always_ff @(posedge clk_core) begin
    if (!run_request)
      run_core <= 1'b0;
    else if (!hold_n)
      run_core <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    stop_wait <= {stop_wait[2:0], !run_core};
  end

  always_ff @(posedge clk_core) begin
    if (&stop_wait)
      hold_n <= 1'b0;
    else if (stop_wait == 4'd0)
      hold_n <= 1'b1;
  end

  // hold_n and run_core are scan flops, so in test mode the registers that
  // they reset take the pad instead, and shifted data never clears them.
  logic hold_rst_n;
  logic run_rst_n;

  reset_mux u_hold_bypass (
    .rst_func_n (hold_n),
    .rst_test_n (rst_pad_n),
    .test_mode  (test_mode),
    .rst_n      (hold_rst_n)
  );

  reset_mux u_run_bypass (
    .rst_func_n (run_core),
    .rst_test_n (rst_pad_n),
    .test_mode  (test_mode),
    .rst_n      (run_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------

  // The divider is clocked at the root, ahead of clk_core, so run follows
  // run_core through its reset pin: it falls with run_core and rises at the
  // next edge. The counter clears only from 3 or holds at 0, and the decode
  // flops have no reset, so every phase of the divided clocks is whole.
  logic       run;
  logic [1:0] count;
  logic       div2_q;
  logic       div4_q;
  logic       tx_q;

  always_ff @(posedge ref_clk or negedge run_rst_n) begin
    if (!run_rst_n)
      run <= 1'b0;
    else
      run <= 1'b1;
  end

  always_ff @(posedge ref_clk or negedge hold_rst_n) begin
    if (!hold_rst_n)
      count <= 2'd0;
    else if (run || (count == 2'd1) || (count == 2'd2))
      count <= count + 2'd1;
    else
      count <= 2'd0;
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
  logic [1:0] phase;

  always_ff @(posedge clk_core or negedge hold_rst_n) begin
    if (!hold_rst_n)
      phase <= 2'd0;
    else if (run_core || (phase == 2'd1) || (phase == 2'd2))
      phase <= phase + 2'd1;
    else
      phase <= 2'd0;
  end

  assign core_phase = phase;

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------

  // One clk_core register releases all three resets, 16 clk_core cycles
  // after hold_n. It is set on the edge that starts the last clk_core cycle
  // of a clk_div4 period, and each reset flop samples it at the next edge,
  // which all three clocks share. A divided domain therefore never sees the
  // release in the same edge it is made. A core reset that has reached
  // run_request stops the release, and hold_n clears the count later.
  logic [3:0] wait_count;
  logic       release_q;
  logic       rst_core_q;
  logic       rst_div2_q;
  logic       rst_div4_q;

  always_ff @(posedge clk_core or negedge hold_rst_n) begin
    if (!hold_rst_n)
      wait_count <= 4'd0;
    else if (wait_count != 4'd15)
      wait_count <= wait_count + 4'd1;
  end

  always_ff @(posedge clk_core or negedge hold_rst_n) begin
    if (!hold_rst_n)
      release_q <= 1'b0;
    else if ((wait_count == 4'd15) && (phase == 2'd3) && run_request && run_core)
      release_q <= 1'b1;
  end

  always_ff @(posedge clk_core or negedge hold_rst_n) begin
    if (!hold_rst_n)
      rst_core_q <= 1'b0;
    else
      rst_core_q <= release_q;
  end

  always_ff @(posedge clk_div2 or negedge hold_rst_n) begin
    if (!hold_rst_n)
      rst_div2_q <= 1'b0;
    else
      rst_div2_q <= release_q;
  end

  always_ff @(posedge clk_div4 or negedge hold_rst_n) begin
    if (!hold_rst_n)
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
