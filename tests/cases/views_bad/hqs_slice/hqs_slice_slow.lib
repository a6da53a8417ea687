/* Slice timing view cut short in its first pin */
library (hqs_slice_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (hqs_slice) {
    pin (clk) {
      direction : input;
      clock : true;
