// Output register with skid buffer

module sre_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic take;
  logic advance;

  // in_ready comes straight from a register
  assign in_ready = !skid_valid;
  assign take = in_valid && in_ready;
  assign advance = !out_valid || out_ready;

  // hold control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // move data
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (take && !advance) begin
      skid_data <= in_data;
    end
  end

  assign empty = !out_valid && !skid_valid;

  // arm the checks at the first reset, because the power-up state before it is not judged
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // check the skid entry is free when a flit is taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(take && !advance && skid_valid));

endmodule
