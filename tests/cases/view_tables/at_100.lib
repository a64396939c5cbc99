library (view_tables_case) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("view_tables_case") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("data_in") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("25.0");
        }
        fall_constraint(scalar) {
          values("27.0");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("100.0,110.0");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("105.0,115.0");
        }
      }
    }
  }
}
