`timescale 1ns/1ps

module iqt_tb_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      core_cycle,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [1:0]  rresp,
  input  logic [31:0] rdata
);

  real    skew = 0.2;
  int     failures = 0;
  int     timeout_cycles = 2000;
  bit     random_timing = 0;      // random AW/W order and BREADY/RREADY delays
  longint bvalid_cycle;           // clk_core cycle in which the last BVALID was first seen
  longint rvalid_cycle;
  longint write_accept_cycle;     // clk_core cycle of the last AW and W acceptance
  longint read_accept_cycle;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  end

  function automatic void fail(string text);
    failures++;
    $display("[%t] ERROR axi: %s", $realtime, text);
  endfunction

  // WRITE CHANNELS
  task automatic perform_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit aborted);
    int  order;
    int  lag;
    int  ready_lag;
    int  cycles;
    bit  address_done;
    bit  data_done;
    bit  address_taken;
    bit  data_taken;
    bit  response_taken;

    order     = random_timing ? $urandom_range(2, 0) : 0;
    lag       = random_timing ? $urandom_range(3, 1) : 0;
    ready_lag = random_timing ? $urandom_range(3, 0) : 0;
    response  = 2'bxx;
    aborted   = 1'b0;

    @(posedge clk);
    #(skew);
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = (order != 2);
    wvalid  = (order != 1);
    address_done = 1'b0;
    data_done    = 1'b0;
    cycles       = 0;

    while (!(address_done && data_done)) begin
      @(negedge clk);
      if (!rst_n) begin
        aborted = 1'b1;
        break;
      end
      address_taken = awvalid && awready;
      data_taken    = wvalid && wready;
      @(posedge clk);
      #(skew);
      if (address_taken) begin
        awvalid      = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        wvalid    = 1'b0;
        data_done = 1'b1;
      end
      cycles++;
      if (cycles == lag) begin
        if (!address_done)
          awvalid = 1'b1;
        if (!data_done)
          wvalid = 1'b1;
      end
      if (cycles > timeout_cycles) begin
        fail($sformatf("write to 0x%04h not accepted within %0d cycles", address, timeout_cycles));
        aborted = 1'b1;
        break;
      end
    end
    write_accept_cycle = core_cycle;

    if (!aborted) begin
      bready = (ready_lag == 0);
      cycles = 0;
      forever begin
        @(negedge clk);
        if (!rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (bvalid && cycles == 0)
          bvalid_cycle = core_cycle;
        response_taken = bvalid && bready;
        if (response_taken)
          response = bresp;
        if (bvalid)
          cycles++;
        @(posedge clk);
        #(skew);
        if (response_taken) begin
          bready = 1'b0;
          break;
        end
        if (cycles >= ready_lag)
          bready = 1'b1;
        if (!bvalid && cycles == 0 && core_cycle - write_accept_cycle > 2 * timeout_cycles) begin
          fail($sformatf("no write response for 0x%04h", address));
          aborted = 1'b1;
          break;
        end
      end
    end

    if (aborted) begin
      awvalid = 1'b0;
      wvalid  = 1'b0;
      bready  = 1'b0;
    end
  endtask

  // READ CHANNELS
  task automatic perform_read(input logic [15:0] address, output logic [31:0] data,
                              output logic [1:0] response, output bit aborted);
    int  ready_lag;
    int  cycles;
    bit  address_taken;
    bit  response_taken;

    ready_lag = random_timing ? $urandom_range(3, 0) : 0;
    response  = 2'bxx;
    data      = 'x;
    aborted   = 1'b0;

    @(posedge clk);
    #(skew);
    araddr  = address;
    arvalid = 1'b1;
    cycles  = 0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        aborted = 1'b1;
        break;
      end
      address_taken = arready;
      @(posedge clk);
      #(skew);
      if (address_taken) begin
        arvalid = 1'b0;
        break;
      end
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("read of 0x%04h not accepted within %0d cycles", address, timeout_cycles));
        aborted = 1'b1;
        break;
      end
    end
    read_accept_cycle = core_cycle;

    if (!aborted) begin
      rready = (ready_lag == 0);
      cycles = 0;
      forever begin
        @(negedge clk);
        if (!rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (rvalid && cycles == 0)
          rvalid_cycle = core_cycle;
        response_taken = rvalid && rready;
        if (response_taken) begin
          response = rresp;
          data     = rdata;
        end
        if (rvalid)
          cycles++;
        @(posedge clk);
        #(skew);
        if (response_taken) begin
          rready = 1'b0;
          break;
        end
        if (cycles >= ready_lag)
          rready = 1'b1;
        if (!rvalid && cycles == 0 && core_cycle - read_accept_cycle > 2 * timeout_cycles) begin
          fail($sformatf("no read response for 0x%04h", address));
          aborted = 1'b1;
          break;
        end
      end
    end

    if (aborted) begin
      arvalid = 1'b0;
      rready  = 1'b0;
    end
  endtask

  // REQUESTS
  // Callers only post a request, and the checks are made here, so that the channel and
  // message code exists once instead of in every call site.
  bit          write_pending = 0;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_expected;
  bit          write_check;
  string       write_what;
  logic [1:0]  write_response;
  bit          write_aborted;
  bit          read_pending = 0;
  logic [15:0] read_address;
  logic [31:0] read_expected_data;
  logic [31:0] read_mask;
  logic [1:0]  read_expected;
  bit          read_check;
  string       read_what;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_aborted;

  function automatic string response_name(logic [1:0] response, bit aborted);
    if (aborted)
      return "no response";
    case (response)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "DECERR";
      default: return "no response";
    endcase
  endfunction

  task automatic post_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit check, input logic [1:0] expected, input string what);
    wait (!write_pending);
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_check    = check;
    write_expected = expected;
    write_what     = what;
    write_pending  = 1;
    wait (!write_pending);
  endtask

  task automatic post_read(input logic [15:0] address, input bit check, input logic [1:0] expected,
                           input logic [31:0] expected_data, input logic [31:0] mask, input string what);
    wait (!read_pending);
    read_address       = address;
    read_check         = check;
    read_expected      = expected;
    read_expected_data = expected_data;
    read_mask          = mask;
    read_what          = what;
    read_pending       = 1;
    wait (!read_pending);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit aborted);
    post_write(address, data, strobe, 0, 2'b00, "");
    response = write_response;
    aborted  = write_aborted;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response, output bit aborted);
    post_read(address, 0, 2'b00, '0, '0, "");
    data     = read_data;
    response = read_response;
    aborted  = read_aborted;
  endtask

  initial begin
    forever begin
      wait (write_pending);
      perform_write(write_address, write_data, write_strobe, write_response, write_aborted);
      if (write_check && (write_aborted || write_response !== write_expected))
        fail($sformatf("%s: write of 0x%08h to 0x%04h with strobes %b gave %s, expected %s", write_what,
                       write_data, write_address, write_strobe, response_name(write_response, write_aborted),
                       response_name(write_expected, 0)));
      write_pending = 0;
    end
  end

  initial begin
    forever begin
      wait (read_pending);
      perform_read(read_address, read_data, read_response, read_aborted);
      if (read_check && (read_aborted || read_response !== read_expected))
        fail($sformatf("%s: read of 0x%04h gave %s, expected %s", read_what, read_address,
                       response_name(read_response, read_aborted), response_name(read_expected, 0)));
      else if (read_check && (read_data & read_mask) !== (read_expected_data & read_mask))
        fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", read_what,
                       read_address, read_data, read_expected_data, read_mask));
      read_pending = 0;
    end
  end

  // FAST POLL
  // ARVALID and RREADY stay high, so the slave takes a read every second clk_cfg cycle.
  // sample_cycle is the clk_cfg cycle in which the first matching read was accepted, and
  // the read still in flight at that point is drained before the channel is released.
  // The caller must not post other reads meanwhile.
  longint cfg_cycle = 0;

  always @(posedge clk)
    cfg_cycle <= cfg_cycle + 1;

  task automatic poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit, output longint sample_cycle, output logic [31:0] data,
                      output int misses);
    bit     matched;
    int     outstanding;
    longint taken_cycle;
    longint deadline;

    matched      = 0;
    misses       = 0;
    outstanding  = 0;
    sample_cycle = -1;
    data         = 'x;
    deadline     = cfg_cycle + limit;
    wait (!read_pending);

    @(posedge clk);
    #(skew);
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    forever begin
      @(negedge clk);
      if (!rst_n)
        break;
      if (rvalid) begin
        outstanding--;
        if (!matched && rresp === 2'b00 && (rdata & mask) === (value & mask)) begin
          matched      = 1;
          sample_cycle = taken_cycle;
          data         = rdata;
        end else if (!matched) begin
          misses++;
        end
      end
      if (arvalid && arready) begin
        outstanding++;
        taken_cycle = cfg_cycle;
      end
      @(posedge clk);
      #(skew);
      if (matched || cfg_cycle > deadline)
        arvalid = 1'b0;
      if (!arvalid && outstanding == 0)
        break;
    end
    arvalid = 1'b0;
    rready  = 1'b0;
    if (!matched)
      fail($sformatf("poll of 0x%04h: no read gave 0x%08h under mask 0x%08h within %0d cycles", address,
                     value, mask, limit));
  endtask

  // PROTOCOL MONITOR
  // The reset passes a two-stage synchronizer on assertion too, so the ready flags are
  // checked from the third clk_cfg edge inside reset.
  int          reset_edges = 0;
  logic        bvalid_held = 1'b0;
  logic [1:0]  bresp_held;
  logic        rvalid_held = 1'b0;
  logic [1:0]  rresp_held;
  logic [31:0] rdata_held;

  always @(posedge clk) begin
    if (!rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      if (reset_edges > 2 && (awready || wready || arready))
        fail($sformatf("ready asserted during rst_cfg_n (awready %b wready %b arready %b)",
                       awready, wready, arready));
      bvalid_held <= 1'b0;
      rvalid_held <= 1'b0;
    end else begin
      if (bvalid_held && (!bvalid || bresp !== bresp_held))
        fail("BVALID or BRESP changed before BREADY");
      if (rvalid_held && (!rvalid || rresp !== rresp_held || rdata !== rdata_held))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      bvalid_held <= bvalid && !bready;
      bresp_held  <= bresp;
      rvalid_held <= rvalid && !rready;
      rresp_held  <= rresp;
      rdata_held  <= rdata;
    end
  end

endmodule
