// Egress tree

module sre_egress
  import sre_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [LANES-1:0]                fl_valid,
  input  logic [LANES-1:0][EGR_BITS-1:0]  fl_data,
  output logic [LANES-1:0]                fl_credit,
  output logic                            egr_valid,
  input  logic                            egr_ready,
  output logic [EGR_BITS-1:0]             egr_data,
  output logic                            egress_sent,
  output logic                            empty
);

  logic [LANES-1:0] buffer_valid;
  logic [LANES-1:0][EGR_BITS-1:0] buffer_data;
  logic [LANES-1:0] buffer_take;
  logic [LANES-1:0] buffer_full;
  logic [LANES-1:0] buffer_empty;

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

  // receive flushes, one buffer per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_flush
    sre_fifo #(.WIDTH(EGR_BITS), .DEPTH(FL_CREDITS)) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .push(fl_valid[lane]),
      .push_data(fl_data[lane]),
      .pop(buffer_take[lane]),
      .head_valid(buffer_valid[lane]),
      .head_data(buffer_data[lane]),
      .full(buffer_full[lane]),
      .empty(buffer_empty[lane])
    );

    // return one credit for each flit taken
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fl_credit[lane] <= 1'b0;
      end else begin
        fl_credit[lane] <= buffer_take[lane];
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(fl_valid[lane] && buffer_full[lane]));
  end

  logic west_valid;
  logic west_ready;
  logic [EGR_BITS-1:0] west_data;
  logic west_empty;
  logic east_valid;
  logic east_ready;
  logic [EGR_BITS-1:0] east_data;
  logic east_empty;

  // merge lanes 0 and 1
  sre_egress_stage #(.WIDTH(EGR_BITS)) u_stage_west (
    .clk(clk),
    .rst_n(rst_n),
    .a_valid(buffer_valid[0]),
    .a_data(buffer_data[0]),
    .a_take(buffer_take[0]),
    .b_valid(buffer_valid[1]),
    .b_data(buffer_data[1]),
    .b_take(buffer_take[1]),
    .out_valid(west_valid),
    .out_ready(west_ready),
    .out_data(west_data),
    .empty(west_empty)
  );

  // merge lanes 2 and 3
  sre_egress_stage #(.WIDTH(EGR_BITS)) u_stage_east (
    .clk(clk),
    .rst_n(rst_n),
    .a_valid(buffer_valid[2]),
    .a_data(buffer_data[2]),
    .a_take(buffer_take[2]),
    .b_valid(buffer_valid[3]),
    .b_data(buffer_data[3]),
    .b_take(buffer_take[3]),
    .out_valid(east_valid),
    .out_ready(east_ready),
    .out_data(east_data),
    .empty(east_empty)
  );

  logic final_valid;
  logic final_ready;
  logic [EGR_BITS-1:0] final_data;
  logic final_empty;

  // merge both halves at the centre
  sre_egress_stage #(.WIDTH(EGR_BITS)) u_stage_final (
    .clk(clk),
    .rst_n(rst_n),
    .a_valid(west_valid),
    .a_data(west_data),
    .a_take(west_ready),
    .b_valid(east_valid),
    .b_data(east_data),
    .b_take(east_ready),
    .out_valid(final_valid),
    .out_ready(final_ready),
    .out_data(final_data),
    .empty(final_empty)
  );

  logic port_empty;

  // drive the egress port from a register
  sre_skid_buffer #(.WIDTH(EGR_BITS)) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(final_valid),
    .in_ready(final_ready),
    .in_data(final_data),
    .out_valid(egr_valid),
    .out_ready(egr_ready),
    .out_data(egr_data),
    .empty(port_empty)
  );

  // count sent flits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_sent <= 1'b0;
    end else begin
      egress_sent <= egr_valid && egr_ready;
    end
  end

  assign empty = (&buffer_empty) && west_empty && east_empty && final_empty && port_empty;

endmodule
