// ---------------------------------------------------------------------------
// cordic_phase.sv : sequential vectoring CORDIC for the correlation phase
// ---------------------------------------------------------------------------

module cordic_phase
  import bsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [14:0] in_i,
  input  logic [14:0] in_q,

  output logic        done,
  output logic [7:0]  phase
);

  // ---------------------------------------------------------------------------
  // Working registers
  // ---------------------------------------------------------------------------

  // 18 bits hold the CORDIC gain of 1.65 on a 15-bit vector without overflow.
  logic signed [17:0] vector_i;
  logic signed [17:0] vector_q;
  logic        [11:0] angle;
  logic        [1:0]  step;
  logic               running;

  // ---------------------------------------------------------------------------
  // Two iterations per cycle
  // ---------------------------------------------------------------------------

  logic [47:0] first;
  logic [47:0] second;

  assign first  = rotate(vector_i, vector_q, angle, {step, 1'b0});
  assign second = rotate(first[47:30], first[29:12], first[11:0], {step, 1'b1});
  assign done   = running && (step == 2'd3);
  assign phase  = second[11:4];

  function automatic logic [47:0] rotate(input logic signed [17:0] i,
                                         input logic signed [17:0] q,
                                         input logic        [11:0] turn,
                                         input logic        [2:0]  k);
    logic signed [17:0] shifted_i;
    logic signed [17:0] shifted_q;
    logic        [11:0] arc;
    shifted_i = i >>> k;
    shifted_q = q >>> k;
    arc       = arctangent(k);
    if (!q[17])
      return {i + shifted_q, q - shifted_i, turn + arc};
    else
      return {i - shifted_q, q + shifted_i, turn - arc};
  endfunction

  // atan(2^-k) in units of one turn / 4096
  function automatic logic [11:0] arctangent(input logic [2:0] k);
    case (k)
      3'd0:    return 12'd512;
      3'd1:    return 12'd302;
      3'd2:    return 12'd160;
      3'd3:    return 12'd81;
      3'd4:    return 12'd41;
      3'd5:    return 12'd20;
      3'd6:    return 12'd10;
      default: return 12'd5;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Load and iterate
  // ---------------------------------------------------------------------------

  // The vector is taken into a register first and turned into the right
  // half plane one cycle later, so the antenna multiplexer ahead of this unit
  // and the negation do not share a cycle with each other or the iterations.
  logic        [14:0] raw_i;
  logic        [14:0] raw_q;
  logic               loading;
  logic signed [17:0] load_i;
  logic signed [17:0] load_q;

  assign load_i = 18'($signed(raw_i));
  assign load_q = 18'($signed(raw_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_i    <= '0;
      raw_q    <= '0;
      loading  <= 1'b0;
      vector_i <= '0;
      vector_q <= '0;
      angle    <= '0;
      step     <= '0;
      running  <= 1'b0;
    end else if (start) begin
      raw_i    <= in_i;
      raw_q    <= in_q;
      loading  <= 1'b1;
      running  <= 1'b0;
    end else if (loading) begin
      vector_i <= raw_i[14] ? -load_i : load_i;
      vector_q <= raw_i[14] ? -load_q : load_q;
      angle    <= raw_i[14] ? 12'd2048 : 12'd0;
      step     <= '0;
      loading  <= 1'b0;
      running  <= 1'b1;
    end else if (running) begin
      vector_i <= second[47:30];
      vector_q <= second[29:12];
      angle    <= second[11:0];
      step     <= step + 2'd1;
      running  <= (step != 2'd3);
    end
  end

endmodule
