// Ingress port and checks

module sre_ingress
  import sre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  open,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [ING_BITS-1:0]   in_data,
  output logic [JOB_BITS-1:0]   match_job,
  input  logic                  match_hit,
  input  logic [COUNT_BITS-1:0] match_expected,
  output logic                  head_request,
  output logic [1:0]            head_lane,
  output logic [ING_BITS-1:0]   head_data,
  output logic [COUNT_BITS-1:0] head_expected,
  input  logic                  head_grant,
  output logic                  drop_weight,
  output logic                  drop_job,
  output logic                  accepted,
  output logic                  empty
);

  logic head_valid;
  logic head_pass;
  logic skid_valid;
  logic skid_pass;
  logic [ING_BITS-1:0] skid_data;
  logic [COUNT_BITS-1:0] skid_expected;
  logic in_weight_ok;
  logic in_pass;
  logic head_leaves;
  logic accept;
  logic head_valid_next;
  logic skid_valid_next;

  // check weight and job of the flit at the port
  // A flit is judged against the job table as it stands at the edge that takes it, and the result and the
  // expected count travel with it through the skid and head registers.
  assign in_weight_ok = ($countones(in_data[31:0]) >= 1) && ($countones(in_data[31:0]) <= MAX_INGRESS_WEIGHT);
  assign match_job = in_data[127:120];
  assign in_pass = in_weight_ok && match_hit;
  assign head_request = head_valid && head_pass;
  assign head_lane = head_data[97:96];

  // a failed flit leaves at once, a passed one when the steer takes it
  assign head_leaves = head_valid && (!head_pass || head_grant);
  assign accept = in_valid && in_ready;

  // move flits through the port and skid registers
  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (head_leaves || !head_valid) begin
      head_valid_next = skid_valid || accept;
      skid_valid_next = skid_valid && accept;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= open && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_leaves || !head_valid) begin
      head_data <= skid_valid ? skid_data : in_data;
      head_pass <= skid_valid ? skid_pass : in_pass;
      head_expected <= skid_valid ? skid_expected : match_expected;
    end
    // The skid register samples the port whenever it is ready, so its enable waits on
    // neither the port valid nor the checks. Its valid bit says whether the copy is needed.
    if (in_ready) begin
      skid_data <= in_data;
      skid_pass <= in_pass;
      skid_expected <= match_expected;
    end
  end

  // count each flit at the edge that takes it, reported one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_weight <= 1'b0;
      drop_job <= 1'b0;
      accepted <= 1'b0;
    end else begin
      drop_weight <= accept && !in_weight_ok;
      drop_job <= accept && in_weight_ok && !match_hit;
      accepted <= accept && in_pass;
    end
  end

  assign empty = !head_valid && !skid_valid;

  // arm the checks once reset has been held for 8 cycles
  // Until then the reset itself may still carry power-up values of the synchronizer and the registers behind
  // it, which clear within five cycles, and the state is not judged.
  logic checks_armed;
  logic [3:0] reset_cycles;

  initial checks_armed = 1'b0;
  initial reset_cycles = '0;

  always @(posedge clk) begin
    if (!(rst_n !== 1'b1)) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if ((rst_n !== 1'b1) && reset_cycles == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  // check the skid entry is free when a flit arrives behind a waiting head
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(accept && skid_valid && head_valid && !head_leaves));

endmodule
