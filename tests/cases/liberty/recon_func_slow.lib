/* timing model for the liberty_ports refusal checks */
library (recon_func_slow) {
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
      /* the hold table is short of its second row */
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
 "1.25,1.22");
        }
      }
    }
    pin("hsel") {
      direction : input;
      capacitance : 0.0060;
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("0.70,0.72",\
 "0.66,0.69");
        }
      }
    }
    pin("rst_n") {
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
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0060;
    }
    pin("s0_ready") {
      direction : output;
      capacitance : 0.0060;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("3.10,3.60",\
 "3.20,3.70");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("2.10,2.60",\
 "2.20,2.70");
        }
      }
    }
    pin("rec_valid") {
      direction : output;
      capacitance : 0.0060;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("3.10,3.60",\
 "3.20,3.70");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("2.10,2.60",\
 "2.20,2.70");
        }
      }
    }
    pin("bist_done") {
      direction : output;
      capacitance : 0.0060;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("3.10,3.60",\
 "3.20,3.70");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("2.10,2.60",\
 "2.20,2.70");
        }
      }
    }
    pin("hresp") {
      direction : output;
      capacitance : 0.0060;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("3.10,3.60",\
 "3.20,3.70");
        }
      }
      /* the early arc has lost its related_pin */
      timing() {
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("2.10,2.60",\
 "2.20,2.70");
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[0]") {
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
   "1.25,1.22");
          }
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
   values("3.10,3.60",\
   "3.20,3.70");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_2x2) {
   values("2.10,2.60",\
   "2.20,2.70");
          }
        }
      }
    }
  }
}
