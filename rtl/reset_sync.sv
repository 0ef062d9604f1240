// ---------------------------------------------------------------------------
// reset_sync.sv : asynchronous assert, synchronous release
// ---------------------------------------------------------------------------

module reset_sync
  import bsr_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_n
);

  logic released;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // In test mode the reset net follows its input directly, so shifted data
  // never resets a register.
  reset_mux u_bypass (
    .rst_func_n (released),
    .rst_test_n (rst_in_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

endmodule
