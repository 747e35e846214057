// Formal stand-ins for the SRAM wrapper and the clock gate. The SRAM
// returns any data in every cycle. The gate passes every edge, which is
// safe here because no check reads a flop behind a gate.
module asrc_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  (* anyseq *) logic [127:0] any_rdata;

  assign rdata = any_rdata;

endmodule

module asrc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
