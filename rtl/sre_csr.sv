// Control and status registers

module sre_csr
  import sre_pkg::*;
(
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  output logic                  ingress_enable,
  output logic                  drain_start,
  output logic                  drain_all,
  output logic [7:0]            drain_job,
  output logic                  bist_start,
  output logic                  jt_we,
  output logic [3:0]            jt_index,
  output logic [31:0]           jt_wdata,
  output logic [3:0]            jt_wstrb,
  output logic [3:0]            jt_rindex,

  input  logic [31:0]           jt_rdata,
  input  logic                  clear_busy,
  input  logic                  drain_busy,
  input  logic                  drain_done,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_refused,
  input  logic                  bist_pass,
  input  logic                  idle,
  input  logic                  ingress_open,
  input  logic [ALL_MACROS-1:0] bist_fail,
  input  logic [31:0]           bist_cycles,
  input  logic [3:0]            drop_weight_inc,
  input  logic [3:0]            drop_job_inc,
  input  logic [2:0]            accepted_inc,
  input  logic                  egress_inc,
  input  logic [2:0]            evicted_inc
);

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_BIST_FAIL = 10'h003;
  localparam logic [9:0] WORD_BIST_CYCLES = 10'h004;
  localparam logic [9:0] WORD_DROP_WEIGHT = 10'h008;
  localparam logic [9:0] WORD_DROP_JOB = 10'h00C;
  localparam logic [9:0] WORD_ACCEPTED = 10'h010;
  localparam logic [9:0] WORD_EGRESS = 10'h011;
  localparam logic [9:0] WORD_EVICTED = 10'h012;
  localparam logic [9:0] WORD_JOB = 10'h040;

  localparam logic [31:0] ID_VALUE = 32'h5352_4501;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    AXI_IDLE,
    AXI_ACCEPT,
    AXI_REQUEST,
    AXI_RESPOND
  } axi_state_t;

  // AXI domain
  axi_state_t  axi_state;
  logic        write_ready;
  logic        read_ready;
  logic        write_response;
  logic        read_response;
  logic        write_error;
  logic        read_error;
  logic        prefer_read;
  logic        accept_valid;
  logic        request;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;

  // core domain
  logic        core_held;
  logic        acknowledge;
  logic        perform;
  logic        result_error;
  logic [31:0] result_data;
  logic [31:0] read_word;
  logic        read_mapped;
  logic        write_mapped;
  logic        ctrl_write;
  logic        drain_request;
  logic        drain_accept;
  logic        bist_request;
  logic        drain_done_flag;
  logic        bist_done_flag;
  logic        bist_refused_flag;

  logic [3:0]  drop_weight_step;
  logic [3:0]  drop_job_step;
  logic [2:0]  accepted_step;
  logic        egress_step;
  logic [2:0]  evicted_step;
  logic [31:0] drop_weight_count [4];
  logic [31:0] drop_job_count [4];
  logic [31:0] accepted_count;
  logic [31:0] egress_count;
  logic [31:0] evicted_count;

  // AXI slave

  // A master keeps its valid until the handshake, except when its own reset
  // comes earlier than the slave's; the access is then dropped.
  assign accept_valid = request_write ? s_axi_awvalid && s_axi_wvalid : s_axi_arvalid;

  // Accept a write only with address and data both valid, so one request
  // carries the whole access. On a tie with a read, the kind that was not
  // served last goes first. Nothing is accepted while the core is in reset
  // or still acknowledging the previous request.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_state <= AXI_IDLE;
      prefer_read <= 1'b0;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_response <= 1'b0;
      write_error <= 1'b0;
      read_response <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_word <= '0;
    end else begin
      case (axi_state)
        AXI_IDLE: begin
          if (!acknowledge && !core_held) begin
            if (s_axi_awvalid && s_axi_wvalid && !(s_axi_arvalid && prefer_read)) begin
              write_ready <= 1'b1;
              request_write <= 1'b1;
              prefer_read <= 1'b1;
              axi_state <= AXI_ACCEPT;
            end else if (s_axi_arvalid) begin
              read_ready <= 1'b1;
              request_write <= 1'b0;
              prefer_read <= 1'b0;
              axi_state <= AXI_ACCEPT;
            end
          end
        end

        AXI_ACCEPT: begin
          write_ready <= 1'b0;
          read_ready <= 1'b0;
          if (accept_valid) begin
            request <= 1'b1;
            request_word <= request_write ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
            axi_state <= AXI_REQUEST;
          end else begin
            axi_state <= AXI_IDLE;
          end
        end

        AXI_REQUEST: begin
          if (acknowledge) begin
            request <= 1'b0;
            if (request_write) begin
              write_response <= 1'b1;
              write_error <= result_error;
            end else begin
              read_response <= 1'b1;
              read_error <= result_error;
              s_axi_rdata <= result_data;
            end
            axi_state <= AXI_RESPOND;
          end
        end

        default: begin
          if ((write_response && s_axi_bready) || (read_response && s_axi_rready)) begin
            write_response <= 1'b0;
            read_response <= 1'b0;
            axi_state <= AXI_IDLE;
          end
        end
      endcase
    end
  end

  // Drop the handshake outputs in the first cycle of an AXI reset, so no
  // transfer completes while the slave is in reset.
  assign s_axi_awready = write_ready && axi_rst_n;
  assign s_axi_wready = write_ready && axi_rst_n;
  assign s_axi_arready = read_ready && axi_rst_n;
  assign s_axi_bvalid = write_response && axi_rst_n;
  assign s_axi_rvalid = read_response && axi_rst_n;
  assign s_axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

  // capture write data
  always_ff @(posedge axi_clk) begin
    if (axi_state == AXI_ACCEPT && request_write && accept_valid) begin
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
  end

  // Request handshake, core side

  // hold off the AXI side during core reset
  always_ff @(posedge core_clk) begin
    core_held <= !core_rst_n;
  end

  assign perform = request && !acknowledge && core_rst_n;

  // The acknowledge follows the request level only and is not cleared by the
  // core reset, so an access performed just before a core reset is still
  // answered and never performed a second time after it.
  always_ff @(posedge core_clk) begin
    if (!request) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end
  end

  // decode address
  always_comb begin
    read_word = '0;
    read_mapped = 1'b1;
    write_mapped = 1'b0;
    case (request_word)
      WORD_ID: begin
        read_word = ID_VALUE;
      end
      WORD_CTRL: begin
        read_word[0] = ingress_enable;
        read_word[2] = drain_all;
        read_word[15:8] = drain_job;
        write_mapped = 1'b1;
      end
      WORD_STATUS: begin
        read_word[0] = clear_busy;
        read_word[1] = drain_busy;
        read_word[2] = drain_done_flag;
        read_word[3] = bist_busy;
        read_word[4] = bist_done_flag;
        read_word[5] = bist_refused_flag;
        read_word[6] = idle;
        read_word[7] = ingress_open;
        read_word[8] = bist_pass && bist_done_flag;
      end
      WORD_BIST_FAIL: begin
        read_word[ALL_MACROS-1:0] = bist_fail;
      end
      WORD_BIST_CYCLES: begin
        read_word = bist_cycles;
      end
      WORD_DROP_WEIGHT,
      WORD_DROP_WEIGHT + 10'd1,
      WORD_DROP_WEIGHT + 10'd2,
      WORD_DROP_WEIGHT + 10'd3: begin
        read_word = drop_weight_count[request_word[1:0]];
      end
      WORD_DROP_JOB,
      WORD_DROP_JOB + 10'd1,
      WORD_DROP_JOB + 10'd2,
      WORD_DROP_JOB + 10'd3: begin
        read_word = drop_job_count[request_word[1:0]];
      end
      WORD_ACCEPTED: begin
        read_word = accepted_count;
      end
      WORD_EGRESS: begin
        read_word = egress_count;
      end
      WORD_EVICTED: begin
        read_word = evicted_count;
      end
      default: begin
        if (request_word[9:4] == WORD_JOB[9:4]) begin
          read_word = jt_rdata;
          write_mapped = 1'b1;
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  // Keep the result through a core reset; it is read only while acknowledged.
  always_ff @(posedge core_clk) begin
    if (perform) begin
      result_data <= request_write ? 32'd0 : read_word;
      result_error <= request_write ? !write_mapped : !read_mapped;
    end
  end

  // Register writes

  assign ctrl_write = perform && request_write && request_word == WORD_CTRL;

  // Ignore a start while the same engine is busy; a drain start also waits
  // for the clear and for BIST.
  assign drain_request = ctrl_write && request_wstrb[0] && request_wdata[1];
  assign drain_accept = drain_request && !drain_busy && !clear_busy && !bist_busy;
  assign bist_request = ctrl_write && request_wstrb[2] && request_wdata[16] && !bist_busy;

  // Keep ingress closed after a drain start or a BIST run, whatever software
  // wrote meanwhile; only a later write opens it again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ingress_enable <= 1'b1;
      drain_all <= 1'b0;
      drain_job <= '0;
      drain_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      drain_start <= drain_accept;
      bist_start <= bist_request && !drain_accept;
      if (drain_accept || bist_done) begin
        ingress_enable <= 1'b0;
      end else if (ctrl_write && request_wstrb[0]) begin
        ingress_enable <= request_wdata[0];
      end
      if (ctrl_write && request_wstrb[0]) begin
        drain_all <= request_wdata[2];
      end
      if (ctrl_write && request_wstrb[1]) begin
        drain_job <= request_wdata[15:8];
      end
    end
  end

  // Set a sticky bit in preference to clearing it, so a completion that meets
  // a new start in one cycle stays visible.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_done_flag <= 1'b0;
      bist_done_flag <= 1'b0;
      bist_refused_flag <= 1'b0;
    end else begin
      if (drain_done) begin
        drain_done_flag <= 1'b1;
      end else if (drain_accept) begin
        drain_done_flag <= 1'b0;
      end
      if (bist_done) begin
        bist_done_flag <= 1'b1;
      end else if (bist_request) begin
        bist_done_flag <= 1'b0;
      end
      if (bist_refused || (bist_request && drain_accept)) begin
        bist_refused_flag <= 1'b1;
      end else if (bist_request) begin
        bist_refused_flag <= 1'b0;
      end
    end
  end

  // Job table port
  // The index, data and strobes are taken at the edge that performs the write, as the read result is, so
  // that the write does not depend on the AXI-domain request registers after that edge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      jt_we <= 1'b0;
    end else begin
      jt_we <= perform && request_write && request_word[9:4] == WORD_JOB[9:4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (perform) begin
      jt_index <= request_word[3:0];
      jt_wdata <= request_wdata;
      jt_wstrb <= request_wstrb;
    end
  end

  assign jt_rindex = request_word[3:0];

  // Event counters

  // register increments
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_weight_step <= '0;
      drop_job_step <= '0;
      accepted_step <= '0;
      egress_step <= 1'b0;
      evicted_step <= '0;
    end else begin
      drop_weight_step <= drop_weight_inc;
      drop_job_step <= drop_job_inc;
      accepted_step <= accepted_inc;
      egress_step <= egress_inc;
      evicted_step <= evicted_inc;
    end
  end

  // Add a step of up to four byte by byte. Each upper byte takes the low byte's carry when every
  // byte between them is all ones, which is known from the count at the start of the cycle, so no
  // carry ripples through more than one byte and the count is exact in every cycle.
  function automatic logic [31:0] count_next(input logic [31:0] count, input logic [2:0] step);
    logic [8:0] low_sum;
    logic [31:0] next;
    logic carry;
    low_sum = {1'b0, count[7:0]} + 9'(step);
    next[7:0] = low_sum[7:0];
    carry = low_sum[8];
    for (int byte_index = 1; byte_index < 4; byte_index++) begin
      next[8*byte_index +: 8] = count[8*byte_index +: 8] + 8'(carry);
      carry = carry && (count[8*byte_index +: 8] == 8'hFF);
    end
    return next;
  endfunction

  // count with wrap at 32 bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int stream = 0; stream < 4; stream++) begin
        drop_weight_count[stream] <= '0;
        drop_job_count[stream] <= '0;
      end
      accepted_count <= '0;
      egress_count <= '0;
      evicted_count <= '0;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        if (drop_weight_step[stream]) begin
          drop_weight_count[stream] <= count_next(drop_weight_count[stream], 3'd1);
        end
        if (drop_job_step[stream]) begin
          drop_job_count[stream] <= count_next(drop_job_count[stream], 3'd1);
        end
      end
      if (accepted_step != '0) begin
        accepted_count <= count_next(accepted_count, accepted_step);
      end
      if (egress_step) begin
        egress_count <= count_next(egress_count, 3'd1);
      end
      if (evicted_step != '0) begin
        evicted_count <= count_next(evicted_count, evicted_step);
      end
    end
  end

endmodule
