// ---------------------------------------------------------------------------
// adc_fifo.sv : ADC sample crossing from adc_clk to clk_div4
// ---------------------------------------------------------------------------

module adc_fifo
  import bsr_pkg::*;
(
  input  logic        adc_clk,
  input  logic        clk_div4,
  input  logic        test_mode,
  input  logic        adc_rst_pad_n,
  input  logic        rst_adc_n,
  input  logic        rst_div4_n,

  input  logic [3:0]  lane_valid,
  input  logic [79:0] lane_sample,

  output logic        read_valid,
  output logic [79:0] read_data,
  output logic        read_start
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The read side keeps its clock while the ADC is reset, so an ADC reset
  // reaches it through a synchronizer and stops the reader at a clk_div4
  // edge. An asynchronous clear there could leave the four sample registers
  // that follow on different values. The write pointer is cleared only once
  // the reader is held, so the reader never sees it jump, and it is released
  // with the pad.
  logic either_rst_n;
  logic read_run;
  logic read_rst_n;
  logic write_clear_n;
  logic write_rst_n;

  assign either_rst_n = rst_adc_n & rst_div4_n;

  sync_2ff u_read_hold (
    .clk   (clk_div4),
    .rst_n (rst_div4_n),
    .d     (rst_adc_n),
    .q     (read_run)
  );

  reset_mux u_read_bypass (
    .rst_func_n (read_run),
    .rst_test_n (either_rst_n),
    .test_mode  (test_mode),
    .rst_n      (read_rst_n)
  );

  assign write_clear_n = rst_div4_n & (adc_rst_pad_n | read_rst_n);

  reset_sync u_reset_write (
    .clk       (adc_clk),
    .test_mode (test_mode),
    .rst_in_n  (write_clear_n),
    .rst_n     (write_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       write;

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (adc_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  assign full  = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write = (&lane_valid) && !full;

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_bin  <= write_bin + 4'd1;
      write_gray <= to_gray(write_bin + 4'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------

  // The reader starts at a synchronized fill of 3 and then takes one entry
  // every cycle. Finding the FIFO empty stops it until the fill is 3 again.
  logic [3:0] read_bin;
  logic [3:0] write_gray_sync;
  logic [3:0] fill;
  logic       reading;
  logic       read;

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (clk_div4),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign fill       = from_gray(write_gray_sync) - read_bin;
  assign read       = reading ? (fill != 4'd0) : (fill >= 4'd3);
  assign read_start = read && !reading;

  always_ff @(posedge clk_div4 or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin   <= 4'd0;
      read_gray  <= 4'd0;
      reading    <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      reading    <= read;
      read_valid <= read;
      if (read) begin
        read_bin  <= read_bin + 4'd1;
        read_gray <= to_gray(read_bin + 4'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // One bank of eight samples per antenna, each placed beside its partition.
  // An entry is read at least two cycles after it is written.
  for (genvar a = 0; a < 4; a++) begin : g_bank
    logic [19:0] entry [8];

    always_ff @(posedge adc_clk) begin
      if (write)
        entry[write_bin[2:0]] <= lane_sample[20 * a +: 20];
    end

    always_ff @(posedge clk_div4) begin
      if (read)
        read_data[20 * a +: 20] <= entry[read_bin[2:0]];
    end
  end

endmodule
