// Restoring divider for dividend * 2^32 / divisor, one quotient bit per cycle.
// It produces quotient bits 33 down to 0 in 34 cycles after start. Bit 33 is
// set whenever the true quotient reaches 2^33, and the lower bits are then
// not meaningful. A zero divisor sets every bit. A start while busy restarts.

module asrc_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [33:0] quotient
);

  logic [32:0] partial;
  logic        next_bit;
  logic [31:0] divisor_held;
  logic [5:0]  count;
  logic        busy;
  logic [33:0] trial;
  logic        fits;
  logic [32:0] remainder;

  // trial subtract
  assign trial = {1'b0, partial} - {2'b00, divisor_held};
  assign fits = ~trial[33];
  assign remainder = fits ? trial[32:0] : partial;

  // The first step compares dividend >> 1 with the divisor, which gives
  // quotient bit 33. Dividend bit 0 and then zeros are shifted in after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= 33'd0;
      next_bit <= 1'b0;
      divisor_held <= 32'd0;
      count <= 6'd0;
      busy <= 1'b0;
      done <= 1'b0;
      quotient <= 34'd0;
    end else if (start) begin
      partial <= {2'b00, dividend[31:1]};
      next_bit <= dividend[0];
      divisor_held <= divisor;
      count <= 6'd33;
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy) begin
      partial <= {remainder[31:0], next_bit};
      next_bit <= 1'b0;
      quotient <= {quotient[32:0], fits};
      count <= count - 6'd1;
      busy <= (count != 6'd0);
      done <= (count == 6'd0);
    end else begin
      done <= 1'b0;
    end
  end

endmodule
