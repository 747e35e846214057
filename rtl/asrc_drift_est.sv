// Drift estimator. The render reference and the capture output channel are
// decimated by 16, and each decimated capture sample is correlated against the
// last 512 decimated reference samples, held in a delay line macro, into 512 lag
// sums held in a second macro. At the end of a window the peak lag is refined
// and fed to the loop filter, whose new correction d is registered once more
// before it goes to the capture sequencer.
module asrc_drift_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         drift_enable,
  input  logic         target_manual,
  input  logic [4:0]   cap_channel,
  input  logic [2:0]   ref_channel,
  input  logic [3:0]   window,
  input  logic [4:0]   kp,
  input  logic [4:0]   ki,
  input  logic [31:0]  thresh,
  input  logic         target_wr,
  input  logic [17:0]  target_wdata,

  input  logic         cap_running,
  input  logic         ren_running,
  input  logic         ren_beat_valid,
  input  logic [2:0]   ren_beat_index,
  input  logic [95:0]  ren_beat_data,
  input  logic         ren_instant_done,
  input  logic         cap_res_valid,
  input  logic [575:0] cap_res_data,
  input  logic         cap_slip,

  output logic         d_update,
  output logic [31:0]  d_value,
  output logic [15:0]  d_index,
  output logic [16:0]  target,
  output logic         target_valid,
  output logic [16:0]  last_lag,
  output logic         last_valid,
  output logic [31:0]  peak,
  output logic [31:0]  integ,
  output logic         running,
  output logic         sync_lost,
  output logic         clamp_flag
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] CLEAR = 2'd1;
  localparam logic [1:0] SWEEP = 2'd2;

  // run control
  logic running_now;
  logic start;
  logic start_q;
  logic cap_running_q;

  assign running_now = drift_enable && cap_running && ren_running;
  assign start       = running_now && !running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      start_q       <= 1'b0;
      cap_running_q <= 1'b0;
    end else begin
      running       <= running_now;
      start_q       <= start;
      cap_running_q <= cap_running;
    end
  end

  // capture instant count
  logic [15:0] instant_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instant_count <= '0;
    end else if (cap_running && !cap_running_q) begin
      instant_count <= '0;
    end else if (cap_res_valid) begin
      instant_count <= instant_count + 16'd1;
    end
  end

  // reference sample
  // The beat that completes an instant may come with ren_instant_done or one
  // cycle before it, so a beat 1 seen with the done belongs to that instant and
  // a beat 0 seen with it already belongs to the next one.
  logic        ref_beat_match;
  logic [23:0] ref_slot;
  logic [23:0] ref_hold;
  logic [23:0] ref_sample;

  assign ref_beat_match = ren_beat_valid && (ren_beat_index == {2'd0, ref_channel[2]});
  assign ref_sample     = (ref_beat_match && ref_channel[2]) ? ref_slot : ref_hold;

  always_comb begin
    case (ref_channel[1:0])
      2'd0:    ref_slot = ren_beat_data[23:0];
      2'd1:    ref_slot = ren_beat_data[47:24];
      2'd2:    ref_slot = ren_beat_data[71:48];
      default: ref_slot = ren_beat_data[95:72];
    endcase
  end

  // A dropped instant needs nothing here, because the next complete instant
  // writes its reference beat again before its done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_hold <= '0;
    end else if (ref_beat_match) begin
      ref_hold <= ref_slot;
    end
  end

  // capture sample, lane first, then slot
  logic [95:0] cap_lane;
  logic [23:0] cap_sample;

  always_comb begin
    case (cap_channel[4:2])
      3'd0:    cap_lane = cap_res_data[95:0];
      3'd1:    cap_lane = cap_res_data[191:96];
      3'd2:    cap_lane = cap_res_data[287:192];
      3'd3:    cap_lane = cap_res_data[383:288];
      3'd4:    cap_lane = cap_res_data[479:384];
      3'd5:    cap_lane = cap_res_data[575:480];
      default: cap_lane = 96'd0;
    endcase
  end

  always_comb begin
    case (cap_channel[1:0])
      2'd0:    cap_sample = cap_lane[23:0];
      2'd1:    cap_sample = cap_lane[47:24];
      2'd2:    cap_sample = cap_lane[71:48];
      default: cap_sample = cap_lane[95:72];
    endcase
  end

  // capture pick
  // The selected sample is registered once beside the lanes' result
  // registers before it travels to the estimator, and its instant count and
  // slip flag are delayed with it.
  logic        pick_valid;
  logic        pick_slip;
  logic [23:0] pick_sample;
  logic [15:0] pick_instant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_slip  <= 1'b0;
    end else begin
      pick_valid <= cap_res_valid;
      pick_slip  <= cap_slip;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_res_valid) begin
      pick_sample  <= cap_sample;
      pick_instant <= instant_count;
    end
  end

  // input registers
  logic        ref_valid_1;
  logic [23:0] ref_sample_1;
  logic        cap_valid_1;
  logic [23:0] cap_sample_1;
  logic [15:0] instant_1;
  logic        slip_1;
  logic        slip_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid_1  <= 1'b0;
      ref_sample_1 <= '0;
      cap_valid_1  <= 1'b0;
      cap_sample_1 <= '0;
      instant_1    <= '0;
      slip_1       <= 1'b0;
      slip_2       <= 1'b0;
    end else begin
      ref_valid_1 <= ren_instant_done && running_now;
      cap_valid_1 <= pick_valid && running_now;
      slip_1      <= pick_slip && running_now;
      slip_2      <= slip_1;
      if (ren_instant_done) begin
        ref_sample_1 <= ref_sample;
      end
      if (pick_valid) begin
        cap_sample_1 <= pick_sample;
        instant_1    <= pick_instant;
      end
    end
  end

  // decimators
  logic        restart;
  logic        sync_loss;
  logic        ref_dec_valid;
  logic [23:0] ref_dec;
  logic        cap_dec_valid;
  logic [23:0] cap_dec;

  assign restart = start_q || sync_loss;

  asrc_drift_decim u_ref_decim (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (restart),
    .in_valid   (ref_valid_1),
    .in_sample  (ref_sample_1),
    .out_valid  (ref_dec_valid),
    .out_sample (ref_dec)
  );

  asrc_drift_decim u_cap_decim (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (restart),
    .in_valid   (cap_valid_1),
    .in_sample  (cap_sample_1),
    .out_valid  (cap_dec_valid),
    .out_sample (cap_dec)
  );

  // reference queue
  // A reference and a capture sample in the same cycle are taken in that order.
  logic [23:0] queue [8];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [3:0]  queue_count;
  logic        armed;
  logic        overflow;
  logic [3:0]  count_pushed;
  logic        armed_now;
  logic        capture;
  logic        underflow;
  logic        accept;
  logic [23:0] queue_head;

  assign overflow     = ref_dec_valid && (queue_count == 4'd8);
  assign count_pushed = queue_count + {3'd0, ref_dec_valid};
  assign armed_now    = armed || (count_pushed >= 4'd3);
  assign capture      = cap_dec_valid && armed_now;
  assign underflow    = capture && (count_pushed == 4'd0);
  assign sync_loss    = overflow || underflow;
  assign accept       = capture && !sync_loss;
  assign queue_head   = (queue_count == 4'd0) ? ref_dec : queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      armed       <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        queue[i] <= '0;
      end
    end else if (restart) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      armed       <= 1'b0;
    end else begin
      armed <= armed_now;
      if (ref_dec_valid) begin
        queue[queue_write] <= ref_dec;
        queue_write        <= queue_write + 3'd1;
      end
      if (accept) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= count_pushed - {3'd0, accept};
    end
  end

  // window count and slip
  logic [14:0] window_count;
  logic [14:0] window_mask;
  logic        window_end;
  logic        slip_seen;

  // The window ends once the count reaches 2^W - 1, also after W shrinks
  // below a count already made.
  assign window_mask = 15'((16'd1 << window) - 16'd1);
  assign window_end  = ((window_count & ~window_mask) != 15'd0) || (&(window_count | ~window_mask));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      slip_seen    <= 1'b0;
    end else if (restart) begin
      window_count <= '0;
      slip_seen    <= 1'b0;
    end else if (accept && window_end) begin
      window_count <= '0;
      slip_seen    <= 1'b0;
    end else begin
      if (accept) begin
        window_count <= window_count + 15'd1;
      end
      slip_seen <= slip_seen || slip_2;
    end
  end

  // accepted sample, held through its sweep
  logic        x_pending;
  logic [23:0] x_value;
  logic [23:0] x_ref;
  logic        x_first;
  logic        x_last;
  logic        x_slip;
  logic [15:0] x_instant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_value   <= '0;
      x_ref     <= '0;
      x_first   <= 1'b0;
      x_last    <= 1'b0;
      x_slip    <= 1'b0;
      x_instant <= '0;
    end else if (accept) begin
      x_value   <= cap_dec;
      x_ref     <= queue_head;
      x_first   <= (window_count == 15'd0);
      x_last    <= window_end;
      x_slip    <= slip_seen || slip_2;
      x_instant <= instant_1;
    end
  end

  // sweep and clear sequencing
  logic [1:0] state;
  logic [9:0] t;
  logic       clear_pending;
  logic       sweep;

  assign sweep = (state == SWEEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      t             <= '0;
      x_pending     <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (restart) begin
        clear_pending <= 1'b1;
      end
      if (accept) begin
        x_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          t <= '0;
          if (x_pending) begin
            state     <= SWEEP;
            x_pending <= 1'b0;
          end else if (clear_pending && !restart) begin
            state         <= CLEAR;
            clear_pending <= 1'b0;
          end
        end
        CLEAR: begin
          t <= t + 10'd1;
          if (t == 10'd255) begin
            state <= IDLE;
          end
        end
        SWEEP: begin
          t <= t + 10'd1;
          if (t == 10'd519) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // macro ports
  logic         line_read;
  logic         line_write;
  logic [7:0]   line_addr;
  logic [63:0]  line_wdata;
  logic [63:0]  line_rdata;
  logic [63:0]  sweep_line_wdata;
  logic         lag_read;
  logic         lag_write;
  logic [7:0]   lag_addr;
  logic [127:0] lag_wdata;
  logic [127:0] lag_rdata;
  logic [8:0]   step;

  assign step       = t[9:1];
  assign line_read  = sweep && !t[0] && (t <= 10'd510);
  assign line_write = (state == CLEAR) || (sweep && t[0] && (t >= 10'd3) && (t <= 10'd513));
  assign line_addr  = (state == CLEAR) ? t[7:0] : (t[0] ? step[7:0] - 8'd1 : step[7:0]);
  assign line_wdata = sweep ? sweep_line_wdata : 64'd0;
  assign lag_read   = sweep && !t[0] && !x_first && (t >= 10'd4) && (t <= 10'd514);
  assign lag_write  = sweep && t[0] && (t >= 10'd9);
  assign lag_addr   = t[0] ? step[7:0] - 8'd4 : step[7:0] - 8'd2;

  asrc_sram_256x64 u_line (
    .clk   (clk),
    .ce    (line_read || line_write),
    .we    (line_write),
    .addr  (line_addr),
    .wdata (line_wdata),
    .rdata (line_rdata)
  );

  asrc_sram_256x128 u_lags (
    .clk   (clk),
    .ce    (lag_read || lag_write),
    .we    (lag_write),
    .addr  (lag_addr),
    .wdata (lag_wdata),
    .rdata (lag_rdata)
  );

  // sweep datapath clock
  logic peak_busy;
  logic gate_enable;
  logic gclk;

  assign gate_enable = sweep || peak_busy || !rst_n;

  asrc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  logic signed [63:0] sum;

  asrc_drift_corr u_corr (
    .clk        (gclk),
    .rst_n      (rst_n),
    .sweep      (sweep),
    .t          (t),
    .first      (x_first),
    .x          (x_value),
    .x_ref      (x_ref),
    .line_rdata (line_rdata),
    .lag_rdata  (lag_rdata),
    .line_wdata (sweep_line_wdata),
    .lag_wdata  (lag_wdata),
    .sum        (sum)
  );

  // window result
  logic        scan_valid;
  logic [8:0]  scan_lag;
  logic        result_valid;
  logic [16:0] result_lag;
  logic        result_ok;

  assign scan_valid = sweep && x_last && (t >= 10'd8);
  assign scan_lag   = 9'(t - 10'd8);

  asrc_drift_peak u_peak (
    .clk        (gclk),
    .rst_n      (rst_n),
    .scan_valid (scan_valid),
    .scan_lag   (scan_lag),
    .sum        (sum),
    .thresh     (thresh),
    .busy       (peak_busy),
    .done       (result_valid),
    .lag        (result_lag),
    .lag_ok     (result_ok),
    .peak       (peak)
  );

  assign last_lag   = result_lag;
  assign last_valid = result_ok;

  // A restart while a window is still being finished clears the target only
  // once that window has been applied. A restart in the cycle of the result
  // clears it at once, since the filter applies that result first.
  logic window_pending;
  logic clear_deferred;
  logic invalidate;

  assign invalidate = restart && !target_manual && (!window_pending || result_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      clear_deferred <= 1'b0;
    end else begin
      if (accept && window_end) begin
        window_pending <= 1'b1;
      end else if (result_valid) begin
        window_pending <= 1'b0;
      end
      if (restart && !target_manual && window_pending && !result_valid) begin
        clear_deferred <= 1'b1;
      end else if (result_valid) begin
        clear_deferred <= 1'b0;
      end
    end
  end

  // loop filter
  logic signed [31:0] d_filter;
  logic               d_new;

  asrc_drift_filter u_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_lag   (result_lag),
    .result_ok    (result_ok),
    .result_slip  (x_slip),
    .clear_after  (clear_deferred),
    .invalidate   (invalidate),
    .kp           (kp),
    .ki           (ki),
    .target_wr    (target_wr),
    .target_wdata (target_wdata),
    .target       (target),
    .target_valid (target_valid),
    .integ        (integ),
    .d            (d_filter),
    .d_new        (d_new)
  );

  // d_reg, the single register between the filter and the sequencer
  // A window whose capture run has ended before its result still updates the filter, but
  // its d goes no further: the new run counts its instants from zero, so the index would
  // name an unrelated instant. x_current is low from the stop until the new run's first
  // decimated sample, so a result in the last cycles of the clear or the first of the run
  // is dropped too.
  logic x_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_current <= 1'b0;
    end else if (!cap_running) begin
      x_current <= 1'b0;
    end else if (accept) begin
      x_current <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_update  <= 1'b0;
      d_value   <= '0;
      d_index   <= '0;
      sync_lost <= 1'b0;
    end else begin
      d_update  <= d_new && x_current;
      sync_lost <= sync_loss;
      if (d_new) begin
        d_value <= d_filter;
        d_index <= x_instant + 16'd32;
      end
    end
  end

  assign clamp_flag = 1'b0;

endmodule
