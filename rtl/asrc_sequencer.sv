// Each path has one sequencer, which keeps the path's position (n, phase) and runs its
// instants. An instant starts once its newest input is in the bank and an output slot is
// free, and it then requests taps 0 to 127 in consecutive coefficient slots, so back-to-back
// instants take 512 cycles. The next position is computed during the instant, and the
// occupancy guard may move it by one sample just before it is used.
module asrc_sequencer #(
  parameter int SLOT       = 0,
  parameter bit RENDER     = 1'b0,
  localparam int CORR_BITS = RENDER ? 1 : 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,

  // path state
  output logic               clearing,
  output logic               running,
  output logic               accepting,
  output logic               finishing,

  // stream input
  input  logic               clear_last,
  input  logic               in_busy,
  input  logic               in_ready,
  input  logic [15:0]        count,
  output logic [15:0]        n_floor,

  // stream output
  input  logic               slot_free,
  input  logic               out_empty,
  output logic               reserve,

  // ratio and corrections
  input  logic [31:0]        inc,
  input  logic [7:0]         occ_high,
  input  logic [7:0]         occ_low,
  input  logic [7:0]         trim_setpoint,
  input  logic [4:0]         trim_shift,
  input  logic               drift_enable,
  input  logic               d_update,
  input  logic [31:0]        d_value,
  input  logic [15:0]        d_index,
  output logic [CORR_BITS-1:0] d_cur,

  // status
  output logic [31:0]        phase,
  output logic [7:0]         occ,
  output logic               slip,

  // tap requests to the coefficient interpolator
  input  logic [1:0]         slot,
  output logic               req,
  output logic [6:0]         req_tap,
  output logic [5:0]         req_p,
  output logic [13:0]        req_f,

  // tap commands to the lanes
  output logic               tap_next,
  output logic               tap_valid,
  output logic [7:0]         tap_addr,
  output logic               tap_first,
  output logic               tap_last
);

  // A request presented in cycle T (slot == SLOT) has its coefficient on the lanes' coef
  // pins from T+5 to T+8, and the lanes want coef two cycles after the tap command. The
  // command therefore passes three registers and is at the lane pins in T+3, which is
  // always a cycle with slot == SLOT+3. History writes keep off those cycles through
  // tap_next, the input of the last command register.

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    CLEAR = 2'd1,
    RUN   = 2'd2,
    STOP  = 2'd3
  } state_t;

  state_t       state;

  logic         decide;
  logic         active;
  logic [6:0]   tap;
  logic         tap_end;
  logic         go;
  logic         more;
  logic         may_start;
  logic         stopped;

  logic [15:0]  n_cur;
  logic [31:0]  phase_cur;
  logic [15:0]  n_next;
  logic [31:0]  phase_next;
  logic [15:0]  j_next;
  logic         next_valid;
  logic         next_seen;
  logic         next_ready;

  logic [15:0]  occ_next;
  logic         present;
  logic         above;
  logic         below;
  logic [15:0]  n_start;

  logic [3:0]   update;
  logic [31:0]  inc_reg;
  logic [15:0]  occ_trim;
  logic [31:0]  corr;
  logic [31:0]  trim_base;
  logic [33:0]  add_a;
  logic [33:0]  add_b;
  logic [33:0]  add_c;
  logic [33:0]  save_sum;
  logic [33:0]  save_carry;
  logic [33:0]  total;
  logic [1:0]   step;
  logic [15:0]  n_step;

  logic         d_pending;
  logic [31:0]  d_pending_value;
  logic [15:0]  d_pending_index;
  logic         d_queued;
  logic [31:0]  d_queued_value;
  logic [15:0]  d_queued_index;
  logic [15:0]  d_distance;
  logic         d_reached;
  logic         d_apply;
  logic         d_head_free;

  logic         cmd1_valid;
  logic [7:0]   cmd1_addr;
  logic         cmd1_first;
  logic         cmd1_last;
  logic         cmd2_valid;
  logic [7:0]   cmd2_addr;
  logic         cmd2_first;
  logic         cmd2_last;

  // path state
  assign clearing  = (state == CLEAR);
  assign running   = (state == RUN) || (state == STOP);
  assign accepting = (state == RUN);
  assign finishing = (state == STOP);
  // A beat taken at the pins shows in in_busy only from the next cycle, so the path does
  // not stop in a cycle in which its tready is high. tready is a register, which keeps
  // the input pins out of this decision.
  assign stopped   = !active && !in_busy && !in_ready && out_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      case (state)
        IDLE: begin
          if (enable) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (clear_last) begin
            state <= enable ? RUN : IDLE;
          end
        end
        RUN: begin
          if (!enable) begin
            state <= STOP;
          end
        end
        default: begin
          if (stopped) begin
            state <= enable ? CLEAR : IDLE;
          end
        end
      endcase
    end
  end

  // start decision
  // A stopping path keeps starting instants while the input instant begun at the pins is
  // still being written, because that input may be waiting for bank room.
  assign decide    = (slot == 2'(SLOT + 3));
  assign tap_end   = (tap == 7'd127);
  assign more      = active && !tap_end;
  assign may_start = accepting || (finishing && in_busy);
  assign go        = decide && (!active || tap_end) && may_start && next_ready && present && slot_free;

  // occupancy guard, one cycle behind W
  assign n_start = above ? (n_next + 16'd1) : (below ? (n_next - 16'd1) : n_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_next <= '0;
      present  <= 1'b0;
      above    <= 1'b0;
      below    <= 1'b0;
    end else begin
      occ_next <= count - 16'd1 - n_next;
      present  <= !occ_next[15];
      above    <= (occ_high != 8'd0) && !occ_next[15] && (occ_next > {8'd0, occ_high});
      below    <= (occ_low != 8'd0) && (occ_next[15] || (occ_next < {8'd0, occ_low}));
    end
  end

  // instants and taps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      tap       <= '0;
      req       <= 1'b0;
      reserve   <= 1'b0;
      slip      <= 1'b0;
      n_cur     <= '0;
      phase_cur <= '0;
      j_next    <= '0;
    end else begin
      req     <= 1'b0;
      reserve <= 1'b0;
      slip    <= 1'b0;
      if (clearing) begin
        active    <= 1'b0;
        tap       <= '0;
        n_cur     <= '0;
        phase_cur <= '0;
        j_next    <= '0;
      end else if (go) begin
        active    <= 1'b1;
        tap       <= '0;
        req       <= 1'b1;
        reserve   <= 1'b1;
        slip      <= above || below;
        n_cur     <= n_start;
        phase_cur <= phase_next;
        j_next    <= j_next + 16'd1;
      end else if (decide && more) begin
        tap <= tap + 7'd1;
        req <= 1'b1;
      end else if (decide) begin
        active <= 1'b0;
      end
    end
  end

  assign req_tap = tap;
  assign req_p   = phase_cur[31:26];
  assign req_f   = phase_cur[25:12];
  assign n_floor = n_cur;

  // position update
  // Steps after a start: sample inc and the trim occupancy, form corr, add, then move n.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= '0;
    end else begin
      update <= {update[2:0], go};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_reg <= '0;
    end else begin
      inc_reg <= inc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_trim <= '0;
    end else if (update[0]) begin
      occ_trim <= count - 16'd1 - n_cur;
    end
  end

  assign trim_base = {{16{occ_trim[15]}}, occ_trim} - {24'd0, trim_setpoint};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr <= '0;
    end else if (update[1]) begin
      if (RENDER) begin
        corr <= (trim_shift == 5'd0) ? 32'd0 : (trim_base << trim_shift);
      end else begin
        corr <= drift_enable ? 32'(d_cur) : 32'd0;
      end
    end
  end

  // Carry-save stage then one 34-bit add, so the wrap of phase + inc + corr closes in a cycle.
  assign add_a      = {2'b00, phase_cur};
  assign add_b      = {{2{inc_reg[31]}}, inc_reg};
  assign add_c      = {{2{corr[31]}}, corr};
  assign save_sum   = add_a ^ add_b ^ add_c;
  assign save_carry = {(add_a[32:0] & add_b[32:0]) | (add_a[32:0] & add_c[32:0]) | (add_b[32:0] & add_c[32:0]), 1'b0};
  assign total      = save_sum + save_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_next <= '0;
      step       <= '0;
    end else if (clearing) begin
      phase_next <= '0;
      step       <= '0;
    end else if (update[2]) begin
      phase_next <= total[31:0];
      step       <= total[33:32];
    end
  end

  // n moves by 1 + floor(s / 2^32), which is 0, 1 or 2
  assign n_step = step[1] ? 16'd0 : (step[0] ? 16'd2 : 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_next     <= '0;
      next_valid <= 1'b0;
      next_seen  <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (clearing) begin
        n_next     <= '0;
        next_valid <= 1'b1;
      end else if (go) begin
        next_valid <= 1'b0;
      end else if (update[3]) begin
        n_next     <= n_cur + n_step;
        next_valid <= 1'b1;
      end
      next_seen  <= next_valid && !go;
      next_ready <= next_seen && next_valid && !go;
    end
  end

  assign phase = phase_next;
  assign occ   = occ_next[7:0];

  // drift correction in use
  // A new d waits until the position it first applies to is computed. With a window of
  // one decimated sample a window ends every 16 instants and its d is due 32 instants on,
  // so two can wait at once: the head, due first, and one queued behind it. Only capture
  // builds this. A port cannot be left out by a parameter, so the render sequencer's d_cur
  // is a single bit that keeps its reset value.
  assign d_distance  = j_next - d_pending_index;
  assign d_reached   = (signed'(d_distance) >= 16'sd0);
  assign d_apply     = update[0] && d_pending && d_reached;
  assign d_head_free = d_apply || !d_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_cur           <= '0;
      d_pending       <= 1'b0;
      d_pending_value <= '0;
      d_pending_index <= '0;
      d_queued        <= 1'b0;
      d_queued_value  <= '0;
      d_queued_index  <= '0;
    end else if (!RENDER) begin
      if (d_apply && !clearing) begin
        d_cur <= d_pending_value[CORR_BITS-1:0];
      end

      // head
      if (clearing) begin
        d_pending <= 1'b0;
      end else if (d_head_free && d_queued) begin
        d_pending       <= 1'b1;
        d_pending_value <= d_queued_value;
        d_pending_index <= d_queued_index;
      end else if (d_head_free) begin
        d_pending       <= d_update;
        d_pending_value <= d_value;
        d_pending_index <= d_index;
      end

      // behind the head
      // A third d would need a window shorter than half the apply delay, which no
      // setting gives. It would replace the queued one.
      if (clearing) begin
        d_queued <= 1'b0;
      end else if (d_head_free ? d_queued : d_update) begin
        d_queued       <= d_update;
        d_queued_value <= d_value;
        d_queued_index <= d_index;
      end
    end
  end

  // lane tap commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd1_valid <= 1'b0;
      cmd1_addr  <= '0;
      cmd1_first <= 1'b0;
      cmd1_last  <= 1'b0;
      cmd2_valid <= 1'b0;
      cmd2_addr  <= '0;
      cmd2_first <= 1'b0;
      cmd2_last  <= 1'b0;
      tap_valid  <= 1'b0;
      tap_addr   <= '0;
      tap_first  <= 1'b0;
      tap_last   <= 1'b0;
    end else begin
      cmd1_valid <= req;
      cmd1_addr  <= n_cur[7:0] - {1'b0, tap};
      cmd1_first <= (tap == 7'd0);
      cmd1_last  <= tap_end;
      cmd2_valid <= cmd1_valid;
      cmd2_addr  <= cmd1_addr;
      cmd2_first <= cmd1_first;
      cmd2_last  <= cmd1_last;
      tap_valid  <= cmd2_valid;
      tap_addr   <= cmd2_addr;
      tap_first  <= cmd2_first;
      tap_last   <= cmd2_last;
    end
  end

  assign tap_next = cmd2_valid;

  // Throughput: once a path runs with input and an output slot available, the next
  // instant's tap 0 follows tap 127 in the very next slot.
  logic ready_at_end;
  assign ready_at_end = decide && active && tap_end && accepting && present && next_valid && slot_free;

  // The rules hold from the first reset on, because a simulation may start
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

  property back_to_back;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      $past(ready_at_end) |-> (req && (tap == 7'd0));
  endproperty
  assert property (back_to_back);

  property taps_spaced;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      $past(tap_valid && !tap_last, 4) |-> (tap_valid && !tap_first);
  endproperty
  assert property (taps_spaced);

  // n never passes W
  logic [15:0] n_written;
  assign n_written = count - 16'd1 - n_cur;

  property newest_written;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      req |-> (signed'(n_written) >= 16'sd0);
  endproperty
  assert property (newest_written);

endmodule
