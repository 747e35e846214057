// Lane output rounding, half up, then saturation to 24 bits
module asrc_lane_round (
  input  logic [47:0] acc,
  output logic [23:0] result
);

  logic [31:0] rounded;
  logic        over;
  logic        under;

  // Kept 32 bits wide so that the increment cannot wrap at the top of the range.
  assign rounded = {acc[47], acc[47:17]} + {31'b0, acc[16]};

  assign over = !rounded[31] && (rounded[30:23] != 8'h00);
  assign under = rounded[31] && (rounded[30:23] != 8'hff);

  assign result = over ? 24'h7fffff : (under ? 24'h800000 : rounded[23:0]);

endmodule
