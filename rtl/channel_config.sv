// ---------------------------------------------------------------------------
// channel_config.sv : partition registers and configuration handshake
// ---------------------------------------------------------------------------

module channel_config
  import bsr_pkg::*;
(
  input  logic                   clk_div2,
  input  logic                   rst_div2_n,
  input  logic                   scan_en,

  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [11:0]            cfg_addr,
  input  logic [63:0]            cfg_wdata,
  input  logic                   cfg_ready_now,
  output logic                   cfg_ready_next,
  output logic                   cfg_rvalid_next,
  output logic [63:0]            cfg_rdata_next,

  output logic                   track_en,
  output logic                   leak_en,
  output logic [3:0]             ki,
  output logic [3:0]             kp,
  output logic [3:0]             lshift,
  output logic [11:0]            iq_gain,
  output logic [11:0]            iq_phase,
  output logic [SLOTS-1:0][23:0] freq,

  output logic                   seed_request,
  output logic [3:0]             hop_slot,
  output logic [5:0]             hop_channel,

  output logic                   cal_request,
  output logic                   cal_write,
  output logic [3:0]             cal_slot,
  output logic [5:0]             cal_channel,
  output logic [41:0]            cal_data,
  input  logic                   cal_busy,
  input  logic                   cal_read_done,
  input  logic [41:0]            cal_entry,

  input  logic [31:0]            sample_count
);

  localparam logic [11:0] ADDRESS_CTRL    = 12'h000;
  localparam logic [11:0] ADDRESS_IQ      = 12'h001;
  localparam logic [11:0] ADDRESS_HOP     = 12'h002;
  localparam logic [11:0] ADDRESS_INFO    = 12'h003;
  localparam logic [11:0] ADDRESS_SAMPLES = 12'h004;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // Both ends of the port are registered, so a request seen here was accepted
  // at the pins one cycle earlier, when cfg_ready was high. cfg_ready is never
  // high in two cycles in a row, which leaves a cycle to lower it again after
  // a read or a calibration access.
  //
  // cfg_ready may rise only on alternate cycles counted from the reset, the
  // same cycles in all four partitions. A read or a calibration access in one
  // partition therefore never shifts its acceptance against the others, and a
  // broadcast write takes effect at the same sample in every channel.
  logic ready_last;
  logic ready_turn;
  logic accept;
  logic read_waiting;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      ready_last <= 1'b0;
      ready_turn <= 1'b0;
    end else begin
      ready_last <= cfg_ready_now;
      ready_turn <= !ready_turn;
    end
  end

  assign accept = cfg_valid && ready_last;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic is_freq;
  logic is_cal;
  logic hop_valid;

  assign is_freq   = (cfg_addr[11:4] == 8'h10) && (cfg_addr[3:0] < 4'(SLOTS));
  assign is_cal    = (cfg_addr[11:10] == 2'b01) && (cfg_addr[9:6] < 4'(SLOTS)) && (cfg_addr[5:0] < 6'd50);
  assign hop_valid = (cfg_wdata[3:0] < 4'(SLOTS)) && (cfg_wdata[13:8] < 6'd50);

  assign seed_request = accept && cfg_write && (cfg_addr == ADDRESS_HOP) && hop_valid;
  assign cal_request  = accept && is_cal;
  assign cal_write    = cfg_write;
  assign cal_slot     = cfg_addr[9:6];
  assign cal_channel  = cfg_addr[5:0];
  assign cal_data     = cfg_wdata[41:0];

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n)
      read_waiting <= 1'b0;
    else if (cal_request && !cfg_write)
      read_waiting <= 1'b1;
    else if (cal_read_done)
      read_waiting <= 1'b0;
  end

  assign cfg_ready_next = !ready_turn && !cal_busy && !read_waiting && !(accept && (!cfg_write || is_cal || seed_request));

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic write_ctrl;
  logic write_iq;
  logic ctrl_clock;
  logic iq_clock;
  logic in_reset;

  // The gates stay open while the reset is asserted, so every gated bank
  // takes its reset value at a clock edge too. A reset that is low from time
  // zero gives the simulator no edge, and the banks would keep their
  // initial values.
  assign in_reset = !rst_div2_n;

  assign write_ctrl = accept && cfg_write && (cfg_addr == ADDRESS_CTRL);
  assign write_iq   = accept && cfg_write && (cfg_addr == ADDRESS_IQ);

  clock_gate u_ctrl_gate (
    .clk         (clk_div2),
    .enable      (write_ctrl | in_reset),
    .test_enable (scan_en),
    .gclk        (ctrl_clock)
  );

  clock_gate u_iq_gate (
    .clk         (clk_div2),
    .enable      (write_iq | in_reset),
    .test_enable (scan_en),
    .gclk        (iq_clock)
  );

  always_ff @(posedge ctrl_clock or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      track_en <= 1'b0;
      leak_en  <= 1'b0;
      ki       <= 4'd6;
      kp       <= 4'd2;
      lshift   <= 4'd8;
    end else begin
      track_en <= cfg_wdata[0];
      leak_en  <= cfg_wdata[1];
      ki       <= cfg_wdata[7:4];
      kp       <= cfg_wdata[11:8];
      lshift   <= cfg_wdata[15:12];
    end
  end

  always_ff @(posedge iq_clock or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      iq_gain  <= 12'h400;
      iq_phase <= '0;
    end else begin
      iq_gain  <= cfg_wdata[11:0];
      iq_phase <= cfg_wdata[27:16];
    end
  end

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      hop_slot    <= '0;
      hop_channel <= '0;
    end else if (accept && cfg_write && (cfg_addr == ADDRESS_HOP)) begin
      hop_slot    <= cfg_wdata[3:0];
      hop_channel <= cfg_wdata[13:8];
    end
  end

  // Frequency words, one gated bank per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_freq
    logic        freq_clock;
    logic [23:0] freq_word;

    clock_gate u_freq_gate (
      .clk         (clk_div2),
      .enable      ((accept && cfg_write && is_freq && (cfg_addr[3:0] == 4'(slot))) || in_reset),
      .test_enable (scan_en),
      .gclk        (freq_clock)
    );

    always_ff @(posedge freq_clock or negedge rst_div2_n) begin
      if (!rst_div2_n)
        freq_word <= '0;
      else
        freq_word <= cfg_wdata[23:0];
    end

    assign freq[slot] = freq_word;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [63:0]       register_data;
  logic [15:0][23:0] freq_table;

  assign freq_table = (16 * 24)'(freq);

  always_comb begin
    register_data = '0;
    if (cfg_addr == ADDRESS_CTRL)
      register_data[15:0] = {lshift, kp, ki, 2'd0, leak_en, track_en};
    else if (cfg_addr == ADDRESS_IQ)
      register_data[27:0] = {iq_phase, 4'd0, iq_gain};
    else if (cfg_addr == ADDRESS_HOP)
      register_data[13:0] = {hop_channel, 4'd0, hop_slot};
    else if (cfg_addr == ADDRESS_INFO)
      register_data[7:0] = {4'(LANES), 4'(SLOTS)};
    else if (cfg_addr == ADDRESS_SAMPLES)
      register_data[31:0] = sample_count;
    else if (is_freq)
      register_data[23:0] = freq_table[cfg_addr[3:0]];
  end

  assign cfg_rvalid_next = (accept && !cfg_write && !is_cal) || cal_read_done;
  assign cfg_rdata_next  = cal_read_done ? {22'd0, cal_entry} : register_data;

endmodule
