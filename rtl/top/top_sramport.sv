// Functional ports of the basis and history SRAMs, shared by the engine and the window.
module top_sramport (
  input  logic        clk,
  input  logic        rst,
  input  logic        eng_bas_req,
  input  logic [7:0]  eng_bas_addr,
  input  logic        eng_his_req,
  input  logic [7:0]  eng_his_addr,
  input  logic [63:0] eng_his_data,
  input  logic        win_req,
  input  logic        win_sel,
  input  logic        win_we,
  input  logic [7:0]  win_addr,
  input  logic [63:0] win_wdata,
  output logic        win_ack,
  output logic [63:0] win_rdata,
  output logic        bas_ce,
  output logic        bas_we,
  output logic [7:0]  bas_addr,
  output logic [63:0] bas_wdata,
  input  logic [63:0] bas_rdata,
  output logic        his_ce,
  output logic        his_we,
  output logic [7:0]  his_addr,
  output logic [63:0] his_wdata,
  input  logic [63:0] his_rdata
);

  // WINDOW REQUEST
  // HISTORY is read-only, so a window access to the history SRAM is always a read.
  logic       win_pending;
  logic       win_sel_held;
  logic       win_we_held;
  logic [7:0] win_addr_held;
  logic       win_go;
  logic       win_reading;

  assign win_go = win_pending && (win_sel_held ? !eng_his_req : !eng_bas_req);

  always_ff @(posedge clk) begin
    if (rst) begin
      win_pending <= 1'b0;
      win_reading <= 1'b0;
      win_ack     <= 1'b0;
    end else begin
      if (win_req)
        win_pending <= 1'b1;
      else if (win_go)
        win_pending <= 1'b0;
      win_reading <= win_go;
      win_ack     <= win_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (win_req) begin
      win_sel_held  <= win_sel;
      win_we_held   <= win_we;
      win_addr_held <= win_addr;
      bas_wdata     <= win_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (win_reading)
      win_rdata <= win_sel_held ? his_rdata : bas_rdata;
  end

  // BASIS
  assign bas_ce   = eng_bas_req || (win_go && !win_sel_held);
  assign bas_we   = win_go && !win_sel_held && win_we_held;
  assign bas_addr = eng_bas_req ? eng_bas_addr : win_addr_held;

  // HISTORY
  assign his_ce    = eng_his_req || (win_go && win_sel_held);
  assign his_we    = eng_his_req;
  assign his_addr  = eng_his_req ? eng_his_addr : win_addr_held;
  assign his_wdata = eng_his_data;

endmodule
