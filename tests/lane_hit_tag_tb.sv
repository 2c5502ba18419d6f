// Lane HIT flush tags

`timescale 1ns / 1ps

module lane_hit_tag_tb;

  import sre_pkg::*;
  import sre_model_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;
  localparam int MAX_ERRORS = 20;
  localparam int POOL_BITS = 12;
  localparam int FINISH_LIMIT = 4000;
  localparam int QUIET_CYCLES = 40;
  localparam int DIRECTED_ROW = 'h21;

  // A few rows only, so that ops on one row often meet in the pipeline.
  localparam int ROWS_USED = 4;

  // clock
  logic core_clk = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    forever begin
      #0.556;
      core_clk = 1'b1;
      #0.555;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // lane ports
  logic rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic [1:0] op_kind = '0;
  logic op_final = 1'b0;
  logic [31:0] op_bitmap = '0;
  logic [63:0] op_value = '0;
  logic [ROW_BITS-1:0] op_row = '0;
  logic [TAG_BITS-1:0] op_tag = '0;
  logic [JOB_BITS-1:0] op_job = '0;
  logic [TAG_BITS-1:0] op_evict_tag = '0;
  logic [JOB_BITS-1:0] op_evict_job = '0;
  logic op_credit;
  logic op_idle;
  logic fl_valid;
  logic [EGR_BITS-1:0] fl_data;
  logic fl_credit = 1'b0;
  logic [LANE_MACROS-1:0] bist_fail;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  sre_lane dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_final(op_final),
    .op_bitmap(op_bitmap),
    .op_value(op_value),
    .op_row(op_row),
    .op_tag(op_tag),
    .op_job(op_job),
    .op_evict_tag(op_evict_tag),
    .op_evict_job(op_evict_job),
    .op_credit(op_credit),
    .op_idle(op_idle),
    .fl_valid(fl_valid),
    .fl_data(fl_data),
    .fl_credit(fl_credit),
    .bist_en(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'b0),
    .bist_pattern(2'b0),
    .bist_check(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({LANE_SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_ERRORS) begin
      $error("lane-hit-tag: cycle %0d: %s", cycle, message);
    end
  endfunction

  // reference rows and expected flushes
  sre_model model = new();
  logic [EGR_BITS-1:0] expected_flits[$];
  string expected_labels[$];
  int checked[string];
  int hit_partials = 0;

  // block state that the directory would hold
  bit row_live[ROWS];
  logic [TAG_BITS-1:0] row_tag[ROWS];
  logic [JOB_BITS-1:0] row_job[ROWS];
  int row_received[ROWS];
  int row_expected[ROWS];
  logic [31:0] row_pool[ROWS];

  // Queue the flit that flushing a row must send now.
  function automatic void expect_flush(int row, logic [TAG_BITS-1:0] tag, logic [JOB_BITS-1:0] job,
                                       string label);
    logic [EGR_BITS-1:0] flits[$];
    model.flush_row(0, row, tag, job, flits);
    foreach (flits[i]) begin
      expected_flits.push_back(flits[i]);
      expected_labels.push_back(label);
    end
  endfunction

  // Apply one op to the reference rows, as the lane's op table says.
  function automatic void apply(op_kind_t kind, bit is_final, logic [31:0] bitmap, logic [63:0] values, int row,
                                logic [TAG_BITS-1:0] tag, logic [JOB_BITS-1:0] job,
                                logic [TAG_BITS-1:0] evict_tag, logic [JOB_BITS-1:0] evict_job);
    case (kind)
      OP_ALLOC: begin
        model.load_row(0, row, bitmap, values);
      end
      OP_HIT: begin
        if (popcount32(model.row_bitmap[0][row] | bitmap) > SLOTS) begin
          expect_flush(row, tag, job, "HIT partial");
          hit_partials++;
          model.load_row(0, row, bitmap, values);
        end else begin
          model.merge_row(0, row, bitmap, values);
        end
      end
      OP_CONFLICT: begin
        expect_flush(row, evict_tag, evict_job, "CONFLICT partial");
        model.load_row(0, row, bitmap, values);
      end
      default: begin
        expect_flush(row, evict_tag, evict_job, "DRAIN partial");
        model.clear_row(0, row);
      end
    endcase
    if (is_final && kind != OP_DRAIN) begin
      expect_flush(row, tag, job, kind == OP_HIT ? "HIT finished block" : "finished block");
      model.clear_row(0, row);
    end
  endfunction

  // op credits
  int ops_sent = 0;
  int credits_back = 0;

  // Drive one op for one cycle once a credit is free, and record what it must do.
  task automatic send_op(op_kind_t kind, bit is_final, logic [31:0] bitmap, logic [63:0] values, int row,
                         logic [TAG_BITS-1:0] tag, logic [JOB_BITS-1:0] job,
                         logic [TAG_BITS-1:0] evict_tag, logic [JOB_BITS-1:0] evict_job);
    while (ops_sent - credits_back >= OP_QUEUE) begin
      @(negedge core_clk);
    end
    op_valid = 1'b1;
    op_kind = kind;
    op_final = is_final;
    op_bitmap = bitmap;
    op_value = values;
    op_row = ROW_BITS'(row);
    op_tag = tag;
    op_job = job;
    op_evict_tag = evict_tag;
    op_evict_job = evict_job;
    ops_sent++;
    apply(kind, is_final, bitmap, values, row, tag, job, evict_tag, evict_job);
    @(negedge core_clk);
    op_valid = 1'b0;
  endtask

  // values and bitmaps
  function automatic logic [15:0] bf16_of_int(int value);
    int magnitude;
    int msb;
    magnitude = value < 0 ? -value : value;
    if (magnitude == 0) begin
      return 16'h0000;
    end
    msb = 0;
    for (int b = 0; b < 8; b++) begin
      if ((magnitude >> b) != 0) begin
        msb = b;
      end
    end
    return {value < 0, 8'(127 + msb), 7'((magnitude << 7) >> msb)};
  endfunction

  // Fill the values past the weight with noise, which the lane must ignore.
  function automatic logic [63:0] random_values();
    logic [63:0] values;
    for (int i = 0; i < 4; i++) begin
      values[16*i +: 16] = bf16_of_int($urandom_range(0, 30) - 15);
    end
    return values;
  endfunction

  function automatic logic [31:0] pick_bits(logic [31:0] pool, int count);
    logic [31:0] result;
    int position;
    result = '0;
    for (int k = 0; k < count; k++) begin
      position = nth_set_bit(pool & ~result, $urandom_range(0, popcount32(pool & ~result) - 1));
      result[position] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [13:0] other_tag(logic [13:0] tag);
    return tag ^ 14'($urandom_range(1, (1 << TAG_BITS) - 1));
  endfunction

  function automatic logic [7:0] other_job(logic [7:0] job);
    return job ^ 8'($urandom_range(1, 255));
  endfunction

  // Open a block with ALLOC, or with CONFLICT over the resident one.
  task automatic open_block(int row);
    op_kind_t kind;
    logic [TAG_BITS-1:0] evict_tag;
    logic [JOB_BITS-1:0] evict_job;
    logic [TAG_BITS-1:0] tag;
    logic [JOB_BITS-1:0] job;
    bit is_final;
    logic [31:0] bitmap;

    kind = row_live[row] ? OP_CONFLICT : OP_ALLOC;
    evict_tag = row_live[row] ? row_tag[row] : 14'($urandom);
    evict_job = row_live[row] ? row_job[row] : 8'($urandom);
    tag = 14'($urandom);
    job = 8'($urandom);
    if (row_live[row] && tag == row_tag[row] && job == row_job[row]) begin
      job = other_job(job);
    end

    row_pool[row] = pick_bits(32'hFFFF_FFFF, POOL_BITS);
    row_expected[row] = $urandom_range(1, 7);
    row_received[row] = 1;
    is_final = row_expected[row] == 1;
    bitmap = pick_bits(row_pool[row], $urandom_range(1, 4));
    send_op(kind, is_final, bitmap, random_values(), row, tag, job, evict_tag, evict_job);
    row_live[row] = !is_final;
    row_tag[row] = tag;
    row_job[row] = job;
  endtask

  // Add a contribution with HIT, whose evict tag and job both differ from its own.
  task automatic hit_block(int row);
    bit is_final;
    logic [31:0] bitmap;

    row_received[row]++;
    is_final = row_received[row] == row_expected[row];
    bitmap = pick_bits(row_pool[row], $urandom_range(1, 4));
    send_op(OP_HIT, is_final, bitmap, random_values(), row, row_tag[row], row_job[row],
            other_tag(row_tag[row]), other_job(row_job[row]));
    row_live[row] = !is_final;
  endtask

  // check flush flits
  int flits_seen = 0;

  function automatic void check_flit(logic [EGR_BITS-1:0] flit);
    logic [EGR_BITS-1:0] want;
    string label;
    string where;
    int errors;

    flits_seen++;
    if (expected_flits.size() == 0) begin
      fail($sformatf("flit %0d not expected: %h", flits_seen, flit));
      return;
    end
    want = expected_flits.pop_front();
    label = expected_labels.pop_front();
    where = $sformatf("flit %0d, %s of row %h", flits_seen, label, want[169:162]);
    errors = failures;
    if (flit[183:170] !== want[183:170]) begin
      fail($sformatf("%s: tag %h, expected %h", where, flit[183:170], want[183:170]));
    end
    if (flit[191:184] !== want[191:184]) begin
      fail($sformatf("%s: job %h, expected %h", where, flit[191:184], want[191:184]));
    end
    if (flit[169:162] !== want[169:162]) begin
      fail($sformatf("%s: row %h", where, flit[169:162]));
    end
    if (flit[31:0] !== want[31:0]) begin
      fail($sformatf("%s: bitmap %h, expected %h", where, flit[31:0], want[31:0]));
    end
    if (flit[159:32] !== want[159:32]) begin
      fail($sformatf("%s: values %h, expected %h", where, flit[159:32], want[159:32]));
    end
    if (failures == errors) begin
      checked[label] = checked.exists(label) ? checked[label] + 1 : 1;
    end
  endfunction

  // Watch the outputs in mid-cycle, and return flush credits from an egress
  // that stalls one cycle in three.
  bit watching = 1'b0;
  int owed_credits = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      if ($isunknown({op_credit, op_idle, fl_valid})) begin
        fail($sformatf("unknown control output: op_credit %b op_idle %b fl_valid %b", op_credit, op_idle, fl_valid));
      end
      if (op_credit === 1'b1) begin
        credits_back++;
      end
      if (fl_valid === 1'b1) begin
        check_flit(fl_data);
        owed_credits++;
      end
      fl_credit = 1'b0;
      if (owed_credits > 0 && $urandom_range(0, 2) != 0) begin
        fl_credit = 1'b1;
        owed_credits--;
      end
    end
  end

  initial begin
    int seed;
    int ops;
    int rows[ROWS_USED];
    int row;
    int waited;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ops = 2000;
    void'($value$plusargs("ops=%d", ops));
    $display("lane-hit-tag: seed %0d, %0d random ops over %0d rows", seed, ops, ROWS_USED);

    // reset
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    watching = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    $display("lane-hit-tag: reset released at cycle %0d", cycle);

    // Overflow a block with a HIT whose evict tag and job are another block's.
    send_op(OP_ALLOC, 1'b0, 32'h0000_000F, {bf16_of_int(4), bf16_of_int(3), bf16_of_int(2), bf16_of_int(1)},
            DIRECTED_ROW, 14'h1234, 8'h5A, 14'h0000, 8'h00);
    send_op(OP_HIT, 1'b0, 32'h0000_0F00, {bf16_of_int(8), bf16_of_int(7), bf16_of_int(6), bf16_of_int(5)},
            DIRECTED_ROW, 14'h1234, 8'h5A, 14'h0BCD, 8'hA5);
    send_op(OP_HIT, 1'b0, 32'h0001_0001, {bf16_of_int(9), bf16_of_int(9), bf16_of_int(2), bf16_of_int(1)},
            DIRECTED_ROW, 14'h1234, 8'h5A, 14'h0BCD, 8'hA5);
    send_op(OP_HIT, 1'b1, 32'h0001_0002, {bf16_of_int(9), bf16_of_int(9), bf16_of_int(-2), bf16_of_int(3)},
            DIRECTED_ROW, 14'h1234, 8'h5A, 14'h2BCD, 8'hC3);
    $display("lane-hit-tag: directed block sent on row %h, tag 1234 and job 5a, HIT evict tags 0bcd and 2bcd",
             8'(DIRECTED_ROW));

    // pick distinct rows
    for (int r = 0; r < ROWS_USED; r++) begin
      bit taken;
      do begin
        rows[r] = $urandom_range(0, ROWS - 1);
        taken = rows[r] == DIRECTED_ROW;
        for (int k = 0; k < r; k++) begin
          taken |= rows[k] == rows[r];
        end
      end while (taken);
    end

    // random blocks, mostly HITs
    for (int n = 1; n <= ops; n++) begin
      row = rows[$urandom_range(0, ROWS_USED - 1)];
      if (!row_live[row] || $urandom_range(0, 9) == 0) begin
        open_block(row);
      end else begin
        hit_block(row);
      end
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 3)) @(negedge core_clk);
      end
      if (n % 500 == 0) begin
        $display("lane-hit-tag: %0d of %0d ops sent, %0d flits checked, %0d HIT partials expected", n, ops,
                 flits_seen, hit_partials);
      end
    end

    // drain the open blocks
    for (int r = 0; r < ROWS_USED; r++) begin
      row = rows[r];
      if (row_live[row]) begin
        send_op(OP_DRAIN, 1'b0, 32'($urandom), random_values(), row, 14'($urandom), 8'($urandom),
                row_tag[row], row_job[row]);
        row_live[row] = 1'b0;
      end
    end
    $display("lane-hit-tag: %0d ops sent with the drain, %0d flits expected in all", ops_sent,
             flits_seen + expected_flits.size());

    // wait for the last flush and the idle lane
    waited = 0;
    while ((expected_flits.size() != 0 || credits_back != ops_sent || op_idle !== 1'b1) && waited < FINISH_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited == FINISH_LIMIT) begin
      fail($sformatf("lane not idle after %0d cycles: %0d flits missing, %0d op credits out", FINISH_LIMIT,
                     expected_flits.size(), ops_sent - credits_back));
    end
    repeat (QUIET_CYCLES) @(negedge core_clk);

    // report
    foreach (checked[label]) begin
      $display("lane-hit-tag: %0d %s flits correct", checked[label], label);
    end
    if (!checked.exists("HIT partial") || checked["HIT partial"] < 20) begin
      fail($sformatf("only %0d HIT partials checked", checked.exists("HIT partial") ? checked["HIT partial"] : 0));
    end
    $display("lane-hit-tag: %0d ops, %0d flits, %0d errors, cycle %0d", ops_sent, flits_seen, failures, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    int limit;
    limit = 2000;
    void'($value$plusargs("ops=%d", limit));
    repeat (20 * limit + 10000) @(posedge core_clk);
    $fatal(1, "lane-hit-tag: watchdog after %0d cycles", cycle);
  end

endmodule
