// ---------------------------------------------------------------------------
// pad_supply_iovdd.sv : pad ring supply pad
// ---------------------------------------------------------------------------

module pad_supply_iovdd
  import bsr_pkg::*;
();

  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
