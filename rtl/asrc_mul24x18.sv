// Signed 24x18 multiplier with two pipeline stages. The coefficient is radix-4
// Booth recoded into nine partial products. Each half of the coefficient
// (digits 0 to 4 and 5 to 8) is reduced to a carry-save pair, the pairs are
// merged one level further, and the three vectors left are registered. The
// second stage does the last carry-save level and the final add, so the exact
// 42-bit product is registered two cycles after its operands.
module asrc_mul24x18 (
  input  logic        clk,
  input  logic [23:0] sample,
  input  logic [17:0] coef,
  output logic [41:0] product
);

  function automatic logic [41:0] csa_sum(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [41:0] csa_carry(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [24:0] single;
  logic [24:0] double;
  logic [18:0] coef_padded;
  logic [8:0]  one;
  logic [8:0]  two;
  logic [8:0]  neg;
  logic [8:0][24:0] partial;
  logic [9:0][41:0] row;

  // Booth recoding
  assign single = {sample[23], sample};
  assign double = {sample, 1'b0};
  assign coef_padded = {coef, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_digit
    logic [2:0] bits;

    assign bits = coef_padded[2*i +: 3];
    assign one[i] = bits[1] ^ bits[0];
    assign two[i] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign neg[i] = bits[2];
    assign partial[i] = (({25{one[i]}} & single) | ({25{two[i]}} & double)) ^ {25{neg[i]}};
  end

  // Partial product rows
  // The sign of each row is inverted and the constant that this leaves is
  // folded into the rows as ones above the sign. A negative row is one's
  // complement, and its +1 rides in a free bit of the next row. The last one
  // has no row above it, so it becomes a tenth row of a single bit.
  assign row[0] = {15'b0, ~partial[0][24], partial[0][24], partial[0][24], partial[0][23:0]};

  for (genvar i = 1; i < 9; i++) begin : g_row
    logic [41:0] body;

    assign body = {16'b0, 1'b1, ~partial[i][24], partial[i][23:0]};
    assign row[i] = (body << (2 * i)) | (42'(neg[i-1]) << (2 * i - 2));
  end

  assign row[9] = 42'(neg[8]) << 16;

  // Low half reduction
  logic [41:0] low_sum_1;
  logic [41:0] low_carry_1;
  logic [41:0] low_sum_2;
  logic [41:0] low_carry_2;
  logic [41:0] low_sum_3;
  logic [41:0] low_carry_3;

  assign low_sum_1 = csa_sum(row[0], row[1], row[2]);
  assign low_carry_1 = csa_carry(row[0], row[1], row[2]);
  assign low_sum_2 = csa_sum(low_sum_1, low_carry_1, row[3]);
  assign low_carry_2 = csa_carry(low_sum_1, low_carry_1, row[3]);
  assign low_sum_3 = csa_sum(low_sum_2, low_carry_2, row[4]);
  assign low_carry_3 = csa_carry(low_sum_2, low_carry_2, row[4]);

  // High half reduction
  logic [41:0] high_sum_1;
  logic [41:0] high_carry_1;
  logic [41:0] high_sum_2;
  logic [41:0] high_carry_2;
  logic [41:0] high_sum_3;
  logic [41:0] high_carry_3;

  assign high_sum_1 = csa_sum(row[5], row[6], row[7]);
  assign high_carry_1 = csa_carry(row[5], row[6], row[7]);
  assign high_sum_2 = csa_sum(high_sum_1, high_carry_1, row[8]);
  assign high_carry_2 = csa_carry(high_sum_1, high_carry_1, row[8]);
  assign high_sum_3 = csa_sum(high_sum_2, high_carry_2, row[9]);
  assign high_carry_3 = csa_carry(high_sum_2, high_carry_2, row[9]);

  // Merge of the halves
  logic [41:0] merge_sum;
  logic [41:0] merge_carry;

  assign merge_sum = csa_sum(low_sum_3, low_carry_3, high_sum_3);
  assign merge_carry = csa_carry(low_sum_3, low_carry_3, high_sum_3);

  // Stage 1 registers
  logic [41:0] merge_sum_q;
  logic [41:0] merge_carry_q;
  logic [41:0] high_carry_q;

  always_ff @(posedge clk) begin
    merge_sum_q <= merge_sum;
    merge_carry_q <= merge_carry;
    high_carry_q <= high_carry_3;
  end

  // Last carry-save level and final add
  logic [41:0] final_sum;
  logic [41:0] final_carry;

  assign final_sum = csa_sum(merge_sum_q, merge_carry_q, high_carry_q);
  assign final_carry = csa_carry(merge_sum_q, merge_carry_q, high_carry_q);

  always_ff @(posedge clk) begin
    product <= final_sum + final_carry;
  end

endmodule
