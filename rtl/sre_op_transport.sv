// Op transport to one lane

module sre_op_transport
  import sre_pkg::*;
#(
  parameter int STAGES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 credit_take,
  input  logic                 credit_refund,
  output logic                 credit_available,
  output logic                 credits_home,
  input  logic                 in_valid,
  input  logic [1:0]           in_kind,
  input  logic                 in_final,
  input  logic [31:0]          in_bitmap,
  input  logic [63:0]          in_value,
  input  logic [ROW_BITS-1:0]  in_row,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [JOB_BITS-1:0]  in_job,
  input  logic [TAG_BITS-1:0]  in_evict_tag,
  input  logic [JOB_BITS-1:0]  in_evict_job,
  output logic                 op_valid,
  output logic [1:0]           op_kind,
  output logic                 op_final,
  output logic [31:0]          op_bitmap,
  output logic [63:0]          op_value,
  output logic [ROW_BITS-1:0]  op_row,
  output logic [TAG_BITS-1:0]  op_tag,
  output logic [JOB_BITS-1:0]  op_job,
  output logic [TAG_BITS-1:0]  op_evict_tag,
  output logic [JOB_BITS-1:0]  op_evict_job,
  input  logic                 op_credit,
  output logic                 empty
);

  localparam int PAYLOAD_BITS = 2 + 1 + 32 + 64 + ROW_BITS + TAG_BITS + JOB_BITS + TAG_BITS + JOB_BITS;
  localparam int CREDIT_BITS = $clog2(OP_QUEUE + 1);

  // count lane queue entries that no read has claimed
  logic [CREDIT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(OP_QUEUE);
    end else begin
      credits <= credits - credit_take + credit_refund + op_credit;
    end
  end

  assign credit_available = (credits != '0);
  assign credits_home = (credits == CREDIT_BITS'(OP_QUEUE));

  // carry the op along the north band
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][PAYLOAD_BITS-1:0] stage_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_payload[0] <= {in_kind, in_final, in_bitmap, in_value, in_row, in_tag, in_job, in_evict_tag, in_evict_job};
    end
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid[stage - 1]) begin
        stage_payload[stage] <= stage_payload[stage - 1];
      end
    end
  end

  assign op_valid = stage_valid[STAGES-1];
  assign {op_kind, op_final, op_bitmap, op_value, op_row, op_tag, op_job, op_evict_tag, op_evict_job} = stage_payload[STAGES-1];
  assign empty = (stage_valid == '0);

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

  // check credit use
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(credit_take && credits == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) credits <= CREDIT_BITS'(OP_QUEUE));

endmodule
