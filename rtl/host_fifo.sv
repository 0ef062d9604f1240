// ---------------------------------------------------------------------------
// host_fifo.sv : inbound nibble crossing from host_clk to clk_div2
// ---------------------------------------------------------------------------

module host_fifo
  import bsr_pkg::*;
(
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       push,
  input  logic [4:0] push_entry,

  input  logic       read_clk,
  input  logic       read_rst_n,
  input  logic       pop,
  output logic       empty,
  output logic [4:0] head
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // A nibble that finds the FIFO full is lost. The host's packet rules keep
  // the fill far below 16, and a lost nibble shows as a bad packet.
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_sync;
  logic       full;
  logic [4:0] entry [16];

  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  assign full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= 5'd0;
      write_gray <= 5'd0;
    end else if (push && !full) begin
      write_bin  <= write_bin + 5'd1;
      write_gray <= to_gray(write_bin + 5'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push && !full)
      entry[write_bin[3:0]] <= push_entry;
  end

  // The host's packet rules never fill the FIFO
  assert property (@(posedge write_clk) disable iff (!write_rst_n) !(push && full))
    else $error("inbound FIFO full, a host nibble is lost");

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [4:0] read_bin;
  logic [4:0] write_gray_sync;

  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign empty = (write_gray_sync == read_gray);
  assign head  = entry[read_bin[3:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= 5'd0;
      read_gray <= 5'd0;
    end else if (pop && !empty) begin
      read_bin  <= read_bin + 5'd1;
      read_gray <= to_gray(read_bin + 5'd1);
    end
  end

endmodule
