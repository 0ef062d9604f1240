// ---------------------------------------------------------------------------
// host_decode.sv : inbound packet check and command execution
// ---------------------------------------------------------------------------

module host_decode
  import bsr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         packet_rst_n,

  input  logic         fifo_empty,
  input  logic [4:0]   fifo_head,
  output logic         fifo_pop,
  output logic         bad_packet,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [3:0]   cfg_ready,
  input  logic [3:0]   cfg_rvalid,
  input  logic [255:0] cfg_rdata,

  output logic         reg_write,
  output logic [7:0]   reg_addr,
  output logic [19:0]  reg_wdata,
  input  logic [63:0]  reg_rdata,

  output logic         response_valid,
  output logic [15:0]  response_addr,
  output logic [63:0]  response_data,
  input  logic         response_taken
);

  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ  = 4'h2;
  localparam int         LENGTH_WRITE = 21;
  localparam int         LENGTH_READ  = 5;

  // ---------------------------------------------------------------------------
  // Packet assembly
  // ---------------------------------------------------------------------------

  // Nibbles shift in until the one marked last. The assembly stops while a
  // command executes, so the shift register also holds the write data.
  logic [79:0] packet;
  logic [83:0] packet_next;
  logic [4:0]  length;
  logic [4:0]  length_next;
  logic        command_pending;
  logic        command_write;
  logic [15:0] command_addr;
  logic        command_done;
  logic        packet_end;
  logic        is_write;
  logic        is_read;

  assign fifo_pop    = !fifo_empty && !command_pending;
  assign packet_end  = fifo_pop && fifo_head[4];
  assign packet_next = {packet[79:0], fifo_head[3:0]};
  assign length_next = (length == 5'd31) ? length : length + 5'd1;
  assign is_write    = (length_next == 5'(LENGTH_WRITE)) && (packet_next[83:80] == OPCODE_WRITE);
  assign is_read     = (length_next == 5'(LENGTH_READ)) && (packet_next[19:16] == OPCODE_READ);

  always_ff @(posedge clk) begin
    if (fifo_pop)
      packet <= packet_next[79:0];
  end

  always_ff @(posedge clk or negedge packet_rst_n) begin
    if (!packet_rst_n) begin
      length     <= 5'd0;
      bad_packet <= 1'b0;
    end else begin
      bad_packet <= packet_end && !is_write && !is_read;
      if (packet_end)
        length <= 5'd0;
      else if (fifo_pop)
        length <= length_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_write   <= 1'b0;
    end else if (packet_end && (is_write || is_read)) begin
      command_pending <= 1'b1;
      command_write   <= is_write;
    end else if (command_done) begin
      command_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_end)
      command_addr <= is_write ? packet_next[79:64] : packet_next[15:0];
  end

  // ---------------------------------------------------------------------------
  // Target decode
  // ---------------------------------------------------------------------------

  // A broadcast read answers from partition 0.
  logic       to_partition;
  logic       to_broadcast;
  logic       to_top;
  logic [1:0] target;
  logic [3:0] target_mask;

  assign to_partition = (command_addr[15:14] == 2'b00);
  assign to_broadcast = (command_addr[15:12] == 4'h4);
  assign to_top       = (command_addr[15:8] == 8'h80);
  assign target       = to_partition ? command_addr[13:12] : 2'd0;
  assign target_mask  = (to_broadcast && command_write) ? 4'hF :
                        (to_partition || to_broadcast)  ? 4'(1 << target) :
                                                          4'h0;

  // ---------------------------------------------------------------------------
  // Execution
  // ---------------------------------------------------------------------------

  // Both sides of the configuration port are registered, so the partition's
  // cfg_ready for a cycle is seen here one cycle later, and a request stays
  // offered for one cycle after its acceptance. This relies on the partition
  // never raising cfg_ready in two cycles in a row.
  typedef enum logic [1:0] {
    IDLE,
    OFFER,
    READ_WAIT
  } state_t;

  state_t     state;
  logic [3:0] outstanding;
  logic [3:0] offered;
  logic [3:0] remaining;
  logic       start;
  logic       top_read;
  logic       read_done;

  assign start     = (state == IDLE) && command_pending && (command_write || !response_valid);
  assign remaining = outstanding & ~(offered & cfg_ready);
  assign top_read  = start && !command_write && (target_mask == 4'h0);
  assign read_done = (state == READ_WAIT) && cfg_rvalid[target];

  assign command_done = (start && (target_mask == 4'h0))
                     || ((state == OFFER) && (remaining == 4'h0) && command_write)
                     || read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      outstanding <= 4'h0;
      offered     <= 4'h0;
      cfg_valid   <= 4'h0;
    end else begin
      offered <= cfg_valid;
      case (state)
        IDLE: begin
          if (start && (target_mask != 4'h0)) begin
            outstanding <= target_mask;
            cfg_valid   <= target_mask;
            state       <= OFFER;
          end
        end
        OFFER: begin
          outstanding <= remaining;
          cfg_valid   <= remaining;
          if (remaining == 4'h0)
            state <= command_write ? IDLE : READ_WAIT;
        end
        default: begin
          if (read_done)
            state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_write <= command_write;
      cfg_addr  <= command_addr[11:0];
      cfg_wdata <= packet[63:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  assign reg_write = start && command_write && to_top;
  assign reg_addr  = command_addr[7:0];
  assign reg_wdata = packet[19:0];

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  // A read starts only when the response buffer is free, so every read gets
  // its response. An address that does not exist answers 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (top_read || read_done) begin
      response_valid <= 1'b1;
    end else if (response_taken) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (top_read) begin
      response_addr <= command_addr;
      response_data <= to_top ? reg_rdata : 64'd0;
    end else if (read_done) begin
      response_addr <= command_addr;
      response_data <= cfg_rdata[64 * target +: 64];
    end
  end

endmodule
