library (case_sram) {
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  cell (case_sram) {
    area : 100.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.02;
      internal_power () {
        rise_power (scalar) {
          values ("1.0");
        }
        fall_power (scalar) {
          values ("1.0");
        }
      }
    }
    pin (ce_in) {
      direction : input;
      capacitance : 0.005;
    }
    cell_leakage_power : 100.0;
  }
}
