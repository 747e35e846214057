// Each input stream passes pin registers and a four-entry skid buffer to a write stage.
// The write stage writes beat b of an instant to lane b at word W, counts W when the last
// beat of a complete instant is written, and drops malformed instants. It also runs the
// bank clear and keeps off the cycles in which tap commands reach the lanes. Only the
// render input feeds the drift estimator, so its beat events are built with DRIFT_TAP.
module asrc_stream_in #(
  parameter int BEATS      = 6,
  parameter bit DRIFT_TAP  = 1'b1,
  localparam int TAP_INDEX = DRIFT_TAP ? 3 : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  // stream pins
  input  logic [127:0]        tdata,
  input  logic                tvalid,
  input  logic                tlast,
  output logic                tready,

  // path state from the sequencer
  input  logic                clearing,
  input  logic                accepting,
  input  logic                finishing,
  input  logic                tap_next,
  input  logic [15:0]         n_floor,
  output logic                clear_last,
  output logic                busy,
  output logic [15:0]         count,

  // history writes to the path's lanes
  output logic [BEATS-1:0]    wr_valid,
  output logic [7:0]          wr_addr,
  output logic [95:0]         wr_data,

  // beat events for the drift estimator, whose data is wr_data
  output logic                beat_valid,
  output logic [TAP_INDEX-1:0] beat_index,
  output logic                instant_done,

  // error events
  output logic                early_last,
  output logic                missing_last
);

  localparam int DEPTH = 4;

  logic [95:0]  pin_data;
  logic         pin_last;
  logic         pin_take;
  logic         ready;
  logic         begun;

  logic [96:0]  buffer [DEPTH];
  logic [1:0]   push_ptr;
  logic [1:0]   pop_ptr;
  logic [2:0]   fill;
  logic [2:0]   fill_next;
  logic         pop;

  logic [2:0]   beat;
  logic         discarding;
  logic [15:0]  written;
  logic [7:0]   clear_addr;

  logic [95:0]  head_data;
  logic         head_last;
  logic         head_valid;
  logic         head_final;
  logic         head_early;
  logic         head_missing;
  logic [15:0]  ahead;
  logic         room;
  logic         write_now;

  logic         begun_now;
  logic         begun_after;
  logic         ready_next;

  logic [BEATS-1:0] beat_select;
  logic             wr_valid_reg;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_last <= 1'b0;
      pin_take <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        pin_data[24*s +: 24] <= tdata[32*s +: 24];
      end
      pin_last <= tlast;
      pin_take <= tvalid & ready;
    end
  end

  assign tready = ready;

  // instant begun at the pins
  assign begun_now = pin_take ? !pin_last : begun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begun <= 1'b0;
    end else begin
      begun <= begun_now;
    end
  end

  // A stopping path still takes the rest of an instant begun at the pins. The raw
  // tvalid and tlast go into this one gate so that tready falls right after the tlast beat.
  assign begun_after = (tvalid & ready) ? !tlast : begun_now;

  // Two beats can be in flight behind the pin registers when tready falls.
  assign ready_next = ((fill_next + {2'b00, ready}) <= 3'(DEPTH - 1)) && (accepting || (finishing && begun_after));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // skid buffer
  assign head_data  = buffer[pop_ptr][95:0];
  assign head_last  = buffer[pop_ptr][96];
  assign head_valid = (fill != 3'd0);
  assign fill_next  = fill + {2'b00, pin_take} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        buffer[e] <= '0;
      end
      push_ptr <= '0;
      pop_ptr  <= '0;
      fill     <= '0;
    end else begin
      if (pin_take) begin
        buffer[push_ptr] <= {pin_last, pin_data};
        push_ptr <= push_ptr + 2'd1;
      end
      if (pop) begin
        pop_ptr <= pop_ptr + 2'd1;
      end
      fill <= fill_next;
    end
  end

  // beat checks
  assign head_final   = (beat == 3'(BEATS - 1));
  assign head_early   = !discarding && head_last && !head_final;
  assign head_missing = !discarding && !head_last && head_final;

  // Word W may be written only while it lies outside the instant in flight.
  assign ahead     = written - n_floor;
  assign room      = !tap_next && (signed'(ahead) <= 16'sd128);
  assign write_now = !clearing && head_valid && !discarding && !head_early && !head_missing && room;
  assign pop       = !clearing && head_valid && (discarding || head_early || head_missing || room);

  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      beat_select[b] = (beat == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat       <= '0;
      discarding <= 1'b0;
      written    <= '0;
    end else if (clearing) begin
      beat       <= '0;
      discarding <= 1'b0;
      written    <= '0;
    end else if (pop) begin
      if (discarding) begin
        discarding <= !head_last;
      end else if (head_early) begin
        beat <= '0;
      end else if (head_missing) begin
        beat       <= '0;
        discarding <= 1'b1;
      end else if (head_final) begin
        beat    <= '0;
        written <= written + 16'd1;
      end else begin
        beat <= beat + 3'd1;
      end
    end
  end

  // bank clear
  assign clear_last = clearing && (clear_addr == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
    end else begin
      clear_addr <= '0;
    end
  end

  // lane write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      wr_addr  <= '0;
      wr_data  <= '0;
    end else if (clearing) begin
      wr_valid <= '1;
      wr_addr  <= clear_addr;
      wr_data  <= '0;
    end else if (write_now) begin
      wr_valid <= beat_select;
      wr_addr  <= written[7:0];
      wr_data  <= head_data;
    end else begin
      wr_valid <= '0;
    end
  end

  // error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_last   <= 1'b0;
      missing_last <= 1'b0;
    end else begin
      early_last   <= pop && head_early;
      missing_last <= pop && head_missing;
    end
  end

  // estimator beat events
  // SystemVerilog cannot leave a port out, so without the tap each event
  // port is one tied bit.
  if (DRIFT_TAP) begin : drift_tap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid_reg <= 1'b0;
        beat_index   <= '0;
        instant_done <= 1'b0;
      end else begin
        wr_valid_reg <= write_now;
        if (write_now) begin
          beat_index <= beat;
        end
        instant_done <= write_now && head_final;
      end
    end

    assign beat_valid = wr_valid_reg;
  end else begin : no_drift_tap
    assign beat_valid   = 1'b0;
    assign beat_index   = 1'b0;
    assign instant_done = 1'b0;
  end

  assign count = written;
  assign busy  = begun_now || pin_take || (fill != 3'd0) || (beat != 3'd0) || discarding;

endmodule
