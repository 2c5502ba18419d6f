// Egress 2:1 round-robin stage

module sre_egress_stage #(
  parameter int WIDTH = 192
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             a_valid,
  input  logic [WIDTH-1:0] a_data,
  output logic             a_take,
  input  logic             b_valid,
  input  logic [WIDTH-1:0] b_data,
  output logic             b_take,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic advance;
  logic prefer_b;

  // take a new flit whenever the output register empties or moves on
  assign advance = !out_valid || out_ready;

  // pick one input, alternating when both wait
  assign a_take = advance && a_valid && (!b_valid || !prefer_b);
  assign b_take = advance && b_valid && !a_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_b <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (a_take) begin
        prefer_b <= 1'b1;
      end else if (b_take) begin
        prefer_b <= 1'b0;
      end
      if (advance) begin
        out_valid <= a_take || b_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_take || b_take) begin
      out_data <= a_take ? a_data : b_data;
    end
  end

  assign empty = !out_valid;

endmodule
