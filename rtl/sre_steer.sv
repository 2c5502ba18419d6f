// Steer to the bank queues

module sre_steer
  import sre_pkg::*;
#(
  parameter int STREAMS = 4,
  parameter int FLIT_BITS = 132
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [STREAMS-1:0]                  head_valid,
  input  logic [STREAMS-1:0]                  head_request,
  input  logic [STREAMS-1:0][1:0]             head_lane,
  input  logic [STREAMS-1:0][ING_BITS-1:0]    head_data,
  input  logic [STREAMS-1:0][COUNT_BITS-1:0]  head_expected,
  output logic [STREAMS-1:0]                  head_grant,
  input  logic [LANES-1:0]                    queue_full,
  output logic [LANES-1:0]                    push,
  output logic [LANES-1:0]                    push_possible,
  output logic [LANES-1:0][FLIT_BITS-1:0]     push_data
);

  logic [STREAMS-1:0][FLIT_BITS-1:0] stream_flit;
  logic [LANES-1:0][STREAMS-1:0] request;
  logic [LANES-1:0][STREAMS-1:0] above_last;
  logic [LANES-1:0][STREAMS-1:0] first_high;
  logic [LANES-1:0][STREAMS-1:0] first_any;
  logic [LANES-1:0][STREAMS-1:0] winner;

  // keep only what the directory and lane need
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    assign stream_flit[stream] = {head_expected[stream], head_data[stream][127:98], head_data[stream][95:0]};
  end

  // grant one stream per lane, first above the last one served, else the lowest
  always_comb begin
    head_grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        request[lane][stream] = head_request[stream] && head_lane[stream] == lane[1:0];
      end
      first_high[lane] = (request[lane] & above_last[lane]) & ~((request[lane] & above_last[lane]) - 1'b1);
      first_any[lane] = request[lane] & ~(request[lane] - 1'b1);
      winner[lane] = (first_high[lane] != '0) ? first_high[lane] : first_any[lane];
      push[lane] = (request[lane] != '0) && !queue_full[lane];
      push_data[lane] = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        push_data[lane] = push_data[lane] | (stream_flit[stream] & {FLIT_BITS{winner[lane][stream]}});
        head_grant[stream] = head_grant[stream] | (winner[lane][stream] && !queue_full[lane]);
      end
    end
  end

  // flag each lane that a waiting head flit may push to, from registers alone
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      push_possible[lane] = 1'b0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        push_possible[lane] = push_possible[lane] | (head_valid[stream] && head_lane[stream] == lane[1:0]);
      end
    end
  end

  // remember which streams rank above the one just served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (push[lane]) begin
          above_last[lane] <= ~((winner[lane] - 1'b1) | winner[lane]);
        end
      end
    end
  end

endmodule
