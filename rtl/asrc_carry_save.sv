// 32-bit carry-save adder, three operands to sum and carry
module asrc_carry_save (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [31:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);
  assign carry = {majority[30:0], 1'b0};

endmodule
