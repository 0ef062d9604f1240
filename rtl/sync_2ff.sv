// ---------------------------------------------------------------------------
// sync_2ff.sv : two-flop synchronizer on kit flip-flops
// ---------------------------------------------------------------------------

module sync_2ff
  import bsr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // Both stages are kit cells so that synthesis keeps them as a pair and
  // places nothing between them.
  logic stage0;
  logic stage0_n_unused;
  logic stage1_n_unused;

  (* keep *)
  sg13g2_dfrbp_1 u_stage0 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (stage0),
    .Q_N     (stage0_n_unused)
  );

  (* keep *)
  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (stage0),
    .Q       (q),
    .Q_N     (stage1_n_unused)
  );

endmodule
