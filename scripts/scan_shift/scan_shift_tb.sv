// Scan shift through every chain of one level's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int LIMIT = `LIMIT;
  localparam int CYCLES = 3 * LIMIT + 2;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Only the clocks and scan ports are driven. The functional inputs float,
  // and scan_en at 1 keeps their unknowns out of the flops and clock gates.
  `DUT dut (
    .clk(clk),
`ifdef HCLK
    .hclk(clk),
`endif
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #50 clk = ~clk;

  logic [CYCLES-1:0] sent [CHAINS];
  logic polarity [CHAINS];
  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit failed [CHAINS];
  logic [31:0] state [CHAINS];
  int flops;

  // Bit t of a chain: zeros to flush it, a one as the marker, then a
  // xorshift pattern, with a seed of its own for each chain
  function automatic logic next_bit(int chain, int t);
    logic [31:0] x;
    if (t < LIMIT) return 1'b0;
    if (t == LIMIT) return 1'b1;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[16];
  endfunction

  // What came out after the edge that took bit t in
  task automatic observe(int chain, int t, logic out);
    int index;
    if (failed[chain] || (length[chain] > 0 && compared[chain] == length[chain])) return;

    // The expected polarity is found by flushing zeros first, not by
    // tracing the netlist, since every SDFH stage inverts and so does any
    // inverter between stages.
    if (t == LIMIT - 1) begin
      polarity[chain] = out;
      if (out !== 1'b0 && out !== 1'b1) begin
        $display("chain %0d: scan_out is %b after %0d zeros; longer than %0d flops or broken", chain, out, LIMIT, LIMIT);
        failed[chain] = 1;
      end
      return;
    end
    if (t < LIMIT) return;

    // Length: cycles until the marker comes out
    if (length[chain] == 0) begin
      if (out === polarity[chain]) begin
        if (t - LIMIT + 1 >= LIMIT) begin
          $display("chain %0d: the marker did not come out within %0d cycles", chain, LIMIT);
          failed[chain] = 1;
        end
      end else if (out === ~polarity[chain]) begin
        length[chain] = t - LIMIT + 1;
      end else begin
        $display("chain %0d: scan_out is %b while the marker shifts (an unknown on the chain, or a second driver)", chain, out);
        failed[chain] = 1;
      end
      return;
    end

    // Pattern: one whole chain's worth of bits after the marker
    index = t - length[chain] + 1;
    compared[chain]++;
    if (out !== (sent[chain][index] ^ polarity[chain])) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 5) begin
        $display("chain %0d: bit %0d of the pattern came out %b, expected %b", chain, index - LIMIT - 1, out,
                 sent[chain][index] ^ polarity[chain]);
      end
    end
  endtask

  initial begin
    int total;
    int bad;
    bit busy;
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("scan shift: FAIL, no +flops= given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545f491 + 32'd7919 * chain;
      length[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      failed[chain] = 0;
    end

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = next_bit(chain, t);
        scan_in[chain] = sent[chain][t];
      end
      @(posedge clk);
      #20;
      busy = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observe(chain, t, scan_out[chain]);
        if (!failed[chain] && (length[chain] == 0 || compared[chain] < length[chain])) busy = 1;
      end
      if (!busy) break;
    end

    // Results
    total = 0;
    bad = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!failed[chain] && (length[chain] == 0 || compared[chain] < length[chain])) begin
        $display("chain %0d: the pattern did not finish", chain);
        failed[chain] = 1;
      end
      if (failed[chain]) begin
        $display("chain %0d: length not found", chain);
      end else begin
        $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches", chain, length[chain],
                 polarity[chain] ? "inverting" : "non-inverting", compared[chain], mismatches[chain]);
      end
      total += length[chain];
      if (failed[chain] || mismatches[chain] > 0) bad++;
    end
    if (total != flops) begin
      $display("%0d flops on the chains, %0d scan flops in the netlist", total, flops);
      bad++;
    end
    if (bad > 0) $display("scan shift: FAIL");
    else $display("scan shift: PASS, %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
