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
  // The two arms stay apart as kept nets. Merged into one mux, synthesis built a consensus term through which
  // the raw reset still reached the logic with test_mode held at 0, and the crossing check failed on it.
  (* keep *) logic test_reset_n;
  (* keep *) logic mission_reset_n;

  assign test_reset_n = test_mode & rst_in_n;
  assign mission_reset_n = !test_mode & stage[2];
  assign rst_out_n = test_reset_n | mission_reset_n;

endmodule
