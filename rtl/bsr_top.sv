// ---------------------------------------------------------------------------
// bsr_top.sv : BSR receiver chip with pad ring
// ---------------------------------------------------------------------------

module bsr_top
  import bsr_pkg::*;
(
  input  logic        adc_clk,
  input  logic [3:0]  adc_frame,
  input  logic [31:0] adc_data,

  input  logic        host_clk,
  input  logic        host_rx_valid,
  input  logic [3:0]  host_rx_data,
  output logic        tx_clk,
  output logic        host_tx_valid,
  output logic [3:0]  host_tx_data,
  output logic [9:0]  scan_out,

  input  logic        ref_clk,
  input  logic        core_rst_n,
  input  logic        adc_rst_n,
  input  logic        host_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [9:0]  scan_in
);

  // ---------------------------------------------------------------------------
  // West pads
  // ---------------------------------------------------------------------------

  logic        adc_clk_in;
  logic [3:0]  adc_frame_in;
  logic [31:0] adc_data_in;

  pad_in u_pad_adc_clk (
    .pad  (adc_clk),
    .core (adc_clk_in)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pad_adc_frame
    pad_in u_pad (
      .pad  (adc_frame[i]),
      .core (adc_frame_in[i])
    );
  end

  for (genvar i = 0; i < 32; i++) begin : g_pad_adc_data
    pad_in u_pad (
      .pad  (adc_data[i]),
      .core (adc_data_in[i])
    );
  end

  // ---------------------------------------------------------------------------
  // East pads
  // ---------------------------------------------------------------------------

  logic       host_clk_in;
  logic       host_rx_valid_in;
  logic [3:0] host_rx_data_in;
  logic       tx_clk_out;
  logic       host_tx_valid_out;
  logic [3:0] host_tx_data_out;

  pad_in u_pad_host_clk (
    .pad  (host_clk),
    .core (host_clk_in)
  );

  pad_in u_pad_host_rx_valid (
    .pad  (host_rx_valid),
    .core (host_rx_valid_in)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pad_host_rx_data
    pad_in u_pad (
      .pad  (host_rx_data[i]),
      .core (host_rx_data_in[i])
    );
  end

  // tx_clk and the host data leave through the same pad type, so the pad
  // delays cancel at the host.
  pad_out u_pad_tx_clk (
    .core (tx_clk_out),
    .pad  (tx_clk)
  );

  pad_out u_pad_host_tx_valid (
    .core (host_tx_valid_out),
    .pad  (host_tx_valid)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pad_host_tx_data
    pad_out u_pad (
      .core (host_tx_data_out[i]),
      .pad  (host_tx_data[i])
    );
  end

  // Scan outputs are driven low until the chains are stitched in the layout.
  for (genvar i = 0; i < 10; i++) begin : g_pad_scan_out
    pad_out u_pad (
      .core (1'b0),
      .pad  (scan_out[i])
    );
  end

  // ---------------------------------------------------------------------------
  // South pads
  // ---------------------------------------------------------------------------

  logic ref_clk_in;
  logic core_rst_n_in;
  logic adc_rst_n_in;
  logic host_rst_n_in;
  logic test_mode_in;
  logic scan_en_in;

  pad_in u_pad_ref_clk (
    .pad  (ref_clk),
    .core (ref_clk_in)
  );

  pad_in u_pad_core_rst_n (
    .pad  (core_rst_n),
    .core (core_rst_n_in)
  );

  pad_in u_pad_adc_rst_n (
    .pad  (adc_rst_n),
    .core (adc_rst_n_in)
  );

  pad_in u_pad_host_rst_n (
    .pad  (host_rst_n),
    .core (host_rst_n_in)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_in)
  );

  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_in)
  );

  // ---------------------------------------------------------------------------
  // North pads
  // ---------------------------------------------------------------------------

  // scan_in[9:8] feed the top's own chains, which exist only after stitching.
  logic [9:0] scan_in_in;
  logic [1:0] top_scan_in_unused;

  for (genvar i = 0; i < 10; i++) begin : g_pad_scan_in
    pad_in u_pad (
      .pad  (scan_in[i]),
      .core (scan_in_in[i])
    );
  end

  assign top_scan_in_unused = scan_in_in[9:8];

  // ---------------------------------------------------------------------------
  // Supply pads
  // ---------------------------------------------------------------------------

  // Two core pairs on each long edge and one on each short edge, with a pad
  // ring pair on every edge.
  (* keep *) pad_supply_vdd   u_west_vdd_0 ();
  (* keep *) pad_supply_vss   u_west_vss_0 ();
  (* keep *) pad_supply_vdd   u_west_vdd_1 ();
  (* keep *) pad_supply_vss   u_west_vss_1 ();
  (* keep *) pad_supply_iovdd u_west_iovdd ();
  (* keep *) pad_supply_iovss u_west_iovss ();

  (* keep *) pad_supply_vdd   u_east_vdd_0 ();
  (* keep *) pad_supply_vss   u_east_vss_0 ();
  (* keep *) pad_supply_vdd   u_east_vdd_1 ();
  (* keep *) pad_supply_vss   u_east_vss_1 ();
  (* keep *) pad_supply_iovdd u_east_iovdd ();
  (* keep *) pad_supply_iovss u_east_iovss ();

  (* keep *) pad_supply_vdd   u_north_vdd ();
  (* keep *) pad_supply_vss   u_north_vss ();
  (* keep *) pad_supply_iovdd u_north_iovdd ();
  (* keep *) pad_supply_iovss u_north_iovss ();

  (* keep *) pad_supply_vdd   u_south_vdd ();
  (* keep *) pad_supply_vss   u_south_vss ();
  (* keep *) pad_supply_iovdd u_south_iovdd ();
  (* keep *) pad_supply_iovss u_south_iovss ();

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       clk_core;
  logic       clk_div2;
  logic       clk_div4;
  logic       adc_clock;
  logic       host_clock;
  logic [1:0] core_phase;
  logic       rst_core_sync_n;
  logic       rst_core_n;
  logic       rst_div2_n;
  logic       rst_div4_n;
  logic       rst_adc_n;
  logic       rst_host_n;

  // The outside clocks are bypassed to ref_clk in test mode like the
  // divided ones.
  clock_mux u_adc_mux (
    .clk0    (adc_clk_in),
    .clk1    (ref_clk_in),
    .sel     (test_mode_in),
    .clk_out (adc_clock)
  );

  clock_mux u_host_mux (
    .clk0    (host_clk_in),
    .clk1    (ref_clk_in),
    .sel     (test_mode_in),
    .clk_out (host_clock)
  );

  reset_sync u_reset_core (
    .clk       (clk_core),
    .test_mode (test_mode_in),
    .rst_in_n  (core_rst_n_in),
    .rst_n     (rst_core_sync_n)
  );

  reset_sync u_reset_adc (
    .clk       (adc_clock),
    .test_mode (test_mode_in),
    .rst_in_n  (adc_rst_n_in),
    .rst_n     (rst_adc_n)
  );

  // The host receiver also follows the core reset pad directly, because the
  // core domains come out of reset long after the pad is released and a
  // packet sent in the first host_clk cycle after the release must be taken.
  logic host_side_rst_n;

  assign host_side_rst_n = host_rst_n_in & core_rst_n_in;

  reset_sync u_reset_host (
    .clk       (host_clock),
    .test_mode (test_mode_in),
    .rst_in_n  (host_side_rst_n),
    .rst_n     (rst_host_n)
  );

  clock_gen u_clock_gen (
    .ref_clk    (ref_clk_in),
    .test_mode  (test_mode_in),
    .rst_pad_n  (core_rst_n_in),
    .rst_sync_n (rst_core_sync_n),
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .tx_clk     (tx_clk_out),
    .core_phase (core_phase),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n)
  );

  // ---------------------------------------------------------------------------
  // ADC receiver
  // ---------------------------------------------------------------------------

  logic [3:0]  lane_valid;
  logic [79:0] lane_sample;

  adc_lane u_adc_lane_0 (
    .adc_clk      (adc_clock),
    .rst_n        (rst_adc_n),
    .data_pin     (adc_data_in[7:0]),
    .frame_pin    (adc_frame_in[0]),
    .sample_valid (lane_valid[0]),
    .sample       (lane_sample[19:0])
  );

  adc_lane u_adc_lane_1 (
    .adc_clk      (adc_clock),
    .rst_n        (rst_adc_n),
    .data_pin     (adc_data_in[15:8]),
    .frame_pin    (adc_frame_in[1]),
    .sample_valid (lane_valid[1]),
    .sample       (lane_sample[39:20])
  );

  adc_lane u_adc_lane_2 (
    .adc_clk      (adc_clock),
    .rst_n        (rst_adc_n),
    .data_pin     (adc_data_in[23:16]),
    .frame_pin    (adc_frame_in[2]),
    .sample_valid (lane_valid[2]),
    .sample       (lane_sample[59:40])
  );

  adc_lane u_adc_lane_3 (
    .adc_clk      (adc_clock),
    .rst_n        (rst_adc_n),
    .data_pin     (adc_data_in[31:24]),
    .frame_pin    (adc_frame_in[3]),
    .sample_valid (lane_valid[3]),
    .sample       (lane_sample[79:60])
  );

  logic        fifo_valid;
  logic [79:0] fifo_data;
  logic        fifo_start;

  adc_fifo u_adc_fifo (
    .adc_clk       (adc_clock),
    .clk_div4      (clk_div4),
    .test_mode     (test_mode_in),
    .adc_rst_pad_n (adc_rst_n_in),
    .rst_adc_n     (rst_adc_n),
    .rst_div4_n    (rst_div4_n),
    .lane_valid    (lane_valid),
    .lane_sample   (lane_sample),
    .read_valid    (fifo_valid),
    .read_data     (fifo_data),
    .read_start    (fifo_start)
  );

  // ---------------------------------------------------------------------------
  // Sample distribution
  // ---------------------------------------------------------------------------

  // The FIFO's read register is the first stage and this is the second, the
  // same for every antenna.
  logic [3:0]       smp_valid;
  logic [3:0][9:0]  smp_i;
  logic [3:0][9:0]  smp_q;

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n)
      smp_valid <= 4'h0;
    else
      smp_valid <= {4{fifo_valid}};
  end

  always_ff @(posedge clk_div4) begin
    for (int a = 0; a < 4; a++) begin
      smp_i[a] <= fifo_data[20 * a +: 10];
      smp_q[a] <= fifo_data[20 * a + 10 +: 10];
    end
  end

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  // START_TIME takes the time base of the cycle in which the reader makes
  // its first read, at the same clk_div4 edge as that read.
  logic [23:0] time_base;
  logic [23:0] start_time;

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      time_base  <= 24'd0;
      start_time <= 24'd0;
    end else begin
      time_base <= time_base + 24'd1;
      if (fifo_start)
        start_time <= time_base;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition outputs
  // ---------------------------------------------------------------------------

  logic [3:0]        channel_slot_valid;
  logic [3:0][3:0]   channel_slot_id;
  logic [3:0][15:0]  channel_slot_i;
  logic [3:0][15:0]  channel_slot_q;
  logic [3:0]        channel_pre_valid;
  logic [3:0]        channel_pre_last;
  logic [3:0][3:0]   channel_pre_id;
  logic [3:0][9:0]   channel_pre_i;
  logic [3:0][9:0]   channel_pre_q;
  logic [3:0]        channel_cfg_ready;
  logic [3:0]        channel_cfg_rvalid;
  logic [3:0][63:0]  channel_cfg_rdata;
  logic [3:0][1:0]   channel_scan_out_unused;

  logic [3:0]        slot_valid;
  logic [3:0][3:0]   slot_id;
  logic [3:0][15:0]  slot_i;
  logic [3:0][15:0]  slot_q;
  logic [3:0]        pre_valid;
  logic [3:0]        pre_last;
  logic [3:0][3:0]   pre_id;
  logic [3:0][9:0]   pre_i;
  logic [3:0][9:0]   pre_q;
  logic [3:0]        cfg_ready;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      slot_valid <= 4'h0;
      pre_valid  <= 4'h0;
      pre_last   <= 4'h0;
      cfg_ready  <= 4'h0;
    end else begin
      slot_valid <= channel_slot_valid;
      pre_valid  <= channel_pre_valid;
      pre_last   <= channel_pre_last;
      cfg_ready  <= channel_cfg_ready;
    end
  end

  always_ff @(posedge clk_div2) begin
    slot_id   <= channel_slot_id;
    slot_i    <= channel_slot_i;
    slot_q    <= channel_slot_q;
    pre_id    <= channel_pre_id;
    pre_i     <= channel_pre_i;
    pre_q     <= channel_pre_q;
  end

  // ---------------------------------------------------------------------------
  // Readback chain
  // ---------------------------------------------------------------------------

  // The readback runs down the column as one word, and each stage ORs in its
  // own partition's cfg_rdata gated by its cfg_rvalid. Only the addressed
  // partition raises cfg_rvalid and one read is in flight at a time, so the
  // OR is exact. cfg_ready keeps its single register, which the handshake
  // counts on.
  logic [3:0][63:0] readback;
  logic [3:0]       readback_valid;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      readback       <= '0;
      readback_valid <= 4'h0;
    end else begin
      readback[0]       <= channel_cfg_rvalid[0] ? channel_cfg_rdata[0] : 64'd0;
      readback_valid[0] <= channel_cfg_rvalid[0];
      for (int a = 1; a < 4; a++) begin
        readback[a]       <= readback[a - 1] | (channel_cfg_rvalid[a] ? channel_cfg_rdata[a] : 64'd0);
        readback_valid[a] <= readback_valid[a - 1] | channel_cfg_rvalid[a];
      end
    end
  end

  // The decoder selects the addressed partition's lane, so every lane
  // carries the chain's last stage.
  logic [3:0]       cfg_rvalid;
  logic [3:0][63:0] cfg_rdata;

  assign cfg_rvalid = {4{readback_valid[3]}};
  assign cfg_rdata  = {4{readback[3]}};

  // ---------------------------------------------------------------------------
  // Combiner
  // ---------------------------------------------------------------------------

  logic        combiner_pre_req;
  logic [3:0]  combiner_pre_slot;
  logic        pre_req;
  logic [3:0]  pre_slot;
  logic        align_error;
  logic        sample_tick;
  logic        rec_valid;
  logic        rec_ready;
  logic [3:0]  rec_slot;
  logic [4:0]  rec_nibbles;
  logic [23:0] rec_time;
  logic [63:0] rec_bits;
  logic [31:0] rec_phase;
  logic [63:0] rec_mag;
  logic        det_en;
  logic [1:0]  miller;
  logic [1:0]  chip;
  logic [3:0]  weight_shift;
  logic [15:0] det_threshold;
  logic [19:0] valid_threshold;
  logic [4:0]  reply_bits;
  logic [15:0] preamble;

  combiner u_combiner (
    .clk             (clk_div2),
    .rst_n           (rst_div2_n),
    .test_mode       (test_mode_in),
    .slot_valid      (slot_valid),
    .slot_id         (slot_id),
    .slot_i          (slot_i),
    .slot_q          (slot_q),
    .pre_valid       (pre_valid),
    .pre_last        (pre_last),
    .pre_id          (pre_id),
    .pre_i           (pre_i),
    .pre_q           (pre_q),
    .pre_req         (combiner_pre_req),
    .pre_slot        (combiner_pre_slot),
    .det_en          (det_en),
    .miller          (miller),
    .chip            (chip),
    .weight_shift    (weight_shift),
    .det_threshold   (det_threshold),
    .valid_threshold (valid_threshold),
    .reply_bits      (reply_bits),
    .preamble        (preamble),
    .time_base       (time_base),
    .align_error     (align_error),
    .sample_tick     (sample_tick),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_slot        (rec_slot),
    .rec_nibbles     (rec_nibbles),
    .rec_time        (rec_time),
    .rec_bits        (rec_bits),
    .rec_phase       (rec_phase),
    .rec_mag         (rec_mag)
  );

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n)
      pre_req <= 1'b0;
    else
      pre_req <= combiner_pre_req;
  end

  always_ff @(posedge clk_div2) begin
    pre_slot <= combiner_pre_slot;
  end

  // ---------------------------------------------------------------------------
  // Host link
  // ---------------------------------------------------------------------------

  logic [3:0]  cfg_valid;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [63:0] cfg_wdata;

  host_link u_host_link (
    .host_clk        (host_clock),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .test_mode       (test_mode_in),
    .host_rst_pad_n  (host_side_rst_n),
    .rst_host_n      (rst_host_n),
    .rst_div2_n      (rst_div2_n),
    .rst_div4_n      (rst_div4_n),
    .host_rx_valid   (host_rx_valid_in),
    .host_rx_data    (host_rx_data_in),
    .host_tx_valid   (host_tx_valid_out),
    .host_tx_data    (host_tx_data_out),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .align_error     (align_error),
    .sample_tick     (sample_tick),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_slot        (rec_slot),
    .rec_nibbles     (rec_nibbles),
    .rec_time        (rec_time),
    .rec_bits        (rec_bits),
    .rec_phase       (rec_phase),
    .rec_mag         (rec_mag),
    .start_time      (start_time),
    .time_base       (time_base),
    .det_en          (det_en),
    .miller          (miller),
    .chip            (chip),
    .weight_shift    (weight_shift),
    .det_threshold   (det_threshold),
    .valid_threshold (valid_threshold),
    .reply_bits      (reply_bits),
    .preamble        (preamble)
  );

  // ---------------------------------------------------------------------------
  // Antenna channels
  // ---------------------------------------------------------------------------

  antenna_channel u_channel_0 (
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n),
    .core_phase (core_phase),
    .smp_valid  (smp_valid[0]),
    .smp_i      (smp_i[0]),
    .smp_q      (smp_q[0]),
    .slot_valid (channel_slot_valid[0]),
    .slot_id    (channel_slot_id[0]),
    .slot_i     (channel_slot_i[0]),
    .slot_q     (channel_slot_q[0]),
    .pre_req    (pre_req),
    .pre_slot   (pre_slot),
    .pre_valid  (channel_pre_valid[0]),
    .pre_last   (channel_pre_last[0]),
    .pre_id     (channel_pre_id[0]),
    .pre_i      (channel_pre_i[0]),
    .pre_q      (channel_pre_q[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (channel_cfg_ready[0]),
    .cfg_rvalid (channel_cfg_rvalid[0]),
    .cfg_rdata  (channel_cfg_rdata[0]),
    .test_mode  (test_mode_in),
    .scan_en    (scan_en_in),
    .scan_in    (scan_in_in[1:0]),
    .scan_out   (channel_scan_out_unused[0])
  );

  antenna_channel u_channel_1 (
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n),
    .core_phase (core_phase),
    .smp_valid  (smp_valid[1]),
    .smp_i      (smp_i[1]),
    .smp_q      (smp_q[1]),
    .slot_valid (channel_slot_valid[1]),
    .slot_id    (channel_slot_id[1]),
    .slot_i     (channel_slot_i[1]),
    .slot_q     (channel_slot_q[1]),
    .pre_req    (pre_req),
    .pre_slot   (pre_slot),
    .pre_valid  (channel_pre_valid[1]),
    .pre_last   (channel_pre_last[1]),
    .pre_id     (channel_pre_id[1]),
    .pre_i      (channel_pre_i[1]),
    .pre_q      (channel_pre_q[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (channel_cfg_ready[1]),
    .cfg_rvalid (channel_cfg_rvalid[1]),
    .cfg_rdata  (channel_cfg_rdata[1]),
    .test_mode  (test_mode_in),
    .scan_en    (scan_en_in),
    .scan_in    (scan_in_in[3:2]),
    .scan_out   (channel_scan_out_unused[1])
  );

  antenna_channel u_channel_2 (
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n),
    .core_phase (core_phase),
    .smp_valid  (smp_valid[2]),
    .smp_i      (smp_i[2]),
    .smp_q      (smp_q[2]),
    .slot_valid (channel_slot_valid[2]),
    .slot_id    (channel_slot_id[2]),
    .slot_i     (channel_slot_i[2]),
    .slot_q     (channel_slot_q[2]),
    .pre_req    (pre_req),
    .pre_slot   (pre_slot),
    .pre_valid  (channel_pre_valid[2]),
    .pre_last   (channel_pre_last[2]),
    .pre_id     (channel_pre_id[2]),
    .pre_i      (channel_pre_i[2]),
    .pre_q      (channel_pre_q[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (channel_cfg_ready[2]),
    .cfg_rvalid (channel_cfg_rvalid[2]),
    .cfg_rdata  (channel_cfg_rdata[2]),
    .test_mode  (test_mode_in),
    .scan_en    (scan_en_in),
    .scan_in    (scan_in_in[5:4]),
    .scan_out   (channel_scan_out_unused[2])
  );

  antenna_channel u_channel_3 (
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n),
    .core_phase (core_phase),
    .smp_valid  (smp_valid[3]),
    .smp_i      (smp_i[3]),
    .smp_q      (smp_q[3]),
    .slot_valid (channel_slot_valid[3]),
    .slot_id    (channel_slot_id[3]),
    .slot_i     (channel_slot_i[3]),
    .slot_q     (channel_slot_q[3]),
    .pre_req    (pre_req),
    .pre_slot   (pre_slot),
    .pre_valid  (channel_pre_valid[3]),
    .pre_last   (channel_pre_last[3]),
    .pre_id     (channel_pre_id[3]),
    .pre_i      (channel_pre_i[3]),
    .pre_q      (channel_pre_q[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (channel_cfg_ready[3]),
    .cfg_rvalid (channel_cfg_rvalid[3]),
    .cfg_rdata  (channel_cfg_rdata[3]),
    .test_mode  (test_mode_in),
    .scan_en    (scan_en_in),
    .scan_in    (scan_in_in[7:6]),
    .scan_out   (channel_scan_out_unused[3])
  );

endmodule
