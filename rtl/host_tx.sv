// ---------------------------------------------------------------------------
// host_tx.sv : outbound packet handoff and nibble shifter
// ---------------------------------------------------------------------------

module host_tx
  import bsr_pkg::*;
(
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        clk_div4,
  input  logic        rst_div4_n,

  input  logic        response_valid,
  input  logic [15:0] response_addr,
  input  logic [63:0] response_data,
  output logic        response_taken,

  input  logic        record_valid,
  input  logic [4:0]  record_nibbles,
  input  logic [3:0]  record_slot,
  input  logic [23:0] record_time,
  input  logic [63:0] record_bits,
  input  logic [31:0] record_phase,
  input  logic [63:0] record_mag,
  output logic        record_taken,

  output logic        tx_valid,
  output logic [3:0]  tx_data
);

  localparam logic [3:0] OPCODE_RESPONSE = 4'hA;
  localparam logic [3:0] OPCODE_RECORD   = 4'hC;

  // ---------------------------------------------------------------------------
  // Offer on clk_div2
  // ---------------------------------------------------------------------------

  // The packet source is held until the shifter acknowledges it. Both sides
  // are timed clocks of one family, so the levels need no synchronizer. The
  // choice waits until the shifter is idle, so that a response that arrives
  // during a packet still goes before a waiting record.
  logic request;
  logic request_record;
  logic acknowledge;
  logic sending;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      request        <= 1'b0;
      request_record <= 1'b0;
    end else if (!request && !acknowledge && !sending) begin
      if (response_valid) begin
        request        <= 1'b1;
        request_record <= 1'b0;
      end else if (record_valid) begin
        request        <= 1'b1;
        request_record <= 1'b1;
      end
    end else if (request && acknowledge) begin
      request <= 1'b0;
    end
  end

  assign response_taken = request && acknowledge && !request_record;
  assign record_taken   = request && acknowledge && request_record;

  // ---------------------------------------------------------------------------
  // Packet layout
  // ---------------------------------------------------------------------------

  // The first part holds the opcode, the header and the reply bits, and the
  // second part the phase and magnitude of each antenna. Only the first
  // record_nibbles of the bits are sent.
  logic [95:0] first_part;
  logic [4:0]  first_length;
  logic [95:0] second_part;
  logic [4:0]  second_length;

  always_comb begin
    if (request_record) begin
      first_part    = {OPCODE_RECORD, record_slot, record_time, record_bits};
      first_length  = 5'd8 + record_nibbles;
      second_part   = {record_phase[7:0],   record_mag[15:0],
                       record_phase[15:8],  record_mag[31:16],
                       record_phase[23:16], record_mag[47:32],
                       record_phase[31:24], record_mag[63:48]};
      second_length = 5'd24;
    end else begin
      first_part    = {OPCODE_RESPONSE, response_addr, response_data, 12'd0};
      first_length  = 5'd21;
      second_part   = 96'd0;
      second_length = 5'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Shifter on clk_div4
  // ---------------------------------------------------------------------------

  // A packet is loaded in an idle cycle, so at least one cycle without
  // tx_valid separates two packets.
  logic [95:0] first_shift;
  logic [95:0] second_shift;
  logic [4:0]  first_count;
  logic [4:0]  second_count;

  assign sending = (first_count != 5'd0) || (second_count != 5'd0);

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      acknowledge  <= 1'b0;
      first_count  <= 5'd0;
      second_count <= 5'd0;
      tx_valid     <= 1'b0;
      tx_data      <= 4'd0;
    end else begin
      if (!request)
        acknowledge <= 1'b0;

      if (sending) begin
        tx_valid <= 1'b1;
        if (first_count != 5'd0) begin
          tx_data     <= first_shift[95:92];
          first_count <= first_count - 5'd1;
        end else begin
          tx_data      <= second_shift[95:92];
          second_count <= second_count - 5'd1;
        end
      end else begin
        tx_valid <= 1'b0;
        tx_data  <= 4'd0;
        if (request && !acknowledge) begin
          acknowledge  <= 1'b1;
          first_count  <= first_length;
          second_count <= second_length;
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!sending && request && !acknowledge) begin
      first_shift  <= first_part;
      second_shift <= second_part;
    end else if (first_count != 5'd0) begin
      first_shift <= first_shift << 4;
    end else if (second_count != 5'd0) begin
      second_shift <= second_shift << 4;
    end
  end

endmodule
