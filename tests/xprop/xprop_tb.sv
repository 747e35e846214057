// Four-state check that no control output of chasm_asrc is unknown after reset

`timescale 1ps/1ps

module xprop_tb #(
  parameter longint TIMEOUT_PS = 5_000_000
);

  localparam int CLK_HIGH_PS    = 471;
  localparam int CLK_LOW_PS     = 472;
  localparam int CLK_PERIOD_PS  = CLK_HIGH_PS + CLK_LOW_PS;
  localparam int HCLK_HALF_PS   = 1250;
  localparam int HCLK_PERIOD_PS = 2 * HCLK_HALF_PS;
  localparam int HCLK_SKEW_PS   = 300;

  // minimum reset lengths (Chasm-ASRC interface, Resets)
  localparam int RST_CLK_CYCLES     = 16;
  localparam int RST_HCLK_CYCLES    = 4;
  localparam int HRESET_HCLK_CYCLES = 4;
  localparam int HRESET_CLK_CYCLES  = 8;

  // Each reset is held for the longer of its two minimums, counted in its own clock.
  localparam int RST_HCLK_AS_CLK    = (RST_HCLK_CYCLES * HCLK_PERIOD_PS + CLK_PERIOD_PS - 1) / CLK_PERIOD_PS;
  localparam int RST_LOW_CYCLES     = (RST_CLK_CYCLES > RST_HCLK_AS_CLK) ? RST_CLK_CYCLES : RST_HCLK_AS_CLK;
  localparam int HRESET_CLK_AS_HCLK = (HRESET_CLK_CYCLES * CLK_PERIOD_PS + HCLK_PERIOD_PS - 1) / HCLK_PERIOD_PS;
  localparam int HRESET_LOW_CYCLES  = (HRESET_HCLK_CYCLES > HRESET_CLK_AS_HCLK) ? HRESET_HCLK_CYCLES : HRESET_CLK_AS_HCLK;

  // The core reset passes two synchronizer stages and one more register before any
  // unit sees it, and the unit then needs an edge of its own. Checking starts a few
  // cycles after that.
  localparam int SETTLE_CYCLES = 8;

  localparam int RUN_CYCLES    = 400;
  localparam int BUS_TIMEOUT   = 64;
  localparam int REPORT_LIMIT  = 20;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE    = 32'h4153_5243;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'bx;
  logic         hresetn = 1'bx;

  logic [127:0] cap_in_tdata = 'x;
  logic         cap_in_tvalid = 1'bx;
  logic         cap_in_tready;
  logic         cap_in_tlast = 1'bx;
  logic [127:0] cap_out_tdata;
  logic         cap_out_tvalid;
  logic         cap_out_tready = 1'bx;
  logic         cap_out_tlast;

  logic [127:0] ren_in_tdata = 'x;
  logic         ren_in_tvalid = 1'bx;
  logic         ren_in_tready;
  logic         ren_in_tlast = 1'bx;
  logic [127:0] ren_out_tdata;
  logic         ren_out_tvalid;
  logic         ren_out_tready = 1'bx;
  logic         ren_out_tlast;

  logic         ts_valid = 1'bx;
  logic [31:0]  ts_value = 'x;

  logic         ahb_hsel = 1'bx;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [2:0]   ahb_hburst = 'x;
  logic [3:0]   ahb_hprot = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en = 1'bx;
  logic [19:0]  scan_in = 'x;
  logic [19:0]  scan_out;

  // HREADY follows HREADYOUT once the bus is up, because the block is the only slave.
  logic bus_up = 1'b0;
  assign ahb_hready = bus_up ? ahb_hreadyout : 1'bx;

  chasm_asrc dut (.*);

  // clocks
  initial begin
    forever begin
      #CLK_LOW_PS clk = 1'b1;
      #CLK_HIGH_PS clk = 1'b0;
    end
  end

  initial begin
    #HCLK_SKEW_PS;
    forever begin
      #HCLK_HALF_PS hclk = ~hclk;
    end
  end

  // output checks
  bit      checking = 1'b0;
  int      errors = 0;
  longint  samples = 0;

  task automatic check_known(input string name, input logic [16:0] value, input int width = 1);
    if ($isunknown(value)) begin
      errors++;
      if (errors > REPORT_LIMIT) begin
        return;
      end else if (width == 1) begin
        $display("xprop: %s is %b at %0t ps", name, value[0], $time);
      end else begin
        $display("xprop: %s is %b at %0t ps", name, value, $time);
      end
      if (errors == REPORT_LIMIT) begin
        $display("xprop: further unknowns are counted but not listed");
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_known("cap_in_tready",  cap_in_tready);
      check_known("ren_in_tready",  ren_in_tready);
      check_known("cap_out_tvalid", cap_out_tvalid);
      check_known("cap_out_tlast",  cap_out_tlast);
      check_known("ren_out_tvalid", ren_out_tvalid);
      check_known("ren_out_tlast",  ren_out_tlast);
      check_known("scan_out",       scan_out, 20);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp",     ahb_hresp);
    end
  end

  // resets
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1'b1;
      end
    join_none

    repeat (RST_LOW_CYCLES) @(negedge clk);

    cap_in_tvalid  = 1'b0;
    ren_in_tvalid  = 1'b0;
    cap_out_tready = 1'b1;
    ren_out_tready = 1'b1;
    ts_valid       = 1'b0;
    scan_en        = 1'b0;
    rst_n          = 1'b1;
  endtask

  task automatic bus_reset();
    @(negedge hclk);
    hresetn = 1'b0;

    repeat (HRESET_LOW_CYCLES) @(negedge hclk);

    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    bus_up     = 1'b1;
    hresetn    = 1'b1;
  endtask

  // AHB single read
  // The address-phase inputs return to unknown once the address is taken, because the
  // bus is free to drive anything there while HTRANS is IDLE.
  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic resp);
    int cycles;

    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;

    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hready !== 1'b1 && cycles < BUS_TIMEOUT);

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hburst = 'x;
    ahb_hprot  = 'x;

    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < BUS_TIMEOUT);

    data = ahb_hrdata;
    resp = ahb_hresp;
    if (cycles >= BUS_TIMEOUT) begin
      errors++;
      $display("xprop: read of 0x%03h got no response in %0d hclk cycles", address, BUS_TIMEOUT);
    end
  endtask

  task automatic check_read(input string name, input logic [11:0] address, output logic [31:0] data);
    logic resp;

    bus_read(address, data, resp);
    $display("xprop: read %s (0x%03h) = 0x%08h, hresp %b", name, address, data, resp);
    if ($isunknown(data) || resp !== 1'b0) begin
      errors++;
      $display("xprop: read %s is unknown or refused", name);
    end
  endtask

  // time-out
  initial begin
    #TIMEOUT_PS;
    $display("xprop: FAIL, time-out at %0t ps", $time);
    $fatal(1, "xprop time-out");
  end

  // sequence
  logic [31:0] id;
  logic [31:0] status;

  initial begin
    repeat (4) @(negedge clk);

    fork
      core_reset();
      bus_reset();
    join

    repeat (RUN_CYCLES) @(posedge clk);

    check_read("ID", ADDR_ID, id);
    if (id !== ID_VALUE) begin
      errors++;
      $display("xprop: ID reads 0x%08h, expected 0x%08h", id, ID_VALUE);
    end
    check_read("STATUS", ADDR_STATUS, status);

    repeat (8) @(posedge clk);

    if (samples == 0) begin
      errors++;
      $display("xprop: no output was sampled");
    end

    if (errors != 0) begin
      $display("xprop: FAIL, %0d unknown or failed checks in %0d clk cycles", errors, samples);
      $fatal(1, "xprop failed");
    end
    $display("xprop: PASS, control outputs known in %0d clk cycles, reads complete", samples);
    $finish;
  end

endmodule
