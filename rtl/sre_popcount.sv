// Population count

module sre_popcount #(
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 1 << LEVELS;

  logic [COUNT_BITS-1:0] node [LEVELS+1][LEAVES];

  // add neighbouring pairs level by level
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      node[0][i] = (i < WIDTH) ? COUNT_BITS'(bits[i]) : '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < LEAVES; i++) begin
        if (i < (LEAVES >> level)) begin
          node[level][i] = node[level-1][2*i] + node[level-1][2*i+1];
        end else begin
          node[level][i] = '0;
        end
      end
    end
  end

  assign count = node[LEVELS][0];

endmodule
