/* ---------------------------------------------------------------------------
   skew_block.lib  Timing view of the small block
   --------------------------------------------------------------------------- */
library (skew_block) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (fpin_part) {
    area : 116.64;
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (ll_ev_valid) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("5");
        }
        fall_constraint (scalar) {
          values ("5");
        }
      }
    }
  }
}
