library (mebsuta_cra_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0.0);
  cell ("mebsuta_cra") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("cmd_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("-20.0"); }
        fall_constraint(scalar) { values("-20.0"); }
      }
    }
    pin("cmd_ready") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) { values("500.0"); }
        rise_transition(scalar) { values("20.0"); }
        cell_fall(scalar) { values("500.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
    pg_pin("VSS") { voltage_name : VSS; pg_type : primary_ground; }
    pg_pin("VDD") { voltage_name : VDD; pg_type : primary_power; }
  }
}
