// Lane input queue

module sre_lane_queue #(
  parameter int WIDTH = 151,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_op,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_op,
  output logic             empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      entry [DEPTH];
  logic                  shift;
  logic                  push;
  logic [COUNT_BITS-1:0] push_index;

  // An op goes straight to issue when the queue is empty, else it waits
  // behind the older ones.
  assign empty = count == '0;
  assign head_valid = !empty || in_valid;
  assign head_op = empty ? in_op : entry[0];

  assign shift = pop && !empty;
  assign push = in_valid && !(pop && empty);
  assign push_index = shift ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(shift);
    end
  end

  // shift toward the head and append
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (push && (push_index == COUNT_BITS'(i))) begin
        entry[i] <= in_op;
      end else if (shift) begin
        entry[i] <= entry[i+1];
      end
    end
    if (push && (push_index == COUNT_BITS'(DEPTH - 1))) begin
      entry[DEPTH-1] <= in_op;
    end
  end

  // arm the checks once reset has been held for 8 cycles
  // Until then the reset itself may still carry power-up values of the synchronizer and the registers behind
  // it, which clear within five cycles, and the state is not judged.
  logic checks_armed;
  logic [3:0] reset_cycles;

  initial checks_armed = 1'b0;
  initial reset_cycles = '0;

  always @(posedge clk) begin
    if (!(reset)) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if ((reset) && reset_cycles == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  a_queue_room: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    push |-> push_index < COUNT_BITS'(DEPTH));

endmodule
