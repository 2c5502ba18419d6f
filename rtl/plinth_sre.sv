// Plinth-SRE top level

module plinth_sre
  import sre_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic                   ing0_valid,
  output logic                   ing0_ready,
  input  logic [ING_BITS-1:0]    ing0_data,
  input  logic                   ing1_valid,
  output logic                   ing1_ready,
  input  logic [ING_BITS-1:0]    ing1_data,
  input  logic                   ing2_valid,
  output logic                   ing2_ready,
  input  logic [ING_BITS-1:0]    ing2_data,
  input  logic                   ing3_valid,
  output logic                   ing3_ready,
  input  logic [ING_BITS-1:0]    ing3_data,
  output logic                   egr_valid,
  input  logic                   egr_ready,
  output logic [EGR_BITS-1:0]    egr_data,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_PORTS-1:0]  scan_in,
  output logic [SCAN_PORTS-1:0]  scan_out
);

  localparam int STREAMS = 4;
  localparam int FLIT_BITS = COUNT_BITS + JOB_BITS + TAG_BITS + ROW_BITS + 96;

  // Transport registers per lane on the north band. A second stage still meets the
  // seven-cycle bound, but then the op credit loop has no cycle to spare.
  localparam int TRANSPORT_STAGES [LANES] = '{1, 1, 1, 1};

  // synchronize both resets
  logic core_rst_sync_n;
  logic axi_rst_sync_n;

  sre_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_rst_sync_n)
  );

  sre_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .test_mode(test_mode),
    .rst_in_n(axi_rst_n),
    .rst_out_n(axi_rst_sync_n)
  );

  // Register the core reset for the top and for each lane. The lanes register it once
  // more, so the top holds its own reset one cycle longer and both leave reset at the
  // same edge. Otherwise a lane could still send a credit or flush into a top that has
  // just been cleared.
  logic rst_n;
  logic rst_n_early;
  logic [LANES-1:0] lane_rst_n;

  always_ff @(posedge core_clk) begin
    rst_n_early <= core_rst_sync_n;
    rst_n <= core_rst_sync_n && rst_n_early;
    lane_rst_n <= {LANES{core_rst_sync_n}};
  end

  // control registers
  logic ingress_enable;
  logic drain_start;
  logic drain_all_request;
  logic [JOB_BITS-1:0] drain_job_request;
  logic bist_start;
  logic jt_we;
  logic [3:0] jt_index;
  logic [31:0] jt_wdata;
  logic [3:0] jt_wstrb;
  logic [3:0] jt_rindex;
  logic [31:0] jt_rdata;
  logic clear_active;
  logic [ROW_BITS-1:0] clear_row;
  logic drain_busy;
  logic drain_done;
  logic bist_busy;
  logic bist_refused;
  logic bist_accept;
  logic bist_running;
  logic bist_finished;
  logic bist_pass;
  logic [ALL_MACROS-1:0] bist_fail;
  logic [31:0] bist_cycles;
  logic engine_idle;
  logic ingress_open;
  logic ingress_open_status;
  logic [STREAMS-1:0] drop_weight;
  logic [STREAMS-1:0] drop_job;
  logic [STREAMS-1:0] accepted;
  logic [2:0] accepted_count;
  logic egress_sent;
  logic [2:0] evicted_count;

  // ingress ports
  logic [STREAMS-1:0] ingress_valid;
  logic [STREAMS-1:0] ingress_ready;
  logic [STREAMS-1:0][ING_BITS-1:0] ingress_data;
  logic [STREAMS-1:0] ingress_empty;
  logic [STREAMS-1:0][JOB_BITS-1:0] match_job;
  logic [STREAMS-1:0] match_hit;
  logic [STREAMS-1:0][COUNT_BITS-1:0] match_expected;
  logic [STREAMS-1:0] head_request;
  logic [STREAMS-1:0][1:0] head_lane;
  logic [STREAMS-1:0][ING_BITS-1:0] head_data;
  logic [STREAMS-1:0][COUNT_BITS-1:0] head_expected;
  logic [STREAMS-1:0] head_grant;

  assign ingress_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ingress_data = {ing3_data, ing2_data, ing1_data, ing0_data};
  assign ing0_ready = ingress_ready[0];
  assign ing1_ready = ingress_ready[1];
  assign ing2_ready = ingress_ready[2];
  assign ing3_ready = ingress_ready[3];

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_ingress
    sre_ingress u_ingress (
      .clk(core_clk),
      .rst_n(rst_n),
      .open(ingress_open),
      .in_valid(ingress_valid[stream]),
      .in_ready(ingress_ready[stream]),
      .in_data(ingress_data[stream]),
      .match_job(match_job[stream]),
      .match_hit(match_hit[stream]),
      .match_expected(match_expected[stream]),
      .head_request(head_request[stream]),
      .head_lane(head_lane[stream]),
      .head_data(head_data[stream]),
      .head_expected(head_expected[stream]),
      .head_grant(head_grant[stream]),
      .drop_weight(drop_weight[stream]),
      .drop_job(drop_job[stream]),
      .accepted(accepted[stream]),
      .empty(ingress_empty[stream])
    );
  end

  // count the flits that passed their checks at the edges that took them
  assign accepted_count = 3'($countones(accepted));

  sre_job_table #(.STREAMS(STREAMS)) u_job_table (
    .clk(core_clk),
    .rst_n(rst_n),
    .jt_we(jt_we),
    .jt_index(jt_index),
    .jt_wdata(jt_wdata),
    .jt_wstrb(jt_wstrb),
    .jt_rindex(jt_rindex),
    .jt_rdata(jt_rdata),
    .match_job(match_job),
    .match_hit(match_hit),
    .match_expected(match_expected)
  );

  // steer into the bank queues
  logic [LANES-1:0] push;
  logic [LANES-1:0] push_possible;
  logic [LANES-1:0][FLIT_BITS-1:0] push_data;
  logic [LANES-1:0] queue_full;
  logic [LANES-1:0] queue_empty;

  // An ingress port that is not empty holds its head flit, which is all that the push hints need.
  sre_steer #(.STREAMS(STREAMS), .FLIT_BITS(FLIT_BITS)) u_steer (
    .clk(core_clk),
    .rst_n(rst_n),
    .head_valid(~ingress_empty),
    .head_request(head_request),
    .head_lane(head_lane),
    .head_data(head_data),
    .head_expected(head_expected),
    .head_grant(head_grant),
    .queue_full(queue_full),
    .push(push),
    .push_possible(push_possible),
    .push_data(push_data)
  );

  // directory banks and op transport
  logic walk_start;
  logic drain_all;
  logic [JOB_BITS-1:0] drain_job;
  logic bist_en;
  logic bist_ce;
  logic bist_we;
  logic [ROW_BITS-1:0] bist_addr;
  logic [1:0] bist_pattern;
  logic bist_check;
  logic bist_clear;
  logic bist_dir_read;
  logic [LANES-1:0] walk_busy;
  logic [LANES-1:0] pipe_empty;
  logic [LANES-1:0] dir_empty;
  logic [LANES-1:0][DIR_BITS-1:0] dir_rdata;
  logic [LANES-1:0] credit_available;
  logic [LANES-1:0] credit_take;
  logic [LANES-1:0] credit_refund;
  logic [LANES-1:0] credits_home;
  logic [LANES-1:0] transport_empty;
  logic [LANES-1:0] bank_op_valid;
  logic [LANES-1:0][1:0] bank_op_kind;
  logic [LANES-1:0] bank_op_final;
  logic [LANES-1:0][31:0] bank_op_bitmap;
  logic [LANES-1:0][63:0] bank_op_value;
  logic [LANES-1:0][ROW_BITS-1:0] bank_op_row;
  logic [LANES-1:0][TAG_BITS-1:0] bank_op_tag;
  logic [LANES-1:0][JOB_BITS-1:0] bank_op_job;
  logic [LANES-1:0][TAG_BITS-1:0] bank_op_evict_tag;
  logic [LANES-1:0][JOB_BITS-1:0] bank_op_evict_job;
  logic [LANES-1:0] op_valid;
  logic [LANES-1:0][1:0] op_kind;
  logic [LANES-1:0] op_final;
  logic [LANES-1:0][31:0] op_bitmap;
  logic [LANES-1:0][63:0] op_value;
  logic [LANES-1:0][ROW_BITS-1:0] op_row;
  logic [LANES-1:0][TAG_BITS-1:0] op_tag;
  logic [LANES-1:0][JOB_BITS-1:0] op_job;
  logic [LANES-1:0][TAG_BITS-1:0] op_evict_tag;
  logic [LANES-1:0][JOB_BITS-1:0] op_evict_job;
  logic [LANES-1:0] op_credit;
  logic [LANES-1:0] op_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    sre_dir_bank #(.FLIT_BITS(FLIT_BITS)) u_bank (
      .clk(core_clk),
      .rst_n(rst_n),
      .push(push[lane]),
      .push_possible(push_possible[lane]),
      .push_data(push_data[lane]),
      .queue_full(queue_full[lane]),
      .queue_empty(queue_empty[lane]),
      .clear_active(clear_active),
      .clear_row(clear_row),
      .walk_start(walk_start),
      .drain_all(drain_all),
      .drain_job(drain_job),
      .walk_busy(walk_busy[lane]),
      .credit_available(credit_available[lane]),
      .credit_take(credit_take[lane]),
      .credit_refund(credit_refund[lane]),
      .op_valid(bank_op_valid[lane]),
      .op_kind(bank_op_kind[lane]),
      .op_final(bank_op_final[lane]),
      .op_bitmap(bank_op_bitmap[lane]),
      .op_value(bank_op_value[lane]),
      .op_row(bank_op_row[lane]),
      .op_tag(bank_op_tag[lane]),
      .op_job(bank_op_job[lane]),
      .op_evict_tag(bank_op_evict_tag[lane]),
      .op_evict_job(bank_op_evict_job[lane]),
      .pipe_empty(pipe_empty[lane]),
      .dir_empty(dir_empty[lane]),
      .bist_en(bist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_read(bist_dir_read),
      .dir_rdata(dir_rdata[lane])
    );

    sre_op_transport #(.STAGES(TRANSPORT_STAGES[lane])) u_transport (
      .clk(core_clk),
      .rst_n(rst_n),
      .credit_take(credit_take[lane]),
      .credit_refund(credit_refund[lane]),
      .credit_available(credit_available[lane]),
      .credits_home(credits_home[lane]),
      .in_valid(bank_op_valid[lane]),
      .in_kind(bank_op_kind[lane]),
      .in_final(bank_op_final[lane]),
      .in_bitmap(bank_op_bitmap[lane]),
      .in_value(bank_op_value[lane]),
      .in_row(bank_op_row[lane]),
      .in_tag(bank_op_tag[lane]),
      .in_job(bank_op_job[lane]),
      .in_evict_tag(bank_op_evict_tag[lane]),
      .in_evict_job(bank_op_evict_job[lane]),
      .op_valid(op_valid[lane]),
      .op_kind(op_kind[lane]),
      .op_final(op_final[lane]),
      .op_bitmap(op_bitmap[lane]),
      .op_value(op_value[lane]),
      .op_row(op_row[lane]),
      .op_tag(op_tag[lane]),
      .op_job(op_job[lane]),
      .op_evict_tag(op_evict_tag[lane]),
      .op_evict_job(op_evict_job[lane]),
      .op_credit(op_credit[lane]),
      .empty(transport_empty[lane])
    );
  end

  // count evictions
  always_comb begin
    evicted_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      evicted_count = evicted_count + 3'(bank_op_valid[lane] && bank_op_kind[lane] == OP_CONFLICT);
    end
  end

  // register the test commands once per lane on the north band
  logic [LANES-1:0] lane_bist_en;
  logic [LANES-1:0] lane_bist_ce;
  logic [LANES-1:0] lane_bist_we;
  logic [LANES-1:0][ROW_BITS-1:0] lane_bist_addr;
  logic [LANES-1:0][1:0] lane_bist_pattern;
  logic [LANES-1:0] lane_bist_check;
  logic [LANES-1:0] lane_bist_clear;
  logic [LANES-1:0][LANE_MACROS-1:0] lane_fail;
  logic [LANES-1:0][LANE_MACROS-1:0] lane_fail_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_bist_en <= '0;
      lane_bist_ce <= '0;
      lane_bist_we <= '0;
      lane_bist_check <= '0;
      lane_bist_clear <= '0;
    end else begin
      lane_bist_en <= {LANES{bist_en}};
      lane_bist_ce <= {LANES{bist_ce}};
      lane_bist_we <= {LANES{bist_we}};
      lane_bist_check <= {LANES{bist_check}};
      lane_bist_clear <= {LANES{bist_clear}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (bist_en) begin
      lane_bist_addr <= {LANES{bist_addr}};
      lane_bist_pattern <= {LANES{bist_pattern}};
    end
  end

  // bring the sticky fail flags back through one register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_fail_q <= '0;
    end else begin
      lane_fail_q <= lane_fail;
    end
  end

  // lanes
  logic [LANES-1:0] fl_valid;
  logic [LANES-1:0][EGR_BITS-1:0] fl_data;
  logic [LANES-1:0][EGR_BITS-1:0] fl_data_placed;
  logic [LANES-1:0] fl_credit;

  sre_lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[0]),
    .op_valid(op_valid[0]),
    .op_kind(op_kind[0]),
    .op_final(op_final[0]),
    .op_bitmap(op_bitmap[0]),
    .op_value(op_value[0]),
    .op_row(op_row[0]),
    .op_tag(op_tag[0]),
    .op_job(op_job[0]),
    .op_evict_tag(op_evict_tag[0]),
    .op_evict_job(op_evict_job[0]),
    .op_credit(op_credit[0]),
    .op_idle(op_idle[0]),
    .fl_valid(fl_valid[0]),
    .fl_data(fl_data[0]),
    .fl_credit(fl_credit[0]),
    .bist_en(lane_bist_en[0]),
    .bist_ce(lane_bist_ce[0]),
    .bist_we(lane_bist_we[0]),
    .bist_addr(lane_bist_addr[0]),
    .bist_pattern(lane_bist_pattern[0]),
    .bist_check(lane_bist_check[0]),
    .bist_clear(lane_bist_clear[0]),
    .bist_fail(lane_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );
  sre_lane u_lane1 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[1]),
    .op_valid(op_valid[1]),
    .op_kind(op_kind[1]),
    .op_final(op_final[1]),
    .op_bitmap(op_bitmap[1]),
    .op_value(op_value[1]),
    .op_row(op_row[1]),
    .op_tag(op_tag[1]),
    .op_job(op_job[1]),
    .op_evict_tag(op_evict_tag[1]),
    .op_evict_job(op_evict_job[1]),
    .op_credit(op_credit[1]),
    .op_idle(op_idle[1]),
    .fl_valid(fl_valid[1]),
    .fl_data(fl_data[1]),
    .fl_credit(fl_credit[1]),
    .bist_en(lane_bist_en[1]),
    .bist_ce(lane_bist_ce[1]),
    .bist_we(lane_bist_we[1]),
    .bist_addr(lane_bist_addr[1]),
    .bist_pattern(lane_bist_pattern[1]),
    .bist_check(lane_bist_check[1]),
    .bist_clear(lane_bist_clear[1]),
    .bist_fail(lane_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );
  sre_lane u_lane2 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[2]),
    .op_valid(op_valid[2]),
    .op_kind(op_kind[2]),
    .op_final(op_final[2]),
    .op_bitmap(op_bitmap[2]),
    .op_value(op_value[2]),
    .op_row(op_row[2]),
    .op_tag(op_tag[2]),
    .op_job(op_job[2]),
    .op_evict_tag(op_evict_tag[2]),
    .op_evict_job(op_evict_job[2]),
    .op_credit(op_credit[2]),
    .op_idle(op_idle[2]),
    .fl_valid(fl_valid[2]),
    .fl_data(fl_data[2]),
    .fl_credit(fl_credit[2]),
    .bist_en(lane_bist_en[2]),
    .bist_ce(lane_bist_ce[2]),
    .bist_we(lane_bist_we[2]),
    .bist_addr(lane_bist_addr[2]),
    .bist_pattern(lane_bist_pattern[2]),
    .bist_check(lane_bist_check[2]),
    .bist_clear(lane_bist_clear[2]),
    .bist_fail(lane_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );
  sre_lane u_lane3 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[3]),
    .op_valid(op_valid[3]),
    .op_kind(op_kind[3]),
    .op_final(op_final[3]),
    .op_bitmap(op_bitmap[3]),
    .op_value(op_value[3]),
    .op_row(op_row[3]),
    .op_tag(op_tag[3]),
    .op_job(op_job[3]),
    .op_evict_tag(op_evict_tag[3]),
    .op_evict_job(op_evict_job[3]),
    .op_credit(op_credit[3]),
    .op_idle(op_idle[3]),
    .fl_valid(fl_valid[3]),
    .fl_data(fl_data[3]),
    .fl_credit(fl_credit[3]),
    .bist_en(lane_bist_en[3]),
    .bist_ce(lane_bist_ce[3]),
    .bist_we(lane_bist_we[3]),
    .bist_addr(lane_bist_addr[3]),
    .bist_pattern(lane_bist_pattern[3]),
    .bist_check(lane_bist_check[3]),
    .bist_clear(lane_bist_clear[3]),
    .bist_fail(lane_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // egress tree, with each flush given its lane in addr[1:0]
  logic egress_empty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_flush_address
    assign fl_data_placed[lane] = {fl_data[lane][EGR_BITS-1:162], 2'(lane), fl_data[lane][159:0]};
  end

  sre_egress u_egress (
    .clk(core_clk),
    .rst_n(rst_n),
    .fl_valid(fl_valid),
    .fl_data(fl_data_placed),
    .fl_credit(fl_credit),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egress_sent(egress_sent),
    .empty(egress_empty)
  );

  // clear, drain, idle and BIST start
  sre_engine_ctrl u_engine (
    .clk(core_clk),
    .rst_n(rst_n),
    .ingress_enable(ingress_enable),
    .drain_start(drain_start),
    .drain_all_request(drain_all_request),
    .drain_job_request(drain_job_request),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_finished(bist_finished),
    .ingress_empty(ingress_empty),
    .ingress_ready(ingress_ready),
    .queue_empty(queue_empty),
    .pipe_empty(pipe_empty),
    .walk_busy(walk_busy),
    .transport_empty(transport_empty),
    .credits_home(credits_home),
    .op_idle(op_idle),
    .egress_empty(egress_empty),
    .dir_empty(dir_empty),
    .clear_active(clear_active),
    .clear_row(clear_row),
    .ingress_open(ingress_open),
    .walk_start(walk_start),
    .drain_all(drain_all),
    .drain_job(drain_job),
    .drain_busy(drain_busy),
    .drain_done(drain_done),
    .bist_accept(bist_accept),
    .bist_refused(bist_refused),
    .bist_busy(bist_busy),
    .idle(engine_idle),
    .ingress_open_status(ingress_open_status)
  );

  // registers and counters
  sre_csr u_csr (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .ingress_enable(ingress_enable),
    .drain_start(drain_start),
    .drain_all(drain_all_request),
    .drain_job(drain_job_request),
    .bist_start(bist_start),
    .jt_we(jt_we),
    .jt_index(jt_index),
    .jt_wdata(jt_wdata),
    .jt_wstrb(jt_wstrb),
    .jt_rindex(jt_rindex),
    .jt_rdata(jt_rdata),
    .clear_busy(clear_active),
    .drain_busy(drain_busy),
    .drain_done(drain_done),
    .bist_busy(bist_busy),
    .bist_done(bist_finished),
    .bist_refused(bist_refused),
    .bist_pass(bist_pass),
    .idle(engine_idle),
    .ingress_open(ingress_open_status),
    .bist_fail(bist_fail),
    .bist_cycles(bist_cycles),
    .drop_weight_inc(drop_weight),
    .drop_job_inc(drop_job),
    .accepted_inc(accepted_count),
    .egress_inc(egress_sent),
    .evicted_inc(evicted_count)
  );

  // memory BIST
  sre_bist_ctrl u_bist (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .start(bist_accept),
    .busy(bist_running),
    .done(bist_finished),
    .pass(bist_pass),
    .fail(bist_fail),
    .cycles(bist_cycles),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .dir_read(bist_dir_read),
    .dir_rdata(dir_rdata),
    .lane_fail(lane_fail_q)
  );

  // check the uncontended latency from ingress port to lane port register
  logic [STREAMS-1:0] accepted_alone;
  logic [STREAMS-1:0][LANES-1:0] uncontended;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_latency_stream
    assign accepted_alone[stream] = ingress_valid[stream] && ingress_ready[stream] && ingress_empty[stream];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_latency_lane
      logic [STREAMS-1:0] same_lane;

      // a lone passing flit, an empty bank queue and pipeline, and every op credit at home
      for (genvar other = 0; other < STREAMS; other++) begin : g_other
        assign same_lane[other] = head_request[other] && head_lane[other] == lane && other != stream;
      end

      assign uncontended[stream][lane] = head_request[stream] && head_lane[stream] == lane && same_lane == '0
                                         && queue_empty[lane] && pipe_empty[lane] && credits_home[lane]
                                         && !walk_busy[lane] && !clear_active;

  // arm the checks once reset has been held for 8 cycles
  // Until then the reset itself may still carry power-up values of the synchronizer and the registers behind
  // it, which clear within five cycles, and the state is not judged.
  logic checks_armed;
  logic [3:0] reset_cycles;

  initial checks_armed = 1'b0;
  initial reset_cycles = '0;

  always @(posedge core_clk) begin
    if (!(rst_n !== 1'b1)) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if ((rst_n !== 1'b1) && reset_cycles == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

      // the flit shows on the lane inputs, so the lane port register takes it at the next edge
      assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        $past(accepted_alone[stream], 5 + TRANSPORT_STAGES[lane]) && $past(uncontended[stream][lane], 4 + TRANSPORT_STAGES[lane])
        |-> op_valid[lane]
            && {op_tag[lane], op_row[lane]} == $past(ingress_data[stream][119:98], 5 + TRANSPORT_STAGES[lane])
            && op_job[lane] == $past(ingress_data[stream][127:120], 5 + TRANSPORT_STAGES[lane]));
    end
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      assert (5 + TRANSPORT_STAGES[lane] <= 7);
    end
  end

  // top chains are stitched after synthesis
  assign scan_out[SCAN_PORTS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
