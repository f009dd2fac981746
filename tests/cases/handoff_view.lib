/* Timing view of a one-register block at one corner, in ps and fF */
library (weaver_tldl_func_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(tree_template) {
    variable_1 : input_net_transition;
    index_1("0,20");
  }
  cell (weaver_tldl) {
    pin(clk) {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree_template) {
          values("100.00,110.00");
        }
        cell_fall(tree_template) {
          values("98.00,108.00");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree_template) {
          values("150.00,160.00");
        }
        cell_fall(tree_template) {
          values("148.00,158.00");
        }
      }
    }
    pin(din) {
      direction : input;
    }
    pin(dout) {
      direction : output;
    }
  }
}
