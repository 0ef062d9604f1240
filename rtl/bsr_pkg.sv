// ---------------------------------------------------------------------------
// bsr_pkg.sv : chip sizing constants and shared functions
// ---------------------------------------------------------------------------

package bsr_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  localparam int SLOTS = 8;
  localparam int LANES = (SLOTS + 3) / 4;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Clamp to the signed range of a width
  function automatic logic signed [31:0] clamp(input logic signed [31:0] value, input int width);
    logic signed [31:0] limit;
    limit = (32'sd1 <<< (width - 1)) - 32'sd1;
    if (value > limit)
      return limit;
    else if (value < ~limit)
      return ~limit;
    else
      return value;
  endfunction

  // Decimation phase of a lane position
  function automatic logic [2:0] decimation_phase(input int lane, input int position);
    int phase;
    if (SLOTS <= 8)
      phase = 4 * lane + position;
    else
      phase = 2 * lane + (position % 2) + 4 * (position / 2);
    return 3'(phase % 8);
  endfunction

  // Quotient and remainder by 3 of a value below 128
  function automatic logic [6:0] third(input logic [6:0] value);
    logic [12:0] product;
    product = 13'(value) * 13'd43;
    return {1'b0, product[12:7]};
  endfunction

  function automatic logic [1:0] third_remainder(input logic [6:0] value);
    logic [6:0] quotient;
    logic [6:0] remainder;
    quotient  = third(value);
    remainder = value - {quotient[5:0], 1'b0} - quotient;
    return remainder[1:0];
  endfunction

endpackage
