library (tinyram) {
  cell (tinyram_4x2) {
    memory () {
      type : ram;
      address_width : 2;
      word_width : 2;
    }
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (we_in) {
      direction : input;
    }
    bus (addr_in) {
      direction : input;
    }
    bus (wd_in) {
      direction : input;
    }
    bus (rd_out) {
      direction : output;
    }
  }
}
