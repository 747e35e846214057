// Register file and the core half of the bus handshake. A new req edge is
// taken only while the core is ready. We copy the held address and data,
// decode and read in one cycle, then apply a write and toggle ack in the
// next, after the read data is registered. While the core is in reset or
// clearing its banks, req_seen follows the synchronized req, so a request
// seen then is never performed.
module asrc_regs (
  input  logic        clk,
  input  logic        rst_n,

  // bus handshake
  input  logic        hresetn,
  input  logic        req,
  input  logic [11:2] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        core_ready,
  input  logic        core_busy,

  // control
  output logic        cap_enable,
  output logic        ren_enable,
  output logic        ratio_manual,
  output logic        drift_enable,
  output logic        target_manual,
  output logic [31:0] sys_period,
  output logic [4:0]  ts_shift,
  output logic [31:0] cap_inc_set,
  output logic [31:0] ren_inc_set,
  output logic [7:0]  trim_setpoint,
  output logic [4:0]  trim_shift,
  output logic [7:0]  occ_high,
  output logic [7:0]  occ_low,
  output logic [4:0]  cap_channel,
  output logic [2:0]  ref_channel,
  output logic [3:0]  window,
  output logic [4:0]  kp,
  output logic [4:0]  ki,
  output logic [31:0] thresh,
  output logic        target_wr,
  output logic [17:0] target_wdata,

  // coefficient window
  output logic        coef_req,
  output logic        coef_write,
  output logic [11:0] coef_index,
  output logic [31:0] coef_wdata,
  input  logic        coef_done,
  input  logic [31:0] coef_rdata,

  // path status
  input  logic        cap_running,
  input  logic        ren_running,
  input  logic        cap_clearing,
  input  logic        ren_clearing,
  input  logic [31:0] cap_inc,
  input  logic [31:0] ren_inc,
  input  logic [31:0] codec_period,
  input  logic [31:0] cap_phase,
  input  logic [31:0] ren_phase,
  input  logic [7:0]  cap_occ,
  input  logic [7:0]  ren_occ,
  input  logic [31:0] d_cur,

  // drift status
  input  logic [16:0] target,
  input  logic        target_valid,
  input  logic [16:0] last_lag,
  input  logic        last_valid,
  input  logic [31:0] peak,
  input  logic [31:0] integ,
  input  logic        drift_running,
  input  logic        clamp_flag,

  // error events
  input  logic        cap_early_last,
  input  logic        cap_missing_last,
  input  logic        ren_early_last,
  input  logic        ren_missing_last,
  input  logic        cap_slip,
  input  logic        ren_slip,
  input  logic        drift_sync_lost
);

  // Word addresses
  localparam logic [9:0] ID_WORD           = 10'h000;
  localparam logic [9:0] CTRL_WORD         = 10'h001;
  localparam logic [9:0] STATUS_WORD       = 10'h002;
  localparam logic [9:0] ERROR_WORD        = 10'h003;
  localparam logic [9:0] SYS_PERIOD_WORD   = 10'h004;
  localparam logic [9:0] TS_FILTER_WORD    = 10'h005;
  localparam logic [9:0] CAP_INC_SET_WORD  = 10'h006;
  localparam logic [9:0] REN_INC_SET_WORD  = 10'h007;
  localparam logic [9:0] CAP_INC_WORD      = 10'h008;
  localparam logic [9:0] REN_INC_WORD      = 10'h009;
  localparam logic [9:0] CODEC_PERIOD_WORD = 10'h00A;
  localparam logic [9:0] CAP_PHASE_WORD    = 10'h00B;
  localparam logic [9:0] REN_PHASE_WORD    = 10'h00C;
  localparam logic [9:0] OCCUPANCY_WORD    = 10'h00D;
  localparam logic [9:0] REN_TRIM_WORD     = 10'h00E;
  localparam logic [9:0] OCC_LIMIT_WORD    = 10'h00F;
  localparam logic [9:0] DRIFT_CTRL_WORD   = 10'h010;
  localparam logic [9:0] DRIFT_THRESH_WORD = 10'h011;
  localparam logic [9:0] DRIFT_TARGET_WORD = 10'h012;
  localparam logic [9:0] DRIFT_STATUS_WORD = 10'h013;
  localparam logic [9:0] DRIFT_CORR_WORD   = 10'h014;
  localparam logic [9:0] DRIFT_PEAK_WORD   = 10'h015;
  localparam logic [9:0] DRIFT_INTEG_WORD  = 10'h016;
  localparam logic [9:0] COEF_ADDR_WORD    = 10'h020;
  localparam logic [9:0] COEF_DATA_WORD    = 10'h021;

  localparam logic [31:0] ID_VALUE = 32'h4153_5243;

  // Write select bits
  localparam int CTRL_SEL         = 0;
  localparam int ERROR_SEL        = 1;
  localparam int SYS_PERIOD_SEL   = 2;
  localparam int TS_FILTER_SEL    = 3;
  localparam int CAP_INC_SET_SEL  = 4;
  localparam int REN_INC_SET_SEL  = 5;
  localparam int REN_TRIM_SEL     = 6;
  localparam int OCC_LIMIT_SEL    = 7;
  localparam int DRIFT_CTRL_SEL   = 8;
  localparam int DRIFT_THRESH_SEL = 9;
  localparam int DRIFT_TARGET_SEL = 10;
  localparam int COEF_ADDR_SEL    = 11;
  localparam int SELECTS          = 12;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    COEF_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        bridge_reset_n;
  logic        req_sync;
  logic        req_seen;
  logic        start;
  logic        cancelled;
  logic [9:0]  access_word;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        write_strobe;
  logic [SELECTS-1:0] write_select;
  logic        coef_access;
  logic        coef_allowed;
  logic        coef_refused;
  logic [11:0] coef_addr;
  logic [7:0]  error_flags;
  logic [7:0]  error_set;
  logic [7:0]  error_clear;
  logic [31:0] read_value;

  // Crossings from the bridge
  // Neither synchronizer takes the core reset. The hresetn copy must carry a
  // bridge reset that overlaps a core reset, and req must be seen as it is
  // during a core reset so that req_seen can absorb it.
  asrc_sync2 #(.WIDTH(1)) hresetn_sync2 (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (bridge_reset_n)
  );

  asrc_sync2 #(.WIDTH(1)) req_sync2 (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // Ready state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !core_busy;
    end
  end

  // Handshake
  assign start = rst_n && core_ready && bridge_reset_n && (state == IDLE) && (req_sync != req_seen);

  // In idle and ready, copying req_sync is the same as taking the new edge.
  always_ff @(posedge clk) begin
    if (!bridge_reset_n) begin
      req_seen <= 1'b0;
    end else if (!rst_n || !core_ready || (state == IDLE)) begin
      req_seen <= req_sync;
    end
  end

  // An access that a bridge reset overtakes still completes inside the core,
  // but its ack is withheld, because the bridge no longer waits for it.
  always_ff @(posedge clk) begin
    if (start) begin
      cancelled <= 1'b0;
    end else if (!bridge_reset_n) begin
      cancelled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!bridge_reset_n) begin
      ack <= 1'b0;
    end else if (rst_n && (state == RESPOND) && !cancelled) begin
      ack <= !ack;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (coef_access && coef_allowed) begin
            state <= COEF_WAIT;
          end else begin
            state <= RESPOND;
          end
        end
        COEF_WAIT: begin
          if (coef_done) begin
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held access copy, no reset
  always_ff @(posedge clk) begin
    if (start) begin
      access_word <= addr;
      access_write <= write;
      access_wdata <= wdata;
    end
  end

  assign write_strobe = (state == EXECUTE) && access_write;

  // A write is decoded in EXECUTE and applied in RESPOND, together with the
  // ack toggle. The registered selects keep the address decode off the
  // enables of about 200 register bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select[CTRL_SEL] <= write_strobe && (access_word == CTRL_WORD);
      write_select[ERROR_SEL] <= write_strobe && (access_word == ERROR_WORD);
      write_select[SYS_PERIOD_SEL] <= write_strobe && (access_word == SYS_PERIOD_WORD);
      write_select[TS_FILTER_SEL] <= write_strobe && (access_word == TS_FILTER_WORD);
      write_select[CAP_INC_SET_SEL] <= write_strobe && (access_word == CAP_INC_SET_WORD);
      write_select[REN_INC_SET_SEL] <= write_strobe && (access_word == REN_INC_SET_WORD);
      write_select[REN_TRIM_SEL] <= write_strobe && (access_word == REN_TRIM_WORD);
      write_select[OCC_LIMIT_SEL] <= write_strobe && (access_word == OCC_LIMIT_WORD);
      write_select[DRIFT_CTRL_SEL] <= write_strobe && (access_word == DRIFT_CTRL_WORD);
      write_select[DRIFT_THRESH_SEL] <= write_strobe && (access_word == DRIFT_THRESH_WORD);
      write_select[DRIFT_TARGET_SEL] <= write_strobe && (access_word == DRIFT_TARGET_WORD);
      write_select[COEF_ADDR_SEL] <= write_strobe && (access_word == COEF_ADDR_WORD);
    end
  end
  assign coef_access = (access_word == COEF_DATA_WORD);
  assign coef_allowed = !cap_enable && !ren_enable && !cap_running && !ren_running && !cap_clearing && !ren_clearing;
  assign coef_refused = (state == EXECUTE) && coef_access && !coef_allowed;

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_enable <= 1'b0;
      ren_enable <= 1'b0;
      ratio_manual <= 1'b0;
      drift_enable <= 1'b0;
      target_manual <= 1'b0;
    end else if (write_select[CTRL_SEL]) begin
      cap_enable <= access_wdata[0];
      ren_enable <= access_wdata[1];
      ratio_manual <= access_wdata[2];
      drift_enable <= access_wdata[3];
      target_manual <= access_wdata[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sys_period <= 32'h5643_5555;
    end else if (write_select[SYS_PERIOD_SEL]) begin
      sys_period <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_shift <= 5'd6;
    end else if (write_select[TS_FILTER_SEL]) begin
      ts_shift <= access_wdata[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_inc_set <= 32'd0;
    end else if (write_select[CAP_INC_SET_SEL]) begin
      cap_inc_set <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_inc_set <= 32'd0;
    end else if (write_select[REN_INC_SET_SEL]) begin
      ren_inc_set <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_setpoint <= 8'd0;
      trim_shift <= 5'd0;
    end else if (write_select[REN_TRIM_SEL]) begin
      trim_setpoint <= access_wdata[7:0];
      trim_shift <= access_wdata[12:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_high <= 8'd0;
      occ_low <= 8'd0;
    end else if (write_select[OCC_LIMIT_SEL]) begin
      occ_high <= access_wdata[7:0];
      occ_low <= access_wdata[15:8];
    end
  end

  // Drift registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_channel <= 5'd0;
      ref_channel <= 3'd0;
      window <= 4'd8;
      kp <= 5'd0;
      ki <= 5'd0;
    end else if (write_select[DRIFT_CTRL_SEL]) begin
      cap_channel <= access_wdata[4:0];
      ref_channel <= access_wdata[10:8];
      window <= access_wdata[15:12];
      kp <= access_wdata[20:16];
      ki <= access_wdata[28:24];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thresh <= 32'd0;
    end else if (write_select[DRIFT_THRESH_SEL]) begin
      thresh <= access_wdata;
    end
  end

  // The target itself lives in the estimator, which applies the bus write
  // after its own update. It takes only the valid bit and the lag.
  assign target_wr = write_select[DRIFT_TARGET_SEL];
  assign target_wdata = {access_wdata[31], access_wdata[16:0]};

  // Coefficient window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_addr <= 12'd0;
    end else if (write_select[COEF_ADDR_SEL]) begin
      coef_addr <= access_wdata[11:0];
    end else if (coef_refused || ((state == COEF_WAIT) && coef_done)) begin
      coef_addr <= coef_addr + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
    end else begin
      coef_req <= (state == EXECUTE) && coef_access && coef_allowed;
    end
  end

  assign coef_write = access_write;
  assign coef_index = coef_addr;
  assign coef_wdata = access_wdata;

  // Sticky errors
  assign error_set[0] = cap_early_last;
  assign error_set[1] = cap_missing_last;
  assign error_set[2] = ren_early_last;
  assign error_set[3] = ren_missing_last;
  assign error_set[4] = cap_slip;
  assign error_set[5] = ren_slip;
  assign error_set[6] = coef_refused;
  assign error_set[7] = drift_sync_lost;

  assign error_clear = write_select[ERROR_SEL] ? access_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 8'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // Read mux
  always_comb begin
    case (access_word)
      ID_WORD:           read_value = ID_VALUE;
      CTRL_WORD:         read_value = {27'd0, target_manual, drift_enable, ratio_manual, ren_enable, cap_enable};
      STATUS_WORD:       read_value = {25'd0, target_valid, drift_running, ren_clearing, cap_clearing, ren_running, cap_running, core_ready};
      ERROR_WORD:        read_value = {24'd0, error_flags};
      SYS_PERIOD_WORD:   read_value = sys_period;
      TS_FILTER_WORD:    read_value = {27'd0, ts_shift};
      CAP_INC_SET_WORD:  read_value = cap_inc_set;
      REN_INC_SET_WORD:  read_value = ren_inc_set;
      CAP_INC_WORD:      read_value = cap_inc;
      REN_INC_WORD:      read_value = ren_inc;
      CODEC_PERIOD_WORD: read_value = codec_period;
      CAP_PHASE_WORD:    read_value = cap_phase;
      REN_PHASE_WORD:    read_value = ren_phase;
      OCCUPANCY_WORD:    read_value = {8'd0, ren_occ, 8'd0, cap_occ};
      REN_TRIM_WORD:     read_value = {19'd0, trim_shift, trim_setpoint};
      OCC_LIMIT_WORD:    read_value = {16'd0, occ_low, occ_high};
      DRIFT_CTRL_WORD:   read_value = {3'd0, ki, 3'd0, kp, window, 1'b0, ref_channel, 3'd0, cap_channel};
      DRIFT_THRESH_WORD: read_value = thresh;
      DRIFT_TARGET_WORD: read_value = {target_valid, 14'd0, target};
      DRIFT_STATUS_WORD: read_value = {clamp_flag, 6'd0, last_valid, 7'd0, last_lag};
      DRIFT_CORR_WORD:   read_value = d_cur;
      DRIFT_PEAK_WORD:   read_value = peak;
      DRIFT_INTEG_WORD:  read_value = integ;
      COEF_ADDR_WORD:    read_value = {20'd0, coef_addr};
      default:           read_value = 32'd0;
    endcase
  end

  // rdata takes no reset. A core reset just after ack toggles must not change
  // the value that the bridge is about to return.
  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && !access_write) begin
      rdata <= read_value;
    end else if ((state == COEF_WAIT) && coef_done && !access_write) begin
      rdata <= coef_rdata;
    end
  end

  // Handshake checks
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
    if (!bridge_reset_n) begin
      reset_run <= reset_run + 1;
      if (reset_run >= 3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_run <= 0;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && bridge_reset_n && $past(bridge_reset_n) && (ack != $past(ack))) begin
      assert ($past(state == RESPOND));
    end
  end

endmodule
