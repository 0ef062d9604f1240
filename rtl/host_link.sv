// ---------------------------------------------------------------------------
// host_link.sv : host packet link, top registers and record queue
// ---------------------------------------------------------------------------

module host_link
  import bsr_pkg::*;
(
  input  logic         host_clk,
  input  logic         clk_div2,
  input  logic         clk_div4,
  input  logic         test_mode,
  input  logic         host_rst_pad_n,
  input  logic         rst_host_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,

  input  logic         host_rx_valid,
  input  logic [3:0]   host_rx_data,
  output logic         host_tx_valid,
  output logic [3:0]   host_tx_data,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [3:0]   cfg_ready,
  input  logic [3:0]   cfg_rvalid,
  input  logic [255:0] cfg_rdata,

  input  logic         align_error,
  input  logic         sample_tick,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [3:0]   rec_slot,
  input  logic [4:0]   rec_nibbles,
  input  logic [23:0]  rec_time,
  input  logic [63:0]  rec_bits,
  input  logic [31:0]  rec_phase,
  input  logic [63:0]  rec_mag,
  input  logic [23:0]  start_time,
  input  logic [23:0]  time_base,

  output logic         det_en,
  output logic [1:0]   miller,
  output logic [1:0]   chip,
  output logic [3:0]   weight_shift,
  output logic [15:0]  det_threshold,
  output logic [19:0]  valid_threshold,
  output logic [4:0]   reply_bits,
  output logic [15:0]  preamble
);

  // ---------------------------------------------------------------------------
  // Inbound resets
  // ---------------------------------------------------------------------------

  // rst_host_n already follows both the host and the core reset pads and is
  // released on host_clk, so the receiver takes a packet that starts in the
  // first cycle after either release. The read side keeps its clock during a
  // host reset, so the reset reaches it through a synchronizer and the
  // decoder drops its packet at a clk_div2 edge. The write pointer is
  // cleared only once the read side is held, so the reader never sees it
  // jump, and it is released with the pads.
  logic either_rst_n;
  logic read_run;
  logic inbound_read_rst_n;
  logic write_clear_n;
  logic inbound_write_rst_n;

  assign either_rst_n = rst_host_n & rst_div2_n;

  sync_2ff u_read_hold (
    .clk   (clk_div2),
    .rst_n (rst_div2_n),
    .d     (rst_host_n),
    .q     (read_run)
  );

  reset_mux u_read_bypass (
    .rst_func_n (read_run),
    .rst_test_n (either_rst_n),
    .test_mode  (test_mode),
    .rst_n      (inbound_read_rst_n)
  );

  assign write_clear_n = host_rst_pad_n | inbound_read_rst_n;

  reset_sync u_reset_inbound_write (
    .clk       (host_clk),
    .test_mode (test_mode),
    .rst_in_n  (write_clear_n),
    .rst_n     (inbound_write_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Inbound path
  // ---------------------------------------------------------------------------

  logic       push;
  logic [4:0] push_entry;
  logic       fifo_pop;
  logic       fifo_empty;
  logic [4:0] fifo_head;

  host_rx u_rx (
    .host_clk     (host_clk),
    .rst_n        (rst_host_n),
    .rx_valid_pin (host_rx_valid),
    .rx_data_pin  (host_rx_data),
    .push         (push),
    .push_entry   (push_entry)
  );

  host_fifo u_inbound (
    .write_clk   (host_clk),
    .write_rst_n (inbound_write_rst_n),
    .push        (push),
    .push_entry  (push_entry),
    .read_clk    (clk_div2),
    .read_rst_n  (inbound_read_rst_n),
    .pop         (fifo_pop),
    .empty       (fifo_empty),
    .head        (fifo_head)
  );

  // ---------------------------------------------------------------------------
  // Decoder and registers
  // ---------------------------------------------------------------------------

  logic        bad_packet;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [19:0] reg_wdata;
  logic [63:0] reg_rdata;
  logic        response_valid;
  logic [15:0] response_addr;
  logic [63:0] response_data;
  logic        response_taken;
  logic        record_queued;

  host_decode u_decode (
    .clk            (clk_div2),
    .rst_n          (rst_div2_n),
    .packet_rst_n   (inbound_read_rst_n),
    .fifo_empty     (fifo_empty),
    .fifo_head      (fifo_head),
    .fifo_pop       (fifo_pop),
    .bad_packet     (bad_packet),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .response_valid (response_valid),
    .response_addr  (response_addr),
    .response_data  (response_data),
    .response_taken (response_taken)
  );

  top_registers u_registers (
    .clk             (clk_div2),
    .rst_n           (rst_div2_n),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata),
    .align_error     (align_error),
    .bad_packet      (bad_packet),
    .sample_tick     (sample_tick),
    .record_queued   (record_queued),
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
  // Outbound path
  // ---------------------------------------------------------------------------

  logic        record_taken;
  logic        head_valid;
  logic [4:0]  head_nibbles;
  logic [3:0]  head_slot;
  logic [23:0] head_time;
  logic [63:0] head_bits;
  logic [31:0] head_phase;
  logic [63:0] head_mag;

  record_queue u_records (
    .clk          (clk_div2),
    .rst_n        (rst_div2_n),
    .push         (rec_valid),
    .push_nibbles (rec_nibbles),
    .push_slot    (rec_slot),
    .push_time    (rec_time),
    .push_bits    (rec_bits),
    .push_phase   (rec_phase),
    .push_mag     (rec_mag),
    .ready        (rec_ready),
    .queued       (record_queued),
    .pop          (record_taken),
    .head_valid   (head_valid),
    .head_nibbles (head_nibbles),
    .head_slot    (head_slot),
    .head_time    (head_time),
    .head_bits    (head_bits),
    .head_phase   (head_phase),
    .head_mag     (head_mag)
  );

  host_tx u_tx (
    .clk_div2       (clk_div2),
    .rst_div2_n     (rst_div2_n),
    .clk_div4       (clk_div4),
    .rst_div4_n     (rst_div4_n),
    .response_valid (response_valid),
    .response_addr  (response_addr),
    .response_data  (response_data),
    .response_taken (response_taken),
    .record_valid   (head_valid),
    .record_nibbles (head_nibbles),
    .record_slot    (head_slot),
    .record_time    (head_time),
    .record_bits    (head_bits),
    .record_phase   (head_phase),
    .record_mag     (head_mag),
    .record_taken   (record_taken),
    .tx_valid       (host_tx_valid),
    .tx_data        (host_tx_data)
  );

endmodule
