library (mcw_plane_SS) {
  time_unit : "1ps";
  cell ("mcw_plane") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("out_tvalid") {
      direction : output;
    }
    pin("ghost_out") {
      direction : output;
    }
  }
}
