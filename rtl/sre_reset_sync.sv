// Reset synchronizer

module sre_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [2:0] stage;

  // Use plain flops without asynchronous clear, so assertion and release
  // both reach the logic on a clock edge (ASAP7 scan flops have no reset pin).
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_in_n};
  end

  // bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage[2];

endmodule
