// Ratio tracker. Timestamp deltas are filtered into the codec period P
// (Q16.16 clk cycles), and after every update of P one shared divider
// computes CAP_INC and then REN_INC. The pair is presented together 78
// cycles after the timestamp, or the manual values when ratio_manual is set.
// A timestamp that arrives while a division runs updates P as usual and
// restarts the division, so the old pair stays in use until the new one is
// complete. Timestamps normally come about 22,000 cycles apart.

module asrc_ratio_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ts_valid,
  input  logic [31:0] ts_value,
  input  logic        ratio_manual,
  input  logic [31:0] sys_period,
  input  logic [4:0]  ts_shift,
  input  logic [31:0] cap_inc_set,
  input  logic [31:0] ren_inc_set,
  output logic [31:0] cap_inc,
  output logic [31:0] ren_inc,
  output logic [31:0] codec_period
);

  // pin registers
  logic        stamp_valid;
  logic [31:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
      stamp <= 32'd0;
    end else begin
      stamp_valid <= ts_valid;
      stamp <= ts_value;
    end
  end

  // timestamp delta
  // Only delta bits 15:0 survive the shift into the 32-bit Q16.16 period.
  // The delta is registered before it joins the filter, because the stamp
  // registers sit at the pins on the south edge, far from the filter. The
  // filter takes one delta every 3 cycles. A delta still waiting when the
  // next one comes is replaced by the new one, because the subtract, shift
  // and add of one update cannot close in a single cycle.
  logic [15:0] last_stamp;
  logic        have_last;
  logic        have_period;
  logic        delta_valid;
  logic        delta_first;
  logic [15:0] delta;
  logic        sample_valid;
  logic        sample_first;
  logic [15:0] sample;
  logic        filter_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stamp <= 16'd0;
      have_last <= 1'b0;
      have_period <= 1'b0;
      delta_valid <= 1'b0;
      delta_first <= 1'b0;
      delta <= 16'd0;
    end else begin
      delta_valid <= stamp_valid & have_last;
      if (stamp_valid) begin
        last_stamp <= stamp[15:0];
        have_last <= 1'b1;
        have_period <= have_last;
        delta_first <= ~have_period;
        delta <= stamp[15:0] - last_stamp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample <= 16'd0;
    end else begin
      if (delta_valid) begin
        sample_valid <= 1'b1;
        sample_first <= delta_first | (sample_first & sample_valid & ~filter_take);
        sample <= delta;
      end else if (filter_take) begin
        sample_valid <= 1'b0;
      end
    end
  end

  // period filter
  // The second timestamp uses a shift of zero, which makes P = X. The
  // difference is exact in 33 bits, so P never wraps.
  logic        error_valid;
  logic [32:0] error;
  logic [4:0]  error_shift;
  logic        step_valid;
  logic [32:0] step;
  logic [32:0] period_next;
  logic        period_update;

  assign filter_take = sample_valid & ~error_valid & ~step_valid;
  assign period_next = {1'b0, codec_period} + step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error <= 33'd0;
      error_shift <= 5'd0;
      step_valid <= 1'b0;
      step <= 33'd0;
      codec_period <= 32'd0;
      period_update <= 1'b0;
    end else begin
      error_valid <= filter_take;
      if (filter_take) begin
        error <= {1'b0, sample, 16'd0} - {1'b0, codec_period};
        error_shift <= sample_first ? 5'd0 : ts_shift;
      end

      step_valid <= error_valid;
      if (error_valid) begin
        step <= $signed(error) >>> error_shift;
      end

      period_update <= step_valid;
      if (step_valid) begin
        codec_period <= period_next[31:0];
      end
    end
  end

  // division sequence
  logic        divide_render;
  logic        divide_start;
  logic        render_start;
  logic [31:0] divide_dividend;
  logic [31:0] divide_divisor;
  logic        divide_done;
  logic [33:0] quotient;

  assign render_start = divide_done & ~divide_render & ~period_update;
  assign divide_start = period_update | render_start;
  assign divide_dividend = render_start ? codec_period : sys_period;
  assign divide_divisor = render_start ? sys_period : codec_period;

  asrc_divider divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (divide_dividend),
    .divisor  (divide_divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

  // saturate quotient - 2^32
  logic [31:0] saturated;

  always_comb begin
    if (quotient[33] || quotient[32:31] == 2'b11) begin
      saturated = 32'h7fff_ffff;
    end else if (quotient[32:31] == 2'b00) begin
      saturated = 32'h8000_0000;
    end else begin
      saturated = quotient[31:0];
    end
  end

  // computed pair
  logic [31:0] cap_pending;
  logic [31:0] cap_computed;
  logic [31:0] ren_computed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_render <= 1'b0;
      cap_pending <= 32'd0;
      cap_computed <= 32'd0;
      ren_computed <= 32'd0;
    end else begin
      if (period_update) begin
        divide_render <= 1'b0;
      end else if (render_start) begin
        divide_render <= 1'b1;
        cap_pending <= saturated;
      end else if (divide_done) begin
        divide_render <= 1'b0;
        cap_computed <= cap_pending;
        ren_computed <= saturated;
      end
    end
  end

  // ratio in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_inc <= 32'd0;
      ren_inc <= 32'd0;
    end else if (ratio_manual) begin
      cap_inc <= cap_inc_set;
      ren_inc <= ren_inc_set;
    end else begin
      cap_inc <= cap_computed;
      ren_inc <= ren_computed;
    end
  end

endmodule
