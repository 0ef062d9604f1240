/* ---------------------------------------------------------------------------
   bondpad_70x70.lib : timing view of the bond pad, one pin and no arcs
   --------------------------------------------------------------------------- */
library (bondpad_70x70) {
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

  cell (bondpad_70x70) {
    area          : 4900.0;
    dont_touch    : true;
    dont_use      : true;
    pad_cell      : true;
    pin (pad) {
      direction   : input;
      capacitance : 0.0;
      is_pad      : true;
    }
  }
}
