module pbc_span_limit (
  input  logic [4:0] hi,
  input  logic [4:0] lo,
  output logic [8:0] at_least
);

  logic [5:0] span;

  assign span = {1'b0, hi} - {1'b0, lo};

  // spans of at least 1, 2, 3, 4, 5, 6, 8, 10 and 16
  assign at_least[0] = ~span[5] & (span[4:0] >= 5'd1);
  assign at_least[1] = ~span[5] & (span[4:0] >= 5'd2);
  assign at_least[2] = ~span[5] & (span[4:0] >= 5'd3);
  assign at_least[3] = ~span[5] & (span[4:0] >= 5'd4);
  assign at_least[4] = ~span[5] & (span[4:0] >= 5'd5);
  assign at_least[5] = ~span[5] & (span[4:0] >= 5'd6);
  assign at_least[6] = ~span[5] & (span[4:0] >= 5'd8);
  assign at_least[7] = ~span[5] & (span[4:0] >= 5'd10);
  assign at_least[8] = ~span[5] & (span[4:0] >= 5'd16);

endmodule
