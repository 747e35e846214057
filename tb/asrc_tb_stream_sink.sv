// AXI4-Stream sink and output checker for the chasm_asrc testbench

module asrc_tb_stream_sink #(
  parameter int BEATS = 6,
  parameter int DEPTH = 65536,
  parameter string NAME = "out"
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast
);

  localparam int INSTANTS = DEPTH / BEATS;

  logic [127:0] expected [DEPTH];

  // Controls, changed by the test only between rising edges
  int count;
  int ready_percent;
  bit compare;
  int zero_from;
  bit forbid;
  // Until the first reset reaches the outputs, nothing is taken or checked.
  // The sink starts muted, so that no beat is taken at time 0 before the
  // power-up sequence runs.
  bit mute;

  // Progress
  int position;
  int instants;
  longint total_instants;
  longint cycle;
  longint instant_cycle [INSTANTS];
  int errors;
  int mismatches;

  logic         held;
  logic [127:0] held_data;
  logic         held_last;

  initial begin
    count = 0;
    ready_percent = 100;
    compare = 1;
    zero_from = -1;
    forbid = 0;
    mute = 1;
    position = 0;
    instants = 0;
    total_instants = 0;
    cycle = 0;
    errors = 0;
    mismatches = 0;
    held = 1'b0;
    held_data = 128'h0;
    held_last = 1'b0;
    tready = 1'b0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s: %s (t=%0t)", NAME, message, $time);
  endtask

  task automatic load(input string data_path, input int beats);
    if (beats > DEPTH)
      report($sformatf("%0d expected beats exceed the bench depth of %0d", beats, DEPTH));
    for (int i = 0; i < DEPTH; i++)
      expected[i] = 128'h0;
    if (beats > 0)
      $readmemh(data_path, expected, 0, beats - 1);
    count = beats;
    restart();
  endtask

  task automatic restart();
    position = 0;
    instants = 0;
    zero_from = -1;
  endtask

  // Every slot carries a 24-bit sample with its sign copied into bits 31:24.
  function automatic bit sign_copies_ok(input logic [127:0] data);
    for (int s = 0; s < 4; s++) begin
      if (data[32 * s + 31 -: 8] != {8{data[32 * s + 23]}})
        return 0;
    end
    return 1;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // The design's registered outputs are stable at the falling edge, where
  // tready for the next rising edge is also chosen, so a beat seen there
  // with tready high is taken by that edge.
  always @(negedge clk) begin
    if (mute) begin
      tready = 1'b0;
      held = 1'b0;
    end else begin
      if (ready_percent >= 100)
        tready = 1'b1;
      else if (ready_percent <= 0)
        tready = 1'b0;
      else
        tready = ($urandom_range(99) < ready_percent);

      if (forbid && tvalid)
        report("tvalid high while the core is in reset or the path is stopped");

      // AXI4-Stream hold rule
      // A core reset may drop tvalid under a waiting beat, as AXI4-Stream
      // allows, so no beat is owed across a cycle with rst_n low.
      if (!reset_n)
        held = 1'b0;
      if (held) begin
        if (!tvalid)
          report("tvalid dropped before the beat was accepted");
        else if (tdata !== held_data || tlast !== held_last)
          report("tdata or tlast changed while waiting for tready");
      end
      held = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;

      if ($isunknown(tvalid))
        report("tvalid unknown");

      if (tvalid && tready) begin
        if ($isunknown({tdata, tlast}))
          report($sformatf("beat %0d has unknown bits", position));
        if (!sign_copies_ok(tdata))
          report($sformatf("beat %0d: slot bits 31:24 are not copies of bit 23: %032h",
                           position, tdata));
        if (tlast !== ((position % BEATS) == BEATS - 1))
          report($sformatf("beat %0d: tlast %0b, expected on every %0d-th beat only",
                           position, tlast, BEATS));
        if (compare) begin
          if (position < count) begin
            if (tdata !== expected[position]) begin
              mismatches++;
              report($sformatf("beat %0d (instant %0d, beat %0d): got %032h expected %032h",
                               position, position / BEATS, position % BEATS,
                               tdata, expected[position]));
            end
          end else if (zero_from >= 0) begin
            if (position >= zero_from && tdata !== 128'h0)
              report($sformatf("beat %0d of the silent tail is not zero: %032h", position, tdata));
          end else begin
            report($sformatf("beat %0d beyond the %0d expected", position, count));
          end
        end
        if (tlast) begin
          if (instants < INSTANTS)
            instant_cycle[instants] = cycle;
          instants++;
          total_instants++;
        end
        position++;
      end
    end
  end

endmodule
