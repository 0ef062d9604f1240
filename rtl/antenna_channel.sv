// ---------------------------------------------------------------------------
// antenna_channel.sv : one antenna's receive channel, hardened partition
// ---------------------------------------------------------------------------

module antenna_channel
  import bsr_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        rst_core_n,
  input  logic        rst_div2_n,
  input  logic        rst_div4_n,

  input  logic [1:0]  core_phase,

  input  logic        smp_valid,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,

  output logic        slot_valid,
  output logic [3:0]  slot_id,
  output logic [15:0] slot_i,
  output logic [15:0] slot_q,

  input  logic        pre_req,
  input  logic [3:0]  pre_slot,
  output logic        pre_valid,
  output logic        pre_last,
  output logic [3:0]  pre_id,
  output logic [9:0]  pre_i,
  output logic [9:0]  pre_q,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [63:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int POSITIONS = 4 * LANES;

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Input port registers
  // ---------------------------------------------------------------------------

  logic [1:0]  phase;
  logic        sample_valid;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        request_valid;
  logic [3:0]  request_slot;
  logic        config_valid;
  logic        config_write;
  logic [11:0] config_addr;
  logic [63:0] config_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      phase <= '0;
    else
      phase <= core_phase;
  end

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
    end else begin
      sample_valid <= smp_valid;
      sample_i     <= smp_i;
      sample_q     <= smp_q;
    end
  end

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      request_valid <= 1'b0;
      request_slot  <= '0;
      config_valid  <= 1'b0;
      config_write  <= 1'b0;
      config_addr   <= '0;
      config_wdata  <= '0;
    end else begin
      request_valid <= pre_req;
      request_slot  <= pre_slot;
      config_valid  <= cfg_valid;
      config_write  <= cfg_write;
      config_addr   <= cfg_addr;
      config_wdata  <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic                   ready_next;
  logic                   rvalid_next;
  logic [63:0]            rdata_next;
  logic                   track_en;
  logic                   leak_en;
  logic [3:0]             ki;
  logic [3:0]             kp;
  logic [3:0]             lshift;
  logic [11:0]            iq_gain;
  logic [11:0]            iq_phase;
  logic [SLOTS-1:0][23:0] freq;
  logic                   seed_request;
  logic [3:0]             hop_slot;
  logic [5:0]             hop_channel;
  logic                   cal_request;
  logic                   cal_write;
  logic [3:0]             cal_slot;
  logic [5:0]             cal_channel;
  logic [41:0]            cal_data;
  logic                   cal_busy;
  logic                   cal_read_done;
  logic                   load_done;
  logic [3:0]             load_slot;
  logic [41:0]            cal_entry;
  logic [31:0]            sample_count;

  channel_config u_config (
    .clk_div2        (clk_div2),
    .rst_div2_n      (rst_div2_n),
    .scan_en         (scan_en),
    .cfg_valid       (config_valid),
    .cfg_write       (config_write),
    .cfg_addr        (config_addr),
    .cfg_wdata       (config_wdata),
    .cfg_ready_now   (cfg_ready),
    .cfg_ready_next  (ready_next),
    .cfg_rvalid_next (rvalid_next),
    .cfg_rdata_next  (rdata_next),
    .track_en        (track_en),
    .leak_en         (leak_en),
    .ki              (ki),
    .kp              (kp),
    .lshift          (lshift),
    .iq_gain         (iq_gain),
    .iq_phase        (iq_phase),
    .freq            (freq),
    .seed_request    (seed_request),
    .hop_slot        (hop_slot),
    .hop_channel     (hop_channel),
    .cal_request     (cal_request),
    .cal_write       (cal_write),
    .cal_slot        (cal_slot),
    .cal_channel     (cal_channel),
    .cal_data        (cal_data),
    .cal_busy        (cal_busy),
    .cal_read_done   (cal_read_done),
    .cal_entry       (cal_entry),
    .sample_count    (sample_count)
  );

  cal_memory u_cal_memory (
    .clk_div2     (clk_div2),
    .rst_div2_n   (rst_div2_n),
    .test_mode    (test_mode),
    .seed_request (seed_request),
    .seed_slot    (hop_slot),
    .seed_channel (hop_channel),
    .host_request (cal_request),
    .host_write   (cal_write),
    .host_slot    (cal_slot),
    .host_channel (cal_channel),
    .host_data    (cal_data),
    .busy         (cal_busy),
    .read_done    (cal_read_done),
    .load_done    (load_done),
    .load_slot    (load_slot),
    .entry        (cal_entry)
  );

  // ---------------------------------------------------------------------------
  // Conditioning
  // ---------------------------------------------------------------------------

  logic        cond_valid;
  logic [11:0] cond_i;
  logic [11:0] cond_q;
  logic [2:0]  cond_count;

  sample_cond u_sample_cond (
    .clk_div4     (clk_div4),
    .rst_div4_n   (rst_div4_n),
    .in_valid     (sample_valid),
    .in_i         (sample_i),
    .in_q         (sample_q),
    .iq_gain      (iq_gain),
    .iq_phase     (iq_phase),
    .out_valid    (cond_valid),
    .out_i        (cond_i),
    .out_q        (cond_q),
    .out_count    (cond_count),
    .sample_count (sample_count)
  );

  // ---------------------------------------------------------------------------
  // Mixer lanes and decimators
  // ---------------------------------------------------------------------------

  // Slot controls widened to whole lanes, idle positions tied off
  logic [POSITIONS-1:0][23:0] lane_freq;
  logic [POSITIONS-1:0][15:0] lane_fcorr;
  logic [POSITIONS-1:0][7:0]  lane_lstep_i;
  logic [POSITIONS-1:0][7:0]  lane_lstep_q;
  logic [POSITIONS-1:0][31:0] lane_seed;
  logic [POSITIONS-1:0][1:0]  lane_request;
  logic [POSITIONS-1:0][1:0]  lane_acknowledge;
  logic [SLOTS-1:0][15:0]     fcorr;
  logic [SLOTS-1:0][7:0]      lstep_i;
  logic [SLOTS-1:0][7:0]      lstep_q;
  logic [SLOTS-1:0][31:0]     seed;
  logic [SLOTS-1:0][1:0]      seed_pending_request;

  always_comb begin
    lane_freq                 = '0;
    lane_fcorr                = '0;
    lane_lstep_i              = '0;
    lane_lstep_q              = '0;
    lane_seed                 = '0;
    lane_request              = '0;
    lane_freq[SLOTS-1:0]      = freq;
    lane_fcorr[SLOTS-1:0]     = fcorr;
    lane_lstep_i[SLOTS-1:0]   = lstep_i;
    lane_lstep_q[SLOTS-1:0]   = lstep_q;
    lane_seed[SLOTS-1:0]      = seed;
    lane_request[SLOTS-1:0]   = seed_pending_request;
  end

  // Conditioned sample handed to clk_core once for all lanes
  logic [11:0] held_i;
  logic [11:0] held_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_i <= '0;
      held_q <= '0;
    end else begin
      held_i <= cond_i;
      held_q <= cond_q;
    end
  end

  logic [LANES-1:0]       dec_valid;
  logic [LANES-1:0][1:0]  dec_position;
  logic [LANES-1:0][15:0] dec_i;
  logic [LANES-1:0][15:0] dec_q;
  logic [LANES-1:0][1:0][12:0] dump_leak_i;
  logic [LANES-1:0][1:0][12:0] dump_leak_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        mix_valid;
    logic [2:0]  mix_index;
    logic [13:0] mix_i;
    logic [13:0] mix_q;

    mix_lane #(
      .LANE (lane)
    ) u_mix_lane (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .phase            (phase),
      .smp_valid        (cond_valid),
      .smp_count        (cond_count),
      .held_i           (held_i),
      .held_q           (held_q),
      .freq             (lane_freq[4*lane +: 4]),
      .fcorr            (lane_fcorr[4*lane +: 4]),
      .lstep_i          (lane_lstep_i[4*lane +: 4]),
      .lstep_q          (lane_lstep_q[4*lane +: 4]),
      .seed             (lane_seed[4*lane +: 4]),
      .seed_request     (lane_request[4*lane +: 4]),
      .seed_acknowledge (lane_acknowledge[4*lane +: 4]),
      .out_valid        (mix_valid),
      .out_index        (mix_index),
      .out_i            (mix_i),
      .out_q            (mix_q),
      .dump_leak_i      (dump_leak_i[lane]),
      .dump_leak_q      (dump_leak_q[lane])
    );

    decimator u_decimator (
      .clk_core     (clk_core),
      .rst_core_n   (rst_core_n),
      .phase        (phase),
      .in_valid     (mix_valid),
      .in_index     (mix_index),
      .in_i         (mix_i),
      .in_q         (mix_q),
      .out_valid    (dec_valid[lane]),
      .out_position (dec_position[lane]),
      .out_i        (dec_i[lane]),
      .out_q        (dec_q[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Tracker and preamble buffer
  // ---------------------------------------------------------------------------

  logic        write_valid;
  logic [3:0]  write_slot;
  logic [19:0] write_sample;
  logic        tracker_valid;
  logic [3:0]  tracker_slot;
  logic [15:0] tracker_i;
  logic [15:0] tracker_q;

  carrier_tracker u_tracker (
    .clk_div2         (clk_div2),
    .rst_div2_n       (rst_div2_n),
    .scan_en          (scan_en),
    .dec_valid        (dec_valid),
    .dec_position     (dec_position),
    .dec_i            (dec_i),
    .dec_q            (dec_q),
    .dump_leak_i      (dump_leak_i),
    .dump_leak_q      (dump_leak_q),
    .track_en         (track_en),
    .leak_en          (leak_en),
    .ki               (ki),
    .kp               (kp),
    .lshift           (lshift),
    .load_valid       (load_done),
    .load_slot        (load_slot),
    .load_entry       (cal_entry),
    .fcorr            (fcorr),
    .lstep_i          (lstep_i),
    .lstep_q          (lstep_q),
    .seed             (seed),
    .seed_request     (seed_pending_request),
    .seed_acknowledge (lane_acknowledge[SLOTS-1:0]),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_sample     (write_sample),
    .out_valid        (tracker_valid),
    .out_slot         (tracker_slot),
    .out_i            (tracker_i),
    .out_q            (tracker_q)
  );

  logic        replay_valid;
  logic        replay_last;
  logic [3:0]  replay_slot;
  logic [19:0] replay_sample;

  preamble_buffer u_preamble_buffer (
    .clk_div2      (clk_div2),
    .rst_div2_n    (rst_div2_n),
    .test_mode     (test_mode),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_sample  (write_sample),
    .request_valid (request_valid),
    .request_slot  (request_slot),
    .read_valid    (replay_valid),
    .read_last     (replay_last),
    .read_slot     (replay_slot),
    .read_sample   (replay_sample)
  );

  // ---------------------------------------------------------------------------
  // Output port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      slot_valid <= 1'b0;
      slot_id    <= '0;
      slot_i     <= '0;
      slot_q     <= '0;
      pre_valid  <= 1'b0;
      pre_last   <= 1'b0;
      pre_id     <= '0;
      pre_i      <= '0;
      pre_q      <= '0;
      cfg_ready  <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      slot_valid <= tracker_valid;
      slot_id    <= tracker_slot;
      slot_i     <= tracker_i;
      slot_q     <= tracker_q;
      pre_valid  <= replay_valid;
      pre_last   <= replay_last;
      pre_id     <= replay_slot;
      pre_i      <= replay_sample[9:0];
      pre_q      <= replay_sample[19:10];
      cfg_ready  <= ready_next;
      cfg_rvalid <= rvalid_next;
      cfg_rdata  <= rdata_next;
    end
  end

endmodule
