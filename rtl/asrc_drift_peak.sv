// Peak search and lag refinement of the drift estimator.
// During the last sweep of a window the lag sums stream past one per cycle in
// lag order, and we keep the largest magnitude, its neighbours and the sum of
// all magnitudes. After lag 511 a 68-bit add unit runs a fixed list of sixteen
// operations for the neighbour terms, the restoring division and the two
// validity compares, five cycles each, then loads the window result.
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

  // scan control
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic [8:0] lag_1;
  logic [8:0] lag_2;
  logic [8:0] lag_3;
  logic       sign_1;
  logic       sign_2;
  logic       sign_3;
  logic       sign_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= scan_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    lag_1  <= scan_lag;
    lag_2  <= lag_1;
    lag_3  <= lag_2;
    sign_1 <= sum[63];
    sign_2 <= sign_1;
    sign_3 <= sign_2;
    if (valid_3) begin
      sign_4 <= sign_3;
    end
  end

  // magnitude, low half then high half
  logic [63:0] flipped;
  logic [32:0] low_magnitude;
  logic [31:0] mag_low_1;
  logic        mag_carry_1;
  logic [31:0] mag_high_1;
  logic [63:0] mag_2;
  logic [63:0] mag_3;
  logic [63:0] mag_4;

  assign flipped       = sum ^ {64{sum[63]}};
  assign low_magnitude = {1'b0, flipped[31:0]} + {32'd0, sum[63]};

  always_ff @(posedge clk) begin
    mag_low_1   <= low_magnitude[31:0];
    mag_carry_1 <= low_magnitude[32];
    mag_high_1  <= flipped[63:32];
    mag_2       <= {mag_high_1 + {31'd0, mag_carry_1}, mag_low_1};
    mag_3       <= mag_2;
    if (valid_3) begin
      mag_4 <= mag_3;
    end
  end

  // Peak compare. The maximum is updated one cycle after its compare, so a
  // sample is compared with its predecessor as well as with the stored
  // maximum, and the previous outcome picks between the two. Lag 0 always
  // starts a new search.
  logic [63:0]            max_mag;
  logic                   above_last;
  logic                   above_max;
  logic                   more_next;
  (* keep *) logic [6:0]  more;

  assign above_last = mag_2 > mag_3;
  assign above_max  = mag_2 > max_mag;
  assign more_next  = (lag_2 == 9'd0) || (more[0] ? above_last : above_max);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more <= '0;
    end else if (valid_2) begin
      more <= {7{more_next}};
    end
  end

  // magnitude sum
  // The low word carries into the high word one cycle late, and the last
  // carry is folded in when the add unit starts.
  logic [31:0] total_low;
  logic        total_carry;
  logic [40:0] total_high;
  logic [32:0] total_low_next;
  logic [41:0] total_high_next;
  logic        run;
  logic [3:0]  op;
  logic [2:0]  phase;

  assign total_low_next  = {1'b0, total_low} + {1'b0, mag_2[31:0]};
  assign total_high_next = {total_high, 1'b1} + {9'd0, mag_2[63:32], total_carry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_low   <= '0;
      total_carry <= 1'b0;
      total_high  <= '0;
    end else if (valid_2) begin
      if (lag_2 == 9'd0) begin
        total_low   <= mag_2[31:0];
        total_carry <= 1'b0;
        total_high  <= {9'd0, mag_2[63:32]};
      end else begin
        total_low   <= total_low_next[31:0];
        total_carry <= total_low_next[32];
        total_high  <= total_high_next[41:1];
      end
    end else if (run && op == 4'd0 && phase == 3'd0) begin
      total_high  <= total_high + {40'd0, total_carry};
      total_carry <= 1'b0;
    end
  end

  // add unit decode
  logic        peak_sign;
  logic        left_sign;
  logic        right_sign;
  logic [67:0] left;
  logic [67:0] right;
  logic        negate_left;
  logic        negate_right;
  logic        negate_diff;
  logic        use_a_left;
  logic        use_a_right;
  logic        use_a_max;
  logic        use_a_double;
  logic        use_b_left;
  logic        use_b_right;
  logic        use_b_total;
  logic        use_b_thresh;
  logic        use_subtract;
  logic        use_carry;

  assign negate_left  = left_sign ^ peak_sign;
  assign negate_right = right_sign ^ peak_sign;
  assign negate_diff  = right[67];

  always_comb begin
    use_a_left   = 1'b0;
    use_a_right  = 1'b1;
    use_a_max    = 1'b0;
    use_a_double = 1'b0;
    use_b_left   = 1'b1;
    use_b_right  = 1'b0;
    use_b_total  = 1'b0;
    use_b_thresh = 1'b0;
    use_subtract = 1'b1;
    use_carry    = 1'b1;
    case (op)
      4'd0: begin
        use_a_left   = !negate_left;
        use_a_right  = 1'b0;
        use_b_left   = negate_left;
        use_subtract = negate_left;
        use_carry    = negate_left;
      end
      4'd1: begin
        use_a_right  = !negate_right;
        use_b_left   = 1'b0;
        use_b_right  = negate_right;
        use_subtract = negate_right;
        use_carry    = negate_right;
      end
      4'd3: begin
        use_a_right = 1'b0;
        use_a_max   = 1'b1;
      end
      4'd4: begin
        use_a_right  = 1'b0;
        use_a_double = 1'b1;
        use_b_left   = 1'b0;
        use_b_right  = 1'b1;
      end
      4'd5: begin
        use_a_right  = !negate_diff;
        use_b_left   = 1'b0;
        use_b_right  = negate_diff;
        use_subtract = negate_diff;
        use_carry    = negate_diff;
      end
      // Comparing with the rounded-up S/64 keeps the add unit at 68 bits.
      4'd14: begin
        use_a_right = 1'b0;
        use_a_max   = 1'b1;
        use_b_left  = 1'b0;
        use_b_total = 1'b1;
        use_carry   = (total_low[5:0] == 6'd0);
      end
      4'd15: begin
        use_a_right  = 1'b0;
        use_a_max    = 1'b1;
        use_b_left   = 1'b0;
        use_b_thresh = 1'b1;
      end
      default: ;
    endcase
  end

  // add unit datapath
  logic        sel_a_left;
  logic        sel_a_right;
  logic        sel_a_max;
  logic        sel_a_double;
  logic        sel_b_left;
  logic        sel_b_right;
  logic        sel_b_total;
  logic        sel_b_thresh;
  logic        sel_subtract;
  logic        sel_carry;
  logic [67:0] operand_a;
  logic [67:0] operand_b;
  logic        carry_in;
  logic [35:0] low_sum;
  logic [33:0] low_q;
  logic        low_carry;
  logic [34:0] high_sum;
  logic [67:0] result;
  logic [67:0] max_wide;
  logic [67:0] total_wide;
  logic [67:0] thresh_wide;
  (* keep *) logic [2:0] result_sign;

  assign max_wide    = {4'd0, max_mag};
  assign total_wide  = {1'b0, total_high, total_low[31:6]};
  assign thresh_wide = {20'd0, thresh, 16'd0};
  assign low_sum     = {1'b0, operand_a[33:0], 1'b1} + {1'b0, operand_b[33:0], carry_in};
  assign high_sum    = {operand_a[67:34], 1'b1} + {operand_b[67:34], low_carry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_a_left   <= 1'b0;
      sel_a_right  <= 1'b0;
      sel_a_max    <= 1'b0;
      sel_a_double <= 1'b0;
      sel_b_left   <= 1'b0;
      sel_b_right  <= 1'b0;
      sel_b_total  <= 1'b0;
      sel_b_thresh <= 1'b0;
      sel_subtract <= 1'b0;
      sel_carry    <= 1'b0;
    end else if (run && phase == 3'd0) begin
      sel_a_left   <= use_a_left;
      sel_a_right  <= use_a_right;
      sel_a_max    <= use_a_max;
      sel_a_double <= use_a_double;
      sel_b_left   <= use_b_left;
      sel_b_right  <= use_b_right;
      sel_b_total  <= use_b_total;
      sel_b_thresh <= use_b_thresh;
      sel_subtract <= use_subtract;
      sel_carry    <= use_carry;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= ({68{sel_a_left}} & left)
               | ({68{sel_a_right}} & right)
               | ({68{sel_a_max}} & max_wide)
               | ({68{sel_a_double}} & {left[66:0], 1'b0});
    operand_b <= (({68{sel_b_left}} & left)
               | ({68{sel_b_right}} & right)
               | ({68{sel_b_total}} & total_wide)
               | ({68{sel_b_thresh}} & thresh_wide)) ^ {68{sel_subtract}};
    carry_in    <= sel_carry;
    low_q       <= low_sum[34:1];
    low_carry   <= low_sum[35];
    result      <= {high_sum[34:1], low_q};
    result_sign <= {3{high_sum[34]}};
  end

  // window result
  logic [8:0]  max_lag;
  logic        grab_right;
  logic [7:0]  quotient;
  logic        quotient_negative;
  logic        ratio_ok;
  logic        edge_lag;
  logic        zero_divisor;
  logic [7:0]  fraction;
  logic [16:0] fraction_signed;
  logic [16:0] lag_fraction;
  logic        writeback;

  assign edge_lag        = (max_lag == 9'd0) || (max_lag == 9'd511);
  assign zero_divisor    = (left == 68'd0);
  assign fraction        = (edge_lag || zero_divisor) ? 8'd0 : quotient;
  assign fraction_signed = quotient_negative ? -{9'd0, fraction} : {9'd0, fraction};
  assign writeback       = run && (phase == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_mag           <= '0;
      max_lag           <= '0;
      peak_sign         <= 1'b0;
      left_sign         <= 1'b0;
      right_sign        <= 1'b0;
      grab_right        <= 1'b0;
      left              <= '0;
      right             <= '0;
      run               <= 1'b0;
      op                <= '0;
      phase             <= '0;
      quotient          <= '0;
      quotient_negative <= 1'b0;
      ratio_ok          <= 1'b0;
      lag_fraction      <= '0;
      done              <= 1'b0;
      lag               <= '0;
      lag_ok            <= 1'b0;
      peak              <= '0;
    end else begin
      done <= 1'b0;

      // peak and neighbours from the scan
      if (valid_3) begin
        if (more[1]) begin
          max_mag <= mag_3;
        end
        if (more[2]) begin
          max_lag    <= lag_3;
          peak_sign  <= sign_3;
          left_sign  <= sign_4;
          grab_right <= 1'b1;
        end else if (grab_right) begin
          right_sign <= sign_3;
          grab_right <= 1'b0;
        end
        if (more[3]) begin
          left[33:0] <= mag_4[33:0];
        end
        if (more[4]) begin
          left[67:34] <= {4'd0, mag_4[63:34]};
        end
        if (!more[5] && grab_right) begin
          right[33:0] <= mag_3[33:0];
        end
        if (!more[6] && grab_right) begin
          right[67:34] <= {4'd0, mag_3[63:34]};
        end
      end

      if (valid_3 && lag_3 == 9'd511) begin
        run   <= 1'b1;
        op    <= 4'd0;
        phase <= 3'd0;
      end

      if (run) begin
        phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      end

      if (writeback) begin
        op <= op + 4'd1;
        case (op)
          4'd0, 4'd3, 4'd4: left <= result;
          4'd1, 4'd2: right <= result;
          4'd5: begin
            right             <= result;
            quotient_negative <= sel_subtract;
          end
          4'd14: begin
            ratio_ok     <= !result_sign[2];
            lag_fraction <= fraction_signed;
          end
          4'd15: begin
            run    <= 1'b0;
            done   <= 1'b1;
            lag    <= {max_lag, 8'd0} + lag_fraction;
            lag_ok <= ratio_ok && !result_sign[2];
            peak   <= max_mag[47:16];
          end
          default: begin
            quotient <= {quotient[6:0], !result_sign[2]};
            if (!result_sign[0]) begin
              right[33:0] <= {result[32:0], 1'b0};
            end else begin
              right[33:0] <= {right[32:0], 1'b0};
            end
            if (!result_sign[1]) begin
              right[67:34] <= result[66:33];
            end else begin
              right[67:34] <= right[66:33];
            end
          end
        endcase
      end
    end
  end

  assign busy = valid_1 || valid_2 || valid_3 || run || done;

endmodule
