library (tlb_banks_fast) {
  time_unit : "1ps";
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,20,40");
  }
  cell (tlb_banks) {
    pin(clk) {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("150,152,154");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("166,168,170");
        }
      }
    }
  }
}
