library (rapla_frm_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;

  cell ("rapla_frm") {
    area : 6553600.000;
    is_macro_cell : true;
    pin("line_clk") {
      direction : input;
      clock : true;
      capacitance : 1.8;
    }
  }
}
