// Drift clamp as logic around the routed base netlist. Inputs ending in _n
// are the QN outputs of the base registers, and integ_next and d_next are
// the nets that drove the D pins of integ and d in the base. From release
// 1.1 integ and d sit behind clock gates of their own, so both nets carry
// the saturated sum (zero in a reset) without a hold, and the gates' new
// enables are outputs here: d is written in steps 3 and 5, the integrator
// after an unclamped step 5, and both in a reset.

module clamp_filter_logic (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        scan_in,
  input  wire        reset,
  input  wire [2:0]  step_n,
  input  wire [34:0] total_n,
  input  wire [31:0] integ_n,
  input  wire [31:0] d_n,
  input  wire [31:0] integ_next,
  input  wire [31:0] d_next,
  output wire [31:0] addend_n,
  output wire [31:0] integ_d,
  output wire [31:0] d_d,
  output wire        d_enable,
  output wire        integ_enable,
  output wire        clamped_n
);

  // 20 ppm in units of 2^-32. Below its lowest set bit the negative limit
  // is the complement of the positive one, so every bit is set in exactly
  // one of them, bit 0 in both.
  localparam [31:0] LIMIT = 32'd85899;
  localparam [31:0] LIMIT_NEG = -32'd85899;

  wire [2:0]         step = ~step_n;
  wire signed [34:0] total = ~total_n;
  wire               high = total > $signed({3'b000, LIMIT});
  wire               low = total < $signed({3'b111, LIMIT_NEG});
  wire               step5 = (step == 3'd5);
  wire               hit = step5 && (high || low);

  // Select lines, one buffer each for the 32 bits
  // The adder's operand is picked by the exact step 4 decode, mapped by
  // hand to two gates from the step register. step[2] alone would do,
  // since total is written only in steps 2 and 4, but the proofs then
  // leave the upper sum bits undecided.
  wire       step_low;
  wire       step4_raw;
  wire       step4_raw_n;
  wire       operand_d_n;
  wire       operand_d;
  wire [8:0] select_raw;
  wire [8:0] select;
  wire       step3 = select[0];
  wire       update = select[1];
  wire       update_n = select[2];
  wire       keep_all = select[3];
  wire       keep_high = select[4];
  wire       keep_low = select[5];
  wire       force_high = select[6];
  wire       force_low = select[7];
  wire       reset_local = select[8];

  // The instantiated gates are LVT: in RVT the operand path from step to
  // the integrator's adder missed setup by 20.1 ps at SS on the routed eco
  // top (top-route-8).
  NAND2x1_ASAP7_75t_L operand_low (.A(step_n[1]), .B(step_n[0]), .Y(step_low));
  NOR2x1_ASAP7_75t_L operand_decode (.A(step_n[2]), .B(step_low), .Y(step4_raw));
  OR2x2_ASAP7_75t_L operand_decode_n (.A(step_n[2]), .B(step_low), .Y(step4_raw_n));
  BUFx4f_ASAP7_75t_L operand_buffer (.A(step4_raw), .Y(operand_d));
  BUFx4f_ASAP7_75t_L operand_buffer_n (.A(step4_raw_n), .Y(operand_d_n));

  assign select_raw[0] = (step == 3'd3);
  assign select_raw[1] = step5 && !high && !low;
  assign select_raw[2] = !(step5 && !high && !low);
  assign select_raw[3] = (step != 3'd3);
  assign select_raw[4] = (step != 3'd3) && !(step5 && low);
  assign select_raw[5] = (step != 3'd3) && !(step5 && high);
  assign select_raw[6] = step5 && high && !reset;
  assign select_raw[7] = step5 && low && !reset;
  assign select_raw[8] = reset;

  // Enables of the gates of d and of the integrator. While a gate is
  // closed, its registers hold whatever their D pins carry.
  assign d_enable = (step == 3'd3) || step5 || reset;
  assign integ_enable = (step5 && !high && !low) || reset;

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : buffers
      BUFx4f_ASAP7_75t_L buffer (.A(select_raw[i]), .Y(select[i]));
    end

    for (i = 0; i < 32; i = i + 1) begin : bits
      // Adder operand: d in step 4, the integrator in step 2
      AO22x1_ASAP7_75t_L operand (
        .A1(operand_d), .A2(d_n[i]), .B1(operand_d_n), .B2(integ_n[i]), .Y(addend_n[i]));

      // The integrator takes d after an unclamped step 5, and base step 3
      // no longer writes it. Its gate opens only then and in a reset, so
      // the hold term is not needed behind it; it stays, so that the next
      // state is right whatever the gate does.
      AOI221x1_ASAP7_75t_L integrator (
        .A1(update), .A2(d_n[i]), .B1(update_n), .B2(integ_n[i]), .C(reset_local), .Y(integ_d[i]));

      // d takes the base integrator update in step 3 and a limit in a
      // clamped step 5. Otherwise the base d update gives the sum (step 5
      // unclamped, or zero in a reset); in the other steps d's gate is
      // closed.
      if (i == 0) begin : both
        AO221x1_ASAP7_75t_L correction (
          .A1(step3), .A2(integ_next[i]), .B1(keep_all), .B2(d_next[i]), .C(force_high | force_low), .Y(d_d[i]));
      end else if (LIMIT[i]) begin : positive
        AO221x1_ASAP7_75t_L correction (
          .A1(step3), .A2(integ_next[i]), .B1(keep_high), .B2(d_next[i]), .C(force_high), .Y(d_d[i]));
      end else begin : negative
        AO221x1_ASAP7_75t_L correction (
          .A1(step3), .A2(integ_next[i]), .B1(keep_low), .B2(d_next[i]), .C(force_low), .Y(d_d[i]));
      end
    end
  endgenerate

  // Clamp strobe
  SDFHx1_ASAP7_75t_L clamped (
    .CLK (clk),
    .D   (hit && !reset),
    .SE  (scan_en),
    .SI  (scan_in),
    .QN  (clamped_n)
  );

endmodule

module clamp_regs_logic (
  input  wire       clk,
  input  wire       scan_en,
  input  wire       scan_in,
  input  wire       reset,
  input  wire [1:0] state_n,
  input  wire [9:0] access_word_n,
  input  wire       access_write_n,
  input  wire       access_wdata_31_n,
  input  wire       clamped_n,
  input  wire       rdata_31_next,
  output wire       rdata_31_d,
  output wire       clamp_flag_n
);

  // The strobe comes from a register on another leaf, and the path to the
  // flag is short: without a delay cell it missed hold at FF by 0.3 ps in
  // sign-off of top-route-14b's eco top.
  wire       clamped_n_late;
  HB1xp67_ASAP7_75t_L clamped_delay (.A(clamped_n), .Y(clamped_n_late));

  wire [1:0] state = ~state_n;
  // The decode feeds the flag's clear and the read, which stand apart: from
  // one AND5x1 it reached them with 333.6 ps of slew at SS in sign-off of
  // eco-top-8 (limit 320), so a buffer drives both.
  wire       status_word_raw = (~access_word_n == 10'h013);
  wire       status_word;
  BUFx4f_ASAP7_75t_L status_buffer (.A(status_word_raw), .Y(status_word));
  wire       execute = (state == 2'd1);
  wire       respond = (state == 2'd3);
  wire       flag = ~clamp_flag_n;
  wire       clear = respond && !access_write_n && status_word && !access_wdata_31_n;

  // Sticky flag
  SDFHx1_ASAP7_75t_L clamp_flag (
    .CLK (clk),
    .D   (!reset && ((flag && !clear) || !clamped_n_late)),
    .SE  (scan_en),
    .SI  (scan_in),
    .QN  (clamp_flag_n)
  );

  // DRIFT_STATUS[31] read. The base read word gives 0 there.
  assign rdata_31_d = rdata_31_next || (execute && access_write_n && status_word && flag);

endmodule
