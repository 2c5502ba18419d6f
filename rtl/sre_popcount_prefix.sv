// Saturating prefix population count

module sre_popcount_prefix #(
  parameter int WIDTH = 32,
  parameter int LIMIT = 4,
  parameter int COUNT_BITS = $clog2(LIMIT + 1)
) (
  input  logic [WIDTH-1:0]                 bits,
  output logic [WIDTH-1:0][COUNT_BITS-1:0] below
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [COUNT_BITS-1:0] span [LEVELS+1][WIDTH];
  logic [COUNT_BITS:0]   total;

  // Each level doubles the span that a count covers and stops at LIMIT,
  // so every count stays narrow.
  always_comb begin
    total = '0;
    for (int i = 0; i < WIDTH; i++) begin
      span[0][i] = COUNT_BITS'(bits[i]);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << (level - 1))) begin
          total = {1'b0, span[level-1][i]} + {1'b0, span[level-1][i - (1 << (level - 1))]};
          span[level][i] = (total > (COUNT_BITS+1)'(LIMIT)) ? COUNT_BITS'(LIMIT) : total[COUNT_BITS-1:0];
        end else begin
          span[level][i] = span[level-1][i];
        end
      end
    end
  end

  // count only the bits below
  always_comb begin
    below[0] = '0;
    for (int i = 1; i < WIDTH; i++) begin
      below[i] = span[LEVELS][i-1];
    end
  end

endmodule
