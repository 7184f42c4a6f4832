/* macro0.lib: memory of the power breakdown's test cases */
library (memory) {
  cell (memory_4x2) {
    is_macro_cell : true;
    pin (clk) { direction : input; clock : true; }
    bus (wdata) { bus_type : word; direction : input; }
    bus (rdata) { bus_type : word; direction : output; }
  }
}
