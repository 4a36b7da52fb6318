/* Fault case of make test-check-views-1.2: a view whose output pin has no clock-to-output arc */
library (views_no_arcs) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (hiz_slice) {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin ("upd_valid") {
      direction : output;
      function : "0";
    }
  }
}
