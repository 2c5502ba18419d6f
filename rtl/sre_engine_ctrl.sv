// Directory clear, drain, idle and BIST start

module sre_engine_ctrl
  import sre_pkg::*;
#(
  parameter int IDLE_WINDOW = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ingress_enable,
  input  logic                 drain_start,
  input  logic                 drain_all_request,
  input  logic [JOB_BITS-1:0]  drain_job_request,
  input  logic                 bist_start,
  input  logic                 bist_running,
  input  logic                 bist_finished,
  input  logic [LANES-1:0]     ingress_empty,
  input  logic [LANES-1:0]     ingress_ready,
  input  logic [LANES-1:0]     queue_empty,
  input  logic [LANES-1:0]     pipe_empty,
  input  logic [LANES-1:0]     walk_busy,
  input  logic [LANES-1:0]     transport_empty,
  input  logic [LANES-1:0]     credits_home,
  input  logic [LANES-1:0]     op_idle,
  input  logic                 egress_empty,
  input  logic [LANES-1:0]     dir_empty,
  output logic                 clear_active,
  output logic [ROW_BITS-1:0]  clear_row,
  output logic                 ingress_open,
  output logic                 walk_start,
  output logic                 drain_all,
  output logic [JOB_BITS-1:0]  drain_job,
  output logic                 drain_busy,
  output logic                 drain_done,
  output logic                 bist_accept,
  output logic                 bist_refused,
  output logic                 bist_busy,
  output logic                 idle,
  output logic                 ingress_open_status
);

  // clear every directory row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_active <= (clear_row != '1);
      clear_row <= clear_row + 1'b1;
    end
  end

  // sample lane idle flags near the control logic
  logic [LANES-1:0] lane_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle <= '0;
    end else begin
      lane_idle <= op_idle;
    end
  end

  // An op or flush can sit for a cycle or two where the top cannot see it, between
  // a credit return and the lane idle flag arriving here. Only a run of IDLE_WINDOW
  // empty cycles counts as idle.
  logic idle_now;
  logic quiet;
  localparam int COUNT_WIDTH = $clog2(IDLE_WINDOW + 1);

  logic [COUNT_WIDTH-1:0] idle_count;

  assign idle_now = !clear_active && (&ingress_empty) && (&queue_empty) && (&pipe_empty) && !(|walk_busy)
                    && (&transport_empty) && (&credits_home) && (&lane_idle) && egress_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!idle_now) begin
      idle_count <= '0;
    end else if (idle_count != COUNT_WIDTH'(IDLE_WINDOW)) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign quiet = (idle_count == COUNT_WIDTH'(IDLE_WINDOW));

  // drain sequence
  typedef enum logic [1:0] {
    DRAIN_IDLE = 2'd0,
    DRAIN_FLUSH = 2'd1,
    DRAIN_WALK = 2'd2,
    DRAIN_SETTLE = 2'd3
  } drain_state_t;

  drain_state_t drain_state;
  logic bist_active;
  logic bist_request;
  logic drain_accept;
  logic front_empty;

  assign drain_accept = drain_start && drain_state == DRAIN_IDLE && !clear_active && !bist_active && !bist_running && !bist_request;
  assign front_empty = (&ingress_empty) && !(|ingress_ready) && (&queue_empty) && (&pipe_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      walk_start <= 1'b0;
    end else begin
      walk_start <= 1'b0;
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_accept) begin
            drain_state <= DRAIN_FLUSH;
          end
        end
        DRAIN_FLUSH: begin
          if (front_empty) begin
            drain_state <= DRAIN_WALK;
            walk_start <= 1'b1;
          end
        end
        DRAIN_WALK: begin
          if (!walk_start && !(|walk_busy) && (&pipe_empty)) begin
            drain_state <= DRAIN_SETTLE;
          end
        end
        DRAIN_SETTLE: begin
          if (drain_done) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  // keep the drain scope fixed for the whole walk
  always_ff @(posedge clk) begin
    if (drain_accept) begin
      drain_all <= drain_all_request;
      drain_job <= drain_job_request;
    end
  end

  // The drain ends at the edge that leaves the settle state. The done pulse is high in the cycle before it,
  // so that the status flag sets at that same edge as drain_busy clears.
  assign drain_done = (drain_state == DRAIN_SETTLE) && quiet && idle_now;
  assign drain_busy = (drain_state != DRAIN_IDLE);

  // decide a BIST start one cycle after the request, once the ready registers reflect it
  logic bist_allowed;

  assign bist_allowed = !ingress_enable && !(|ingress_ready) && quiet && idle_now && !clear_active && drain_state == DRAIN_IDLE
                        && !bist_active && !bist_running && (&dir_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_accept <= 1'b0;
      bist_refused <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      bist_request <= bist_start && !bist_request;
      bist_accept <= bist_request && bist_allowed;
      bist_refused <= bist_request && !bist_allowed;
      if (bist_request && bist_allowed) begin
        bist_active <= 1'b1;
      end else if (bist_finished) begin
        bist_active <= 1'b0;
      end
    end
  end

  assign bist_busy = bist_active || bist_running;

  // report idle only when no clear, drain or BIST runs either
  assign idle = quiet && drain_state == DRAIN_IDLE && !bist_busy;

  // open the ingress ports only in normal operation
  assign ingress_open = ingress_enable && !clear_active && drain_state == DRAIN_IDLE && !drain_accept
                        && !bist_active && !bist_running;

  // Raise STATUS.ingress_open at the edge at which the streams open, where clear_busy or drain_busy clears.
  // Drop it one edge after they close, because a drain start closes them one edge before drain_busy rises.
  logic ingress_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_open_q <= 1'b0;
    end else begin
      ingress_open_q <= ingress_open;
    end
  end

  assign ingress_open_status = ingress_open || ingress_open_q;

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

  // check that BIST never meets traffic and that a full drain leaves no live entry
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) bist_busy |-> !(|ingress_ready));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) drain_done && drain_all |-> &dir_empty);

endmodule
