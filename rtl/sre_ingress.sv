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
  logic head_weight_some;
  logic [1:0][5:1] head_weight_halves;
  logic head_hit;
  logic skid_valid;
  logic skid_weight_some;
  logic [1:0][5:1] skid_weight_halves;
  logic skid_hit;
  logic [ING_BITS-1:0] skid_data;
  logic [COUNT_BITS-1:0] skid_expected;
  logic in_weight_some;
  logic [1:0][5:1] in_weight_halves;
  logic head_pass;
  logic head_leaves;
  logic accept;
  logic head_valid_next;
  logic skid_valid_next;

  // count bits up to five, as a thermometer code
  function automatic logic [5:1] nibble_count(input logic [3:0] bits);
    logic [5:1] count;
    count[1] = |bits;
    count[2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) | (bits[1] & bits[2])
               | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    count[3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) | (bits[0] & bits[2] & bits[3])
               | (bits[1] & bits[2] & bits[3]);
    count[4] = &bits;
    count[5] = 1'b0;
    return count;
  endfunction

  function automatic logic [5:1] add_counts(input logic [5:1] left, input logic [5:1] right);
    logic [5:1] sum;
    for (int at_least = 1; at_least <= 5; at_least++) begin
      sum[at_least] = left[at_least] | right[at_least];
      for (int from_left = 1; from_left < at_least; from_left++) begin
        sum[at_least] = sum[at_least] | (left[from_left] & right[at_least - from_left]);
      end
    end
    return sum;
  endfunction

  function automatic logic few_bits(input logic [1:0][5:1] halves);
    logic [5:1] count;
    count = add_counts(halves[0], halves[1]);
    return !count[MAX_INGRESS_WEIGHT + 1];
  endfunction

  // check weight and job of the flit at the port
  // A flit is judged against the job table as it stands at the edge that takes it, and the results travel
  // with it through the skid and head registers. The port paths end at the counts of the two bitmap halves,
  // which are added behind the registers, and the lower bound is kept apart from them, so that its short
  // path takes no hold delay that the counts' paths would pay for.
  logic [7:0][5:1] nibble_weight;
  logic [3:0][5:1] byte_weight;

  for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
    assign nibble_weight[nibble] = nibble_count(in_data[4*nibble +: 4]);
  end

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
    assign byte_weight[byte_index] = add_counts(nibble_weight[2*byte_index], nibble_weight[2*byte_index + 1]);
  end

  assign in_weight_halves[0] = add_counts(byte_weight[0], byte_weight[1]);
  assign in_weight_halves[1] = add_counts(byte_weight[2], byte_weight[3]);
  assign in_weight_some = |in_data[31:0];
  assign match_job = in_data[127:120];
  assign head_pass = head_weight_some && few_bits(head_weight_halves) && head_hit;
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
      head_weight_some <= skid_valid ? skid_weight_some : in_weight_some;
      head_weight_halves <= skid_valid ? skid_weight_halves : in_weight_halves;
      head_hit <= skid_valid ? skid_hit : match_hit;
      head_expected <= skid_valid ? skid_expected : match_expected;
    end
    // The skid register samples the port whenever it is ready, so its enable waits on
    // neither the port valid nor the checks. Its valid bit says whether the copy is needed.
    if (in_ready) begin
      skid_data <= in_data;
      skid_weight_some <= in_weight_some;
      skid_weight_halves <= in_weight_halves;
      skid_hit <= match_hit;
      skid_expected <= match_expected;
    end
  end

  // count each flit at the edge that takes it, reported one cycle later
  // The check results are sampled in every cycle and the take alone is gated, so that the port valid does not
  // meet the checks ahead of a register.
  logic taken;
  logic taken_weight_some;
  logic [1:0][5:1] taken_weight_halves;
  logic taken_weight_ok;
  logic taken_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
    taken_weight_some <= in_weight_some;
    taken_weight_halves <= in_weight_halves;
    taken_hit <= match_hit;
  end

  assign taken_weight_ok = taken_weight_some && few_bits(taken_weight_halves);

  assign drop_weight = taken && !taken_weight_ok;
  assign drop_job = taken && taken_weight_ok && !taken_hit;
  assign accepted = taken && taken_weight_ok && taken_hit;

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
