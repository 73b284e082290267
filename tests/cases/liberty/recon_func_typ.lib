/* timing model for the liberty_ports refusal checks, cut off inside a values table */
library (recon_func_typ) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.02,0.5");
    index_2("0.02,0.5");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.02,0.5");
    index_2("0.001,0.1");
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("recon") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0060;
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 0.0060;
    }
    pin("s0_valid") {
      direction : input;
      capacitance : 0.0060;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("0.40,0.45",\
 "0.35,0.41");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("1.20,1.18");
        }
      }
    }
    pin("rec_ready") {
      direction : input;
      capacitance : 0.0060;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("0.40,0.45",\
 "0.35,0.41");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("1.20,1.18",\
