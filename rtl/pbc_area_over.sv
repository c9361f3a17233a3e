module pbc_area_over (
  input  logic [8:0] span_x,
  input  logic [8:0] span_y,
  output logic       over
);

  // (dx + 1) * (dy + 1) > 32 for dx, dy in 0..31 holds exactly when one of these pairs of steps is reached
  assign over = (span_x[0] & span_y[8]) | (span_x[1] & span_y[7]) | (span_x[2] & span_y[6])
              | (span_x[3] & span_y[5]) | (span_x[4] & span_y[4]) | (span_x[5] & span_y[3])
              | (span_x[6] & span_y[2]) | (span_x[7] & span_y[1]) | (span_x[8] & span_y[0]);

endmodule
