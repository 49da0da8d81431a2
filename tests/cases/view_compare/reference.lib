library (pnc_part_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40,319.485");
    index_2("0,40,319.809");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,319.485");
    index_2("0.3545,11.52,23.04");
  }
  lu_table_template(slew) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3545,11.52,23.04");
  }
  cell ("pnc_part") {
    area : 6073.502;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.3712;
      rise_capacitance : 2.368469;
      fall_capacitance : 2.371179;
      max_transition : 319.48514;
    }
    pin("din_data[0]") {
      direction : input;
      capacitance : 0.7399;
      rise_capacitance : 0.739889;
      fall_capacitance : 0.739905;
      max_transition : 319.80869;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("96.26,86.84,66.64", "106.97,97.55,77.35", "130.16,120.75,100.55");
        }
        fall_constraint(constraint) {
          values("101.3,90.6,59.15", "112.01,101.31,69.86", "135.21,124.51,93.06");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-41.62,-31.28,-8.94", "-51.32,-40.99,-18.65", "-72.19,-61.86,-39.52");
        }
        fall_constraint(constraint) {
          values("-36.72,-24.9,10", "-46.42,-34.6,0.29", "-67.3,-55.47,-20.58");
        }
      }
    }
    pin("dout_data[0]") {
      direction : output;
      capacitance : 0.3545;
      rise_capacitance : 0.35453;
      fall_capacitance : 0.35453;
      max_transition : 320;
      max_capacitance : 23.04;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("248.5,334.67,422.56", "258.71,344.89,432.78", "280.68,366.86,454.75");
        }
        rise_transition(slew) {
          values("12.24,212.19,420.92");
        }
        cell_fall(delay) {
          values("249.32,316.18,383.14", "259.53,326.4,393.35", "281.5,348.37,415.32");
        }
        fall_transition(slew) {
          values("10.54,153.82,304.6");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("264.85,350.98,438.88", "275.04,361.18,449.08", "296.9,383.05,470.95");
        }
        rise_transition(slew) {
          values("12.24,212.19,420.92");
        }
        cell_fall(delay) {
          values("265.6,332.5,399.4", "275.8,342.7,409.6", "297.7,364.6,431.5");
        }
        fall_transition(slew) {
          values("10.54,153.82,304.6");
        }
      }
    }
  }
}
