library (blk_slow) {
  cell ("blk") {
    area : 50.000 
    pin("a") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        rise_constraint(scalar) {
          values("20.5000");
        }
      }
    }
    pin("b") {
      direction : output;
      timing() {
        related_pin : "clk";
        cell_rise(scalar) {
          values("80.2500");
        }
      }
    }
  }
}
