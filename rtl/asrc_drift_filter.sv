// Drift loop filter: target lag, integrator and correction d.
// A valid window result sets the target if there is none, otherwise its error
// against the target updates the integrator and then d through one shifter and
// one adder, saturating a cycle after each add. The bus write of the target is
// applied last, so it wins over a hardware update in the same cycle.
module asrc_drift_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               result_valid,
  input  logic [16:0]        result_lag,
  input  logic               result_ok,
  input  logic               result_slip,
  input  logic               clear_after,
  input  logic               invalidate,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  input  logic               target_wr,
  input  logic [17:0]        target_wdata,
  output logic [16:0]        target,
  output logic               target_valid,
  output logic signed [31:0] integ,
  output logic signed [31:0] d,
  output logic               d_new
);

  logic signed [17:0] error;
  logic [2:0]         step;
  logic [4:0]         shift;
  logic signed [48:0] error_wide;
  logic signed [48:0] shifted_wide;
  logic signed [33:0] shifted_clamped;
  logic signed [33:0] term;
  logic signed [34:0] total;
  logic signed [31:0] total_sat;

  // Clamping the shifted error to 34 bits leaves every saturated sum unchanged,
  // because the integrator is only 32 bits wide.
  assign shift        = (step == 3'd1) ? ki : kp;
  assign error_wide   = 49'(error);
  assign shifted_wide = error_wide <<< shift;

  always_comb begin
    if (shifted_wide[48:33] == {16{shifted_wide[48]}}) begin
      shifted_clamped = shifted_wide[33:0];
    end else if (shifted_wide[48]) begin
      shifted_clamped = {1'b1, 33'd0};
    end else begin
      shifted_clamped = {1'b0, {33{1'b1}}};
    end
  end


  always_comb begin
    if (total > 35'sd2147483647) begin
      total_sat = 32'sh7fffffff;
    end else if (total < -35'sd2147483648) begin
      total_sat = 32'sh80000000;
    end else begin
      total_sat = total[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error        <= '0;
      step         <= '0;
      term         <= '0;
      total        <= '0;
      target       <= '0;
      target_valid <= 1'b0;
      integ        <= '0;
      d            <= '0;
      d_new        <= 1'b0;
    end else begin
      d_new <= 1'b0;

      // window result
      if (result_valid) begin
        if (result_slip) begin
          target_valid <= 1'b0;
        end else if (result_ok && !target_valid) begin
          target       <= result_lag;
          target_valid <= 1'b1;
        end else if (result_ok) begin
          error <= $signed({1'b0, result_lag}) - $signed({1'b0, target});
          step  <= 3'd1;
        end
      end

      // integrator, then d
      case (step)
        3'd1: begin
          term <= shifted_clamped;
          step <= 3'd2;
        end
        3'd2: begin
          total <= 35'(integ) + 35'(term);
          step  <= 3'd3;
        end
        3'd3: begin
          integ <= total_sat;
          term  <= shifted_clamped;
          step  <= 3'd4;
        end
        3'd4: begin
          total <= 35'(integ) + 35'(term);
          step  <= 3'd5;
        end
        3'd5: begin
          d     <= total_sat;
          d_new <= 1'b1;
          step  <= 3'd0;
        end
        default: ;
      endcase

      // A restart during the window's end processing clears the target after
      // the window has been applied, as if the window had ended first.
      if ((result_valid && clear_after) || invalidate) begin
        target_valid <= 1'b0;
      end

      if (target_wr) begin
        target       <= target_wdata[16:0];
        target_valid <= target_wdata[17];
      end
    end
  end

endmodule
