// AHB-Lite slave in front of the register file. A legal transfer is held in
// the bridge and handed to the core by toggling req, and the data phase is
// stretched until the synchronized ack matches req. Transfers of the wrong
// size or alignment, and every transfer while the core is not ready, end in
// the two-cycle ERROR response without reaching the core.
module asrc_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        req,
  output logic [11:2] addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        core_ready
);

  // State bits 2 and 1 are hresp and hreadyout themselves.
  typedef enum logic [2:0] {
    READY        = 3'b010,
    WRITE_DATA   = 3'b001,
    WAIT_ACK     = 3'b000,
    ERROR_FIRST  = 3'b100,
    ERROR_SECOND = 3'b110
  } state_t;

  localparam logic [5:0] WAIT_LIMIT = 6'd32;

  state_t     state;
  logic       ack_sync;
  logic       core_ready_sync;
  logic       reset_held;
  logic       take;
  logic       legal;
  logic       open_slot;
  logic       start;
  logic       issue_read;
  logic       issue_write;
  logic       issue;
  logic       answered;
  logic [5:0] wait_count;

  // Crossings from the core
  asrc_sync2 #(.WIDTH(1)) ack_sync2 (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // The ready synchronizer keeps running through hresetn, so that a transfer
  // in the first address phase after the release sees the true core state.
  asrc_sync2 #(.WIDTH(1)) ready_sync2 (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // Transfer decode
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign legal = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign open_slot = (state == READY) || (state == ERROR_SECOND);
  assign start = hresetn && open_slot && take && legal && core_ready_sync;
  assign issue_read = start && !ahb_hwrite;
  assign issue_write = hresetn && (state == WRITE_DATA) && core_ready_sync;
  assign issue = issue_read || issue_write;
  assign answered = (ack_sync == req);

  // Response state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          if (start && ahb_hwrite) begin
            state <= WRITE_DATA;
          end else if (start) begin
            state <= WAIT_ACK;
          end else if (take) begin
            state <= ERROR_FIRST;
          end else begin
            state <= READY;
          end
        end
        WRITE_DATA: begin
          if (core_ready_sync) begin
            state <= WAIT_ACK;
          end else begin
            state <= ERROR_FIRST;
          end
        end
        WAIT_ACK: begin
          if (answered) begin
            state <= READY;
          end else if (!core_ready_sync) begin
            state <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  assign ahb_hresp = state[2];
  assign ahb_hreadyout = state[1];

  // Request toggle
  always_ff @(posedge hclk) begin
    reset_held <= !hresetn;
  end

  // req is cleared only in the second cycle of hresetn. The core's copy of
  // hresetn must arrive ahead of the falling req, or the core could take that
  // edge as a new request and repeat the last access. While the core is not
  // ready and nothing is outstanding, req follows ack, because a request
  // dropped by a core reset leaves ack behind.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      if (reset_held) begin
        req <= 1'b0;
      end
    end else if (issue) begin
      req <= !req;
    end else if (!core_ready_sync && (state != WAIT_ACK)) begin
      req <= ack_sync;
    end
  end

  // Held access, no reset
  // A legal transfer is word-aligned, so only the word address is held.
  always_ff @(posedge hclk) begin
    if (start) begin
      addr <= ahb_haddr[11:2];
      write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (issue_write) begin
      wdata <= ahb_hwdata;
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if ((state == WAIT_ACK) && answered && !write) begin
      ahb_hrdata <= rdata;
    end
  end

  // Bus rule checks
  // wait_count feeds only the bound check, so synthesis drops it together
  // with the assertions.
  always_ff @(posedge hclk) begin
    if (!hresetn || ahb_hreadyout || !core_ready_sync) begin
      wait_count <= 6'd0;
    end else begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // The checks hold from the first reset on, because a simulation may start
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

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_run <= reset_run + 1;
      if (reset_run >= 3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_run <= 0;
    end
  end

  always @(posedge hclk) begin
    if (reset_seen && $past(hresetn) && $past(ahb_hresp && !ahb_hreadyout)) begin
      assert (ahb_hresp && ahb_hreadyout);
    end
    if (reset_seen && $past(hresetn) && ahb_hresp && ahb_hreadyout) begin
      assert ($past(ahb_hresp && !ahb_hreadyout));
    end
    if (reset_seen && hresetn) begin
      assert (wait_count < WAIT_LIMIT);
    end
    if (reset_seen && $past(hresetn) && $past(req != ack_sync)) begin
      assert ((addr == $past(addr)) && (write == $past(write)) && (wdata == $past(wdata)));
    end
  end

endmodule
