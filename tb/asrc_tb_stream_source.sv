// AXI4-Stream beat source for the chasm_asrc testbench

module asrc_tb_stream_source #(
  parameter int BEATS = 6,
  parameter int DEPTH = 65536
) (
  input  logic         clk,
  output logic [127:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast
);

  logic [127:0] beat [DEPTH];
  logic         last [DEPTH];
  logic         last_file [DEPTH];

  // Controls, changed by the test only between rising edges
  int count;
  int limit;
  bit run;
  bit zero_fill;
  bit wrap;
  int gap_percent;
  bit drop;

  // Progress
  int position;
  int accepted;
  longint total_accepted;

  initial begin
    count = 0;
    limit = 0;
    run = 0;
    zero_fill = 0;
    wrap = 0;
    gap_percent = 0;
    drop = 0;
    position = 0;
    accepted = 0;
    total_accepted = 0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tdata = 128'h0;
  end

  // Vector load
  task automatic load(input string data_path, input string last_path, input int beats);
    int handle;

    if (beats > DEPTH)
      $display("BENCH FAIL source: %0d beats exceed the bench depth of %0d", beats, DEPTH);
    for (int i = 0; i < DEPTH; i++) begin
      beat[i] = 128'h0;
      last[i] = ((i % BEATS) == BEATS - 1);
    end
    if (beats > 0)
      $readmemh(data_path, beat, 0, beats - 1);
    handle = $fopen(last_path, "r");
    if (handle != 0) begin
      $fclose(handle);
      for (int i = 0; i < DEPTH; i++)
        last_file[i] = 1'b0;
      $readmemh(last_path, last_file, 0, beats - 1);
      for (int i = 0; i < beats; i++)
        last[i] = last_file[i];
    end
    count = beats;
    position = 0;
    accepted = 0;
  endtask

  // Next beat boundary of a whole instant at or after what is already committed
  function automatic int next_boundary();
    int committed;

    committed = position;
    if (tvalid)
      committed = position + 1;
    return ((committed + BEATS - 1) / BEATS) * BEATS;
  endfunction

  function automatic int available();
    if (zero_fill)
      return DEPTH;
    return count;
  endfunction

  // Everything happens on the falling edge, where the design's registered
  // tready is stable. A beat offered there with tready high is taken by the
  // next rising edge.
  logic ready_seen;

  initial ready_seen = 1'b0;

  always @(negedge clk) begin
    logic offer;

    if (tvalid && ready_seen) begin
      position++;
      accepted++;
      total_accepted++;
    end

    if (drop) begin
      // Only used while the core is in reset, where the beat is lost anyway.
      tvalid = 1'b0;
      drop = 0;
    end else if (!(tvalid && !ready_seen)) begin
      offer = run && position < limit && (wrap || position < available()) && position < DEPTH;
      if (offer && gap_percent > 0 && $urandom_range(99) < gap_percent)
        offer = 1'b0;
      if (offer && wrap) begin
        tvalid = 1'b1;
        tdata = beat[position % count];
        tlast = last[position % count];
      end else if (offer) begin
        tvalid = 1'b1;
        tdata = (position < count) ? beat[position] : 128'h0;
        tlast = last[position];
      end else begin
        tvalid = 1'b0;
        tdata = {4{$urandom}};
        tlast = 1'($urandom_range(1));
      end
    end
    ready_seen = tready;
  end

endmodule
