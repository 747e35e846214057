// Coefficient interpolator. Capture presents a tap request in slot 0 and
// render in slot 2 of a free-running four-cycle slot, and each request reads
// its folded prototype entry from one of four banks and loads the
// interpolated coefficient into its own path's broadcast register five cycles
// later. The register window reads and read-modify-writes bank words only in
// the odd slots, so it never meets a path on a bank.

module asrc_coef_interp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [1:0]  slot,

  input  logic        cap_req,
  input  logic [6:0]  cap_tap,
  input  logic [5:0]  cap_p,
  input  logic [13:0] cap_f,
  input  logic        ren_req,
  input  logic [6:0]  ren_tap,
  input  logic [5:0]  ren_p,
  input  logic [13:0] ren_f,
  output logic [17:0] cap_coef,
  output logic [17:0] ren_coef,

  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [11:0] coef_index,
  input  logic [31:0] coef_wdata,
  output logic        coef_done,
  output logic [31:0] coef_rdata
);

  // slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // tap request and folded entry
  logic        tap_read;
  logic [6:0]  tap;
  logic [5:0]  tap_phase;
  logic [13:0] tap_fraction;
  logic [11:0] tap_entry;
  logic [14:0] tap_weight;

  assign tap_read = (cap_req | ren_req) & ~slot[0];
  assign tap = ren_req ? ren_tap : cap_tap;
  assign tap_phase = ren_req ? ren_p : cap_p;
  assign tap_fraction = ren_req ? ren_f : cap_f;

  // Taps 64 to 127 read entry 64(127 - k) + 63 - p, which is the bitwise
  // complement of {k[5:0], p}, and weigh it with 2^14 - f.
  assign tap_entry = {tap[5:0], tap_phase} ^ {12{tap[6]}};
  assign tap_weight = tap[6] ? 15'd16384 - {1'b0, tap_fraction} : {1'b0, tap_fraction};

  // window request
  // The register file holds coef_write, coef_index and coef_wdata from
  // coef_req until coef_done, so they are used here without a copy.
  logic window_pending;
  logic window_read;
  logic window_capture;
  logic window_update;
  logic window_store;

  assign window_read = window_pending & slot[0];
  assign window_store = window_update & coef_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_capture <= 1'b0;
      window_update <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      if (coef_req) begin
        window_pending <= 1'b1;
      end else if (window_read) begin
        window_pending <= 1'b0;
      end
      window_capture <= window_read;
      window_update <= window_capture;
      coef_done <= window_update;
    end
  end

  // bank access
  logic [11:0]  access_entry;
  logic         access;
  logic [3:0]   bank_enable;
  logic [3:0][127:0] bank_rdata;

  assign access_entry = slot[0] ? coef_index : tap_entry;
  assign access = slot[0] ? (window_read | window_store) : tap_read;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = access & (access_entry[11:10] == b[1:0]);
    end
  end

  logic [127:0] window_word;

  for (genvar b = 0; b < 4; b++) begin : bank
    asrc_sram_256x128 sram (
      .clk   (clk),
      .ce    (bank_enable[b]),
      .we    (window_store),
      .addr  (access_entry[9:2]),
      .wdata (window_word),
      .rdata (bank_rdata[b])
    );
  end

  // read stage
  logic        read_valid;
  logic        read_render;
  logic [3:0]  read_bank;
  logic [1:0]  read_slot;
  logic [14:0] read_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_render <= 1'b0;
      read_bank <= 4'd0;
      read_slot <= 2'd0;
      read_weight <= 15'd0;
    end else begin
      read_valid <= tap_read;
      read_bank <= bank_enable;
      if (tap_read) begin
        read_render <= ren_req;
        read_slot <= tap_entry[1:0];
        read_weight <= tap_weight;
      end
    end
  end

  // bank output select
  logic [127:0] bank_word;
  logic [31:0]  bank_entry;

  always_comb begin
    bank_word = 128'd0;
    for (int b = 0; b < 4; b++) begin
      bank_word = bank_word | (bank_rdata[b] & {128{read_bank[b]}});
    end
  end

  assign bank_entry = bank_word[32 * read_slot +: 32];

  // Booth digits of the weight
  // The weight is taken as the 16-bit value {0, w}, so digit 7 is never
  // negative and its correction bit is free for the rounding constant.
  logic [15:0] booth_operand;
  logic [7:0]  booth_one;
  logic [7:0]  booth_two;
  logic [7:0]  booth_negative;

  assign booth_operand = {1'b0, read_weight};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic low;
      logic middle;
      logic high;
      low = (i == 0) ? 1'b0 : booth_operand[2 * i - 1];
      middle = booth_operand[2 * i];
      high = booth_operand[2 * i + 1];
      booth_one[i] = middle ^ low;
      booth_two[i] = (high & ~middle & ~low) | (~high & middle & low);
      booth_negative[i] = high;
    end
  end

  // entry stage
  logic        entry_valid;
  logic        entry_render;
  logic [31:0] entry;
  logic [7:0]  entry_one;
  logic [7:0]  entry_two;
  logic [7:0]  entry_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_render <= 1'b0;
      entry <= 32'd0;
      entry_one <= 8'd0;
      entry_two <= 8'd0;
      entry_negative <= 8'd0;
    end else begin
      entry_valid <= read_valid;
      if (read_valid) begin
        entry_render <= read_render;
        entry <= bank_entry;
        entry_one <= booth_one;
        entry_two <= booth_two;
        entry_negative <= booth_negative;
      end
    end
  end

  // window word, merged on a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_word <= 128'd0;
    end else if (window_capture) begin
      for (int s = 0; s < 4; s++) begin
        if (coef_write && coef_index[1:0] == s[1:0]) begin
          window_word[32 * s +: 32] <= coef_wdata;
        end else begin
          window_word[32 * s +: 32] <= bank_word[32 * s +: 32];
        end
      end
    end
  end

  assign coef_rdata = window_word[32 * coef_index[1:0] +: 32];

  // partial products
  // Eight Booth terms of delta * w and one term that carries coef << 14, the
  // rounding constant 2^13 and the negation bits, all modulo 2^32. Bits 31:14
  // of their total are the interpolated coefficient.
  logic [31:0]      delta_single;
  logic [31:0]      delta_double;
  logic [8:0][31:0] term;

  assign delta_single = {{18{entry[13]}}, entry[13:0]};
  assign delta_double = {delta_single[30:0], 1'b0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [31:0] selected;
      selected = ({32{entry_one[i]}} & delta_single) | ({32{entry_two[i]}} & delta_double);
      term[i] = (selected ^ {32{entry_negative[i]}}) << (2 * i);
    end
    term[8] = {entry[31:14], 14'h2000};
    for (int i = 0; i < 7; i++) begin
      term[8][2 * i] = entry_negative[i];
    end
  end

  // carry-save tree, nine terms to two
  logic [31:0] level1_sum [3];
  logic [31:0] level1_carry [3];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] level4_sum;
  logic [31:0] level4_carry;

  for (genvar g = 0; g < 3; g++) begin : level1
    asrc_carry_save compress (
      .a     (term[3 * g]),
      .b     (term[3 * g + 1]),
      .c     (term[3 * g + 2]),
      .sum   (level1_sum[g]),
      .carry (level1_carry[g])
    );
  end

  asrc_carry_save level2a (
    .a     (level1_sum[0]),
    .b     (level1_carry[0]),
    .c     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  asrc_carry_save level2b (
    .a     (level1_carry[1]),
    .b     (level1_sum[2]),
    .c     (level1_carry[2]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  asrc_carry_save level3 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  asrc_carry_save level4 (
    .a     (level3_sum),
    .b     (level3_carry),
    .c     (level2_carry[1]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // product stage
  logic        product_valid;
  logic        product_render;
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_render <= 1'b0;
      product_sum <= 32'd0;
      product_carry <= 32'd0;
    end else begin
      product_valid <= entry_valid;
      if (entry_valid) begin
        product_render <= entry_render;
        product_sum <= level4_sum;
        product_carry <= level4_carry;
      end
    end
  end

  // final add
  logic [31:0] total;
  logic        sum_valid;
  logic        sum_render;
  logic [17:0] sum;

  assign total = product_sum + product_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_render <= 1'b0;
      sum <= 18'd0;
    end else begin
      sum_valid <= product_valid;
      if (product_valid) begin
        sum_render <= product_render;
        sum <= total[31:14];
      end
    end
  end

  // broadcast registers
  logic cap_load;
  logic ren_load;

  assign cap_load = sum_valid & ~sum_render;
  assign ren_load = sum_valid & sum_render;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_coef <= 18'd0;
      ren_coef <= 18'd0;
    end else begin
      if (cap_load) begin
        cap_coef <= sum;
      end
      if (ren_load) begin
        ren_coef <= sum;
      end
    end
  end

  // request checks
  // A request in cycle T must load its broadcast register at edge T+5, which
  // keeps the bank read at T+1 five cycles from the lane input register.
  // The checks hold from the first reset on, because a simulation may start
  // the registers anywhere.
  // The flag rises once the reset has been low for four edges in a row,
  // which no start state of the synchronizer can fake. It starts from an
  // initial block, because a declaration value is not kept where
  // simulation starts the registers at random.
  bit reset_seen;
  int unsigned reset_run;

  initial begin
    reset_seen = 1'b0;
    reset_run = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_run <= reset_run + 1;
      if (reset_run >= 3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_run <= 0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      cap_slot_check: assert (!cap_req || slot == 2'd0);
      ren_slot_check: assert (!ren_req || slot == 2'd2);
    end
    if (reset_seen && rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) begin
      cap_latency_check: assert (cap_load == $past(cap_req, 4));
      ren_latency_check: assert (ren_load == $past(ren_req, 4));
    end
    if (rst_n && reset_seen && (window_pending || window_capture || window_update)) begin
      window_hold_check: assert (coef_write == $past(coef_write) && coef_index == $past(coef_index) && coef_wdata == $past(coef_wdata));
    end
  end

endmodule
