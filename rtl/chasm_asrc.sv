// Top level of Chasm-ASRC, with the two paths, the shared units and eight MAC lanes.
// Lanes 0 to 5 belong to capture and lanes 6 and 7 to render. Every lane input is driven
// from a register here, and lane results are sampled straight into the output queues.
module chasm_asrc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [127:0] cap_in_tdata,
  input  logic         cap_in_tvalid,
  output logic         cap_in_tready,
  input  logic         cap_in_tlast,

  output logic [127:0] cap_out_tdata,
  output logic         cap_out_tvalid,
  input  logic         cap_out_tready,
  output logic         cap_out_tlast,

  input  logic [127:0] ren_in_tdata,
  input  logic         ren_in_tvalid,
  output logic         ren_in_tready,
  input  logic         ren_in_tlast,

  output logic [127:0] ren_out_tdata,
  output logic         ren_out_tvalid,
  input  logic         ren_out_tready,
  output logic         ren_out_tlast,

  input  logic         ts_valid,
  input  logic [31:0]  ts_value,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int LANES     = 8;
  localparam int CAP_LANES = 6;
  localparam int REN_LANES = LANES - CAP_LANES;
  localparam int UNITS     = LANES + 10;

  // core reset
  logic        reset_sync;
  logic        core_rst_n;
  (* keep *) logic [UNITS-1:0] unit_rst_n;
  logic        core_busy;

  // bridge handshake
  logic        bus_req;
  logic [11:2] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        core_ready;

  // configuration
  logic        cap_enable;
  logic        ren_enable;
  logic        ratio_manual;
  logic        drift_enable;
  logic        target_manual;
  logic [31:0] sys_period;
  logic [4:0]  ts_shift;
  logic [31:0] cap_inc_set;
  logic [31:0] ren_inc_set;
  logic [7:0]  trim_setpoint;
  logic [4:0]  trim_shift;
  logic [7:0]  occ_high;
  logic [7:0]  occ_low;
  logic [4:0]  cap_channel;
  logic [2:0]  ref_channel;
  logic [3:0]  window;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [31:0] thresh;
  logic        target_wr;
  logic [17:0] target_wdata;

  // coefficient window
  logic        coef_req;
  logic        coef_write;
  logic [11:0] coef_index;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;

  // ratio
  logic [31:0] cap_inc;
  logic [31:0] ren_inc;
  logic [31:0] codec_period;

  // drift estimator
  logic        d_update;
  logic [31:0] d_value;
  logic [15:0] d_index;
  logic [31:0] d_cur;
  logic [16:0] target;
  logic        target_valid;
  logic [16:0] last_lag;
  logic        last_valid;
  logic [31:0] peak;
  logic [31:0] integ;
  logic        drift_running;
  logic        drift_sync_lost;
  logic        clamp_flag;

  // coefficient slots
  logic [1:0]  slot;
  logic        cap_req;
  logic [6:0]  cap_tap;
  logic [5:0]  cap_p;
  logic [13:0] cap_f;
  logic        ren_req;
  logic [6:0]  ren_tap;
  logic [5:0]  ren_p;
  logic [13:0] ren_f;
  logic [17:0] cap_coef;
  logic [17:0] ren_coef;

  // capture path
  logic        cap_clearing;
  logic        cap_running;
  logic        cap_accepting;
  logic        cap_finishing;
  logic        cap_clear_last;
  logic        cap_in_busy;
  logic [15:0] cap_count;
  logic [15:0] cap_n_floor;
  logic        cap_slot_free;
  logic        cap_out_empty;
  logic        cap_reserve;
  logic [31:0] cap_phase;
  logic [7:0]  cap_occ;
  logic        cap_slip;
  logic        cap_tap_next;
  logic        cap_tap_valid;
  logic [7:0]  cap_tap_addr;
  logic        cap_tap_first;
  logic        cap_tap_last;
  logic [CAP_LANES-1:0]    cap_wr_valid;
  logic [7:0]              cap_wr_addr;
  logic [95:0]             cap_wr_data;
  logic [CAP_LANES-1:0]    cap_res_valid;
  logic [CAP_LANES*96-1:0] cap_res_data;
  logic                    cap_queued_valid;
  logic [CAP_LANES*96-1:0] cap_queued_data;
  logic        cap_early_last;
  logic        cap_missing_last;

  // render path
  logic        ren_clearing;
  logic        ren_running;
  logic        ren_accepting;
  logic        ren_finishing;
  logic        ren_clear_last;
  logic        ren_in_busy;
  logic [15:0] ren_count;
  logic [15:0] ren_n_floor;
  logic        ren_slot_free;
  logic        ren_out_empty;
  logic        ren_reserve;
  logic [31:0] ren_phase;
  logic [7:0]  ren_occ;
  logic        ren_slip;
  logic        ren_tap_next;
  logic        ren_tap_valid;
  logic [7:0]  ren_tap_addr;
  logic        ren_tap_first;
  logic        ren_tap_last;
  logic [REN_LANES-1:0]    ren_wr_valid;
  logic [7:0]              ren_wr_addr;
  logic [95:0]             ren_wr_data;
  logic [REN_LANES-1:0]    ren_res_valid;
  logic [REN_LANES*96-1:0] ren_res_data;
  logic        ren_beat_valid;
  logic [2:0]  ren_beat_index;
  logic        ren_instant_done;
  logic        ren_early_last;
  logic        ren_missing_last;

  // core reset
  // rst_n is synchronized as a level and then registered once more, and that register
  // drives every unit and lane as a synchronous reset.
  asrc_sync2 #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= reset_sync;
  end

  // One reset register a unit, so that no single flop drives the whole die.
  // They carry keep because synthesis would otherwise merge the copies.
  always_ff @(posedge clk) begin
    unit_rst_n <= {UNITS{core_rst_n}};
  end

  // Busy covers only the clear after a core reset, which every sequencer starts from.
  always_ff @(posedge clk) begin
    if (!unit_rst_n[13]) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= core_busy && (cap_clearing || ren_clearing);
    end
  end

  // AHB-Lite side
  asrc_ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (bus_req),
    .addr          (bus_addr),
    .write         (bus_write),
    .wdata         (bus_wdata),
    .ack           (bus_ack),
    .rdata         (bus_rdata),
    .core_ready    (core_ready)
  );

  // registers
  asrc_regs u_regs (
    .clk              (clk),
    .rst_n            (unit_rst_n[8]),
    .hresetn          (hresetn),
    .req              (bus_req),
    .addr             (bus_addr),
    .write            (bus_write),
    .wdata            (bus_wdata),
    .ack              (bus_ack),
    .rdata            (bus_rdata),
    .core_ready       (core_ready),
    .core_busy        (core_busy),
    .cap_enable       (cap_enable),
    .ren_enable       (ren_enable),
    .ratio_manual     (ratio_manual),
    .drift_enable     (drift_enable),
    .target_manual    (target_manual),
    .sys_period       (sys_period),
    .ts_shift         (ts_shift),
    .cap_inc_set      (cap_inc_set),
    .ren_inc_set      (ren_inc_set),
    .trim_setpoint    (trim_setpoint),
    .trim_shift       (trim_shift),
    .occ_high         (occ_high),
    .occ_low          (occ_low),
    .cap_channel      (cap_channel),
    .ref_channel      (ref_channel),
    .window           (window),
    .kp               (kp),
    .ki               (ki),
    .thresh           (thresh),
    .target_wr        (target_wr),
    .target_wdata     (target_wdata),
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
    .cap_inc          (cap_inc),
    .ren_inc          (ren_inc),
    .codec_period     (codec_period),
    .cap_phase        (cap_phase),
    .ren_phase        (ren_phase),
    .cap_occ          (cap_occ),
    .ren_occ          (ren_occ),
    .d_cur            (d_cur),
    .target           (target),
    .target_valid     (target_valid),
    .last_lag         (last_lag),
    .last_valid       (last_valid),
    .peak             (peak),
    .integ            (integ),
    .drift_running    (drift_running),
    .clamp_flag       (clamp_flag),
    .cap_early_last   (cap_early_last),
    .cap_missing_last (cap_missing_last),
    .ren_early_last   (ren_early_last),
    .ren_missing_last (ren_missing_last),
    .cap_slip         (cap_slip),
    .ren_slip         (ren_slip),
    .drift_sync_lost  (drift_sync_lost)
  );

  // ratio tracker
  asrc_ratio_tracker u_ratio_tracker (
    .clk          (clk),
    .rst_n        (unit_rst_n[9]),
    .ts_valid     (ts_valid),
    .ts_value     (ts_value),
    .ratio_manual (ratio_manual),
    .sys_period   (sys_period),
    .ts_shift     (ts_shift),
    .cap_inc_set  (cap_inc_set),
    .ren_inc_set  (ren_inc_set),
    .cap_inc      (cap_inc),
    .ren_inc      (ren_inc),
    .codec_period (codec_period)
  );

  // coefficient interpolator
  asrc_coef_interp u_coef_interp (
    .clk        (clk),
    .rst_n      (unit_rst_n[10]),
    .slot       (slot),
    .cap_req    (cap_req),
    .cap_tap    (cap_tap),
    .cap_p      (cap_p),
    .cap_f      (cap_f),
    .ren_req    (ren_req),
    .ren_tap    (ren_tap),
    .ren_p      (ren_p),
    .ren_f      (ren_f),
    .cap_coef   (cap_coef),
    .ren_coef   (ren_coef),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_index (coef_index),
    .coef_wdata (coef_wdata),
    .coef_done  (coef_done),
    .coef_rdata (coef_rdata)
  );

  // drift estimator
  asrc_drift_est u_drift_est (
    .clk              (clk),
    .rst_n            (unit_rst_n[11]),
    .scan_en          (scan_en),
    .drift_enable     (drift_enable),
    .target_manual    (target_manual),
    .cap_channel      (cap_channel),
    .ref_channel      (ref_channel),
    .window           (window),
    .kp               (kp),
    .ki               (ki),
    .thresh           (thresh),
    .target_wr        (target_wr),
    .target_wdata     (target_wdata),
    .cap_running      (cap_running),
    .ren_running      (ren_running),
    .ren_beat_valid   (ren_beat_valid),
    .ren_beat_index   (ren_beat_index),
    .ren_beat_data    (ren_wr_data),
    .ren_instant_done (ren_instant_done),
    .cap_res_valid    (cap_queued_valid),
    .cap_res_data     (cap_queued_data),
    .cap_slip         (cap_slip),
    .d_update         (d_update),
    .d_value          (d_value),
    .d_index          (d_index),
    .target           (target),
    .target_valid     (target_valid),
    .last_lag         (last_lag),
    .last_valid       (last_valid),
    .peak             (peak),
    .integ            (integ),
    .running          (drift_running),
    .sync_lost        (drift_sync_lost),
    .clamp_flag       (clamp_flag)
  );

  // capture path
  asrc_stream_in #(
    .BEATS     (CAP_LANES),
    .DRIFT_TAP (1'b0)
  ) u_cap_in (
    .clk          (clk),
    .rst_n        (unit_rst_n[12]),
    .tdata        (cap_in_tdata),
    .tvalid       (cap_in_tvalid),
    .tlast        (cap_in_tlast),
    .tready       (cap_in_tready),
    .clearing     (cap_clearing),
    .accepting    (cap_accepting),
    .finishing    (cap_finishing),
    .tap_next     (cap_tap_next),
    .n_floor      (cap_n_floor),
    .clear_last   (cap_clear_last),
    .busy         (cap_in_busy),
    .count        (cap_count),
    .wr_valid     (cap_wr_valid),
    .wr_addr      (cap_wr_addr),
    .wr_data      (cap_wr_data),
    .beat_valid   (),
    .beat_index   (),
    .instant_done (),
    .early_last   (cap_early_last),
    .missing_last (cap_missing_last)
  );

  asrc_sequencer #(
    .SLOT   (0),
    .RENDER (1'b0)
  ) u_cap_sequencer (
    .clk           (clk),
    .rst_n         (unit_rst_n[13]),
    .enable        (cap_enable),
    .clearing      (cap_clearing),
    .running       (cap_running),
    .accepting     (cap_accepting),
    .finishing     (cap_finishing),
    .clear_last    (cap_clear_last),
    .in_busy       (cap_in_busy),
    .in_ready      (cap_in_tready),
    .count         (cap_count),
    .n_floor       (cap_n_floor),
    .slot_free     (cap_slot_free),
    .out_empty     (cap_out_empty),
    .reserve       (cap_reserve),
    .inc           (cap_inc),
    .occ_high      (occ_high),
    .occ_low       (occ_low),
    .trim_setpoint (8'd0),
    .trim_shift    (5'd0),
    .drift_enable  (drift_enable),
    .d_update      (d_update),
    .d_value       (d_value),
    .d_index       (d_index),
    .d_cur         (d_cur),
    .phase         (cap_phase),
    .occ           (cap_occ),
    .slip          (cap_slip),
    .slot          (slot),
    .req           (cap_req),
    .req_tap       (cap_tap),
    .req_p         (cap_p),
    .req_f         (cap_f),
    .tap_next      (cap_tap_next),
    .tap_valid     (cap_tap_valid),
    .tap_addr      (cap_tap_addr),
    .tap_first     (cap_tap_first),
    .tap_last      (cap_tap_last)
  );

  asrc_stream_out #(
    .BEATS     (CAP_LANES),
    .DRIFT_TAP (1'b1)
  ) u_cap_out (
    .clk          (clk),
    .rst_n        (unit_rst_n[14]),
    .reserve      (cap_reserve),
    .slot_free    (cap_slot_free),
    .empty        (cap_out_empty),
    .res_valid    (cap_res_valid),
    .res_data     (cap_res_data),
    .queued_valid (cap_queued_valid),
    .queued_data  (cap_queued_data),
    .tdata        (cap_out_tdata),
    .tvalid       (cap_out_tvalid),
    .tlast        (cap_out_tlast),
    .tready       (cap_out_tready)
  );

  // render path
  asrc_stream_in #(
    .BEATS     (REN_LANES),
    .DRIFT_TAP (1'b1)
  ) u_ren_in (
    .clk          (clk),
    .rst_n        (unit_rst_n[15]),
    .tdata        (ren_in_tdata),
    .tvalid       (ren_in_tvalid),
    .tlast        (ren_in_tlast),
    .tready       (ren_in_tready),
    .clearing     (ren_clearing),
    .accepting    (ren_accepting),
    .finishing    (ren_finishing),
    .tap_next     (ren_tap_next),
    .n_floor      (ren_n_floor),
    .clear_last   (ren_clear_last),
    .busy         (ren_in_busy),
    .count        (ren_count),
    .wr_valid     (ren_wr_valid),
    .wr_addr      (ren_wr_addr),
    .wr_data      (ren_wr_data),
    .beat_valid   (ren_beat_valid),
    .beat_index   (ren_beat_index),
    .instant_done (ren_instant_done),
    .early_last   (ren_early_last),
    .missing_last (ren_missing_last)
  );

  asrc_sequencer #(
    .SLOT   (2),
    .RENDER (1'b1)
  ) u_ren_sequencer (
    .clk           (clk),
    .rst_n         (unit_rst_n[16]),
    .enable        (ren_enable),
    .clearing      (ren_clearing),
    .running       (ren_running),
    .accepting     (ren_accepting),
    .finishing     (ren_finishing),
    .clear_last    (ren_clear_last),
    .in_busy       (ren_in_busy),
    .in_ready      (ren_in_tready),
    .count         (ren_count),
    .n_floor       (ren_n_floor),
    .slot_free     (ren_slot_free),
    .out_empty     (ren_out_empty),
    .reserve       (ren_reserve),
    .inc           (ren_inc),
    .occ_high      (occ_high),
    .occ_low       (occ_low),
    .trim_setpoint (trim_setpoint),
    .trim_shift    (trim_shift),
    .drift_enable  (1'b0),
    .d_update      (1'b0),
    .d_value       (32'd0),
    .d_index       (16'd0),
    .d_cur         (),
    .phase         (ren_phase),
    .occ           (ren_occ),
    .slip          (ren_slip),
    .slot          (slot),
    .req           (ren_req),
    .req_tap       (ren_tap),
    .req_p         (ren_p),
    .req_f         (ren_f),
    .tap_next      (ren_tap_next),
    .tap_valid     (ren_tap_valid),
    .tap_addr      (ren_tap_addr),
    .tap_first     (ren_tap_first),
    .tap_last      (ren_tap_last)
  );

  asrc_stream_out #(
    .BEATS     (REN_LANES),
    .DRIFT_TAP (1'b0)
  ) u_ren_out (
    .clk          (clk),
    .rst_n        (unit_rst_n[17]),
    .reserve      (ren_reserve),
    .slot_free    (ren_slot_free),
    .empty        (ren_out_empty),
    .res_valid    (ren_res_valid),
    .res_data     (ren_res_data),
    .queued_valid (),
    .queued_data  (),
    .tdata        (ren_out_tdata),
    .tvalid       (ren_out_tvalid),
    .tlast        (ren_out_tlast),
    .tready       (ren_out_tready)
  );

  // MAC lanes
  logic [LANES-1:0]    lane_wr_valid;
  logic [LANES-1:0]    lane_res_valid;
  logic [LANES*96-1:0] lane_res_data;

  assign lane_wr_valid = {ren_wr_valid, cap_wr_valid};
  assign cap_res_valid = lane_res_valid[CAP_LANES-1:0];
  assign ren_res_valid = lane_res_valid[LANES-1:CAP_LANES];
  assign cap_res_data  = lane_res_data[CAP_LANES*96-1:0];
  assign ren_res_data  = lane_res_data[LANES*96-1:CAP_LANES*96];

  for (genvar k = 0; k < LANES; k++) begin : lane_gen
    localparam bit RENDER_LANE = (k >= CAP_LANES);

    asrc_lane u_lane (
      .clk       (clk),
      .rst_n     (unit_rst_n[k]),
      .scan_en   (scan_en),
      .scan_in   (scan_in[k]),
      .scan_out  (scan_out[k]),
      .tap_valid (RENDER_LANE ? ren_tap_valid : cap_tap_valid),
      .tap_addr  (RENDER_LANE ? ren_tap_addr : cap_tap_addr),
      .tap_first (RENDER_LANE ? ren_tap_first : cap_tap_first),
      .tap_last  (RENDER_LANE ? ren_tap_last : cap_tap_last),
      .coef      (RENDER_LANE ? ren_coef : cap_coef),
      .wr_valid  (lane_wr_valid[k]),
      .wr_addr   (RENDER_LANE ? ren_wr_addr : cap_wr_addr),
      .wr_data   (RENDER_LANE ? ren_wr_data : cap_wr_data),
      .res_valid (lane_res_valid[k]),
      .res_data  (lane_res_data[96*k +: 96])
    );
  end

  // The top's own chains are inserted by the scan flow.
  assign scan_out[19:LANES] = '0;

  // lane pin rules
  // They hold from the first reset on. The flag rises once the reset has
  // been low for four edges in a row, which no start state of the
  // synchronizer can fake. It starts from an initial block, because a
  // declaration value is not kept where simulation starts the registers
  // at random.
  bit reset_seen;
  int unsigned reset_run;

  initial begin
    reset_seen = 1'b0;
    reset_run = 0;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      reset_run <= reset_run + 1;
      if (reset_run >= 3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_run <= 0;
    end
  end

  property cap_no_collision;
    @(posedge clk) disable iff (!core_rst_n || !reset_seen)
      !(cap_tap_valid && (cap_wr_valid != '0));
  endproperty
  assert property (cap_no_collision);

  property ren_no_collision;
    @(posedge clk) disable iff (!core_rst_n || !reset_seen)
      !(ren_tap_valid && (ren_wr_valid != '0));
  endproperty
  assert property (ren_no_collision);

  property cap_tap_aligned;
    @(posedge clk) disable iff (!core_rst_n || !reset_seen)
      cap_tap_valid == $past(cap_req, 3);
  endproperty
  assert property (cap_tap_aligned);

  property ren_tap_aligned;
    @(posedge clk) disable iff (!core_rst_n || !reset_seen)
      ren_tap_valid == $past(ren_req, 3);
  endproperty
  assert property (ren_tap_aligned);

endmodule
