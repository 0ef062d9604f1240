// ---------------------------------------------------------------------------
// adc_lane.sv : DDR capture and deframing of one antenna
// ---------------------------------------------------------------------------

module adc_lane
  import bsr_pkg::*;
(
  input  logic        adc_clk,
  input  logic        rst_n,
  input  logic [7:0]  data_pin,
  input  logic        frame_pin,

  output logic        sample_valid,
  output logic [19:0] sample
);

  // ---------------------------------------------------------------------------
  // DDR capture
  // ---------------------------------------------------------------------------

  // Bits 7:0 arrive with the rising edge and bits 15:8 with the falling edge
  // of the same cycle. The falling-edge byte is re-timed at the next rising
  // edge, a half-cycle path.
  logic [7:0]  rise_byte;
  logic [7:0]  fall_byte;
  logic        frame_q;
  logic [15:0] word;
  logic        word_frame;

  always_ff @(posedge adc_clk) begin
    rise_byte <= data_pin;
  end

  always_ff @(negedge adc_clk) begin
    fall_byte <= data_pin;
  end

  always_ff @(posedge adc_clk) begin
    word <= {fall_byte, rise_byte};
  end

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q    <= 1'b0;
      word_frame <= 1'b0;
    end else begin
      frame_q    <= frame_pin;
      word_frame <= frame_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Deframing
  // ---------------------------------------------------------------------------

  // A frame is five words F[16j+15:16j]. Sample m is F[20m+19:20m], so words
  // 1 to 4 each complete one sample from their own bits and the word before.
  logic        locked;
  logic [2:0]  position;
  logic [15:0] last_word;
  logic [2:0]  position_next;

  assign position_next = word_frame        ? 3'd0 :
                         (position == 3'd4) ? 3'd0 :
                                              position + 3'd1;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked   <= 1'b0;
      position <= 3'd0;
    end else begin
      locked   <= locked | word_frame;
      position <= position_next;
    end
  end

  always_ff @(posedge adc_clk) begin
    last_word <= word;
  end

  // ---------------------------------------------------------------------------
  // Sample output
  // ---------------------------------------------------------------------------

  logic        complete;
  logic [19:0] assembled;

  assign complete = locked && (position_next != 3'd0);

  always_comb begin
    case (position_next)
      3'd1:    assembled = {word[3:0],  last_word[15:0]};
      3'd2:    assembled = {word[7:0],  last_word[15:4]};
      3'd3:    assembled = {word[11:0], last_word[15:8]};
      default: assembled = {word[15:0], last_word[15:12]};
    endcase
  end

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= complete;
  end

  always_ff @(posedge adc_clk) begin
    sample <= assembled;
  end

endmodule
