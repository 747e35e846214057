// Each output stream keeps a queue of two instants of its lanes' results. The sequencer
// reserves a slot when it starts an instant, and the lanes' result registers are sampled
// straight into that slot. A full slot leaves as BEATS beats with the samples sign-extended
// to 32 bits, and it is released when its last beat enters the pin registers. Only the
// capture output feeds the drift estimator, so the filled slot is tapped with DRIFT_TAP.
module asrc_stream_out #(
  parameter int BEATS     = 6,
  parameter bit DRIFT_TAP = 1'b1,
  localparam int TAP_BITS = DRIFT_TAP ? BEATS * 96 : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  // slot reservation
  input  logic                reserve,
  output logic                slot_free,
  output logic                empty,

  // lane results
  input  logic [BEATS-1:0]    res_valid,
  input  logic [BEATS*96-1:0] res_data,

  // results as they enter the queue
  output logic                queued_valid,
  output logic [TAP_BITS-1:0] queued_data,

  // stream pins
  output logic [127:0]        tdata,
  output logic                tvalid,
  output logic                tlast,
  input  logic                tready
);

  logic [95:0]  queue [2][BEATS];
  logic [1:0]   full;
  logic [1:0]   reserved;
  logic         fill_ptr;
  logic         read_ptr;
  logic [2:0]   read_beat;
  logic         arrived;

  logic         load;
  logic         send;
  logic         send_last;
  logic         release_slot;
  logic [95:0]  beat_data;
  logic [127:0] beat_word;

  // result capture
  // Each lane's own res_valid is the enable, so its result crosses the lane boundary
  // into the queue without another register. The lane holds res_data between results.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < BEATS; b++) begin
          queue[s][b] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < BEATS; b++) begin
        if (res_valid[b]) begin
          queue[fill_ptr][b] <= res_data[96*b +: 96];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= res_valid[0];
    end
  end

  assign queued_valid = arrived;

  // drift tap
  // SystemVerilog cannot leave a port out, so without the tap queued_data
  // shrinks to one tied bit.
  if (DRIFT_TAP) begin : drift_tap
    always_comb begin
      for (int b = 0; b < BEATS; b++) begin
        queued_data[96*b +: 96] = queue[fill_ptr][b];
      end
    end
  end else begin : no_drift_tap
    assign queued_data = 1'b0;
  end

  // beat formatting
  always_comb begin
    beat_data = '0;
    for (int b = 0; b < BEATS; b++) begin
      if (read_beat == 3'(b)) begin
        beat_data = queue[read_ptr][b];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beat_word[32*s +: 32] = {{8{beat_data[24*s+23]}}, beat_data[24*s +: 24]};
    end
  end

  // The raw tready only selects between holding the pin registers and loading the next beat.
  assign load         = !tvalid || tready;
  assign send         = load && full[read_ptr];
  assign send_last    = (read_beat == 3'(BEATS - 1));
  assign release_slot = send && send_last;

  // slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full      <= '0;
      reserved  <= '0;
      fill_ptr  <= 1'b0;
      read_ptr  <= 1'b0;
      read_beat <= '0;
    end else begin
      reserved <= reserved + {1'b0, reserve} - {1'b0, release_slot};

      if (arrived) begin
        full[fill_ptr] <= 1'b1;
        fill_ptr <= !fill_ptr;
      end

      if (release_slot) begin
        full[read_ptr] <= 1'b0;
        read_ptr  <= !read_ptr;
        read_beat <= '0;
      end else if (send) begin
        read_beat <= read_beat + 3'd1;
      end
    end
  end

  assign slot_free = (reserved != 2'd2);
  assign empty     = (reserved == 2'd0) && !tvalid;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      tlast  <= 1'b0;
      tdata  <= '0;
    end else if (load) begin
      tvalid <= full[read_ptr];
      tlast  <= send_last;
      tdata  <= beat_word;
    end
  end

endmodule
