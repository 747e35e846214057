// MAC lane: one history bank and the accumulators of its four channels. A tap
// command reads one history word, and its four samples are multiplied in turn
// by the tap's coefficient and added to their channels' sums, or loaded on the
// first tap of an instant. After the last tap the four sums are rounded and
// presented together on res_data for the one cycle in which res_valid is high.
// res_valid is at the pins exactly 10 cycles after the tap_last command, for
// every instant.
module asrc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        tap_valid,
  input  logic [7:0]  tap_addr,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic [17:0] coef,
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [95:0] wr_data,
  output logic        res_valid,
  output logic [95:0] res_data
);

  // Scan is inserted by the flow
  assign scan_out = 1'b0;

  // Pin registers
  logic        tap_valid_q;
  logic [7:0]  tap_addr_q;
  logic        tap_first_q;
  logic        tap_last_q;
  logic [17:0] coef_q;
  logic        wr_valid_q;
  logic [7:0]  wr_addr_q;
  logic [95:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid_q <= 1'b0;
      wr_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
      wr_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    tap_addr_q <= tap_addr;
    tap_first_q <= tap_first;
    tap_last_q <= tap_last;
    coef_q <= coef;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // History bank
  logic         bank_enable;
  logic [7:0]   bank_addr;
  logic [127:0] bank_word;

  assign bank_enable = tap_valid_q | wr_valid_q;
  assign bank_addr = wr_valid_q ? wr_addr_q : tap_addr_q;

  asrc_sram_256x128 u_history (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (wr_valid_q),
    .addr  (bank_addr),
    .wdata ({32'b0, wr_data_q}),
    .rdata (bank_word)
  );

  // Tap sequencing
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic       issue_valid;
  logic [1:0] issue_slot;
  logic       issue_first;
  logic       issue_last;
  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_done;
  logic       stage2_valid;
  logic       stage2_first;
  logic       stage2_done;
  logic       result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      issue_valid <= 1'b0;
      issue_slot <= 2'd0;
      stage1_valid <= 1'b0;
      stage1_done <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_done <= 1'b0;
      result_ready <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      read_valid <= tap_valid_q;
      if (read_valid) begin
        issue_valid <= 1'b1;
        issue_slot <= 2'd0;
      end else if (issue_valid) begin
        issue_valid <= (issue_slot != 2'd3);
        issue_slot <= issue_slot + 2'd1;
      end
      stage1_valid <= issue_valid;
      stage1_done <= issue_valid && issue_last && (issue_slot == 2'd3);
      stage2_valid <= stage1_valid;
      stage2_done <= stage1_done;
      result_ready <= stage2_done;
      res_valid <= result_ready;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= tap_first_q;
    read_last <= tap_last_q;
    if (read_valid) begin
      issue_first <= read_first;
      issue_last <= read_last;
    end
    stage1_first <= issue_first;
    stage2_first <= stage1_first;
  end

  // Datapath clock gate
  // The enable is registered one cycle ahead of the edges that it opens, so
  // the ICG sees a flop output and the gated clock runs from the read data
  // edge through the result edge.
  logic gate_enable;
  logic datapath_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= tap_valid_q | read_valid | issue_valid | stage1_valid | stage2_valid;
    end
  end

  asrc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // History word
  // The word shifts down one slot per cycle after it is loaded, so the
  // multiplier always takes bits 23:0 and needs no slot multiplexer.
  logic [95:0] history_q;

  always_ff @(posedge datapath_clk) begin
    if (read_valid) begin
      history_q <= bank_word[95:0];
    end else begin
      history_q <= {24'b0, history_q[95:24]};
    end
  end

  // Multiplier
  logic [41:0] product;

  asrc_mul24x18 u_multiplier (
    .clk     (datapath_clk),
    .sample  (history_q[23:0]),
    .coef    (coef_q),
    .product (product)
  );

  // Accumulators
  // The four sums rotate through a ring that advances once per product, so
  // the sum of the slot being multiplied is always at the tail (acc[3]).
  logic [3:0][47:0] acc;
  logic [47:0]      acc_next;

  assign acc_next = (stage2_first ? 48'b0 : acc[3]) + {{6{product[41]}}, product};

  always_ff @(posedge datapath_clk) begin
    if (stage2_valid) begin
      acc[0] <= acc_next;
      acc[1] <= acc[0];
      acc[2] <= acc[1];
      acc[3] <= acc[2];
    end
  end

  // Rounding and result
  logic [3:0][23:0] rounded;

  for (genvar s = 0; s < 4; s++) begin : g_round
    asrc_lane_round u_round (
      .acc    (acc[3 - s]),
      .result (rounded[s])
    );
  end

  always_ff @(posedge datapath_clk) begin
    if (result_ready) begin
      res_data <= rounded;
    end
  end

  // Command checks
  // The checks hold from the first reset on, because a simulation may start
  // the registers anywhere. The flag rises once rst_n has been low for four
  // edges in a row, which no start state of the top's reset synchronizer
  // can fake, and starts from an initial block, because a declaration value
  // is not kept where simulation starts the registers at random. With a
  // declaration value and one low edge, the top's gate-level runs from
  // start state 3 fired tap_write_clash at 1 ns, before any reset
  // (top-route-6). The top's pin rules use the same flag. Synthesis drops
  // the checks with their flag.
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

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      tap_spacing: assert (!(tap_valid && (tap_valid_q || read_valid || (issue_valid && (issue_slot == 2'd0)))));
      tap_write_clash: assert (!(tap_valid && wr_valid));
    end
  end

endmodule
