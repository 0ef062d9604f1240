/* ---------------------------------------------------------------------------
   pad_fillers.lib : timing view of the pad ring's corners and fillers
   --------------------------------------------------------------------------- */

/* The kit's placeholder view of these cells also defines every I/O pad with
   a fixed 1 ns delay, which then replaced the pads' own tables in timing.
   This view holds the corners and fillers alone. */
library (pad_fillers) {
  delay_model             : table_lookup;
  time_unit               : "1ns";
  voltage_unit            : "1V";
  current_unit            : "1uA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  nom_process             : 1.0;
  nom_temperature         : 125.0;
  nom_voltage             : 1.08;

  cell (sg13g2_Corner) {
    area           : 32400.0;
    is_filler_cell : true;
    dont_touch     : true;
    dont_use       : true;
  }

  cell (sg13g2_Filler200) {
    area           : 180.0;
    is_filler_cell : true;
    dont_touch     : true;
    dont_use       : true;
  }

  cell (sg13g2_Filler400) {
    area           : 360.0;
    is_filler_cell : true;
    dont_touch     : true;
    dont_use       : true;
  }

  cell (sg13g2_Filler1000) {
    area           : 900.0;
    is_filler_cell : true;
    dont_touch     : true;
    dont_use       : true;
  }

  cell (sg13g2_Filler2000) {
    area           : 1800.0;
    is_filler_cell : true;
    dont_touch     : true;
    dont_use       : true;
  }

  cell (sg13g2_Filler4000) {
    area           : 3600.0;
    is_filler_cell : true;
    dont_touch     : true;
    dont_use       : true;
  }

  cell (sg13g2_Filler10000) {
    area           : 9000.0;
    is_filler_cell : true;
    dont_touch     : true;
    dont_use       : true;
  }
}
