// SRAM macro wrapper with BIST collar

module sre_sram #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_wdata
);

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;

  // select collar inputs
  assign macro_ce = bist_en ? bist_ce : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  // pick the macro by width
  if (WIDTH == 34) begin : g_macro
    fakeram7_256x34 u_macro (
      .rd_out (rdata),
      .addr_in(macro_addr),
      .we_in  (macro_we),
      .wd_in  (macro_wdata),
      .clk    (clk),
      .ce_in  (macro_ce)
    );
  end else if (WIDTH == 32) begin : g_macro
    fakeram7_256x32 u_macro (
      .rd_out (rdata),
      .addr_in(macro_addr),
      .we_in  (macro_we),
      .wd_in  (macro_wdata),
      .clk    (clk),
      .ce_in  (macro_ce)
    );
  end else if (WIDTH == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .rd_out (rdata),
      .addr_in(macro_addr),
      .we_in  (macro_we),
      .wd_in  (macro_wdata),
      .clk    (clk),
      .ce_in  (macro_ce)
    );
  end

endmodule
