library (mtc_slice_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_voltage : 0.63;

  cell ("mtc_slice") {
    area : 27650.0;
    pin ("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.21;
    }
    pin ("rst_core_n") {
      direction : input;
      capacitance : 0.63;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
