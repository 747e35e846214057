// The register file and the coefficient window under the AHB reset rules
module regs_bridge_reset #(
  parameter int LOW_MIN = 9
) (
  input logic        clk,
  input logic        rst_n,
  input logic        hresetn,
  input logic        req,
  input logic [11:2] addr,
  input logic        write,
  input logic [31:0] wdata,
  input logic        core_busy,
  input logic        cap_running,
  input logic        ren_running,
  input logic        cap_clearing,
  input logic        ren_clearing,
  input logic [31:0] status_word,
  input logic [7:0]  error_events
);

  // hresetn and req as the core samples them at clk edges (0.943 ns).
  // hresetn is low for at least 4 hclk cycles, 10 ns, which holds 10 clk
  // edges, and we let one of them resolve high in the first synchronizer
  // stage. It is high for at least one hclk cycle, 2 edges. The bridge
  // clears req on its second hclk edge in reset, at most 5 ns after
  // hresetn falls and so before the sixth sample, and toggles req only out
  // of reset, one hclk cycle after the release at the earliest.
  logic [4:0] low_run;
  logic [1:0] high_run;

  always_ff @(posedge clk) begin
    if (hresetn) begin
      low_run <= '0;
    end else if (low_run != 5'd31) begin
      low_run <= low_run + 5'd1;
    end
    if (!hresetn) begin
      high_run <= '0;
    end else if (high_run != 2'd3) begin
      high_run <= high_run + 2'd1;
    end
  end

  initial low_run = '0;
  initial high_run = '0;

  always @(*) begin
    if ($initstate) begin
      assume (!rst_n);
      assume (!hresetn);
    end
    if (hresetn && (low_run != 5'd0)) begin
      assume (low_run >= LOW_MIN);
    end
    if (!hresetn && (high_run != 2'd0)) begin
      assume (high_run >= 2'd2);
    end
    if (!hresetn && (low_run >= 5'd6)) begin
      assume (!req);
    end
  end

  always @(posedge clk) begin
    if (!$initstate && !hresetn && (low_run != 5'd0)) begin
      assume (!req || $past(req));
    end
    if (!$initstate && hresetn && (high_run < 2'd2)) begin
      assume (req == $past(req));
    end
  end

  // register file
  logic        coef_req;
  logic        coef_write;
  logic [11:0] coef_index;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;
  logic        ack;
  logic [31:0] rdata;
  logic        core_ready;
  logic        cap_enable;
  logic        ren_enable;

  asrc_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .req              (req),
    .addr             (addr),
    .write            (write),
    .wdata            (wdata),
    .ack              (ack),
    .rdata            (rdata),
    .core_ready       (core_ready),
    .core_busy        (core_busy),
    .cap_enable       (cap_enable),
    .ren_enable       (ren_enable),
    .ratio_manual     (),
    .drift_enable     (),
    .target_manual    (),
    .sys_period       (),
    .ts_shift         (),
    .cap_inc_set      (),
    .ren_inc_set      (),
    .trim_setpoint    (),
    .trim_shift       (),
    .occ_high         (),
    .occ_low          (),
    .cap_channel      (),
    .ref_channel      (),
    .window           (),
    .kp               (),
    .ki               (),
    .thresh           (),
    .target_wr        (),
    .target_wdata     (),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_index       (coef_index),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_rdata       (coef_rdata),
    .cap_running      (cap_running),
    .ren_running      (ren_running),
    .cap_clearing     (cap_clearing),
    .ren_clearing     (ren_clearing),
    .cap_inc          (status_word),
    .ren_inc          (status_word),
    .codec_period     (status_word),
    .cap_phase        (status_word),
    .ren_phase        (status_word),
    .cap_occ          (status_word[7:0]),
    .ren_occ          (status_word[15:8]),
    .d_cur            (status_word),
    .target           (status_word[16:0]),
    .target_valid     (status_word[31]),
    .last_lag         (status_word[16:0]),
    .last_valid       (status_word[30]),
    .peak             (status_word),
    .integ            (status_word),
    .drift_running    (status_word[29]),
    .clamp_flag       (1'b0),
    .cap_early_last   (error_events[0]),
    .cap_missing_last (error_events[1]),
    .ren_early_last   (error_events[2]),
    .ren_missing_last (error_events[3]),
    .cap_slip         (error_events[4]),
    .ren_slip         (error_events[5]),
    .drift_sync_lost  (error_events[7])
  );

  // Coefficient window, the longest core access. No taps are requested,
  // because the window is served only while both paths are stopped.
  asrc_coef_interp u_coef_interp (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot       (),
    .cap_req    (1'b0),
    .cap_tap    (7'd0),
    .cap_p      (6'd0),
    .cap_f      (14'd0),
    .ren_req    (1'b0),
    .ren_tap    (7'd0),
    .ren_p      (6'd0),
    .ren_f      (14'd0),
    .cap_coef   (),
    .ren_coef   (),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_index (coef_index),
    .coef_wdata (coef_wdata),
    .coef_done  (coef_done),
    .coef_rdata (coef_rdata)
  );

endmodule
