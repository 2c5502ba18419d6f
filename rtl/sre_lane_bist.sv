// Lane BIST pattern and compare

module sre_lane_bist
  import sre_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       check,
  input  logic                       clear,
  input  logic [1:0]                 pattern,
  input  logic                       addr_odd,
  input  logic [31:0]                bitmap_rdata,
  input  logic [SUM_MACROS*64-1:0]   sums_rdata,
  output logic                       read_valid,
  output logic [31:0]                bitmap_wdata,
  output logic [63:0]                sums_wdata,
  output logic [LANE_MACROS-1:0]     fail
);

  // form the background word
  function automatic logic [63:0] background(logic [1:0] kind, logic odd);
    logic [63:0] word;
    word = {64{kind[0]}};
    if (kind[1]) begin
      word = word ^ (odd ? {32{2'b01}} : {32{2'b10}});
    end
    return word;
  endfunction

  assign sums_wdata = background(pattern, addr_odd);
  assign bitmap_wdata = sums_wdata[31:0];

  // Delay the compare by two cycles to meet the read data in its first
  // functional register (the macro read, then the L4 register).
  logic [1:0] check_delay;
  logic [1:0] pattern_delay [2];
  logic [1:0] odd_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_delay <= '0;
    end else begin
      check_delay <= {check_delay[0], check};
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      pattern_delay[0] <= pattern;
      odd_delay[0] <= addr_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (check_delay[0]) begin
      pattern_delay[1] <= pattern_delay[0];
      odd_delay[1] <= odd_delay[0];
    end
  end

  // mark the macro read data of a checked read
  assign read_valid = check_delay[0];

  // compare every macro
  logic [63:0]            expected;
  logic [LANE_MACROS-1:0] mismatch;

  assign expected = background(pattern_delay[1], odd_delay[1]);
  assign mismatch[0] = bitmap_rdata != expected[31:0];

  for (genvar m = 0; m < SUM_MACROS; m++) begin : g_compare
    assign mismatch[1+m] = sums_rdata[64*m +: 64] != expected;
  end

  // keep sticky fail flags
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      fail <= '0;
    end else if (check_delay[1]) begin
      fail <= fail | mismatch;
    end
  end

endmodule
