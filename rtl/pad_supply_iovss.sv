// ---------------------------------------------------------------------------
// pad_supply_iovss.sv : pad ring ground pad
// ---------------------------------------------------------------------------

module pad_supply_iovss
  import bsr_pkg::*;
();

  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
