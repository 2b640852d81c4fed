/* A bad case for scripts/lib_arcs.py: a setup arc whose table has no values */
library (bad_case) {
  cell (bad_case) {
    pin("req_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("");
        }
      }
    }
  }
}
