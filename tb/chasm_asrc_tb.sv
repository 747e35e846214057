// Self-checking top-level testbench for chasm_asrc

`timescale 1ps/1ps

module chasm_asrc_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_SYS_PERIOD = 12'h010;
  localparam logic [11:0] ADDR_TS_FILTER = 12'h014;
  localparam logic [11:0] ADDR_CAP_INC_SET = 12'h018;
  localparam logic [11:0] ADDR_REN_INC_SET = 12'h01C;
  localparam logic [11:0] ADDR_CAP_INC = 12'h020;
  localparam logic [11:0] ADDR_REN_INC = 12'h024;
  localparam logic [11:0] ADDR_CODEC_PERIOD = 12'h028;
  localparam logic [11:0] ADDR_CAP_PHASE = 12'h02C;
  localparam logic [11:0] ADDR_REN_PHASE = 12'h030;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h034;
  localparam logic [11:0] ADDR_REN_TRIM = 12'h038;
  localparam logic [11:0] ADDR_OCC_LIMIT = 12'h03C;
  localparam logic [11:0] ADDR_DRIFT_CTRL = 12'h040;
  localparam logic [11:0] ADDR_DRIFT_THRESH = 12'h044;
  localparam logic [11:0] ADDR_DRIFT_TARGET = 12'h048;
  localparam logic [11:0] ADDR_DRIFT_STATUS = 12'h04C;
  localparam logic [11:0] ADDR_DRIFT_CORR = 12'h050;
  localparam logic [11:0] ADDR_DRIFT_PEAK = 12'h054;
  localparam logic [11:0] ADDR_DRIFT_INTEG = 12'h058;
  localparam logic [11:0] ADDR_COEF_ADDR = 12'h080;
  localparam logic [11:0] ADDR_COEF_DATA = 12'h084;

  localparam logic [31:0] ID_VALUE = 32'h4153_5243;

  // CTRL and STATUS bits
  localparam int CTRL_CAP = 0;
  localparam int CTRL_REN = 1;
  localparam int CTRL_MANUAL = 2;
  localparam int CTRL_DRIFT = 3;
  localparam int STATUS_READY = 0;
  localparam int STATUS_CAP_RUNNING = 1;
  localparam int STATUS_REN_RUNNING = 2;
  localparam int STATUS_CAP_CLEARING = 3;
  localparam int STATUS_REN_CLEARING = 4;
  localparam int STATUS_DRIFT_RUNNING = 5;
  localparam int ERROR_COEF_LOCKED = 6;
  localparam int ERROR_SYNC_LOST = 7;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;

  localparam int HCLK_PS = 2500;
  localparam int DEPTH = 65536;
  localparam int FRAME_INSTANTS = 48;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  real    period_ns;
  int     clk_high_ps;
  int     clk_low_ps;
  int     clk_ps;
  int     hclk_offset_ps;
  int     seed;
  int     watchdog_us;
  string  test_name;
  string  case_option;
  int     failures;
  longint clk_cycle;

  // Design ports
  logic [127:0] cap_in_tdata;
  logic         cap_in_tvalid;
  logic         cap_in_tready;
  logic         cap_in_tlast;
  logic [127:0] cap_out_tdata;
  logic         cap_out_tvalid;
  logic         cap_out_tready;
  logic         cap_out_tlast;
  logic [127:0] ren_in_tdata;
  logic         ren_in_tvalid;
  logic         ren_in_tready;
  logic         ren_in_tlast;
  logic [127:0] ren_out_tdata;
  logic         ren_out_tvalid;
  logic         ren_out_tready;
  logic         ren_out_tlast;
  logic         ts_valid;
  logic [31:0]  ts_value;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  chasm_asrc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .cap_in_tdata   (cap_in_tdata),
    .cap_in_tvalid  (cap_in_tvalid),
    .cap_in_tready  (cap_in_tready),
    .cap_in_tlast   (cap_in_tlast),
    .cap_out_tdata  (cap_out_tdata),
    .cap_out_tvalid (cap_out_tvalid),
    .cap_out_tready (cap_out_tready),
    .cap_out_tlast  (cap_out_tlast),
    .ren_in_tdata   (ren_in_tdata),
    .ren_in_tvalid  (ren_in_tvalid),
    .ren_in_tready  (ren_in_tready),
    .ren_in_tlast   (ren_in_tlast),
    .ren_out_tdata  (ren_out_tdata),
    .ren_out_tvalid (ren_out_tvalid),
    .ren_out_tready (ren_out_tready),
    .ren_out_tlast  (ren_out_tlast),
    .ts_valid       (ts_valid),
    .ts_value       (ts_value),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  asrc_tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  asrc_tb_stream_source #(.BEATS(6), .DEPTH(DEPTH)) cap_source (
    .clk    (clk),
    .tdata  (cap_in_tdata),
    .tvalid (cap_in_tvalid),
    .tready (cap_in_tready),
    .tlast  (cap_in_tlast)
  );

  asrc_tb_stream_sink #(.BEATS(6), .DEPTH(DEPTH), .NAME("cap_out")) cap_sink (
    .clk     (clk),
    .reset_n (rst_n),
    .tdata   (cap_out_tdata),
    .tvalid  (cap_out_tvalid),
    .tready  (cap_out_tready),
    .tlast   (cap_out_tlast)
  );

  asrc_tb_stream_source #(.BEATS(2), .DEPTH(DEPTH)) ren_source (
    .clk    (clk),
    .tdata  (ren_in_tdata),
    .tvalid (ren_in_tvalid),
    .tready (ren_in_tready),
    .tlast  (ren_in_tlast)
  );

  asrc_tb_stream_sink #(.BEATS(2), .DEPTH(DEPTH), .NAME("ren_out")) ren_sink (
    .clk     (clk),
    .reset_n (rst_n),
    .tdata   (ren_out_tdata),
    .tvalid  (ren_out_tvalid),
    .tready  (ren_out_tready),
    .tlast   (ren_out_tlast)
  );

  // Case data
  string        case_dir;
  int           reg_count;
  int           cap_in_count;
  int           ren_in_count;
  int           cap_out_count;
  int           ren_out_count;
  int           render_lead;
  int           drift_count;
  int           ts_count;
  logic [31:0]  meta [8];
  logic [43:0]  reg_list [1024];
  logic [31:0]  coef_list [4096];
  logic [31:0]  drift_list [5 * 1024];
  logic [31:0]  peak_list [1024];
  logic [31:0]  ts_list [4096];
  logic [31:0]  ts_expect [3 * 4096];
  logic [31:0]  case_ctrl;

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_option))
      case_option = "";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 4000;
    void'($urandom(seed));
    clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_ps / 2;
    clk_low_ps = clk_ps - clk_high_ps;
    // hclk starts at an offset that is not a multiple of either period and
    // moves with the seed, so every run sees another phase relation.
    hclk_offset_ps = 137 + ((seed * 7919) % 2351);
    clk = 1'b0;
    hclk = 1'b0;
  end

  initial begin
    #1;
    forever begin
      #(clk_low_ps) clk = 1'b1;
      #(clk_high_ps) clk = 1'b0;
    end
  end

  // One low phase of hclk can be made longer (restart sweep); it is zero
  // everywhere else.
  int hclk_stretch_ps;
  initial hclk_stretch_ps = 0;

  initial begin
    #1;
    #(hclk_offset_ps);
    forever begin
      hclk = 1'b1;
      #(HCLK_PS / 2) hclk = 1'b0;
      #(HCLK_PS - HCLK_PS / 2 + hclk_stretch_ps);
      hclk_stretch_ps = 0;
    end
  end

  initial clk_cycle = 0;
  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // Watchdog
  initial begin
    #1;
    #(longint'(watchdog_us) * 1000000);
    $display("BENCH FAIL watchdog: test %s still running after %0d us", test_name, watchdog_us);
    $finish;
  end

  // Failure report
  task automatic fail(input string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %s (t=%0t ns)", message, $time / 1000);
  endtask

  task automatic step(input string message);
    $display("[%0t ns] %s", $time / 1000, message);
  endtask

  task automatic finish_bench();
    int total;

    total = failures + ahb.errors + cap_sink.errors + ren_sink.errors;
    $display("checks done: bench %0d, ahb %0d, cap_out %0d, ren_out %0d failures",
             failures, ahb.errors, cap_sink.errors, ren_sink.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", total, test_name);
    // Block the caller, so that nothing prints after the verdict.
    $finish;
    #1;
  endtask

  // Stream inputs that must refuse every beat
  bit cap_in_forbid;
  bit ren_in_forbid;

  initial begin
    cap_in_forbid = 0;
    ren_in_forbid = 0;
    failures = 0;
  end

  always @(negedge clk) begin
    if (cap_in_forbid && cap_in_tready)
      fail("cap_in_tready high while the core is in reset or the capture path is stopped");
    if (ren_in_forbid && ren_in_tready)
      fail("ren_in_tready high while the core is in reset or the render path is stopped");
    if (rst_n && clk_cycle > 4 && $isunknown({cap_in_tready, ren_in_tready, cap_out_tvalid, ren_out_tvalid}))
      fail("stream handshake output unknown");
  end

  task automatic set_quiet(input bit on);
    cap_in_forbid = on;
    ren_in_forbid = on;
    cap_sink.forbid = on;
    ren_sink.forbid = on;
  endtask

  // Render pacing against received capture instants
  bit     pace_on;
  int     pace_lead;
  longint pace_base;

  initial begin
    pace_on = 0;
    pace_lead = 0;
    pace_base = 0;
  end

  always @(posedge clk) begin
    if (pace_on)
      ren_source.limit = 2 * (int'(cap_sink.total_instants - pace_base) + pace_lead + 1);
  end

  // Waiting
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // Register access
  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int resp);
    ahb.set(0, write, addr, wdata, 0);
    @(negedge hclk);
    ahb.run(1);
    rdata = ahb.list_rdata[0];
    resp = ahb.list_resp[0];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int resp;

    ahb_access(1'b1, addr, data, unused, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h ended with response %0d, expected OKAY", data, addr, resp));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;

    ahb_access(1'b0, addr, 32'h0, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of 0x%03h ended with response %0d, expected OKAY", addr, resp));
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;

    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input int timeout_cycles, input string what);
    logic [31:0] status;
    longint start;

    start = clk_cycle;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        return;
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: STATUS still 0x%08h after %0d cycles (mask 0x%02h, wanted 0x%02h)",
                       what, status, timeout_cycles, mask, value));
        return;
      end
    end
  endtask

  // Case loading
  function automatic bit file_exists(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic int count_lines(input string path);
    int handle;
    int lines;
    logic [31:0] value;

    lines = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    while ($fscanf(handle, "%h", value) == 1)
      lines++;
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string ts_expect_path;

    case_dir = {"tests/cases/", name};
    if (!file_exists({case_dir, "/meta.hex"})) begin
      fail($sformatf("vector case %s is missing (%s/meta.hex)", name, case_dir));
      finish_bench();
    end
    $readmemh({case_dir, "/meta.hex"}, meta, 0, 6);
    reg_count = meta[0];
    cap_in_count = meta[1];
    ren_in_count = meta[2];
    cap_out_count = meta[3];
    ren_out_count = meta[4];
    render_lead = meta[5];
    drift_count = meta[6];

    if (reg_count < 1 || reg_count > 1024)
      fail($sformatf("case %s has %0d register writes", name, reg_count));
    else
      $readmemh({case_dir, "/regs.hex"}, reg_list, 0, reg_count - 1);
    for (int j = 0; j < 4096; j++)
      coef_list[j] = 32'h0;
    if (!file_exists({case_dir, "/coef.hex"}))
      fail($sformatf("case %s has no coef.hex", name));
    else
      $readmemh({case_dir, "/coef.hex"}, coef_list, 0, 4095);

    cap_source.load({case_dir, "/cap_in.hex"}, {case_dir, "/tlast_cap.hex"}, cap_in_count);
    ren_source.load({case_dir, "/ren_in.hex"}, {case_dir, "/tlast_ren.hex"}, ren_in_count);
    cap_sink.load({case_dir, "/cap_out.hex"}, cap_out_count);
    ren_sink.load({case_dir, "/ren_out.hex"}, ren_out_count);

    if (drift_count > 1024)
      fail($sformatf("case %s has %0d drift records, the bench holds 1024", name, drift_count));
    else if (drift_count > 0) begin
      $readmemh({case_dir, "/drift.hex"}, drift_list, 0, 5 * drift_count - 1);
      if (!file_exists({case_dir, "/peak.hex"}))
        fail($sformatf("case %s has drift records but no peak.hex", name));
      else
        $readmemh({case_dir, "/peak.hex"}, peak_list, 0, drift_count - 1);
    end

    // Timestamps carry no count in meta.hex
    ts_count = 0;
    if (file_exists({case_dir, "/ts.hex"})) begin
      ts_count = count_lines({case_dir, "/ts.hex"});
      if (ts_count > 4096) begin
        fail($sformatf("case %s has %0d timestamps, the bench holds 4096", name, ts_count));
        ts_count = 4096;
      end
      $readmemh({case_dir, "/ts.hex"}, ts_list, 0, ts_count - 1);
      ts_expect_path = {case_dir, "/tsexp.hex"};
      if (!file_exists(ts_expect_path))
        ts_expect_path = {case_dir, "/tsinc.hex"};
      if (!file_exists(ts_expect_path))
        fail($sformatf("case %s has timestamps but no expected values", name));
      else
        $readmemh(ts_expect_path, ts_expect, 0, 3 * ts_count - 1);
    end

    case_ctrl = 32'h0;
    if (reg_count >= 1) begin
      if (reg_list[reg_count - 1][43:32] != ADDR_CTRL)
        fail($sformatf("case %s does not end with the CTRL write", name));
      else
        case_ctrl = reg_list[reg_count - 1][31:0];
    end
    $display("case %s: %0d register writes, beats in %0d/%0d, beats out %0d/%0d, lead %0d, drift records %0d, timestamps %0d",
             name, reg_count, cap_in_count, ren_in_count, cap_out_count, ren_out_count,
             render_lead, drift_count, ts_count);
  endtask

  function automatic logic [31:0] case_register(input logic [11:0] addr, input logic [31:0] fallback);
    logic [31:0] value;

    value = fallback;
    for (int i = 0; i < reg_count; i++) begin
      if (reg_list[i][43:32] == addr)
        value = reg_list[i][31:0];
    end
    return value;
  endfunction

  // Coefficient load, pipelined back to back
  task automatic load_coefficients();
    int refused;

    ahb.set(0, 1'b1, ADDR_COEF_ADDR, 32'h0, 0);
    for (int j = 0; j < 4096; j++)
      ahb.set(1 + j, 1'b1, ADDR_COEF_DATA, coef_list[j], 0);
    @(negedge hclk);
    ahb.run(4097);
    refused = 0;
    for (int i = 0; i < 4097; i++) begin
      if (ahb.list_resp[i] != RESP_OKAY)
        refused++;
    end
    if (refused > 0)
      fail($sformatf("coefficient load: %0d of 4097 writes not OKAY", refused));
  endtask

  // Every case write but the final CTRL
  task automatic apply_registers();
    for (int i = 0; i < reg_count - 1; i++)
      ahb_write(reg_list[i][43:32], reg_list[i][31:0]);
  endtask

  // Stream control, always between rising clk edges
  task automatic streams_stop();
    @(posedge clk);
    pace_on = 0;
    cap_source.run = 0;
    ren_source.run = 0;
  endtask

  task automatic streams_start(input bit capture, input bit render);
    @(posedge clk);
    if (capture) begin
      cap_source.limit = DEPTH;
      cap_source.run = 1;
    end
    if (render) begin
      ren_source.run = 1;
      if (render_lead > 0) begin
        pace_lead = render_lead;
        pace_base = cap_sink.total_instants;
        pace_on = 1;
      end else begin
        ren_source.limit = DEPTH;
      end
    end
  endtask

  // Rewind a source to beat 0, dropping a beat that is still offered
  task automatic rewind_source(input bit capture);
    @(posedge clk);
    if (capture) begin
      cap_source.run = 0;
      if (cap_in_tvalid)
        cap_source.drop = 1;
    end else begin
      ren_source.run = 0;
      if (ren_in_tvalid)
        ren_source.drop = 1;
    end
    @(posedge clk);
    if (capture) begin
      cap_source.position = 0;
      cap_source.accepted = 0;
    end else begin
      ren_source.position = 0;
      ren_source.accepted = 0;
    end
  endtask

  task automatic wait_outputs(input int timeout_cycles, input string what);
    longint start;

    start = clk_cycle;
    while (cap_sink.position < cap_out_count || ren_sink.position < ren_out_count) begin
      @(posedge clk);
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: outputs stalled, cap_out %0d of %0d beats, ren_out %0d of %0d beats (cap_in %0d of %0d taken, ren_in %0d of %0d taken)",
                       what, cap_sink.position, cap_out_count, ren_sink.position, ren_out_count,
                       cap_source.position, cap_in_count, ren_source.position, ren_in_count));
        return;
      end
    end
  endtask

  // Both sinks quiet for a while
  task automatic wait_drained(input int quiet_cycles);
    int quiet;

    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (cap_out_tvalid || ren_out_tvalid)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // Reset sequences
  function automatic int hresetn_cycles();
    int cycles;

    cycles = (8 * clk_ps + HCLK_PS - 1) / HCLK_PS;
    return (cycles > 4) ? cycles : 4;
  endfunction

  function automatic int rst_n_ps();
    int length;

    length = 16 * clk_ps;
    return (length > 4 * HCLK_PS) ? length : 4 * HCLK_PS;
  endfunction

  // Quiet stream ports are expected once the pin reset has passed the
  // core's synchronizer and reset tree, which we allow eight clk cycles.
  localparam int RESET_GRACE_CLK = 8;
  localparam int RESET_GRACE_HCLK = 8;

  task automatic core_reset_assert();
    rst_n = 1'b0;
    fork
      begin
        wait_clk(RESET_GRACE_CLK);
        set_quiet(1);
      end
    join_none
  endtask

  task automatic core_reset_pulse(input int length_ps);
    core_reset_assert();
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset_pulse(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Poll with back-to-back write and read pairs of unique values on a
  // scratch register until the first OKAY. A write that gets OKAY must show
  // in the read right behind it, and a refused one must never show.
  task automatic first_access_after_ready(input logic [11:0] scratch, input int timeout_cycles,
                                          input string what);
    longint start;
    int index;
    bit okay;
    int write_resp;
    int read_resp;
    logic [31:0] written;
    logic [31:0] seen;

    start = clk_cycle;
    okay = 0;
    index = 0;
    while (!okay) begin
      for (int i = 0; i < 4; i++) begin
        ahb.set(2 * i, 1'b1, scratch, 32'h5A00_0000 + 32'(index * 4 + i), 0);
        ahb.set(2 * i + 1, 1'b0, scratch, 32'h0, 0);
      end
      @(negedge hclk);
      ahb.run(8);
      for (int i = 0; i < 4; i++) begin
        write_resp = ahb.list_resp[2 * i];
        read_resp = ahb.list_resp[2 * i + 1];
        written = ahb.list_wdata[2 * i];
        seen = ahb.list_rdata[2 * i + 1];
        if (okay && (write_resp != RESP_OKAY || read_resp != RESP_OKAY))
          fail($sformatf("%s: ERROR response after the first OKAY", what));
        if (read_resp == RESP_OKAY && write_resp == RESP_OKAY && seen !== written)
          fail($sformatf("%s: write of 0x%08h got OKAY but the next read returns 0x%08h",
                         what, written, seen));
        if (read_resp == RESP_OKAY && write_resp != RESP_OKAY && seen === written)
          fail($sformatf("%s: refused write of 0x%08h was performed", what, written));
        if (write_resp == RESP_OKAY || read_resp == RESP_OKAY)
          okay = 1;
      end
      index++;
      if (!okay && clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: core not ready within %0d cycles", what, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    ts_valid = 1'b0;
    ts_value = 32'h0;
    scan_en = 1'b0;
    scan_in = 20'h0;
    // The registers start anywhere, and the reset reaches them through the
    // synchronizer, so the outputs are neither taken nor checked until the
    // same grace as for a later reset has passed.
    cap_sink.mute = 1;
    ren_sink.mute = 1;
    fork
      begin
        wait_clk(RESET_GRACE_CLK);
        set_quiet(1);
        cap_sink.mute = 0;
        ren_sink.mute = 0;
      end
    join_none
    wait_hclk(hresetn_cycles() + 2);
    wait_clk(20);
    @(negedge hclk);
    hresetn = 1'b1;
    #($urandom_range(clk_ps - 1));
    rst_n = 1'b1;
    wait_until_ready("power-up");
  endtask

  task automatic wait_until_ready(input string what);
    logic [31:0] status;

    first_access_after_ready(ADDR_CAP_INC_SET, 20000, what);
    read_status(status);
    if (!status[STATUS_READY])
      fail($sformatf("%s: STATUS.core_ready low after an OKAY response", what));
    if (status[STATUS_CAP_RUNNING] || status[STATUS_REN_RUNNING])
      fail($sformatf("%s: a path runs right after reset (STATUS 0x%08h)", what, status));
    ahb_write(ADDR_CAP_INC_SET, 32'h0);
  endtask

  // Bring the paths of a case up from an empty history
  task automatic start_case(input string name, input bit load);
    load_case(name);
    if (load)
      load_coefficients();
    apply_registers();
    streams_start(1, 1);
    set_quiet(0);
    ahb_write(ADDR_CTRL, case_ctrl);
  endtask

  function automatic int case_timeout();
    return 20000 + 600 * (cap_out_count / 6 + ren_out_count / 2 + cap_in_count / 6 + ren_in_count / 2);
  endfunction

  task automatic expect_no_errors(input logic [31:0] mask, input string what);
    ahb_expect(ADDR_ERROR, 32'h0, mask, {what, ": ERROR flags"});
  endtask

  // Frame throughput over 48 instants of both paths in steady state
  task automatic measure_frame();
    longint cap_cycles;
    longint ren_cycles;
    longint frame;
    int first;

    cap_cycles = -1;
    ren_cycles = -1;
    if (cap_sink.instants >= FRAME_INSTANTS + 9) begin
      first = cap_sink.instants - FRAME_INSTANTS - 1;
      if (first > 16)
        first = 16;
      cap_cycles = cap_sink.instant_cycle[first + FRAME_INSTANTS] - cap_sink.instant_cycle[first];
    end
    if (ren_sink.instants >= FRAME_INSTANTS + 9) begin
      first = ren_sink.instants - FRAME_INSTANTS - 1;
      if (first > 16)
        first = 16;
      ren_cycles = ren_sink.instant_cycle[first + FRAME_INSTANTS] - ren_sink.instant_cycle[first];
    end
    if (cap_cycles < 0 || ren_cycles < 0) begin
      fail($sformatf("workload: too few output instants to measure a frame (capture %0d, render %0d)",
                     cap_sink.instants, ren_sink.instants));
      return;
    end
    frame = (cap_cycles > ren_cycles) ? cap_cycles : ren_cycles;
    $display("frame: capture %0d cycles, render %0d cycles for %0d instants",
             cap_cycles, ren_cycles, FRAME_INSTANTS);
    $display("FIGURE frame_cycles %0d", frame);
    if (frame > 24576)
      fail($sformatf("workload: %0d cycles for 48 instants, the limit is 24576", frame));
  endtask

  // Runs
  task automatic test_workload();
    start_case("workload", 1);
    wait_outputs(case_timeout(), "workload");
    measure_frame();
    expect_no_errors(32'hFF, "workload");
  endtask

  task automatic test_plain(input string name);
    start_case(name, 1);
    wait_outputs(case_timeout(), name);
    expect_no_errors(32'hFF, name);
  endtask

  // Register shadow for the RW registers that only software writes
  localparam int SHADOW_COUNT = 9;
  logic [11:0] shadow_addr [SHADOW_COUNT];
  logic [31:0] shadow_mask [SHADOW_COUNT];
  logic [31:0] shadow_reset [SHADOW_COUNT];
  logic [31:0] shadow_value [SHADOW_COUNT];

  initial begin
    shadow_addr[0] = ADDR_CTRL;         shadow_mask[0] = 32'h0000_001F; shadow_reset[0] = 32'h0;
    shadow_addr[1] = ADDR_SYS_PERIOD;   shadow_mask[1] = 32'hFFFF_FFFF; shadow_reset[1] = 32'h5643_5555;
    shadow_addr[2] = ADDR_TS_FILTER;    shadow_mask[2] = 32'h0000_001F; shadow_reset[2] = 32'h6;
    shadow_addr[3] = ADDR_CAP_INC_SET;  shadow_mask[3] = 32'hFFFF_FFFF; shadow_reset[3] = 32'h0;
    shadow_addr[4] = ADDR_REN_INC_SET;  shadow_mask[4] = 32'hFFFF_FFFF; shadow_reset[4] = 32'h0;
    shadow_addr[5] = ADDR_REN_TRIM;     shadow_mask[5] = 32'h0000_1FFF; shadow_reset[5] = 32'h0;
    shadow_addr[6] = ADDR_OCC_LIMIT;    shadow_mask[6] = 32'h0000_FFFF; shadow_reset[6] = 32'h0;
    shadow_addr[7] = ADDR_DRIFT_CTRL;   shadow_mask[7] = 32'h1F1F_F71F; shadow_reset[7] = 32'h0000_8000;
    shadow_addr[8] = ADDR_DRIFT_THRESH; shadow_mask[8] = 32'hFFFF_FFFF; shadow_reset[8] = 32'h0;
    for (int i = 0; i < SHADOW_COUNT; i++)
      shadow_value[i] = shadow_reset[i];
  end

  task automatic shadow_note(input logic [11:0] addr, input logic [31:0] data);
    for (int i = 0; i < SHADOW_COUNT; i++) begin
      if (shadow_addr[i] == addr)
        shadow_value[i] = data;
    end
  endtask

  task automatic shadow_to_reset();
    for (int i = 0; i < SHADOW_COUNT; i++)
      shadow_value[i] = shadow_reset[i];
  endtask

  task automatic shadow_from_case();
    shadow_to_reset();
    for (int i = 0; i < reg_count; i++)
      shadow_note(reg_list[i][43:32], reg_list[i][31:0]);
  endtask

  // Writes that the shadow follows
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    ahb_write(addr, data);
    shadow_note(addr, data);
  endtask

  task automatic shadow_check(input logic [11:0] skip, input string what);
    for (int i = 0; i < SHADOW_COUNT; i++) begin
      if (shadow_addr[i] != skip)
        ahb_expect(shadow_addr[i], shadow_value[i], shadow_mask[i], what);
    end
  endtask

  // Reset values of the read-only registers that reset fixes
  task automatic check_reset_values(input logic [11:0] skip, input string what);
    shadow_to_reset();
    shadow_check(skip, what);
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_STATUS, 32'h1, 32'h7F, what);
    ahb_expect(ADDR_ERROR, 32'h0, 32'hFF, what);
    ahb_expect(ADDR_DRIFT_TARGET, 32'h0, 32'h8001_FFFF, what);
    ahb_expect(ADDR_DRIFT_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_DRIFT_CORR, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_DRIFT_INTEG, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_COEF_ADDR, 32'h0, 32'hFFF, what);
    ahb_expect(ADDR_CAP_PHASE, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(ADDR_REN_PHASE, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  // Drift records
  int          observed_count;
  logic [99:0] observed [1024];
  int          observed_d_count;
  logic [31:0] observed_d [1024];
  bit          polling;
  bit          poller_done;
  int          cap_occupancy_min;
  int          cap_occupancy_max;
  int          ren_occupancy_min;
  int          ren_occupancy_max;

  // DRIFT_PEAK goes with each record, because a product error of a few
  // LSBs moves M but seldom the lag or the validity.
  function automatic logic [99:0] drift_tuple(input logic [31:0] status, input logic [31:0] target,
                                              input logic [31:0] integ, input logic [31:0] peak);
    return {peak, status[24], target[31], target[16:0], status[16:0], integ};
  endfunction

  task automatic read_drift(output logic [99:0] tuple, output logic [31:0] corr);
    logic [31:0] status;
    logic [31:0] target;
    logic [31:0] integ;
    logic [31:0] peak;

    ahb_read(ADDR_DRIFT_STATUS, status);
    ahb_read(ADDR_DRIFT_TARGET, target);
    ahb_read(ADDR_DRIFT_INTEG, integ);
    ahb_read(ADDR_DRIFT_PEAK, peak);
    ahb_read(ADDR_DRIFT_CORR, corr);
    tuple = drift_tuple(status, target, integ, peak);
  endtask

  task automatic poll_drift();
    logic [99:0] first;
    logic [99:0] second;
    logic [31:0] corr_first;
    logic [31:0] corr_second;
    logic [31:0] occupancy;
    int cap_occupancy;
    int ren_occupancy;

    while (polling) begin
      // Take a record only when two reads in a row agree, because a window
      // can end between the reads of one record.
      read_drift(first, corr_first);
      read_drift(second, corr_second);
      if (first == second && first != observed[observed_count - 1] && observed_count < 1024) begin
        observed[observed_count] = first;
        observed_count++;
      end
      if (corr_first == corr_second && corr_first != observed_d[observed_d_count - 1] && observed_d_count < 1024) begin
        observed_d[observed_d_count] = corr_first;
        observed_d_count++;
      end
      ahb_read(ADDR_OCCUPANCY, occupancy);
      cap_occupancy = int'($signed(occupancy[7:0]));
      ren_occupancy = int'($signed(occupancy[23:16]));
      if (cap_occupancy < cap_occupancy_min)
        cap_occupancy_min = cap_occupancy;
      if (cap_occupancy > cap_occupancy_max)
        cap_occupancy_max = cap_occupancy;
      if (ren_occupancy < ren_occupancy_min)
        ren_occupancy_min = ren_occupancy;
      if (ren_occupancy > ren_occupancy_max)
        ren_occupancy_max = ren_occupancy;
      wait_clk(200);
    end
    poller_done = 1;
  endtask

  // Expected records, with repeats merged as the poller merges them
  task automatic compare_drift(input string name);
    logic [99:0] expected [1025];
    logic [31:0] expected_d [1025];
    int expected_count;
    int expected_d_count;
    logic [99:0] tuple;

    expected_count = 1;
    expected[0] = observed[0];
    expected_d_count = 1;
    expected_d[0] = observed_d[0];
    for (int w = 0; w < drift_count; w++) begin
      tuple = {peak_list[w], drift_list[5 * w][0], drift_list[5 * w + 1][31], drift_list[5 * w + 1][16:0],
               drift_list[5 * w + 2][16:0], drift_list[5 * w + 4]};
      if (tuple != expected[expected_count - 1]) begin
        expected[expected_count] = tuple;
        expected_count++;
      end
      if (drift_list[5 * w + 3] != expected_d[expected_d_count - 1]) begin
        expected_d[expected_d_count] = drift_list[5 * w + 3];
        expected_d_count++;
      end
    end

    // The last window may end after the final compared output, so the
    // poller runs on into the tail and may see one more record.
    if (observed_count < expected_count || observed_count > expected_count + 1)
      fail($sformatf("%s: %0d distinct drift records seen, %0d expected", name, observed_count - 1, expected_count - 1));
    for (int i = 1; i < expected_count && i < observed_count; i++) begin
      if (observed[i] != expected[i])
        fail($sformatf("%s: drift record %0d is valid %0b target %0b/0x%05h lag 0x%05h integ 0x%08h peak 0x%08h, expected valid %0b target %0b/0x%05h lag 0x%05h integ 0x%08h peak 0x%08h",
                       name, i, observed[i][67], observed[i][66], observed[i][65:49], observed[i][48:32], observed[i][31:0], observed[i][99:68],
                       expected[i][67], expected[i][66], expected[i][65:49], expected[i][48:32], expected[i][31:0], expected[i][99:68]));
    end
    if (observed_d_count < expected_d_count || observed_d_count > expected_d_count + 1)
      fail($sformatf("%s: %0d distinct DRIFT_CORR values seen, %0d expected", name, observed_d_count - 1, expected_d_count - 1));
    for (int i = 1; i < expected_d_count && i < observed_d_count; i++) begin
      if (observed_d[i] != expected_d[i])
        fail($sformatf("%s: DRIFT_CORR value %0d is 0x%08h, expected 0x%08h", name, i, observed_d[i], expected_d[i]));
    end
    $display("%s: %0d drift records and %0d corrections compared, occupancy capture %0d..%0d, render %0d..%0d",
             name, expected_count - 1, expected_d_count - 1, cap_occupancy_min, cap_occupancy_max,
             ren_occupancy_min, ren_occupancy_max);
  endtask

  task automatic test_drift(input string name);
    logic [99:0] tuple;
    logic [31:0] corr;
    logic [31:0] drift_ctrl;
    logic [31:0] earlier [5];
    logic [31:0] later [5];
    int window;
    int window_instants;
    longint mark;
    logic [11:0] snapshot_addr [5];

    load_case(name);
    if (drift_count == 0)
      fail($sformatf("%s: the case has no drift records", name));
    load_coefficients();
    apply_registers();
    shadow_from_case();
    read_drift(tuple, corr);
    observed_count = 1;
    observed[0] = tuple;
    observed_d_count = 1;
    observed_d[0] = corr;
    cap_occupancy_min = 127;
    cap_occupancy_max = -128;
    ren_occupancy_min = 127;
    ren_occupancy_max = -128;
    streams_start(1, 1);
    set_quiet(0);
    write_reg(ADDR_CTRL, case_ctrl);

    polling = 1;
    poller_done = 0;
    fork
      poll_drift();
    join_none
    wait_outputs(case_timeout(), name);

    // Silent tail: zeros on both inputs, outputs fall to zero once the
    // 128-tap history has passed. The tail runs on windows of four
    // decimated samples whatever the case sets, so that a window that
    // closes early shows in the window spacing.
    drift_ctrl = case_register(ADDR_DRIFT_CTRL, 32'h8000);
    window = 2;
    window_instants = 16 << window;
    @(posedge clk);
    cap_source.zero_fill = 1;
    ren_source.zero_fill = 1;
    cap_sink.zero_from = cap_out_count + 6 * 140;
    ren_sink.zero_from = ren_out_count + 2 * 140;
    mark = cap_sink.total_instants;
    wait (cap_sink.total_instants >= mark + 40);
    polling = 0;
    wait (poller_done);
    compare_drift(name);
    expect_no_errors(32'hFF, name);

    if (case_register(ADDR_DRIFT_THRESH, 32'h0) == 32'h0) begin
      // A zero threshold makes an all-zero window valid, so raise it.
      write_reg(ADDR_DRIFT_THRESH, 32'h1);
    end
    if (window != drift_ctrl[15:12])
      write_reg(ADDR_DRIFT_CTRL, {drift_ctrl[31:16], 4'(window), drift_ctrl[11:0]});
    wait (cap_sink.total_instants >= mark + 140 + 16 + 3 * window_instants);
    snapshot_addr[0] = ADDR_DRIFT_STATUS;
    snapshot_addr[1] = ADDR_DRIFT_TARGET;
    snapshot_addr[2] = ADDR_DRIFT_CORR;
    snapshot_addr[3] = ADDR_DRIFT_INTEG;
    snapshot_addr[4] = ADDR_DRIFT_PEAK;
    for (int i = 0; i < 5; i++)
      ahb_read(snapshot_addr[i], earlier[i]);
    mark = cap_sink.total_instants;
    wait (cap_sink.total_instants >= mark + window_instants + window_instants / 2);
    for (int i = 0; i < 5; i++)
      ahb_read(snapshot_addr[i], later[i]);
    if (later[0][24])
      fail($sformatf("%s: a silent window was taken as valid (DRIFT_STATUS 0x%08h)", name, later[0]));
    if (later[4] != 32'h0)
      fail($sformatf("%s: silent window peak 0x%08h, expected 0", name, later[4]));
    for (int i = 1; i < 4; i++) begin
      if (later[i] != earlier[i])
        fail($sformatf("%s: register 0x%03h moved from 0x%08h to 0x%08h across a silent window",
                       name, snapshot_addr[i], earlier[i], later[i]));
    end
    ahb_expect(ADDR_STATUS, 32'h27, 32'h3F, {name, ": paths and estimator running after the silent window"});
    expect_no_errors(32'hFF, {name, " silent tail"});
    slip_in_window(name, window_instants);
  endtask

  task automatic test_startup();
    logic [31:0] status;

    start_case("startup", 1);
    shadow_from_case();
    step("startup: from power-up, stopped in mid-traffic");
    wait (cap_sink.position >= cap_out_count / 2 || ren_sink.position >= ren_out_count / 2);

    // Stop both paths between instants
    @(posedge clk);
    pace_on = 0;
    cap_source.limit = cap_source.next_boundary();
    ren_source.limit = ren_source.next_boundary();
    write_reg(ADDR_CTRL, case_ctrl & ~32'h3);
    wait_status(32'h1E, 32'h0, 20000, "startup: paths stop");
    wait_drained(600);
    cap_in_forbid = 1;
    ren_in_forbid = 1;
    wait_clk(100);

    // Fill every history word with audio, so that a bank left uncleared
    // by the next start would show in its first 128 instants.
    step("startup: history filled, then a second start");
    rewind_source(1);
    rewind_source(0);
    @(posedge clk);
    cap_sink.compare = 0;
    ren_sink.compare = 0;
    cap_source.wrap = 1;
    ren_source.wrap = 1;
    streams_start(1, 1);
    @(posedge clk);
    pace_on = 0;
    ren_source.limit = DEPTH;
    cap_in_forbid = 0;
    ren_in_forbid = 0;
    write_reg(ADDR_CTRL, case_ctrl);
    wait (cap_source.total_accepted >= 6 * 300 && ren_source.total_accepted >= 2 * 300);
    @(posedge clk);
    cap_source.limit = cap_source.next_boundary();
    ren_source.limit = ren_source.next_boundary();
    write_reg(ADDR_CTRL, case_ctrl & ~32'h3);
    wait_status(32'h1E, 32'h0, 200000, "startup: paths stop after the fill");
    wait_drained(600);
    @(posedge clk);
    cap_sink.compare = 1;
    ren_sink.compare = 1;
    cap_source.wrap = 0;
    ren_source.wrap = 0;

    // Start again from an empty history
    rewind_source(1);
    rewind_source(0);
    cap_sink.restart();
    ren_sink.restart();
    streams_start(1, 1);
    cap_in_forbid = 0;
    ren_in_forbid = 0;
    write_reg(ADDR_CTRL, case_ctrl);
    wait_outputs(case_timeout(), "startup after re-enable");
    expect_no_errors(32'hFF, "startup");
    read_status(status);
    if (status[STATUS_READY] !== 1'b1)
      fail("startup: STATUS.core_ready low at the end");
  endtask

  // In-flight transfer with a reset some time after its address phase
  task automatic transfer_with_core_reset(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                          input int delay_ps, input int length_ps, output int resp);
    longint start;

    ahb.set(0, write, addr, data, 0);
    @(negedge hclk);
    start = ahb.edge_count;
    fork
      ahb.run(1);
    join_none
    #(delay_ps);
    core_reset_pulse(length_ps);
    wait (!ahb.busy);
    resp = ahb.list_resp[0];
    if (resp != RESP_OKAY && resp != RESP_ERROR)
      fail($sformatf("core reset %0d ps after an address phase: transfer ended with %0d", delay_ps, resp));
    else if (ahb.list_done[0] - start > 24)
      fail($sformatf("core reset %0d ps after an address phase: response took %0d hclk cycles",
                     delay_ps, ahb.list_done[0] - start));
  endtask

  task automatic test_core_reset();
    string name;
    int resp;
    int okay_seen;
    logic [31:0] data;

    name = (case_option == "") ? "workload" : case_option;
    load_case(name);
    load_coefficients();
    apply_registers();
    shadow_from_case();
    streams_start(1, 1);
    @(posedge clk);
    cap_source.limit = 6 * (cap_in_count / 12) + 3;
    set_quiet(0);
    write_reg(ADDR_CTRL, case_ctrl);

    // Three beats of a capture instant, then a long core reset with a
    // write in flight while outputs flow. The bench offers beats
    // throughout the reset.
    step("core_reset: reset in mid-instant");
    wait (cap_source.position == cap_source.limit && cap_sink.position >= 6 * 4);
    wait_clk(20);

    // The sinks stop taking beats, so that the reset drops tvalid under a
    // waiting capture beat.
    cap_sink.ready_percent = 0;
    ren_sink.ready_percent = 0;
    for (int i = 0; i < 4000 && !cap_out_tvalid; i++)
      @(posedge clk);
    if (!cap_out_tvalid)
      fail("core_reset: no capture beat waiting before the reset");

    ahb.set(0, 1'b1, ADDR_SYS_PERIOD, 32'h1234_5678, 0);
    @(negedge hclk);
    fork
      ahb.run(1);
    join_none
    #(2 * clk_ps);
    core_reset_assert();
    wait (!ahb.busy);
    if (ahb.list_resp[0] != RESP_OKAY && ahb.list_resp[0] != RESP_ERROR)
      fail("core_reset: write in flight at the reset did not end");
    rewind_source(1);
    rewind_source(0);
    @(posedge clk);
    pace_on = 0;
    cap_source.limit = DEPTH;
    ren_source.limit = DEPTH;
    cap_source.run = 1;
    ren_source.run = 1;
    wait_hclk(RESET_GRACE_HCLK);
    cap_sink.ready_percent = 100;
    ren_sink.ready_percent = 100;
    okay_seen = 0;
    for (int i = 0; i < 16; i++) begin
      ahb_access(i[0], ADDR_CAP_INC_SET, 32'hC0DE_0000 + 32'(i), data, resp);
      if (resp != RESP_ERROR)
        okay_seen++;
    end
    if (okay_seen > 0)
      fail($sformatf("core_reset: %0d accesses during rst_n got OKAY, expected ERROR", okay_seen));
    #(1000000);
    rst_n = 1'b1;
    wait_until_ready("core_reset mid-traffic");
    check_reset_values(12'hFFF, "core_reset mid-traffic");

    step("core_reset: reset in each phase of the handshake");
    // Handshake phases: the reset lands at steps of a third of an hclk
    // period after the address phase.
    for (int step = 0; step < 27; step++) begin
      write_reg(ADDR_SYS_PERIOD, 32'hA5A5_0000 + 32'(step));
      transfer_with_core_reset(step[0] ? 1'b0 : 1'b1, ADDR_SYS_PERIOD, 32'h3C3C_0000 + 32'(step),
                               step * HCLK_PS / 3, rst_n_ps(), resp);
      wait_until_ready($sformatf("core_reset step %0d", step));
      ahb_expect(ADDR_SYS_PERIOD, 32'h5643_5555, 32'hFFFF_FFFF,
                 $sformatf("core_reset step %0d: SYS_PERIOD after the reset", step));
      shadow_to_reset();
    end

    // Restart from an empty history, channel order intact
    step("core_reset: restart");
    load_coefficients();
    apply_registers();
    shadow_from_case();
    streams_stop();
    rewind_source(1);
    rewind_source(0);
    cap_sink.restart();
    ren_sink.restart();
    streams_start(1, 1);
    set_quiet(0);
    write_reg(ADDR_CTRL, case_ctrl);
    wait_outputs(case_timeout(), "core_reset restart");
    expect_no_errors(32'hFF, "core_reset restart");
    test_window0();
  endtask

  // hresetn with a write in flight, then accesses in the first address
  // phase after the release
  task automatic test_ahb_reset();
    string name;
    logic [31:0] old_period;
    logic [31:0] new_period;
    logic [31:0] old_filter;
    logic [31:0] new_filter;
    logic [31:0] status;
    logic [31:0] running;
    logic [31:0] data;
    int delay;
    bit first_write;

    name = (case_option == "") ? "workload" : case_option;
    start_case(name, 1);
    shadow_from_case();
    wait (cap_sink.position >= cap_out_count / 4);
    read_status(running);
    running &= 32'h6;

    for (int iteration = 0; iteration < 22; iteration++) begin
      delay = iteration % 11;
      first_write = iteration[0];
      old_period = $urandom;
      new_period = ~old_period ^ 32'h0001_0000;
      old_filter = 32'($urandom_range(31));
      new_filter = (old_filter + 32'd13) & 32'h1F;
      write_reg(ADDR_TS_FILTER, old_filter);
      write_reg(ADDR_SYS_PERIOD, old_period);

      // write in flight
      if (first_write)
        ahb.set(0, 1'b1, ADDR_TS_FILTER, new_filter, 0);
      else
        ahb.set(0, 1'b1, ADDR_SYS_PERIOD, new_period, 0);
      @(negedge hclk);
      fork
        ahb.run(1);
      join_none
      repeat (delay) @(negedge hclk);
      hresetn = 1'b0;
      repeat (hresetn_cycles()) @(negedge hclk);
      wait (!ahb.busy);

      // release together with the first address phase
      if (first_write) begin
        ahb.set(0, 1'b1, ADDR_SYS_PERIOD, new_period, 0);
        ahb.set(1, 1'b0, ADDR_SYS_PERIOD, 32'h0, 0);
        ahb.set(2, 1'b0, ADDR_TS_FILTER, 32'h0, 0);
      end else begin
        ahb.set(0, 1'b0, ADDR_SYS_PERIOD, 32'h0, 0);
        ahb.set(1, 1'b1, ADDR_TS_FILTER, new_filter, 0);
        ahb.set(2, 1'b0, ADDR_TS_FILTER, 32'h0, 0);
      end
      hresetn = 1'b1;
      ahb.run(3);
      for (int i = 0; i < 3; i++) begin
        if (ahb.list_resp[i] != RESP_OKAY)
          fail($sformatf("ahb_reset %0d: access %0d after the release ended with %0d, expected OKAY",
                         iteration, i, ahb.list_resp[i]));
      end
      if (first_write) begin
        if (ahb.list_rdata[1] !== new_period)
          fail($sformatf("ahb_reset %0d: write in the first address phase lost, SYS_PERIOD 0x%08h expected 0x%08h",
                         iteration, ahb.list_rdata[1], new_period));
        if ((ahb.list_rdata[2] & 32'h1F) !== old_filter && (ahb.list_rdata[2] & 32'h1F) !== new_filter)
          fail($sformatf("ahb_reset %0d: interrupted TS_FILTER write left 0x%08h, expected 0x%02h or 0x%02h",
                         iteration, ahb.list_rdata[2], old_filter, new_filter));
        shadow_note(ADDR_SYS_PERIOD, new_period);
        shadow_note(ADDR_TS_FILTER, ahb.list_rdata[2]);
      end else begin
        if (ahb.list_rdata[0] !== old_period && ahb.list_rdata[0] !== new_period)
          fail($sformatf("ahb_reset %0d: interrupted SYS_PERIOD write left 0x%08h, expected 0x%08h or 0x%08h",
                         iteration, ahb.list_rdata[0], old_period, new_period));
        if ((ahb.list_rdata[2] & 32'h1F) !== new_filter)
          fail($sformatf("ahb_reset %0d: write after the release lost, TS_FILTER 0x%08h expected 0x%02h",
                         iteration, ahb.list_rdata[2], new_filter));
        shadow_note(ADDR_SYS_PERIOD, ahb.list_rdata[0]);
        shadow_note(ADDR_TS_FILTER, new_filter);
      end
      shadow_check(12'hFFF, $sformatf("ahb_reset %0d", iteration));
      read_status(status);
      if ((status & 32'h7) !== (running | 32'h1))
        fail($sformatf("ahb_reset %0d: STATUS 0x%08h, the core must keep running", iteration, status));
      wait_clk($urandom_range(300));
    end

    // A COEF_DATA access moves COEF_ADDR, so one that is cut by hresetn
    // shows whether it was performed once or dropped. The paths run, so the
    // access is refused but still counts.
    for (int iteration = 0; iteration < 12; iteration++) begin
      write_reg(ADDR_COEF_ADDR, 32'd200);
      ahb.set(0, iteration[0], ADDR_COEF_DATA, 32'h0, 0);
      @(negedge hclk);
      fork
        ahb.run(1);
      join_none
      repeat (iteration / 2) @(negedge hclk);
      hresetn = 1'b0;
      repeat (hresetn_cycles()) @(negedge hclk);
      wait (!ahb.busy);
      hresetn = 1'b1;
      ahb.set(0, 1'b0, ADDR_COEF_ADDR, 32'h0, 0);
      ahb.run(1);
      if (ahb.list_resp[0] != RESP_OKAY || ((ahb.list_rdata[0] & 32'hFFF) != 32'd200 && (ahb.list_rdata[0] & 32'hFFF) != 32'd201))
        fail($sformatf("ahb_reset coef %0d: COEF_ADDR 0x%08h (response %0d) after a cut COEF_DATA access, expected 200 or 201",
                       iteration, ahb.list_rdata[0], ahb.list_resp[0]));
      ahb_read(ADDR_COEF_ADDR, data);
      if ((data & 32'hFFF) != (ahb.list_rdata[0] & 32'hFFF))
        fail($sformatf("ahb_reset coef %0d: COEF_ADDR moved from 0x%03h to 0x%03h with no access",
                       iteration, ahb.list_rdata[0] & 32'hFFF, data & 32'hFFF));
      wait_clk($urandom_range(100));
    end
    write_reg(ADDR_ERROR, 32'h1 << ERROR_COEF_LOCKED);

    wait_outputs(case_timeout(), "ahb_reset");
    expect_no_errors(32'hFF, "ahb_reset");
  endtask

  // Random resets at their minimum lengths, then the restart sweep
  task automatic test_resets();
    string name;
    int kind;
    int resp;
    int offset_ps;
    logic [31:0] old_period;
    logic [31:0] new_period;
    logic [31:0] value;
    logic [31:0] ctrl;
    logic [31:0] status;
    bit core_hit;

    name = (case_option == "") ? "startup" : case_option;
    start_case(name, 1);
    shadow_from_case();
    @(posedge clk);
    cap_sink.compare = 0;
    ren_sink.compare = 0;
    cap_source.gap_percent = 30;
    ren_source.gap_percent = 30;
    cap_source.zero_fill = 1;
    ren_source.zero_fill = 1;
    pace_on = 0;
    ren_source.limit = DEPTH;
    cap_sink.ready_percent = 70;
    ren_sink.ready_percent = 70;

    for (int iteration = 0; iteration < 24; iteration++) begin
      kind = $urandom_range(2);
      offset_ps = (iteration % 12) * clk_ps + $urandom_range(clk_ps - 1);
      wait_clk($urandom_range(2000));

      // random configuration change
      if ($urandom_range(3) == 0) begin
        ctrl = case_ctrl & ~32'h3 | 32'($urandom_range(3));
        set_quiet(0);
        write_reg(ADDR_CTRL, ctrl);
      end
      old_period = $urandom;
      new_period = old_period ^ 32'hFFFF_00FF;
      write_reg(ADDR_SYS_PERIOD, old_period);
      read_status(status);

      core_hit = (kind != 1);
      ahb.set(0, 1'b1, ADDR_SYS_PERIOD, new_period, 0);
      @(negedge hclk);
      fork
        ahb.run(1);
      join_none
      #(offset_ps);
      if (kind == 1) begin
        ahb_reset_pulse(hresetn_cycles());
      end else if (kind == 0) begin
        core_reset_pulse(rst_n_ps());
      end else begin
        fork
          core_reset_pulse(rst_n_ps());
          begin
            #($urandom_range(2 * HCLK_PS));
            ahb_reset_pulse(hresetn_cycles());
          end
        join
      end
      wait (!ahb.busy);
      resp = ahb.list_resp[0];
      if (resp == 3)
        fail($sformatf("resets %0d: transfer hung", iteration));

      if (core_hit) begin
        wait_until_ready($sformatf("resets %0d (kind %0d)", iteration, kind));
        check_reset_values(12'hFFF, $sformatf("resets %0d (kind %0d)", iteration, kind));
        // The paths come back on random settings from random history. A
        // core reset may cut an output instant, so the sinks count afresh.
        streams_stop();
        rewind_source(1);
        rewind_source(0);
        cap_sink.restart();
        ren_sink.restart();
        streams_start(1, 1);
        @(posedge clk);
        pace_on = 0;
        ren_source.limit = DEPTH;
        apply_registers();
        shadow_from_case();
        set_quiet(0);
        write_reg(ADDR_CTRL, case_ctrl & ~32'h3 | 32'($urandom_range(1, 3)));
      end else begin
        ahb_read(ADDR_SYS_PERIOD, value);
        if (value !== old_period && value !== new_period)
          fail($sformatf("resets %0d: interrupted write left SYS_PERIOD 0x%08h, expected 0x%08h or 0x%08h",
                         iteration, value, old_period, new_period));
        shadow_note(ADDR_SYS_PERIOD, value);
        shadow_check(12'hFFF, $sformatf("resets %0d (hresetn)", iteration));
        ahb_expect(ADDR_STATUS, status, 32'h1, $sformatf("resets %0d: core_ready after hresetn", iteration));
      end
    end

    // Finally one clean restart, compared with the model
    core_reset_pulse(rst_n_ps());
    wait_until_ready("resets final");
    streams_stop();
    @(posedge clk);
    cap_sink.compare = 1;
    ren_sink.compare = 1;
    cap_source.gap_percent = 0;
    ren_source.gap_percent = 0;
    cap_source.zero_fill = 0;
    ren_source.zero_fill = 0;
    cap_sink.ready_percent = 100;
    ren_sink.ready_percent = 100;
    wait_drained(50);
    load_coefficients();
    apply_registers();
    shadow_from_case();
    rewind_source(1);
    rewind_source(0);
    cap_sink.restart();
    ren_sink.restart();
    streams_start(1, 1);
    set_quiet(0);
    write_reg(ADDR_CTRL, case_ctrl);
    wait_outputs(case_timeout(), "resets final");
    expect_no_errors(32'hFF, "resets final");
    test_restart_sweep();
  endtask

  // Flags that the malformed-input rules give for one input
  function automatic logic [1:0] malformed_flags(input bit capture, input int count, input int beats);
    int index;
    bit skipping;
    logic early;
    logic missing;
    logic last;

    index = 0;
    skipping = 0;
    early = 1'b0;
    missing = 1'b0;
    for (int i = 0; i < count; i++) begin
      last = capture ? cap_source.last[i] : ren_source.last[i];
      if (skipping) begin
        if (last)
          skipping = 0;
      end else if (last) begin
        if (index < beats - 1)
          early = 1'b1;
        index = 0;
      end else if (index == beats - 1) begin
        missing = 1'b1;
        skipping = 1;
        index = 0;
      end else begin
        index++;
      end
    end
    return {missing, early};
  endfunction

  // Occupancy guard and render trim
  // Both outputs are held, so each path stops once its output queue is full
  // and the rest of its input waits in the history. Letting out exactly one
  // output instant then starts exactly one instant, whose occupancy follows
  // from the first OCCUPANCY reading and the slips that the test asks for.
  localparam int GUARD_INSTANTS = 24;
  localparam int ERROR_CAP_SLIP = 4;
  localparam int ERROR_REN_SLIP = 5;

  task automatic release_instant(input bit capture, input string what);
    int target;
    longint start;

    @(posedge clk);
    start = clk_cycle;
    if (capture) begin
      target = cap_sink.position + 6;
      cap_sink.ready_percent = 100;
      wait (cap_sink.position == target || clk_cycle - start > 3000);
      cap_sink.ready_percent = 0;
      if (cap_sink.position != target)
        fail($sformatf("%s: capture output gave %0d beats, expected 6", what, 6 - target + cap_sink.position));
    end else begin
      target = ren_sink.position + 2;
      ren_sink.ready_percent = 100;
      wait (ren_sink.position == target || clk_cycle - start > 3000);
      ren_sink.ready_percent = 0;
      if (ren_sink.position != target)
        fail($sformatf("%s: render output gave %0d beats, expected 2", what, 2 - target + ren_sink.position));
    end
    wait_clk(700);
  endtask

  task automatic expect_occupancy(input bit capture, input int expected, input string what);
    logic [31:0] value;
    int occupancy;

    ahb_read(ADDR_OCCUPANCY, value);
    occupancy = capture ? int'($signed(value[7:0])) : int'($signed(value[23:16]));
    if (occupancy != expected)
      fail($sformatf("%s: %s occupancy %0d, expected %0d (OCCUPANCY 0x%08h)",
                     what, capture ? "capture" : "render", occupancy, expected, value));
  endtask

  task automatic expect_slip(input int flag, input bit expected, input string what);
    logic [31:0] value;

    ahb_read(ADDR_ERROR, value);
    if (value[flag] !== expected)
      fail($sformatf("%s: ERROR.%s is %0b, expected %0b (ERROR 0x%08h)", what,
                     (flag == ERROR_CAP_SLIP) ? "cap_slip" : "ren_slip", value[flag], expected, value));
    if (value[flag])
      write_reg(ADDR_ERROR, 32'h1 << flag);
  endtask

  task automatic test_guard_trim();
    logic [31:0] value;
    longint cap_base;
    longint ren_base;
    longint start;
    int cap_first;
    int ren_first;
    logic [31:0] phase;

    step("guard: occupancy limits and render trim");
    write_reg(ADDR_CTRL, 32'h0);
    wait_status(32'h1E, 32'h0, 20000, "guard: paths stop");
    wait_drained(100);
    streams_stop();
    rewind_source(1);
    rewind_source(0);
    @(posedge clk);
    for (int i = 0; i < 6 * GUARD_INSTANTS; i++)
      cap_source.last[i] = ((i % 6) == 5);
    for (int i = 0; i < 2 * GUARD_INSTANTS; i++)
      ren_source.last[i] = ((i % 2) == 1);
    cap_source.gap_percent = 0;
    ren_source.gap_percent = 0;
    cap_source.zero_fill = 1;
    ren_source.zero_fill = 1;
    cap_source.limit = 6 * GUARD_INSTANTS;
    ren_source.limit = 2 * GUARD_INSTANTS;
    cap_sink.compare = 0;
    ren_sink.compare = 0;
    cap_sink.ready_percent = 0;
    ren_sink.ready_percent = 0;
    write_reg(ADDR_CAP_INC_SET, 32'h0);
    write_reg(ADDR_REN_INC_SET, 32'h0);
    write_reg(ADDR_OCC_LIMIT, 32'h0);
    write_reg(ADDR_REN_TRIM, 32'h0);
    write_reg(ADDR_ERROR, 32'hFF);
    cap_base = cap_sink.total_instants;
    ren_base = ren_sink.total_instants;
    @(posedge clk);
    cap_source.run = 1;
    ren_source.run = 1;
    write_reg(ADDR_CTRL, 32'h7);

    start = clk_cycle;
    wait ((cap_source.position == 6 * GUARD_INSTANTS && ren_source.position == 2 * GUARD_INSTANTS)
          || clk_cycle - start > 40000);
    if (cap_source.position != 6 * GUARD_INSTANTS || ren_source.position != 2 * GUARD_INSTANTS)
      fail($sformatf("guard: inputs took %0d capture and %0d render beats of %0d and %0d with the outputs held",
                     cap_source.position, ren_source.position, 6 * GUARD_INSTANTS, 2 * GUARD_INSTANTS));
    wait_clk(2000);
    ahb_read(ADDR_OCCUPANCY, value);
    cap_first = int'($signed(value[7:0]));
    ren_first = int'($signed(value[23:16]));
    $display("guard: occupancy with the outputs held, capture %0d, render %0d", cap_first, ren_first);
    if (cap_first < 5 || cap_first > GUARD_INSTANTS - 2 || ren_first < 5 || ren_first > GUARD_INSTANTS - 2)
      fail($sformatf("guard: held occupancy capture %0d, render %0d, expected 5 to %0d",
                     cap_first, ren_first, GUARD_INSTANTS - 2));
    ahb_expect(ADDR_CAP_PHASE, 32'h0, 32'hFFFF_FFFF, "guard: capture phase with inc 0");
    ahb_expect(ADDR_REN_PHASE, 32'h0, 32'hFFFF_FFFF, "guard: render phase with inc 0");

    // High limit, one below, at and above the occupancy
    write_reg(ADDR_OCC_LIMIT, 32'(cap_first - 1));
    release_instant(1, "guard high");
    expect_occupancy(1, cap_first - 2, "guard: drop above the high limit");
    expect_slip(ERROR_CAP_SLIP, 1, "guard: drop above the high limit");
    release_instant(1, "guard high");
    expect_occupancy(1, cap_first - 3, "guard: below the high limit");
    expect_slip(ERROR_CAP_SLIP, 0, "guard: below the high limit");
    write_reg(ADDR_OCC_LIMIT, 32'(cap_first - 3));
    release_instant(1, "guard high");
    expect_occupancy(1, cap_first - 4, "guard: occupancy equal to the high limit");
    expect_slip(ERROR_CAP_SLIP, 0, "guard: occupancy equal to the high limit");

    // Low limit, one above and at the occupancy
    write_reg(ADDR_OCC_LIMIT, 32'(cap_first - 3) << 8);
    release_instant(1, "guard low");
    expect_occupancy(1, cap_first - 4, "guard: repeat below the low limit");
    expect_slip(ERROR_CAP_SLIP, 1, "guard: repeat below the low limit");
    write_reg(ADDR_OCC_LIMIT, 32'(cap_first - 4) << 8);
    release_instant(1, "guard low");
    expect_occupancy(1, cap_first - 5, "guard: occupancy equal to the low limit");
    expect_slip(ERROR_CAP_SLIP, 0, "guard: occupancy equal to the low limit");
    write_reg(ADDR_OCC_LIMIT, 32'h0);

    // Render trim: corr = (O - setpoint) << shift
    write_reg(ADDR_REN_TRIM, {19'h0, 5'd4, 8'(ren_first + 3)});
    release_instant(0, "trim");
    ahb_expect(ADDR_REN_PHASE, 32'hFFFF_FFD0, 32'hFFFF_FFFF, "trim: phase after a negative trim");
    expect_occupancy(0, ren_first, "trim: n held by a negative trim");
    release_instant(0, "trim");
    ahb_expect(ADDR_REN_PHASE, 32'hFFFF_FFA0, 32'hFFFF_FFFF, "trim: phase after a second negative trim");
    expect_occupancy(0, ren_first - 1, "trim: n after a second negative trim");
    write_reg(ADDR_REN_TRIM, {19'h0, 5'd0, 8'd5});
    release_instant(0, "trim");
    ahb_expect(ADDR_REN_PHASE, 32'hFFFF_FFA0, 32'hFFFF_FFFF, "trim: phase with the trim shift at 0");
    expect_occupancy(0, ren_first - 2, "trim: n with the trim shift at 0");
    write_reg(ADDR_REN_TRIM, {19'h0, 5'd20, 8'(ren_first - 5)});
    release_instant(0, "trim");
    phase = 32'hFFFF_FFA0 + (32'd3 << 20);
    ahb_expect(ADDR_REN_PHASE, phase, 32'hFFFF_FFFF, "trim: phase after a positive trim");
    expect_occupancy(0, ren_first - 4, "trim: n skipped by a positive trim");
    write_reg(ADDR_REN_TRIM, 32'h0);
    expect_slip(ERROR_REN_SLIP, 0, "trim: no render slip");

    // One drop and one repeat leave the capture count at the input count,
    // and one held and one skipped sample do the same for render.
    @(posedge clk);
    cap_sink.ready_percent = 100;
    ren_sink.ready_percent = 100;
    wait_drained(1500);
    if (cap_sink.total_instants - cap_base != GUARD_INSTANTS)
      fail($sformatf("guard: %0d capture output instants, expected %0d",
                     cap_sink.total_instants - cap_base, GUARD_INSTANTS));
    if (ren_sink.total_instants - ren_base != GUARD_INSTANTS)
      fail($sformatf("trim: %0d render output instants, expected %0d",
                     ren_sink.total_instants - ren_base, GUARD_INSTANTS));
    expect_occupancy(1, -1, "guard: drained");
    expect_occupancy(0, -1, "trim: drained");
  endtask

  // Capture slip inside a drift window
  // A zero threshold makes every silent window valid with lag 0, so against
  // a software target of 1 each window moves DRIFT_INTEG, which gives the
  // window ends. One slip forced just after a window end belongs to the next
  // window. That window must update nothing and clear the target, also with
  // CTRL.target_manual set. Its d would be in use one window after its end,
  // so DRIFT_CORR is compared one window later.
  task automatic slip_in_window(input string name, input int window_instants);
    logic [31:0] ctrl;
    logic [31:0] value;
    logic [31:0] integ_seen;
    logic [31:0] integ_before;
    logic [31:0] corr_before;
    logic [31:0] corr_after;
    longint result_at [2];
    longint start;
    int found;
    int occupancy;
    logic [31:0] limit;

    step($sformatf("%s: capture slip inside a window", name));
    ahb_read(ADDR_CTRL, ctrl);
    write_reg(ADDR_DRIFT_THRESH, 32'h0);
    write_reg(ADDR_DRIFT_TARGET, 32'h8000_0001);
    write_reg(ADDR_CTRL, ctrl | 32'h10);

    // Two window ends in a row
    ahb_read(ADDR_DRIFT_INTEG, integ_seen);
    found = 0;
    start = cap_sink.total_instants;
    while (found < 2 && cap_sink.total_instants - start < 4 * window_instants) begin
      ahb_read(ADDR_DRIFT_INTEG, value);
      if (value != integ_seen) begin
        result_at[found] = cap_sink.total_instants;
        found++;
        integ_seen = value;
      end
    end
    if (found < 2) begin
      fail($sformatf("%s: DRIFT_INTEG moved %0d times in %0d capture instants with a software target, expected 2",
                     name, found, 4 * window_instants));
      return;
    end
    if (result_at[1] - result_at[0] < window_instants - 2 || result_at[1] - result_at[0] > window_instants + 2)
      fail($sformatf("%s: window ends %0d capture instants apart, expected %0d",
                     name, result_at[1] - result_at[0], window_instants));
    integ_before = integ_seen;
    ahb_expect(ADDR_DRIFT_TARGET, 32'h8000_0001, 32'h8001_FFFF, {name, ": software target before the slip"});

    // One slip, limit off again at the flag
    ahb_read(ADDR_OCCUPANCY, value);
    occupancy = int'($signed(value[7:0]));
    limit = (occupancy >= 3) ? 32'(occupancy - 2) : 32'(occupancy + 2) << 8;
    if (occupancy < 0) begin
      fail($sformatf("%s: capture occupancy %0d before the slip", name, occupancy));
      return;
    end
    ahb_write(ADDR_OCC_LIMIT, limit);
    start = cap_sink.total_instants;
    do
      ahb_read(ADDR_ERROR, value);
    while (!value[ERROR_CAP_SLIP] && cap_sink.total_instants - start < 4);
    ahb_write(ADDR_OCC_LIMIT, 32'h0);
    if (!value[ERROR_CAP_SLIP]) begin
      fail($sformatf("%s: no capture slip at occupancy %0d with OCC_LIMIT 0x%04h (ERROR 0x%08h)",
                     name, occupancy, limit[15:0], value));
      return;
    end
    if (cap_sink.total_instants - result_at[1] > window_instants / 4)
      fail($sformatf("%s: slip %0d capture instants after the window end, too late",
                     name, cap_sink.total_instants - result_at[1]));
    write_reg(ADDR_ERROR, 32'h1 << ERROR_CAP_SLIP);

    // After the slip window
    wait (cap_sink.total_instants >= result_at[1] + window_instants + window_instants / 2);
    ahb_read(ADDR_DRIFT_TARGET, value);
    if (value[31])
      fail($sformatf("%s: DRIFT_TARGET 0x%08h still valid after a window with a capture slip (target_manual set)",
                     name, value));
    ahb_expect(ADDR_DRIFT_INTEG, integ_before, 32'hFFFF_FFFF, {name, ": DRIFT_INTEG after the slip window"});
    ahb_read(ADDR_DRIFT_CORR, corr_before);

    // The next valid window sets the target and nothing else
    wait (cap_sink.total_instants >= result_at[1] + 2 * window_instants + window_instants / 2);
    ahb_read(ADDR_DRIFT_CORR, corr_after);
    if (corr_after != corr_before)
      fail($sformatf("%s: DRIFT_CORR moved from 0x%08h to 0x%08h after the slip window",
                     name, corr_before, corr_after));
    ahb_expect(ADDR_DRIFT_INTEG, integ_before, 32'hFFFF_FFFF, {name, ": DRIFT_INTEG after the window that follows the slip"});
    ahb_expect(ADDR_DRIFT_TARGET, 32'h8000_0000, 32'h8001_FFFF, {name, ": target from the first valid window after the slip"});
    ahb_expect(ADDR_STATUS, 32'h27, 32'h3F, {name, ": paths and estimator running after the slip"});
    expect_no_errors(32'hFF, {name, " slip window"});
  endtask

  task automatic test_streams();
    logic [1:0] cap_flags;
    logic [1:0] ren_flags;
    logic [31:0] expected;

    load_case("malformed");
    load_coefficients();
    apply_registers();
    shadow_from_case();
    @(posedge clk);
    cap_source.gap_percent = 40;
    ren_source.gap_percent = 40;
    cap_sink.ready_percent = 55;
    ren_sink.ready_percent = 55;
    streams_start(1, 1);
    set_quiet(0);
    write_reg(ADDR_CTRL, case_ctrl);
    wait_outputs(3 * case_timeout(), "streams");
    wait_clk(200);

    cap_flags = malformed_flags(1, cap_in_count, 6);
    ren_flags = malformed_flags(0, ren_in_count, 2);
    expected = {28'h0, ren_flags, cap_flags};
    if (expected == 32'h0)
      fail("streams: the malformed case has no early or missing tlast");
    ahb_expect(ADDR_ERROR, expected, 32'hFF, "streams: malformed flags");
    write_reg(ADDR_ERROR, expected);
    ahb_expect(ADDR_ERROR, 32'h0, 32'hFF, "streams: flags cleared by writing ones");

    test_guard_trim();
  endtask

  // Sparse prototype at phase 0
  // With inc = 0 every instant sits at phase 0, so tap k uses entry 64k
  // (k < 64) or 64(127 - k) + 63 with its delta at full weight (k >= 64).
  // Taps 0 to 8 carry -2^17, which makes an output the negated sum of the
  // last nine inputs, and tap 127 carries -2^16 for a half-step rounding.
  localparam int SPARSE_INSTANTS = 160;
  localparam int SPARSE_WINDOW = 9;
  localparam logic [17:0] SPARSE_WINDOW_COEF = 18'h20000;
  localparam logic [17:0] SPARSE_TAIL_COEF = 18'h30000;

  logic signed [23:0] sparse_x [SPARSE_INSTANTS][32];

  function automatic logic signed [23:0] sparse_sample(input int m, input int channel);
    int first;
    int kind;
    int offset;
    logic signed [23:0] noise;

    noise = 24'($urandom);
    if (m < 28)
      return noise >>> 3;
    if (m >= 130)
      return 24'sd0;

    // Boundary events every 17 instants, their kind rotated per channel
    first = 28 + 17 * ((m - 28) / 17);
    offset = m - first;
    kind = ((m - 28) / 17 + channel) % 6;
    if (first > 113)
      return 24'sd0;
    case (kind)
      0: return (offset == 0) ? -24'sh7FFFFF : 24'sd0;
      1: return (offset == 0) ? 24'sh800000 : 24'sd0;
      2: return (offset < 2) ? 24'sh400000 : 24'sd0;
      3: return (offset == 0) ? 24'sh400000 : ((offset == 1) ? 24'sh400001 : 24'sd0);
      4: return (offset < 9) ? 24'sh7FFFFF : 24'sd0;
      default: return (offset < 8) ? 24'sh800000 : 24'sd0;
    endcase
  endfunction

  function automatic logic [23:0] sparse_output(input int n, input int channel);
    longint acc;
    longint rounded;

    acc = 0;
    for (int k = 0; k < SPARSE_WINDOW; k++) begin
      if (n - k >= 0)
        acc += longint'(sparse_x[n - k][channel]) * -131072;
    end
    if (n >= 127)
      acc += longint'(sparse_x[n - 127][channel]) * -65536;
    rounded = (acc + 65536) >>> 17;
    if (rounded > 8388607)
      rounded = 8388607;
    if (rounded < -8388608)
      rounded = -8388608;
    return rounded[23:0];
  endfunction

  task automatic test_sparse_prototype();
    logic [31:0] entry;
    logic [23:0] y;
    int saturated;

    step("sparse prototype: saturation and the last tap");
    write_reg(ADDR_CTRL, 32'h0);
    wait_status(32'h1E, 32'h0, 20000, "sparse: paths stop");
    wait_drained(100);
    streams_stop();
    rewind_source(1);
    rewind_source(0);

    // Only entries 64i and 64i + 63 are read at phase 0
    for (int i = 0; i < 64; i++) begin
      entry = (i < SPARSE_WINDOW) ? {SPARSE_WINDOW_COEF, 14'h0} : 32'h0;
      ahb.set(2 * i, 1'b1, ADDR_COEF_ADDR, 32'(64 * i), 0);
      ahb.set(2 * i + 1, 1'b1, ADDR_COEF_DATA, entry, 0);
      entry = (i == 0) ? {SPARSE_TAIL_COEF, 14'h0} : 32'h0;
      ahb.set(128 + 2 * i, 1'b1, ADDR_COEF_ADDR, 32'(64 * i + 63), 0);
      ahb.set(128 + 2 * i + 1, 1'b1, ADDR_COEF_DATA, entry, 0);
    end
    @(negedge hclk);
    ahb.run(256);
    for (int i = 0; i < 256; i++) begin
      if (ahb.list_resp[i] != RESP_OKAY)
        fail($sformatf("sparse: coefficient access %0d ended with %0d", i, ahb.list_resp[i]));
    end
    write_reg(ADDR_CAP_INC_SET, 32'h0);
    write_reg(ADDR_REN_INC_SET, 32'h0);
    write_reg(ADDR_OCC_LIMIT, 32'h0);
    write_reg(ADDR_REN_TRIM, 32'h0);
    write_reg(ADDR_ERROR, 32'hFF);

    // Inputs with random bits 31:24, which the core must ignore
    for (int m = 0; m < SPARSE_INSTANTS; m++)
      for (int c = 0; c < 32; c++)
        sparse_x[m][c] = sparse_sample(m, c);
    for (int m = 0; m < SPARSE_INSTANTS; m++) begin
      for (int b = 0; b < 6; b++) begin
        for (int s = 0; s < 4; s++)
          cap_source.beat[6 * m + b][32 * s +: 32] = {8'($urandom), sparse_x[m][4 * b + s]};
        cap_source.last[6 * m + b] = (b == 5);
      end
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 4; s++)
          ren_source.beat[2 * m + b][32 * s +: 32] = {8'($urandom), sparse_x[m][24 + 4 * b + s]};
        ren_source.last[2 * m + b] = (b == 1);
      end
    end

    // Expected outputs, one instant per input instant
    saturated = 0;
    for (int n = 0; n < SPARSE_INSTANTS; n++) begin
      for (int c = 0; c < 32; c++) begin
        y = sparse_output(n, c);
        if (y == 24'h7FFFFF || y == 24'h800000)
          saturated++;
        if (c < 24)
          cap_sink.expected[6 * n + c / 4][32 * (c % 4) +: 32] = {{8{y[23]}}, y};
        else
          ren_sink.expected[2 * n + (c - 24) / 4][32 * (c % 4) +: 32] = {{8{y[23]}}, y};
      end
    end
    $display("sparse prototype: %0d instants, %0d outputs at full scale", SPARSE_INSTANTS, saturated);

    @(posedge clk);
    cap_source.count = 6 * SPARSE_INSTANTS;
    ren_source.count = 2 * SPARSE_INSTANTS;
    cap_in_count = 6 * SPARSE_INSTANTS;
    ren_in_count = 2 * SPARSE_INSTANTS;
    cap_out_count = 6 * SPARSE_INSTANTS;
    ren_out_count = 2 * SPARSE_INSTANTS;
    cap_sink.count = cap_out_count;
    ren_sink.count = ren_out_count;
    cap_sink.restart();
    ren_sink.restart();
    cap_sink.compare = 1;
    ren_sink.compare = 1;
    cap_source.zero_fill = 0;
    ren_source.zero_fill = 0;
    cap_source.limit = cap_in_count;
    ren_source.limit = ren_in_count;
    cap_source.run = 1;
    ren_source.run = 1;
    set_quiet(0);
    write_reg(ADDR_CTRL, 32'h7);
    wait_outputs(case_timeout(), "sparse prototype");
    wait_clk(1500);
    if (cap_sink.position != cap_out_count || ren_sink.position != ren_out_count)
      fail($sformatf("sparse: %0d capture and %0d render beats, expected %0d and %0d",
                     cap_sink.position, ren_sink.position, cap_out_count, ren_out_count));
    expect_no_errors(32'hFF, "sparse prototype");
  endtask

  task automatic test_coef();
    string name;
    int mismatches;
    int refused;

    name = (case_option == "") ? "fold" : case_option;
    load_case(name);
    load_coefficients();

    // Read-back of every entry
    ahb.set(0, 1'b1, ADDR_COEF_ADDR, 32'h0, 0);
    for (int j = 0; j < 4096; j++)
      ahb.set(1 + j, 1'b0, ADDR_COEF_DATA, 32'h0, 0);
    @(negedge hclk);
    ahb.run(4097);
    mismatches = 0;
    refused = 0;
    for (int j = 0; j < 4096; j++) begin
      if (ahb.list_resp[1 + j] != RESP_OKAY)
        refused++;
      else if (ahb.list_rdata[1 + j] !== coef_list[j]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("coef: entry %0d reads 0x%08h, written 0x%08h", j, ahb.list_rdata[1 + j], coef_list[j]));
      end
    end
    if (mismatches > 0 || refused > 0)
      fail($sformatf("coef: %0d entries differ and %0d reads not OKAY", mismatches, refused));
    ahb_expect(ADDR_COEF_ADDR, 32'h0, 32'hFFF, "coef: address wrapped after 4096 reads");

    // Wrap and the read-modify-write of one slot
    write_reg(ADDR_COEF_ADDR, 32'd4094);
    ahb_expect(ADDR_COEF_DATA, coef_list[4094], 32'hFFFF_FFFF, "coef: entry 4094");
    ahb_expect(ADDR_COEF_DATA, coef_list[4095], 32'hFFFF_FFFF, "coef: entry 4095");
    ahb_expect(ADDR_COEF_DATA, coef_list[0], 32'hFFFF_FFFF, "coef: entry 0 after the wrap");
    ahb_expect(ADDR_COEF_ADDR, 32'd1, 32'hFFF, "coef: address after the wrap");
    write_reg(ADDR_COEF_ADDR, 32'd1029);
    write_reg(ADDR_COEF_DATA, ~coef_list[1029]);
    write_reg(ADDR_COEF_ADDR, 32'd1028);
    ahb_expect(ADDR_COEF_DATA, coef_list[1028], 32'hFFFF_FFFF, "coef: slot 0 beside a written slot");
    ahb_expect(ADDR_COEF_DATA, ~coef_list[1029], 32'hFFFF_FFFF, "coef: written slot 1");
    ahb_expect(ADDR_COEF_DATA, coef_list[1030], 32'hFFFF_FFFF, "coef: slot 2 beside a written slot");
    ahb_expect(ADDR_COEF_DATA, coef_list[1031], 32'hFFFF_FFFF, "coef: slot 3 beside a written slot");
    write_reg(ADDR_COEF_ADDR, 32'd1029);
    write_reg(ADDR_COEF_DATA, coef_list[1029]);

    // Wrong size and unaligned transfers get ERROR and do nothing
    write_reg(ADDR_COEF_ADDR, 32'd77);
    ahb.set(0, 1'b1, ADDR_CTRL, 32'h3, 0);
    ahb.list_size[0] = 3'd0;
    ahb.set(1, 1'b1, ADDR_CTRL, 32'h3, 0);
    ahb.list_size[1] = 3'd1;
    ahb.set(2, 1'b1, ADDR_COEF_ADDR + 12'h1, 32'h0, 0);
    ahb.set(3, 1'b1, ADDR_COEF_ADDR + 12'h2, 32'h0, 0);
    ahb.set(4, 1'b0, ADDR_COEF_DATA + 12'h2, 32'h0, 0);
    ahb.set(5, 1'b1, ADDR_COEF_DATA, 32'h0, 2);
    ahb.list_size[5] = 3'd3;
    ahb.set(6, 1'b0, ADDR_COEF_DATA, 32'h0, 0);
    ahb.list_size[6] = 3'd1;
    ahb.set(7, 1'b1, ADDR_CTRL + 12'h3, 32'h3, 1);
    @(negedge hclk);
    ahb.run(8);
    for (int i = 0; i < 8; i++) begin
      if (ahb.list_resp[i] != RESP_ERROR)
        fail($sformatf("coef: illegal transfer %0d (address 0x%03h, size %0d) ended with %0d, expected ERROR",
                       i, ahb.list_addr[i], ahb.list_size[i], ahb.list_resp[i]));
    end
    ahb_expect(ADDR_CTRL, 32'h0, 32'h1F, "coef: CTRL after illegal transfers");
    ahb_expect(ADDR_COEF_ADDR, 32'd77, 32'hFFF, "coef: COEF_ADDR after illegal transfers");
    ahb_expect(ADDR_STATUS, 32'h1, 32'h1F, "coef: no path started by illegal transfers");

    // Unlisted addresses read 0 and ignore writes
    write_reg(12'h05C, 32'hFFFF_FFFF);
    write_reg(12'h07C, 32'hFFFF_FFFF);
    write_reg(12'h088, 32'hFFFF_FFFF);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    ahb_expect(12'h05C, 32'h0, 32'hFFFF_FFFF, "coef: unlisted 0x05C");
    ahb_expect(12'h07C, 32'h0, 32'hFFFF_FFFF, "coef: unlisted 0x07C");
    ahb_expect(12'h088, 32'h0, 32'hFFFF_FFFF, "coef: unlisted 0x088");
    ahb_expect(12'h400, 32'h0, 32'hFFFF_FFFF, "coef: unlisted 0x400");
    ahb_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "coef: unlisted 0xFFC");
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "coef: ID");
    ahb_expect(ADDR_DRIFT_STATUS, 32'h0, 32'h8000_0000, "coef: clamp flag reads 0");

    // Arrival order against the enable: the write before it lands, the
    // accesses after it are refused but still move the address.
    apply_registers();
    shadow_from_case();
    ahb.set(0, 1'b1, ADDR_COEF_ADDR, 32'd100, 0);
    ahb.set(1, 1'b1, ADDR_COEF_DATA, ~coef_list[100], 0);
    ahb.set(2, 1'b1, ADDR_CTRL, case_ctrl, 0);
    ahb.set(3, 1'b1, ADDR_COEF_DATA, ~coef_list[101], 0);
    ahb.set(4, 1'b0, ADDR_COEF_DATA, 32'h0, 0);
    ahb.set(5, 1'b0, ADDR_COEF_ADDR, 32'h0, 0);
    ahb.set(6, 1'b0, ADDR_ERROR, 32'h0, 0);
    @(negedge hclk);
    ahb.run(7);
    for (int i = 0; i < 7; i++) begin
      if (ahb.list_resp[i] != RESP_OKAY)
        fail($sformatf("coef: locked sequence access %0d ended with %0d, expected OKAY", i, ahb.list_resp[i]));
    end
    if (ahb.list_rdata[4] !== 32'h0)
      fail($sformatf("coef: read of a locked entry returned 0x%08h, expected 0", ahb.list_rdata[4]));
    if ((ahb.list_rdata[5] & 32'hFFF) !== 32'd103)
      fail($sformatf("coef: COEF_ADDR 0x%03h after refused accesses, expected 103", ahb.list_rdata[5]));
    if (!ahb.list_rdata[6][ERROR_COEF_LOCKED])
      fail($sformatf("coef: ERROR.coef_locked not set by a refused access (ERROR 0x%08h)", ahb.list_rdata[6]));
    shadow_note(ADDR_CTRL, case_ctrl);

    write_reg(ADDR_CTRL, 32'h0);
    wait_status(32'h1E, 32'h0, 20000, "coef: paths stop");
    write_reg(ADDR_ERROR, 32'h1 << ERROR_COEF_LOCKED);
    ahb_expect(ADDR_ERROR, 32'h0, 32'h1 << ERROR_COEF_LOCKED, "coef: coef_locked cleared");
    write_reg(ADDR_COEF_ADDR, 32'd100);
    ahb_expect(ADDR_COEF_DATA, ~coef_list[100], 32'hFFFF_FFFF, "coef: write just before the enable");
    ahb_expect(ADDR_COEF_DATA, coef_list[101], 32'hFFFF_FFFF, "coef: refused write left the entry");
    write_reg(ADDR_COEF_ADDR, 32'd100);
    write_reg(ADDR_COEF_DATA, coef_list[100]);
    ahb_expect(ADDR_ERROR, 32'h0, 32'h1 << ERROR_COEF_LOCKED, "coef: accesses while stopped are not refused");

    // The restored table converts the case
    streams_start(1, 1);
    set_quiet(0);
    write_reg(ADDR_CTRL, case_ctrl);
    wait_outputs(case_timeout(), {"coef ", name});
    expect_no_errors(32'hFF, {"coef ", name});

    test_sparse_prototype();
  endtask

  task automatic test_tracker();
    logic [31:0] value [3];
    logic [11:0] addr [3];
    string label [3];
    bit traffic;

    load_case("tracker");
    if (ts_count == 0)
      fail("tracker: the case has no timestamps");
    traffic = (cap_in_count > 0 || ren_in_count > 0);
    if (traffic)
      load_coefficients();
    apply_registers();
    shadow_from_case();
    if (traffic)
      streams_start(1, 1);
    set_quiet(0);
    write_reg(ADDR_CTRL, case_ctrl);
    addr[0] = ADDR_CODEC_PERIOD;
    addr[1] = ADDR_CAP_INC;
    addr[2] = ADDR_REN_INC;
    label[0] = "CODEC_PERIOD";
    label[1] = "CAP_INC";
    label[2] = "REN_INC";

    // A new pair is in use after the division (80 cycles) and the next
    // phase update, so each check waits out a whole instant.
    for (int i = 0; i < ts_count; i++) begin
      @(negedge clk);
      ts_valid = 1'b1;
      ts_value = ts_list[i];
      @(negedge clk);
      ts_valid = 1'b0;
      ts_value = $urandom;
      wait_clk(700);
      for (int r = 0; r < 3; r++) begin
        ahb_read(addr[r], value[r]);
        if (value[r] !== ts_expect[3 * i + r])
          fail($sformatf("tracker: after timestamp %0d (0x%08h) %s reads 0x%08h, expected 0x%08h",
                         i, ts_list[i], label[r], value[r], ts_expect[3 * i + r]));
      end
    end
    if (traffic) begin
      wait_outputs(case_timeout(), "tracker");
      expect_no_errors(32'hFF, "tracker");
    end

    tracker_after_reset();
  endtask

  // A timestamp pulse is placed at each cycle around the rst_n release. It
  // is either dropped, because the core is still in reset, or taken as the
  // first timestamp with the value that was driven. Nothing from before the
  // reset may survive, so the next timestamp after ready only stores.
  task automatic tracker_after_reset();
    localparam logic [31:0] STAMP_EARLY = 32'h0000_9858;
    localparam logic [31:0] STAMP_FIRST = 32'h0000_9C40;
    localparam logic [31:0] STAMP_SECOND = 32'h0000_F283;
    logic [31:0] first_period;
    logic [31:0] second_period;
    logic [31:0] filtered;
    logic [31:0] update;
    logic [31:0] cap_inc;
    logic [31:0] ren_inc;

    step("tracker: timestamps around a core reset");
    update = (STAMP_SECOND - STAMP_FIRST) << 16;
    for (int offset = -3; offset <= 5; offset++) begin
      // Old stamps that a reset must forget
      @(negedge clk);
      ts_valid = 1'b1;
      ts_value = 32'h1234_0000 + 32'(offset);
      @(negedge clk);
      ts_valid = 1'b0;
      wait_clk(5);

      @(negedge clk);
      core_reset_assert();
      repeat (24) @(negedge clk);
      for (int t = -4; t <= 6; t++) begin
        if (t == 0)
          rst_n = 1'b1;
        ts_valid = (t == offset);
        ts_value = (t == offset) ? STAMP_EARLY : 32'($urandom);
        @(negedge clk);
      end
      ts_valid = 1'b0;
      wait_until_ready($sformatf("tracker reset, pulse at %0d", offset));

      @(negedge clk);
      ts_valid = 1'b1;
      ts_value = STAMP_FIRST;
      @(negedge clk);
      ts_valid = 1'b0;
      wait_clk(300);
      ahb_read(ADDR_CODEC_PERIOD, first_period);
      ahb_read(ADDR_CAP_INC, cap_inc);
      ahb_read(ADDR_REN_INC, ren_inc);
      @(negedge clk);
      ts_valid = 1'b1;
      ts_value = STAMP_SECOND;
      @(negedge clk);
      ts_valid = 1'b0;
      wait_clk(300);
      ahb_read(ADDR_CODEC_PERIOD, second_period);

      if (first_period == 32'h0) begin
        if (cap_inc != 32'h0 || ren_inc != 32'h0)
          fail($sformatf("tracker, pulse at %0d: CAP_INC 0x%08h and REN_INC 0x%08h before P exists",
                         offset, cap_inc, ren_inc));
        if (second_period != update)
          fail($sformatf("tracker, pulse at %0d: CODEC_PERIOD 0x%08h after the second timestamp, expected 0x%08h",
                         offset, second_period, update));
      end else begin
        filtered = first_period + 32'($signed(update - first_period) >>> 6);
        if (first_period != (STAMP_FIRST - STAMP_EARLY) << 16)
          fail($sformatf("tracker, pulse at %0d: CODEC_PERIOD 0x%08h after the first timestamp, expected 0 or 0x%08h",
                         offset, first_period, (STAMP_FIRST - STAMP_EARLY) << 16));
        else if (second_period != filtered)
          fail($sformatf("tracker, pulse at %0d: CODEC_PERIOD 0x%08h after the second timestamp, expected 0x%08h",
                         offset, second_period, filtered));
      end
    end
  endtask

  task automatic test_enable();
    string name;
    logic [31:0] status;
    int boundary;
    int lead;
    longint start;
    bit held_low;

    name = (case_option == "") ? "workload" : case_option;
    load_case(name);
    load_coefficients();
    apply_registers();
    shadow_from_case();

    // Capture enabled while render output waits on tready
    step("enable: capture enabled with render output held");
    @(posedge clk);
    ren_sink.ready_percent = 0;
    ren_source.limit = DEPTH;
    ren_source.run = 1;
    ren_in_forbid = 0;
    ren_sink.forbid = 0;
    write_reg(ADDR_CTRL, case_ctrl & ~32'h1);
    start = clk_cycle;
    wait (ren_out_tvalid || clk_cycle - start > 20000);
    if (!ren_out_tvalid)
      fail("enable: render output never became valid");
    wait_clk(1500);
    ahb.set(0, 1'b1, ADDR_CTRL, case_ctrl, 0);
    for (int i = 1; i < 40; i++)
      ahb.set(i, 1'b0, ADDR_STATUS, 32'h0, (i == 1) ? 0 : 3);
    held_low = 1;
    fork
      begin
        while (held_low) begin
          @(posedge clk);
          if (held_low && !ren_out_tvalid)
            fail("enable: ren_out_tvalid fell while tready was low");
        end
      end
    join_none
    cap_in_forbid = 0;
    cap_sink.forbid = 0;
    @(negedge hclk);
    ahb.run(40);
    held_low = 0;
    shadow_note(ADDR_CTRL, case_ctrl);
    for (int i = 0; i < 40; i++) begin
      if (ahb.list_resp[i] != RESP_OKAY)
        fail($sformatf("enable: access %0d around the capture enable ended with %0d, expected OKAY", i, ahb.list_resp[i]));
      else if (i > 0 && !ahb.list_rdata[i][STATUS_READY])
        fail($sformatf("enable: STATUS.core_ready low (0x%08h) while capture starts", ahb.list_rdata[i]));
    end
    boundary = 6 * (cap_in_count / 12);
    @(posedge clk);
    cap_source.limit = boundary + 3;
    cap_source.run = 1;
    cap_in_forbid = 0;
    cap_sink.forbid = 0;
    ren_sink.ready_percent = 100;

    // Capture disabled after three beats of an instant
    step("enable: capture disabled in mid-instant");
    wait (cap_source.position == boundary + 3 && cap_sink.position >= 6 * 4);
    write_reg(ADDR_CTRL, case_ctrl & ~32'h1);
    wait_clk(50);
    @(posedge clk);
    cap_source.limit = boundary + 6;
    start = clk_cycle;
    wait (cap_source.position == boundary + 6 || clk_cycle - start > 3000);
    if (cap_source.position != boundary + 6)
      fail($sformatf("enable: capture took %0d of the 6 beats of its last instant after the disable",
                     cap_source.position - boundary));

    // From here beat 0 of a fresh history is offered and must wait.
    @(posedge clk);
    cap_source.position = 0;
    cap_source.accepted = 0;
    cap_source.limit = DEPTH;
    wait_clk(2);
    if (cap_source.position != 0)
      fail("enable: capture accepted a beat of a new instant after the disable");
    wait_status(32'h0A, 32'h0, 20000, "enable: capture stops");
    wait_clk(20);
    cap_in_forbid = 1;
    start = clk_cycle;
    while (cap_out_tvalid || clk_cycle - start < 50)
      @(posedge clk);
    if (cap_source.position != 0)
      fail("enable: capture accepted a beat while stopping");
    ahb_expect(ADDR_STATUS, 32'h5, 32'h1F, "enable: render runs on, capture stopped");
    cap_sink.restart();
    cap_in_forbid = 0;
    write_reg(ADDR_CTRL, case_ctrl);
    wait_outputs(case_timeout(), "enable after the capture restart");
    expect_no_errors(32'hFF, "enable: whole instant before the stop");

    // Render enabled long after capture, with the estimator on
    step("enable: render enabled long after capture");
    write_reg(ADDR_CTRL, 32'h0);
    wait_status(32'h1E, 32'h0, 20000, "enable: both paths stop");
    wait_drained(100);
    load_case("drift_step");
    load_coefficients();
    apply_registers();
    shadow_from_case();
    streams_stop();
    rewind_source(1);
    rewind_source(0);
    @(posedge clk);
    cap_sink.compare = 0;
    ren_sink.compare = 0;
    cap_source.zero_fill = 1;
    ren_source.zero_fill = 1;
    cap_source.limit = DEPTH;
    cap_source.run = 1;
    start = cap_sink.total_instants;
    write_reg(ADDR_CTRL, (case_ctrl & ~32'h2) | 32'h9);
    wait (cap_sink.total_instants >= start + 100);
    read_status(status);
    if (status[STATUS_DRIFT_RUNNING])
      fail($sformatf("enable: drift estimator runs with render disabled (STATUS 0x%08h)", status));

    lead = (render_lead > 0) ? render_lead : 48;
    @(posedge clk);
    pace_lead = lead;
    pace_base = cap_sink.total_instants;
    pace_on = 1;
    ren_source.run = 1;
    write_reg(ADDR_CTRL, case_ctrl | 32'hB);
    wait_status(32'h26, 32'h26, 20000, "enable: estimator starts with both paths");
    start = cap_sink.total_instants;
    wait (cap_sink.total_instants >= start + lead + 64);
    write_reg(ADDR_ERROR, 32'hFF);
    start = cap_sink.total_instants;
    wait (cap_sink.total_instants >= start + 128);
    ahb_expect(ADDR_ERROR, 32'h0, 32'h1 << ERROR_SYNC_LOST, "enable: no sync loss once the render lead holds");
    ahb_expect(ADDR_STATUS, 32'h27, 32'h3F, "enable: estimator still running");

    restart_at_window_end(case_ctrl | 32'hB);
    test_stop_sweep();
  endtask

  // Estimator restart while a window is being finished
  // With a window of one decimated sample and capture instants back to back,
  // window results come every 16 * 512 cycles. We time the restart (drift
  // off, then on) into the few hundred cycles between the last capture
  // sample of a window and its result. The window is still applied, and the
  // target must then be cleared, because CTRL.target_manual is clear.
  localparam int WINDOW_CYCLES = 16 * 512;

  task automatic restart_at_window_end(input logic [31:0] ctrl);
    logic [31:0] drift_ctrl;
    logic [31:0] peak;
    logic [31:0] seen;
    logic [31:0] target;
    longint result_at [2];
    longint due;
    longint start;
    longint spacing;
    int found;

    step("enable: estimator restart at a window end");
    @(posedge clk);
    cap_source.wrap = 1;
    ren_source.wrap = 1;
    ahb_read(ADDR_DRIFT_CTRL, drift_ctrl);
    write_reg(ADDR_DRIFT_CTRL, {drift_ctrl[31:16], 4'd0, drift_ctrl[11:0]});
    write_reg(ADDR_DRIFT_TARGET, 32'h8000_0000);

    // Two results in a row give the window timing
    ahb_read(ADDR_DRIFT_PEAK, seen);
    found = 0;
    start = clk_cycle;
    while (found < 2 && clk_cycle - start < 40 * WINDOW_CYCLES) begin
      ahb_read(ADDR_DRIFT_PEAK, peak);
      if (peak != seen) begin
        result_at[found] = clk_cycle;
        found++;
        seen = peak;
      end
    end
    if (found < 2) begin
      fail("enable: no two window results to time a restart against");
      return;
    end
    spacing = result_at[1] - result_at[0];
    if (spacing % WINDOW_CYCLES > 64 && spacing % WINDOW_CYCLES < WINDOW_CYCLES - 64)
      fail($sformatf("enable: window results %0d cycles apart, expected a multiple of %0d",
                     spacing, WINDOW_CYCLES));
    due = result_at[1] + WINDOW_CYCLES;
    while (due - clk_cycle < 600)
      due += WINDOW_CYCLES;
    ahb_expect(ADDR_DRIFT_TARGET, 32'h8000_0000, 32'h8001_FFFF, "enable: software target before the restart");

    wait (clk_cycle >= due - 300);
    ahb.set(0, 1'b1, ADDR_CTRL, ctrl & ~32'h8, 0);
    ahb.set(1, 1'b1, ADDR_CTRL, ctrl, 0);
    ahb.set(2, 1'b0, ADDR_DRIFT_PEAK, 32'h0, 0);
    @(negedge hclk);
    ahb.run(3);
    $display("enable: restart %0d cycles before the expected window result", due - clk_cycle);
    if (ahb.list_rdata[2] != seen)
      fail("enable: the window result came before the restart, so the restart missed the window end");
    wait (clk_cycle >= due + 300);
    ahb_read(ADDR_DRIFT_TARGET, target);
    if (target[31])
      fail($sformatf("enable: DRIFT_TARGET 0x%08h still valid after a restart at a window end", target));
    ahb_expect(ADDR_STATUS, 32'h20, 32'h60, "enable: estimator running, target cleared");
  endtask

  // Path stop against the first beat of an offered instant
  // The tested path has run dry, so it has no instant in flight and an empty
  // output queue, while the other path converts without a break. The CTRL
  // write that clears the tested enable is issued a fixed number of hclk
  // cycles ahead, so that the first beat of instant 0 can be offered at any
  // clk cycle from before its address phase to well after the stop.
  localparam int SWEEP_FIRST = -12;
  localparam int SWEEP_LAST = 30;
  localparam int SWEEP_LEAD_HCLK = 8;
  localparam int SWEEP_INSTANTS = 3;

  bit     sweep_watch;
  bit     sweep_capture;
  longint sweep_write_cycle;
  longint sweep_offer_cycle;

  initial sweep_watch = 0;

  always @(posedge hclk) begin
    if (sweep_watch && ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite && ahb_haddr == ADDR_CTRL)
      sweep_write_cycle = clk_cycle;
  end

  always @(posedge clk) begin
    if (sweep_watch && sweep_offer_cycle < 0 && (sweep_capture ? cap_in_tvalid : ren_in_tvalid))
      sweep_offer_cycle = clk_cycle;
  end

  // Run the tested path dry on its first instants, the other path on repeats
  task automatic sweep_setup(input bit capture, input logic [31:0] ctrl);
    int beats;
    longint start;
    bit done;

    beats = capture ? 6 : 2;
    write_reg(ADDR_CTRL, 32'h0);
    wait_status(32'h1E, 32'h0, 200000, "stop sweep: paths stop");
    wait_drained(100);
    streams_stop();
    rewind_source(1);
    rewind_source(0);
    @(posedge clk);
    cap_source.wrap = !capture;
    ren_source.wrap = capture;
    cap_source.limit = capture ? 6 * SWEEP_INSTANTS : DEPTH;
    ren_source.limit = capture ? DEPTH : 2 * SWEEP_INSTANTS;
    cap_source.run = 1;
    ren_source.run = 1;
    cap_sink.restart();
    ren_sink.restart();
    cap_sink.compare = capture;
    ren_sink.compare = !capture;
    set_quiet(0);
    write_reg(ADDR_CTRL, ctrl);
    start = clk_cycle;
    done = 0;
    while (!done && clk_cycle - start < 12000) begin
      @(posedge clk);
      done = capture ? (cap_sink.position == beats * SWEEP_INSTANTS) : (ren_sink.position == beats * SWEEP_INSTANTS);
    end
    if (!done)
      fail($sformatf("stop sweep %s: %0d output beats after the start, expected %0d", capture ? "capture" : "render",
                     capture ? cap_sink.position : ren_sink.position, beats * SWEEP_INSTANTS));
    wait_clk(600);
  endtask

  task automatic sweep_trial(input bit capture, input int offset, input logic [31:0] ctrl, output int taken,
                             output longint actual);
    string what;
    logic [31:0] ctrl_stop;
    int beats;
    longint planned;
    longint start;
    bit done;

    beats = capture ? 6 : 2;
    ctrl_stop = ctrl & ~(capture ? 32'h1 : 32'h2);
    what = $sformatf("stop sweep %s, offset %0d", capture ? "capture" : "render", offset);

    // Back to beat 0 of the case with nothing offered
    write_reg(ADDR_ERROR, 32'hFF);
    @(posedge clk);
    if (capture) begin
      if (cap_in_tvalid)
        fail({what, ": a capture beat is still offered before the trial"});
      cap_source.limit = 0;
      cap_source.position = 0;
      cap_source.accepted = 0;
      cap_sink.compare = 0;
    end else begin
      if (ren_in_tvalid)
        fail({what, ": a render beat is still offered before the trial"});
      ren_source.limit = 0;
      ren_source.position = 0;
      ren_source.accepted = 0;
      ren_sink.compare = 0;
    end
    sweep_capture = capture;
    sweep_write_cycle = -1;
    sweep_offer_cycle = -1;
    sweep_watch = 1;

    // The source offers a beat at the falling edge after the limit moves,
    // and the core samples it one clk period later.
    ahb.set(0, 1'b1, ADDR_CTRL, ctrl_stop, 0);
    @(negedge hclk);

    // The write reaches clk through a synchronizer whose delay depends on
    // the phase of the two clocks, which repeats every clk_ps * HCLK_PS ps.
    // Every trial starts at the same phase, so that the offsets step one clk
    // cycle at a time against the stop.
    while (longint'($time) % (longint'(clk_ps) * HCLK_PS) >= HCLK_PS)
      @(negedge hclk);

    // The offset is signed and $time is not, so the sum is taken in longint.
    planned = longint'($time) + longint'(SWEEP_LEAD_HCLK * HCLK_PS + HCLK_PS / 2 + (offset - 1) * clk_ps);
    fork
      begin
        #(planned - longint'($time));
        @(posedge clk);
        if (capture)
          cap_source.limit = beats;
        else
          ren_source.limit = beats;
      end
      begin
        repeat (SWEEP_LEAD_HCLK) @(negedge hclk);
        ahb.run(1);
      end
    join
    shadow_note(ADDR_CTRL, ctrl_stop);
    if (ahb.list_resp[0] != RESP_OKAY)
      fail($sformatf("%s: CTRL write ended with %0d", what, ahb.list_resp[0]));

    // Stopped, with the instant taken whole or not at all
    wait_status(capture ? 32'h0A : 32'h14, 32'h0, 20000, what);
    wait_clk(20);
    if (capture)
      cap_in_forbid = 1;
    else
      ren_in_forbid = 1;
    wait_clk(60);
    sweep_watch = 0;
    taken = capture ? cap_source.accepted : ren_source.accepted;
    actual = sweep_offer_cycle - sweep_write_cycle;
    if (taken != 0 && taken != beats)
      fail($sformatf("%s (first beat %0d clk cycles after the write's address phase): %0d of %0d beats taken before the stop",
                     what, actual, taken, beats));
    ahb_expect(ADDR_STATUS, capture ? 32'h5 : 32'h3, 32'h1F, {what, ": stopped while the other path runs"});
    expect_no_errors(32'hFF, {what, " at the stop"});

    // Restart: instant 0 and the next ones from an empty history
    @(posedge clk);
    if (capture) begin
      if (taken == beats) begin
        cap_source.position = 0;
        cap_source.accepted = 0;
      end
      cap_source.limit = beats * SWEEP_INSTANTS;
      cap_sink.restart();
      cap_sink.compare = 1;
      cap_in_forbid = 0;
    end else begin
      if (taken == beats) begin
        ren_source.position = 0;
        ren_source.accepted = 0;
      end
      ren_source.limit = beats * SWEEP_INSTANTS;
      ren_sink.restart();
      ren_sink.compare = 1;
      ren_in_forbid = 0;
    end
    write_reg(ADDR_CTRL, ctrl);
    start = clk_cycle;
    done = 0;
    while (!done && clk_cycle - start < 12000) begin
      @(posedge clk);
      done = capture ? (cap_sink.position == beats * SWEEP_INSTANTS) : (ren_sink.position == beats * SWEEP_INSTANTS);
    end
    if (!done)
      fail($sformatf("%s: %0d output beats after the restart, expected %0d", what,
                     capture ? cap_sink.position : ren_sink.position, beats * SWEEP_INSTANTS));
    wait_clk(600);
    expect_no_errors(32'hFF, {what, " after the restart"});
  endtask

  task automatic test_stop_sweep();
    logic [31:0] ctrl;
    int taken;
    int whole;
    int none;
    int torn;
    longint actual;
    longint low;
    longint high;
    string outcome;

    step("stop sweep: a path stop against the first beat of an instant");
    write_reg(ADDR_CTRL, 32'h0);
    wait_status(32'h1E, 32'h0, 200000, "stop sweep: paths stop");
    wait_drained(100);
    streams_stop();
    rewind_source(1);
    rewind_source(0);
    load_case("stop_sweep");
    load_coefficients();
    apply_registers();
    shadow_from_case();
    ctrl = case_ctrl;
    @(posedge clk);
    cap_source.gap_percent = 0;
    ren_source.gap_percent = 0;
    cap_source.zero_fill = 0;
    ren_source.zero_fill = 0;
    cap_sink.ready_percent = 100;
    ren_sink.ready_percent = 100;
    pace_on = 0;

    for (int path = 1; path >= 0; path--) begin
      sweep_setup(path[0], ctrl);
      whole = 0;
      none = 0;
      torn = 0;
      low = 0;
      high = 0;
      outcome = "";
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        sweep_trial(path[0], offset, ctrl, taken, actual);
        if (offset == SWEEP_FIRST || actual < low)
          low = actual;
        if (offset == SWEEP_FIRST || actual > high)
          high = actual;
        if (taken == 0)
          none++;
        else if (taken == (path[0] ? 6 : 2))
          whole++;
        else
          torn++;
        outcome = {outcome, $sformatf(" %0d:%0d", actual, taken)};
      end
      $display("stop sweep %s: first beat at %0d to %0d clk cycles from the write, %0d taken whole, %0d not taken, %0d torn",
               path[0] ? "capture" : "render", low, high, whole, none, torn);
      $display("stop sweep %s, offset:beats taken%s", path[0] ? "capture" : "render", outcome);
      if (whole == 0 || none == 0)
        fail($sformatf("stop sweep %s: the sweep did not cross the stop (%0d whole, %0d not taken)",
                       path[0] ? "capture" : "render", whole, none));
    end
  endtask

  // Windows of one decimated sample
  // Window w of the drift_window0 cases ends at capture instant 16w + 15,
  // and its d is in use from the position of instant 16w + 47. A first run
  // stops the capture path with two corrections waiting, a restart on the
  // model's restarted case must drop them, and a core reset with two more
  // waiting is followed by the whole case from the start. Every poll checks
  // the window record and DRIFT_CORR against the capture output count,
  // allowing for the instant in progress and the outputs still queued.
  localparam int WINDOW0_STOP = 112;
  localparam int WINDOW0_RESET = 144;
  localparam int WINDOW0_MAX = 256;

  logic [31:0] window0_initial [5];
  logic [31:0] window0_start_d;
  int          window0_skip;
  bit          window0_seen [WINDOW0_MAX];
  int          window0_samples;
  int          window0_misses;

  bit          window0_align_release;

  initial window0_skip = 0;
  initial window0_align_release = 0;

  function automatic int window_end(input int w);
    return 16 * w + 15;
  endfunction

  // Latest window whose d is in use at the position of instant p, or -1.
  // The first window0_skip windows set the target and give no d.
  function automatic int window0_source(input int p);
    int found;

    found = -1;
    for (int w = window0_skip; w < drift_count && w < WINDOW0_MAX; w++) begin
      if (window_end(w) + 32 <= p)
        found = w;
    end
    return found;
  endfunction

  function automatic logic [31:0] window0_in_use(input int p);
    int w;

    w = window0_source(p);
    return (w < 0) ? window0_start_d : drift_list[5 * w + 3];
  endfunction

  // Latest window that has ended by capture output count c, or -1
  function automatic int window0_closed(input int c);
    int found;

    found = -1;
    for (int w = 0; w < drift_count; w++) begin
      if (window_end(w) < c)
        found = w;
    end
    return found;
  endfunction

  function automatic bit window0_record_is(input int w, input logic [31:0] tuple [5]);
    logic [31:0] status;
    logic [31:0] target;

    if (w < 0)
      return tuple[0] == window0_initial[0] && tuple[1] == window0_initial[1] && tuple[2] == window0_initial[2]
             && tuple[3] == window0_initial[3];
    status = {drift_list[5 * w][31], 6'h0, drift_list[5 * w][0], 7'h0, drift_list[5 * w + 2][16:0]};
    target = drift_list[5 * w + 1] & 32'h8001_FFFF;
    return (tuple[0] & 32'h8101_FFFF) == status && (tuple[1] & 32'h8001_FFFF) == target
           && tuple[2] == drift_list[5 * w + 4] && tuple[3] == peak_list[w];
  endfunction

  task automatic window0_read(output logic [31:0] tuple [5]);
    ahb_read(ADDR_DRIFT_STATUS, tuple[0]);
    ahb_read(ADDR_DRIFT_TARGET, tuple[1]);
    ahb_read(ADDR_DRIFT_INTEG, tuple[2]);
    ahb_read(ADDR_DRIFT_PEAK, tuple[3]);
    ahb_read(ADDR_DRIFT_CORR, tuple[4]);
  endtask

  // One poll. A window can end between the reads, so two reads must agree.
  task automatic window0_poll(input string what);
    logic [31:0] first [5];
    logic [31:0] second [5];
    int count_start;
    int count_end;
    int low;
    int high;
    bit matched;

    count_start = cap_sink.position / 6;
    window0_read(first);
    window0_read(second);
    count_end = cap_sink.position / 6;
    if (first != second)
      return;
    window0_samples++;

    // Record: the window surely visible, up to the one in progress
    low = window0_closed(count_start - 2);
    high = window0_closed(count_end + 2);
    matched = 0;
    for (int w = low; w <= high; w++) begin
      if (window0_record_is(w, first))
        matched = 1;
    end
    if (!matched) begin
      window0_misses++;
      if (window0_misses <= 6)
        fail($sformatf("%s: after %0d to %0d capture outputs DRIFT_STATUS 0x%08h TARGET 0x%08h INTEG 0x%08h PEAK 0x%08h match no record of windows %0d to %0d",
                       what, count_start, count_end, first[0], first[1], first[2], first[3], low, high));
    end

    // d in use: the instant after the last output may have started, and
    // one output may still wait in the queue.
    matched = 0;
    for (int p = count_start; p <= count_end + 2; p++) begin
      if (first[4] == window0_in_use(p)) begin
        matched = 1;
        if (window0_source(p) >= 0)
          window0_seen[window0_source(p)] = 1;
      end
    end
    if (!matched) begin
      window0_misses++;
      if (window0_misses <= 6)
        fail($sformatf("%s: after %0d to %0d capture outputs DRIFT_CORR is 0x%08h, expected 0x%08h to 0x%08h",
                       what, count_start, count_end, first[4], window0_in_use(count_start), window0_in_use(count_end + 2)));
    end
  endtask

  // Poll until `instants` capture outputs have come, then check the state
  // of the idle path exactly.
  task automatic window0_run(input string what, input int instants, input logic [31:0] start_d);
    logic [31:0] tuple [5];
    longint start;
    int last;

    window0_read(window0_initial);
    window0_start_d = start_d;
    if (window0_initial[4] != start_d)
      fail($sformatf("%s: DRIFT_CORR 0x%08h at the start, expected 0x%08h", what, window0_initial[4], start_d));
    for (int w = 0; w < WINDOW0_MAX; w++)
      window0_seen[w] = 0;
    window0_samples = 0;
    window0_misses = 0;

    start = clk_cycle;
    while (cap_sink.position < 6 * instants && clk_cycle - start < case_timeout()) begin
      window0_poll(what);
      wait_clk(300);
    end
    if (cap_sink.position < 6 * instants)
      fail($sformatf("%s: %0d of %0d capture output instants", what, cap_sink.position / 6, instants));
    wait_clk(2000);

    window0_read(tuple);
    last = window0_closed(instants);
    if (!window0_record_is(last, tuple))
      fail($sformatf("%s: idle after %0d instants, DRIFT_STATUS 0x%08h INTEG 0x%08h, expected window %0d's record (lag 0x%05h, integ 0x%08h)",
                     what, instants, tuple[0], tuple[2], last, drift_list[5 * last + 2], drift_list[5 * last + 4]));
    if (tuple[4] != window0_in_use(instants))
      fail($sformatf("%s: idle after %0d instants, DRIFT_CORR 0x%08h, expected 0x%08h", what, instants, tuple[4],
                     window0_in_use(instants)));
    else if (window0_source(instants) >= 0)
      window0_seen[window0_source(instants)] = 1;
    for (int w = window0_skip; w <= window0_source(instants); w++) begin
      if (!window0_seen[w])
        fail($sformatf("%s: d 0x%08h of window %0d (due at instant %0d) never seen in DRIFT_CORR", what,
                       drift_list[5 * w + 3], w, window_end(w) + 32));
    end
    if (window0_misses > 0)
      fail($sformatf("%s: %0d misses in %0d polls", what, window0_misses, window0_samples));
    $display("%s: %0d instants, %0d polls, %0d corrections in use", what, instants, window0_samples,
             window0_source(instants) + 1);
  endtask

  // Core reset from any state, sources back at beat 0
  task automatic window0_reset(input string what);
    @(negedge clk);
    core_reset_assert();
    wait_clk(RESET_GRACE_CLK + 4);
    streams_stop();
    rewind_source(1);
    rewind_source(0);
    #(rst_n_ps());
    // The restart sweep releases the reset at a fixed phase of the two
    // clocks, so that the core's 4-cycle slot count, and with it every
    // instant of the trial, has the same phase against hclk in each trial.
    if (window0_align_release) begin
      @(negedge hclk);
      while (longint'($time) % (longint'(clk_ps) * HCLK_PS) >= HCLK_PS)
        @(negedge hclk);
    end
    rst_n = 1'b1;
    wait_until_ready(what);
    check_reset_values(12'hFFF, what);
  endtask

  // Case loaded and streams started, before the CTRL write. A core reset
  // keeps the prototype, so the coefficients may be left as written.
  task automatic window0_prepare(input string name, input bit coefficients);
    load_case(name);
    if (coefficients)
      load_coefficients();
    apply_registers();
    shadow_from_case();
    @(posedge clk);
    cap_source.gap_percent = 0;
    ren_source.gap_percent = 0;
    cap_source.zero_fill = 0;
    ren_source.zero_fill = 0;
    cap_source.wrap = 0;
    ren_source.wrap = 0;
    cap_sink.ready_percent = 100;
    ren_sink.ready_percent = 100;
    cap_sink.compare = 1;
    ren_sink.compare = 1;
    streams_start(1, 1);
  endtask

  task automatic window0_start(input string name);
    window0_prepare(name, 1);
    set_quiet(0);
    write_reg(ADDR_CTRL, case_ctrl);
  endtask

  task automatic test_window0();
    logic [31:0] in_use;

    step("window0: W = 0, every window valid, until a capture stop");
    window0_reset("window0: start");
    window0_start("drift_window0");
    @(posedge clk);
    cap_source.limit = 6 * WINDOW0_STOP;
    window0_run("window0 first run", WINDOW0_STOP, 32'h0);

    // Capture stop with two corrections waiting
    in_use = window0_in_use(WINDOW0_STOP);
    write_reg(ADDR_CTRL, case_ctrl & ~32'h1);
    wait_status(32'h0A, 32'h0, 20000, "window0: capture stops");
    ahb_expect(ADDR_STATUS, 32'h5, 32'h3F, "window0: capture stopped, render running, estimator stopped");
    ahb_expect(ADDR_DRIFT_CORR, in_use, 32'hFFFF_FFFF, "window0: DRIFT_CORR over the capture stop");
    expect_no_errors(32'hFF, "window0 capture stop");

    // Render runs dry at its pace limit and then waits at beat 0, so that
    // the restarted estimator sees the reference from render instant 0.
    step("window0: capture restart on the restarted case");
    wait (ren_source.position == ren_source.limit && !ren_in_tvalid);
    @(posedge clk);
    pace_on = 0;
    cap_source.limit = 0;
    ren_source.limit = 0;
    load_case("drift_window0_restart");
    @(posedge clk);
    cap_sink.compare = 1;
    ren_sink.compare = 0;
    write_reg(ADDR_CTRL, case_ctrl);
    wait_status(32'h22, 32'h22, 20000, "window0: capture and estimator restart");
    @(posedge clk);
    pace_lead = render_lead;
    pace_base = cap_sink.total_instants;
    pace_on = 1;
    wait (ren_source.position >= 2 * render_lead);
    wait_clk(300);
    @(posedge clk);
    cap_source.limit = 6 * WINDOW0_RESET;
    window0_run("window0 after the capture restart", WINDOW0_RESET, in_use);
    expect_no_errors(32'hFF, "window0 capture restart");

    // Core reset with two corrections waiting, then the case from the start
    step("window0: core reset, then the whole case");
    window0_reset("window0: core reset");
    window0_start("drift_window0");
    window0_run("window0 after the core reset", cap_out_count / 6, 32'h0);
    expect_no_errors(32'hFF, "window0");
    ahb_expect(ADDR_STATUS, 32'h27, 32'h3F, "window0: paths and estimator running at the end");
  endtask

  // Capture start against the result of the last window of the run before
  // drift_restart runs the capture path for RESTART_STOP instants, the last
  // of window 47, with the render input frozen at RESTART_REN instants, so
  // that the render path is idle at the restart and its input can start
  // again from instant 0. After the last output beat the capture enable is
  // cleared, and a CTRL write sets it again. Each trial starts the first run
  // at the same phase of clk against hclk, after a core reset released at
  // that phase too, so the capture path's instants, and the result of
  // window 47, come at the same clk cycle after that start, and the write
  // comes a fixed number of hclk cycles after it with one hclk low phase
  // made `offset` clk periods longer, which moves the write's arrival in
  // the clk domain by exactly `offset` cycles. The 16
  // trials write the enable 330 to 345 clk cycles after the last output
  // beat, and the bench fails unless they step by one. In a probe of the
  // RTL (hierarchical, not part of the bench) the restart then came from 5
  // cycles before the cycle in which window 47's result leaves the peak
  // search to 10 cycles after it: with the write at 335 the restart meets
  // that result, at 342 and 343 its d leaves the loop filter in the first
  // cycle of the run and in the last cycle of the clear, and at 345 two
  // cycles before the clear ends. Every
  // trial starts from a core reset, and its new run on
  // drift_restart_restart is checked against the model: capture outputs,
  // DRIFT_STATUS, DRIFT_TARGET, DRIFT_INTEG, DRIFT_PEAK and DRIFT_CORR.
  localparam int RESTART_STOP = 48;
  localparam int RESTART_RUN = 64;
  localparam int RESTART_REN = 64;
  localparam int RESTART_TRIALS = 16;
  localparam int RESTART_FIRST_AFTER = 326;

  bit     restart_watch;
  longint restart_last_beat;
  longint restart_last_time;

  initial restart_watch = 0;

  always @(posedge clk) begin
    if (restart_watch && restart_last_beat < 0 && cap_sink.position >= 6 * RESTART_STOP) begin
      restart_last_beat = clk_cycle;
      restart_last_time = longint'($time);
    end
  end

  task automatic restart_trial(input int offset, input bit first, output longint enable_after);
    string what;
    longint aligned;
    longint enable_time;
    longint edges;
    longint started;
    logic [31:0] old_integ;
    logic [31:0] old_lag;

    what = $sformatf("restart sweep, offset %0d", offset);
    window0_align_release = 1;
    window0_reset({what, ": core reset"});
    window0_align_release = 0;
    window0_skip = 1;

    // drift_restart from the start, the coefficients written once
    window0_prepare("drift_restart", first);
    @(posedge clk);
    pace_on = 0;
    ren_source.limit = 2 * RESTART_REN;
    cap_source.limit = 6 * RESTART_STOP;
    set_quiet(0);
    restart_last_beat = -1;
    restart_watch = 1;

    // First run, started at a fixed phase
    ahb.set(0, 1'b1, ADDR_CTRL, case_ctrl, 0);
    @(negedge hclk);
    while (longint'($time) % (longint'(clk_ps) * HCLK_PS) >= HCLK_PS)
      @(negedge hclk);
    aligned = longint'($time);
    ahb.run(1);
    shadow_note(ADDR_CTRL, case_ctrl);
    window0_read(window0_initial);
    window0_start_d = 32'h0;
    for (int w = 0; w < WINDOW0_MAX; w++)
      window0_seen[w] = 0;
    window0_samples = 0;
    window0_misses = 0;
    started = clk_cycle;
    while (cap_sink.position < 6 * (RESTART_STOP - 1) && clk_cycle - started < case_timeout()) begin
      window0_poll({what, ", first run"});
      wait_clk(300);
    end
    if (window0_misses > 0)
      fail($sformatf("%s, first run: %0d misses in %0d polls", what, window0_misses, window0_samples));
    while (restart_last_beat < 0 && clk_cycle - started < case_timeout())
      @(posedge clk);
    if (restart_last_beat < 0) begin
      fail($sformatf("%s, first run: %0d of %0d capture output instants", what, cap_sink.position / 6, RESTART_STOP));
      return;
    end
    old_lag = drift_list[5 * 2 + 2];
    old_integ = drift_list[5 * 2 + 4];
    if (ren_source.position != ren_source.limit || ren_in_tvalid)
      fail($sformatf("%s: render input at beat %0d of %0d when the capture path stops", what,
                     ren_source.position, ren_source.limit));

    // Stop after the last output beat
    write_reg(ADDR_CTRL, case_ctrl & ~32'h1);
    wait_status(32'h0A, 32'h0, 2000, {what, ": capture stops after window 47"});
    pace_on = 0;
    cap_source.limit = 0;
    ren_source.limit = 0;
    load_case("drift_restart_restart");
    @(posedge clk);
    cap_sink.compare = 1;
    ren_sink.compare = 0;

    // The enable write at the hclk falling edge that puts offset 0 at
    // RESTART_FIRST_AFTER or up to one hclk period later, then moved by
    // the stretch
    edges = (restart_last_time - aligned + longint'(RESTART_FIRST_AFTER) * clk_ps + HCLK_PS - 1) / HCLK_PS;
    enable_time = aligned + edges * HCLK_PS + longint'(offset) * clk_ps;
    @(posedge hclk);
    #1;
    if (longint'($time) + 2 * HCLK_PS > enable_time)
      fail({what, ": the capture path stopped too late for the enable write"});
    hclk_stretch_ps = offset * clk_ps;
    #(enable_time - longint'($time) - 1);
    @(negedge hclk);
    sweep_write_cycle = -1;
    sweep_watch = 1;
    ahb.set(0, 1'b1, ADDR_CTRL, case_ctrl, 0);
    ahb.run(1);
    sweep_watch = 0;
    restart_watch = 0;
    shadow_note(ADDR_CTRL, case_ctrl);
    enable_after = sweep_write_cycle - restart_last_beat;

    // A second stretch makes the two a whole number of hclk periods, so
    // that hclk keeps its phase against the start of the super-period of
    // the two clocks for the next trial's alignment.
    @(posedge hclk);
    #1;
    hclk_stretch_ps = (HCLK_PS - (offset * clk_ps) % HCLK_PS) % HCLK_PS;
    wait_status(32'h22, 32'h22, 20000, {what, ": capture and estimator restart"});

    // Render from instant 0 at the case's lead
    @(posedge clk);
    pace_lead = render_lead;
    pace_base = cap_sink.total_instants;
    pace_on = 1;
    wait (ren_source.position >= 2 * render_lead);
    wait_clk(300);

    // Window 47's result applied, its d dropped, the target cleared
    ahb_expect(ADDR_DRIFT_STATUS, old_lag, 32'h0001_FFFF, {what, ": lag of window 47 after the start"});
    ahb_expect(ADDR_DRIFT_INTEG, old_integ, 32'hFFFF_FFFF, {what, ": integrator of window 47 after the start"});
    ahb_expect(ADDR_DRIFT_TARGET, 32'h0, 32'h8000_0000, {what, ": target cleared after window 47's result"});
    ahb_expect(ADDR_DRIFT_CORR, 32'h0, 32'hFFFF_FFFF, {what, ": d in use over the start"});

    @(posedge clk);
    cap_source.limit = 6 * RESTART_RUN;
    window0_run({what, ", new run"}, RESTART_RUN, 32'h0);
    window0_skip = 0;
    expect_no_errors(32'hFF, what);
  endtask

  task automatic test_restart_sweep();
    longint enable_after [RESTART_TRIALS];
    int failures_before;

    step($sformatf("restart sweep: capture start against window 47's result, %0d trials", RESTART_TRIALS));
    for (int offset = 0; offset < RESTART_TRIALS; offset++) begin
      failures_before = failures;
      restart_trial(offset, offset == 0, enable_after[offset]);
      $display("restart sweep: offset %0d, enable written %0d clk cycles after the last output beat, %s",
               offset, enable_after[offset], (failures == failures_before) ? "passed" : "FAILED");
    end
    if (enable_after[0] < RESTART_FIRST_AFTER || enable_after[0] > RESTART_FIRST_AFTER + 5)
      fail($sformatf("restart sweep: offset 0 wrote the enable %0d clk cycles after the last beat, expected %0d to %0d",
                     enable_after[0], RESTART_FIRST_AFTER, RESTART_FIRST_AFTER + 5));
    for (int k = 1; k < RESTART_TRIALS; k++) begin
      if (enable_after[k] != enable_after[k - 1] + 1)
        fail($sformatf("restart sweep: enable %0d then %0d clk cycles after the last beat, expected steps of one",
                       enable_after[k - 1], enable_after[k]));
    end
  endtask

  // Main sequence
  initial begin
    #1;
    $display("test %s, seed %0d, clk %0d ps, hclk offset %0d ps", test_name, seed, clk_ps, hclk_offset_ps);
    power_up();
    case (test_name)
      "workload": test_workload();
      "fold": test_plain("fold");
      "drift": test_drift((case_option == "") ? "drift_step" : case_option);
      "startup": test_startup();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "resets": test_resets();
      "streams": test_streams();
      "coef": test_coef();
      "tracker": test_tracker();
      "enable": test_enable();
      "stop_sweep": test_stop_sweep();
      "window0": test_window0();
      "restart_sweep": test_restart_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(50);
    finish_bench();
  end

endmodule
