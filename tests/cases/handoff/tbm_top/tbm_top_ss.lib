library (tbm_top_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (tbm_top) {
    area : 131505.429;
    pin ("clk") {
      direction : input;
      capacitance : 1.2;
