// Peak search and lag refinement of the drift estimator.
// During the last sweep of a window the lag sums stream past one per cycle in
// lag order, and we keep the largest magnitude, its neighbours and the sum of
// all magnitudes. After lag 511 a two-cycle 68-bit add unit runs a fixed list
// of sixteen operations for the neighbour terms, the restoring division and the
// two validity compares, then loads the window result.
module asrc_drift_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_valid,
  input  logic [8:0]         scan_lag,
  input  logic signed [63:0] sum,
  input  logic [31:0]        thresh,
  output logic               busy,
  output logic               done,
  output logic [16:0]        lag,
  output logic               lag_ok,
  output logic [31:0]        peak
);

  // scan, magnitude stage
  logic        valid_1;
  logic [8:0]  lag_1;
  logic        sign_1;
  logic [63:0] mag_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      lag_1   <= '0;
      sign_1  <= 1'b0;
      mag_1   <= '0;
    end else begin
      valid_1 <= scan_valid;
      lag_1   <= scan_lag;
      sign_1  <= sum[63];
      mag_1   <= (sum ^ {64{sum[63]}}) + {63'd0, sum[63]};
    end
  end

  // scan, compare and sum stage
  logic        prev_sign;
  logic [63:0] prev_mag;
  logic [63:0] max_mag;
  logic [8:0]  max_lag;
  logic        peak_sign;
  logic        left_sign;
  logic        right_sign;
  logic [67:0] left;
  logic [67:0] right;
  logic        grab_right;
  logic [31:0] total_low;
  logic        total_carry;
  logic [40:0] total_high;
  logic [32:0] total_low_next;
  logic        new_max;

  // Control of the add unit, declared here because the scan starts it.
  logic        run;
  logic [3:0]  op;
  logic        half;

  assign new_max        = (lag_1 == 9'd0) || (mag_1 > max_mag);
  assign total_low_next = {1'b0, total_low} + {1'b0, mag_1[31:0]};

  // The low word of the magnitude sum carries into the high word one cycle
  // late, and the last carry is added when the add unit starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_sign   <= 1'b0;
      prev_mag    <= '0;
      max_mag     <= '0;
      max_lag     <= '0;
      peak_sign   <= 1'b0;
      left_sign   <= 1'b0;
      right_sign  <= 1'b0;
      grab_right  <= 1'b0;
      total_low   <= '0;
      total_carry <= 1'b0;
      total_high  <= '0;
    end else if (valid_1) begin
      prev_sign <= sign_1;
      prev_mag  <= mag_1;
      if (new_max) begin
        max_mag    <= mag_1;
        max_lag    <= lag_1;
        peak_sign  <= sign_1;
        left_sign  <= prev_sign;
        grab_right <= 1'b1;
      end else if (grab_right) begin
        right_sign <= sign_1;
        grab_right <= 1'b0;
      end
      if (lag_1 == 9'd0) begin
        total_low   <= mag_1[31:0];
        total_carry <= 1'b0;
        total_high  <= {9'd0, mag_1[63:32]};
      end else begin
        total_low   <= total_low_next[31:0];
        total_carry <= total_low_next[32];
        total_high  <= total_high + {9'd0, mag_1[63:32]} + {40'd0, total_carry};
      end
    end else if (run && op == 4'd0 && !half) begin
      total_high  <= total_high + {40'd0, total_carry};
      total_carry <= 1'b0;
    end
  end

  // add unit operands
  logic        negate_left;
  logic        negate_right;
  logic        negate_diff;
  logic [67:0] operand_a;
  logic [67:0] operand_b;
  logic        subtract;
  logic        carry_in;
  logic [67:0] operand_b_inv;
  logic [33:0] low_q;
  logic        low_carry;
  logic [34:0] low_sum;
  logic [33:0] high_sum;
  logic [67:0] result;
  logic [67:0] max_wide;
  logic [66:0] total_scaled;

  assign negate_left  = left_sign ^ peak_sign;
  assign negate_right = right_sign ^ peak_sign;
  assign negate_diff  = right[67];
  assign max_wide     = {4'd0, max_mag};
  assign total_scaled = {total_high, total_low[31:6]};

  always_comb begin
    operand_a = right;
    operand_b = left;
    subtract  = 1'b1;
    carry_in  = 1'b1;
    case (op)
      4'd0: begin
        operand_a = negate_left ? 68'd0 : left;
        operand_b = negate_left ? left : 68'd0;
        subtract  = negate_left;
        carry_in  = negate_left;
      end
      4'd1: begin
        operand_a = negate_right ? 68'd0 : right;
        operand_b = negate_right ? right : 68'd0;
        subtract  = negate_right;
        carry_in  = negate_right;
      end
      4'd3: begin
        operand_a = max_wide;
        operand_b = left;
      end
      4'd4: begin
        operand_a = {left[66:0], 1'b0};
        operand_b = right;
      end
      4'd5: begin
        operand_a = negate_diff ? 68'd0 : right;
        operand_b = negate_diff ? right : 68'd0;
        subtract  = negate_diff;
        carry_in  = negate_diff;
      end
      // Comparing with the rounded-up S/64 keeps the add unit at 68 bits.
      4'd14: begin
        operand_a = max_wide;
        operand_b = {1'b0, total_scaled};
        carry_in  = (total_low[5:0] == 6'd0);
      end
      4'd15: begin
        operand_a = max_wide;
        operand_b = {20'd0, thresh, 16'd0};
      end
      default: begin
        operand_a = right;
        operand_b = left;
      end
    endcase
  end

  assign operand_b_inv = subtract ? ~operand_b : operand_b;
  assign low_sum       = {1'b0, operand_a[33:0]} + {1'b0, operand_b_inv[33:0]} + {34'd0, carry_in};
  assign high_sum      = operand_a[67:34] + operand_b_inv[67:34] + {33'd0, low_carry};
  assign result        = {high_sum, low_q};

  // window result
  logic [7:0]  quotient;
  logic        quotient_negative;
  logic        ratio_ok;
  logic        edge_lag;
  logic        zero_divisor;
  logic [7:0]  fraction;
  logic [16:0] fraction_signed;

  assign edge_lag        = (max_lag == 9'd0) || (max_lag == 9'd511);
  assign zero_divisor    = (left == 68'd0);
  assign fraction        = (edge_lag || zero_divisor) ? 8'd0 : quotient;
  assign fraction_signed = quotient_negative ? -{9'd0, fraction} : {9'd0, fraction};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run               <= 1'b0;
      op                <= '0;
      half              <= 1'b0;
      low_q             <= '0;
      low_carry         <= 1'b0;
      left              <= '0;
      right             <= '0;
      quotient          <= '0;
      quotient_negative <= 1'b0;
      ratio_ok          <= 1'b0;
      done              <= 1'b0;
      lag               <= '0;
      lag_ok            <= 1'b0;
      peak              <= '0;
    end else begin
      done <= 1'b0;

      // neighbour magnitudes from the scan
      if (valid_1 && new_max) begin
        left <= {4'd0, prev_mag};
      end else if (valid_1 && grab_right) begin
        right <= {4'd0, mag_1};
      end

      if (valid_1 && lag_1 == 9'd511) begin
        run  <= 1'b1;
        op   <= 4'd0;
        half <= 1'b0;
      end

      if (run && !half) begin
        low_q     <= low_sum[33:0];
        low_carry <= low_sum[34];
        half      <= 1'b1;
      end

      if (run && half) begin
        half <= 1'b0;
        op   <= op + 4'd1;
        case (op)
          4'd0, 4'd3, 4'd4: left <= result;
          4'd1, 4'd2: right <= result;
          4'd5: begin
            right             <= result;
            quotient_negative <= negate_diff;
          end
          4'd14: ratio_ok <= !result[67];
          4'd15: begin
            run    <= 1'b0;
            done   <= 1'b1;
            lag    <= {max_lag, 8'd0} + fraction_signed;
            lag_ok <= ratio_ok && !result[67];
            peak   <= max_mag[47:16];
          end
          default: begin
            if (!result[67]) begin
              right    <= {result[66:0], 1'b0};
              quotient <= {quotient[6:0], 1'b1};
            end else begin
              right    <= {right[66:0], 1'b0};
              quotient <= {quotient[6:0], 1'b0};
            end
          end
        endcase
      end
    end
  end

  assign busy = valid_1 || run || done;

endmodule
