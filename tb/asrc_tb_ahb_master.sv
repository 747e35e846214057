// AHB-Lite master and protocol monitor for the chasm_asrc testbench

module asrc_tb_ahb_master #(
  parameter int LENGTH = 4608,
  parameter int TIMEOUT = 200
) (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_TIMEOUT = 3;

  // Transfer list
  logic        list_write [LENGTH];
  logic [11:0] list_addr  [LENGTH];
  logic [31:0] list_wdata [LENGTH];
  logic [2:0]  list_size  [LENGTH];
  int          list_gap   [LENGTH];

  // Results
  logic [31:0] list_rdata [LENGTH];
  int          list_resp  [LENGTH];
  longint      list_done  [LENGTH];

  int     errors;
  bit     busy;
  longint edge_count;
  int     error_responses;

  assign hready = hreadyout;

  initial begin
    errors = 0;
    busy = 0;
    edge_count = 0;
    error_responses = 0;
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = 32'h0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL ahb: %s (t=%0t)", message, $time);
  endtask

  // List entry setup
  task automatic set(input int index, input logic write, input logic [11:0] addr,
                     input logic [31:0] wdata, input int gap);
    list_write[index] = write;
    list_addr[index] = addr;
    list_wdata[index] = wdata;
    list_size[index] = 3'd2;
    list_gap[index] = gap;
    list_resp[index] = RESP_ABORTED;
    list_rdata[index] = 32'h0;
    list_done[index] = 0;
  endtask

  // Values at the last rising edge. The master drives on falling edges and
  // the slave's outputs are registered, so both are stable across a rising
  // edge, and reading them on the falling edge before it avoids any race
  // with the slave's own update.
  logic        resetn_at_edge;
  logic        ready_ahead;
  logic        resp_ahead;
  logic [31:0] rdata_ahead;

  initial begin
    resetn_at_edge = 1'b0;
    ready_ahead = 1'b1;
    resp_ahead = 1'b0;
    rdata_ahead = 32'h0;
  end

  always @(posedge hclk)
    resetn_at_edge = hresetn;

  // Pipelined transfer engine
  // The caller must sit just after a falling hclk edge. The first address
  // phase is driven at once and sampled by the next rising edge, which lets
  // a transfer start in the very cycle that hresetn is released.
  task automatic run(input int count);
    int address_index;
    int data_index;
    int presented;
    int gap_left;
    int wait_cycles;
    logic ready_now;
    logic resp_now;
    logic [31:0] rdata_now;

    if (busy)
      report("engine entered twice");
    busy = 1;
    for (int i = 0; i < count; i++)
      list_resp[i] = RESP_ABORTED;
    address_index = 0;
    data_index = -1;
    gap_left = (count > 0) ? list_gap[0] : 0;
    wait_cycles = 0;

    forever begin
      // address phase for the next rising edge
      if (address_index < count && gap_left == 0) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = list_addr[address_index];
        hwrite = list_write[address_index];
        hsize = list_size[address_index];
        presented = address_index;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        presented = -1;
        if (address_index < count && gap_left > 0)
          gap_left--;
      end
      ready_now = hreadyout;
      resp_now = hresp;
      rdata_now = hrdata;

      @(negedge hclk);

      // bridge reset ends every transfer
      if (!resetn_at_edge) begin
        hsel = 1'b0;
        htrans = 2'b00;
        busy = 0;
        return;
      end

      if (ready_now) begin
        if (data_index >= 0) begin
          list_resp[data_index] = resp_now ? RESP_ERROR : RESP_OKAY;
          list_rdata[data_index] = rdata_now;
          list_done[data_index] = edge_count;
          if (resp_now)
            error_responses++;
          data_index = -1;
        end
        if (presented >= 0) begin
          data_index = presented;
          address_index++;
          gap_left = (address_index < count) ? list_gap[address_index] : 0;
          if (list_write[data_index])
            hwdata = list_wdata[data_index];
          else
            hwdata = 32'hDEAD_0000 | 32'(data_index);
        end
        wait_cycles = 0;
      end else begin
        wait_cycles++;
        if (wait_cycles > TIMEOUT) begin
          report($sformatf("no response to %s of 0x%03h within %0d hclk cycles",
                           list_write[data_index] ? "write" : "read",
                           list_addr[data_index], TIMEOUT));
          list_resp[data_index] = RESP_TIMEOUT;
          hsel = 1'b0;
          htrans = 2'b00;
          busy = 0;
          return;
        end
      end

      if (address_index >= count && data_index < 0)
        break;
    end

    hsel = 1'b0;
    htrans = 2'b00;
    busy = 0;
  endtask

  // Protocol monitor, on the rising edge with the slave outputs taken at
  // the falling edge before it
  logic        previous_resetn;
  logic        data_active;
  logic        data_write;
  logic        previous_ready;
  logic        previous_resp;
  logic [31:0] previous_rdata;

  initial begin
    previous_resetn = 1'b0;
    data_active = 1'b0;
    data_write = 1'b0;
    previous_ready = 1'b1;
    previous_resp = 1'b0;
    previous_rdata = 32'h0;
  end

  always @(negedge hclk) begin
    ready_ahead = hreadyout;
    resp_ahead = hresp;
    rdata_ahead = hrdata;
  end

  always @(posedge hclk) begin
    edge_count = edge_count + 1;

    if (hresetn && previous_resetn) begin
      if (!data_active && (!ready_ahead || resp_ahead))
        report("slave not ready or ERROR with no transfer in its data phase");
      if (resp_ahead && !ready_ahead && previous_resp && !previous_ready)
        report("ERROR response longer than two cycles");
      if (resp_ahead && ready_ahead && !(previous_resp && !previous_ready))
        report("ERROR response without its first cycle");
      if (!resp_ahead && previous_resp && !previous_ready)
        report("ERROR response cut after its first cycle");
      // The read data is a register that is loaded only as a read ends, so
      // it must hold through wait states, writes and idle cycles.
      if (rdata_ahead !== previous_rdata && !(data_active && !data_write && ready_ahead && !resp_ahead))
        report($sformatf("hrdata moved from 0x%08h to 0x%08h in a cycle that ends no read",
                         previous_rdata, rdata_ahead));
    end

    // During reset the bridge must answer OKAY and ready.
    if (!previous_resetn && edge_count > 1) begin
      if (!ready_ahead || resp_ahead)
        report("hreadyout low or hresp ERROR while hresetn is asserted");
    end

    if (!hresetn)
      data_active = 1'b0;
    else if (ready_ahead) begin
      data_active = hsel && htrans[1];
      data_write = hwrite;
    end

    previous_resetn = hresetn;
    previous_ready = ready_ahead;
    previous_resp = resp_ahead;
    previous_rdata = rdata_ahead;
  end

endmodule
