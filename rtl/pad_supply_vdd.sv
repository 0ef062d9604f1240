// ---------------------------------------------------------------------------
// pad_supply_vdd.sv : core supply pad
// ---------------------------------------------------------------------------

module pad_supply_vdd
  import bsr_pkg::*;
();

  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
