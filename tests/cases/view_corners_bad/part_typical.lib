/* A view of one corner of a small partition, for the corner-order check's bad case.
   The fast view gives edge_out[0] the slow corner's clock-to-output (322 ps),
   as a view written with several corners loaded does. */
library (part_typical) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,40");
    index_2("0.5,2,8");
  }
  cell (part) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("138.4");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("138.4");
        }
      }
    }
    pin("edge_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("240.0,245.0,249.0",\
                 "240.0,245.0,249.0",\
                 "240.0,245.0,249.0");
        }
      }
    }
    pin("edge_out[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("225.0");
        }
      }
    }
  }
}
