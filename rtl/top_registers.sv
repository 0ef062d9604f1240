// ---------------------------------------------------------------------------
// top_registers.sv : top register map on clk_div2
// ---------------------------------------------------------------------------

module top_registers
  import bsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [19:0] wdata,
  output logic [63:0] rdata,

  input  logic        align_error,
  input  logic        bad_packet,
  input  logic        sample_tick,
  input  logic        record_queued,
  input  logic [23:0] start_time,
  input  logic [23:0] time_base,

  output logic        det_en,
  output logic [1:0]  miller,
  output logic [1:0]  chip,
  output logic [3:0]  weight_shift,
  output logic [15:0] det_threshold,
  output logic [19:0] valid_threshold,
  output logic [4:0]  reply_bits,
  output logic [15:0] preamble
);

  localparam logic [7:0] ADDR_CTRL            = 8'h00;
  localparam logic [7:0] ADDR_DET_THRESHOLD   = 8'h01;
  localparam logic [7:0] ADDR_VALID_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_REPLY_BITS      = 8'h03;
  localparam logic [7:0] ADDR_PREAMBLE        = 8'h04;
  localparam logic [7:0] ADDR_STATUS          = 8'h10;
  localparam logic [7:0] ADDR_START_TIME      = 8'h11;
  localparam logic [7:0] ADDR_TIME            = 8'h12;
  localparam logic [7:0] ADDR_SAMPLES         = 8'h13;
  localparam logic [7:0] ADDR_RECORDS         = 8'h14;
  localparam logic [7:0] ADDR_INFO            = 8'h15;

  // ---------------------------------------------------------------------------
  // Combiner settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_en          <= 1'b0;
      miller          <= 2'd0;
      chip            <= 2'd0;
      weight_shift    <= 4'd4;
      det_threshold   <= 16'h1000;
      valid_threshold <= 20'h01000;
      reply_bits      <= 5'h10;
      preamble        <= 16'h1D2B;
    end else if (write) begin
      case (addr)
        ADDR_CTRL: begin
          det_en       <= wdata[0];
          miller       <= wdata[2:1];
          chip         <= wdata[5:4];
          weight_shift <= wdata[11:8];
        end
        ADDR_DET_THRESHOLD:   det_threshold   <= wdata[15:0];
        ADDR_VALID_THRESHOLD: valid_threshold <= wdata[19:0];
        ADDR_REPLY_BITS:      reply_bits      <= wdata[4:0];
        ADDR_PREAMBLE:        preamble        <= wdata[15:0];
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------

  // A write to STATUS clears it, but an event in the same cycle still sets
  // its bit. Bit 1 is reserved and reads 0.
  logic [2:0]  status;
  logic [31:0] samples;
  logic [15:0] records;
  logic        status_clear;

  assign status_clear = write && (addr == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status  <= 3'd0;
      samples <= 32'd0;
      records <= 16'd0;
    end else begin
      status  <= (status_clear ? 3'd0 : status) | {bad_packet, 1'b0, align_error};
      samples <= samples + 32'(sample_tick);
      records <= records + 16'(record_queued);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (addr)
      ADDR_CTRL:            rdata = 64'({weight_shift, 2'b00, chip, 1'b0, miller, det_en});
      ADDR_DET_THRESHOLD:   rdata = 64'(det_threshold);
      ADDR_VALID_THRESHOLD: rdata = 64'(valid_threshold);
      ADDR_REPLY_BITS:      rdata = 64'(reply_bits);
      ADDR_PREAMBLE:        rdata = 64'(preamble);
      ADDR_STATUS:          rdata = 64'(status);
      ADDR_START_TIME:      rdata = 64'(start_time);
      ADDR_TIME:            rdata = 64'(time_base);
      ADDR_SAMPLES:         rdata = 64'(samples);
      ADDR_RECORDS:         rdata = 64'(records);
      ADDR_INFO:            rdata = 64'(SLOTS);
      default:              rdata = 64'd0;
    endcase
  end

endmodule
