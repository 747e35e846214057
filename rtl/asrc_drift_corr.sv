// Correlation sweep datapath of the drift estimator.
// Each step takes two cycles: one delay line word gives the reference pair for
// lags 2w and 2w+1, the line is shifted by one entry as it is written back, and
// both lag sums of word w are read, updated through one shared multiplier and
// adder, and written back. The multiplier is a radix-4 Booth array on the
// sweep's capture sample, reduced in carry-save form over two stages and
// resolved in a third, so the schedule below is fixed relative to the first
// line read at t = 0.
module asrc_drift_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sweep,
  input  logic [9:0]         t,
  input  logic               first,
  input  logic signed [23:0] x,
  input  logic signed [23:0] x_ref,
  input  logic [63:0]        line_rdata,
  input  logic [127:0]       lag_rdata,
  output logic [63:0]        line_wdata,
  output logic [127:0]       lag_wdata,
  output logic signed [63:0] sum
);

  // schedule for word w, counting from its line read at t0 = 2w
  //   t0+1  line word registered
  //   t0+2  operand lag 2w (reference from the carried half)
  //   t0+3  operand lag 2w+1, line write, partial products of lag 2w
  //   t0+4  carry-save reduction, lag read
  //   t0+5  product resolved, lag word low half registered
  //   t0+6  accumulate lag 2w, high half to the adder input
  //   t0+7  accumulate lag 2w+1, carry of lag 2w
  //   t0+8  sum of lag 2w
  //   t0+9  sum of lag 2w+1, lag write

  localparam int ROWS = 13;

  // Control strobes, decoded one cycle ahead from t. The copies carry keep so
  // that synthesis leaves each with its own share of the loads.
  logic                    carry_start;
  (* keep *) logic [2:0]   line_load_copy;
  (* keep *) logic         pick_low;
  (* keep *) logic [1:0]   pick_high;
  (* keep *) logic [1:0]   first_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_start    <= 1'b0;
      line_load_copy <= '0;
      pick_low       <= 1'b0;
      pick_high      <= '0;
      first_copy     <= '0;
    end else begin
      carry_start    <= sweep && (t == 10'd0);
      line_load_copy <= {3{sweep && !t[0]}};
      pick_low       <= !t[0];
      pick_high      <= {2{t[0]}};
      first_copy     <= {2{first}};
    end
  end

  // delay line word
  logic signed [23:0] line_low;
  logic signed [23:0] line_high;
  logic signed [23:0] carry;

  always_ff @(posedge clk) begin
    if (line_load_copy[0]) begin
      line_low <= line_rdata[23:0];
    end
    if (line_load_copy[1]) begin
      line_high <= line_rdata[55:32];
    end
  end

  // The entry that drops off word w is the newest half of word w+1, and the
  // queue head takes that place for word 0.
  always_ff @(posedge clk) begin
    if (line_load_copy[2]) begin
      carry <= carry_start ? x_ref : line_high;
    end
  end

  assign line_wdata = {{8{line_low[23]}}, line_low, {8{carry[23]}}, carry};

  // operand
  logic signed [23:0] operand;

  always_ff @(posedge clk) begin
    operand <= pick_low ? line_low : carry;
  end

  // Booth digits of x
  // x holds still through the sweep, so it is recoded once and the reference
  // becomes the multiplicand.
  logic [11:0] digit_one;
  logic [11:0] digit_two;
  logic [11:0] digit_neg;
  logic [24:0] x_pad;

  assign x_pad = {x, 1'b0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      digit_one[i] <= x_pad[2*i+1] ^ x_pad[2*i];
      digit_two[i] <= (x_pad[2*i+2] && !x_pad[2*i+1] && !x_pad[2*i])
                   || (!x_pad[2*i+2] && x_pad[2*i+1] && x_pad[2*i]);
      digit_neg[i] <= x_pad[2*i+2];
    end
  end

  // partial products
  // Each row is 26 bits with its sign bit inverted, which turns the sign
  // extension of all rows into one constant, folded into the last row with the
  // +1 of every negated row.
  localparam logic [47:0] SIGN_FIX = 48'd0 - (48'h555555 << 25);

  logic [24:0] multiple [12];
  logic [25:0] negated  [12];
  logic [47:0] rows     [ROWS];
  logic [47:0] fix_row;

  always_comb begin
    fix_row = SIGN_FIX;
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < 25; j++) begin
        multiple[i][j] = (digit_one[i] && operand[(j < 24) ? j : 23])
                      || (digit_two[i] && ((j == 0) ? 1'b0 : operand[j-1]));
      end
      negated[i] = {multiple[i][24], multiple[i]} ^ {26{digit_neg[i]}};
      rows[i]    = 48'({~negated[i][25], negated[i][24:0]}) << (2 * i);
      fix_row[2*i] = digit_neg[i];
    end
    rows[12] = fix_row;
  end

  // carry-save reduction, 13 rows to 4, then 4 to 2
  logic [47:0] level_one [9];
  logic [47:0] level_two [6];
  logic [47:0] level_three [4];
  logic [47:0] reduced [4];
  logic [47:0] level_four [3];
  logic [47:0] save_sum;
  logic [47:0] save_carry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level_one[2*i]   = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      level_one[2*i+1] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2])
                       | (rows[3*i+1] & rows[3*i+2])) << 1;
    end
    level_one[8] = rows[12];
    for (int i = 0; i < 3; i++) begin
      level_two[2*i]   = level_one[3*i] ^ level_one[3*i+1] ^ level_one[3*i+2];
      level_two[2*i+1] = ((level_one[3*i] & level_one[3*i+1]) | (level_one[3*i] & level_one[3*i+2])
                       | (level_one[3*i+1] & level_one[3*i+2])) << 1;
    end
    for (int i = 0; i < 2; i++) begin
      level_three[2*i]   = level_two[3*i] ^ level_two[3*i+1] ^ level_two[3*i+2];
      level_three[2*i+1] = ((level_two[3*i] & level_two[3*i+1]) | (level_two[3*i] & level_two[3*i+2])
                         | (level_two[3*i+1] & level_two[3*i+2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      reduced[i] <= level_three[i];
    end
  end

  always_comb begin
    level_four[0] = reduced[0] ^ reduced[1] ^ reduced[2];
    level_four[1] = ((reduced[0] & reduced[1]) | (reduced[0] & reduced[2])
                  | (reduced[1] & reduced[2])) << 1;
    level_four[2] = reduced[3];
  end

  always_ff @(posedge clk) begin
    save_sum   <= level_four[0] ^ level_four[1] ^ level_four[2];
    save_carry <= ((level_four[0] & level_four[1]) | (level_four[0] & level_four[2])
               | (level_four[1] & level_four[2])) << 1;
  end

  // product
  logic signed [47:0] product;

  always_ff @(posedge clk) begin
    product <= save_sum + save_carry;
  end

  // adder input
  // The low half of a lag word goes straight in and the high half waits one
  // cycle in a hold register; a first sample starts both sums from zero.
  logic [63:0] lag_hold;
  logic [63:0] acc_in;

  always_ff @(posedge clk) begin
    lag_hold <= lag_rdata[127:64];
    for (int i = 0; i < 2; i++) begin
      if (first_copy[i]) begin
        acc_in[32*i +: 32] <= '0;
      end else if (pick_high[i]) begin
        acc_in[32*i +: 32] <= lag_hold[32*i +: 32];
      end else begin
        acc_in[32*i +: 32] <= lag_rdata[32*i +: 32];
      end
    end
  end

  // accumulate, low half then high half
  logic [32:0] low_sum;
  logic [31:0] high_sum;
  logic [31:0] add_low;
  logic        add_carry;
  logic [31:0] add_high;
  logic [63:0] even_hold;

  assign low_sum  = {1'b0, acc_in[31:0]} + {1'b0, product[31:0]};
  assign high_sum = acc_in[63:32] + {{16{product[47]}}, product[47:32]};

  always_ff @(posedge clk) begin
    add_low   <= low_sum[31:0];
    add_carry <= low_sum[32];
    add_high  <= high_sum;
    sum       <= {add_high + {31'd0, add_carry}, add_low};
    even_hold <= sum;
  end

  assign lag_wdata = {sum, even_hold};

endmodule
