// Behavioural model of the 256x128 fakeram macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Power up unknown
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = 'x;
    end
  end

  // A write replaces the word, unlike the kit model, which ORs it in.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
