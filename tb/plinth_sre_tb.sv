// Plinth-SRE top-level testbench

`timescale 1ns / 1ps

module plinth_sre_tb;

  import sre_pkg::*;
  import sre_model_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL = 12'h00C;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h010;
  localparam logic [11:0] REG_DROP_WEIGHT = 12'h020;
  localparam logic [11:0] REG_DROP_JOB = 12'h030;
  localparam logic [11:0] REG_ACCEPTED = 12'h040;
  localparam logic [11:0] REG_EGRESS = 12'h044;
  localparam logic [11:0] REG_EVICTED = 12'h048;
  localparam logic [11:0] REG_JOB = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5352_4501;
  localparam logic [31:0] JOB_MASK = 32'h8000_FF3F;

  // CTRL and STATUS bits
  localparam logic [31:0] CTRL_INGRESS_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_DRAIN_START = 32'h0000_0002;
  localparam logic [31:0] CTRL_DRAIN_ALL = 32'h0000_0004;
  localparam logic [31:0] CTRL_BIST_START = 32'h0001_0000;
  localparam int ST_CLEAR_BUSY = 0;
  localparam int ST_DRAIN_BUSY = 1;
  localparam int ST_DRAIN_DONE = 2;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_REFUSED = 5;
  localparam int ST_IDLE = 6;
  localparam int ST_INGRESS_OPEN = 7;
  localparam int ST_BIST_PASS = 8;
  localparam logic [31:0] STATUS_CLEARING = 32'h0000_0001;
  localparam logic [31:0] STATUS_READY = 32'h0000_00C0;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // minimum reset lengths, directory clear and port latencies, in cycles
  localparam int CORE_RESET_MIN = 12;
  localparam int AXI_RESET_MIN = 6;
  localparam int CLEAR_CYCLES = 256;
  localparam int OPEN_LIMIT = 270;
  localparam int FOLLOW_CYCLES = 4;
  localparam int RESET_ACTS = 8;
  localparam int AXI_RESET_ACTS = 5;
  localparam int EGRESS_LATENCY = 26;
  localparam int BIST_LIMIT = 20000;

  // reads of each macro in one BIST run, five per row in each of two backgrounds
  localparam int BIST_READS = 2560;

  // egress hold during a drain, longer than the directory walk (256 rows)
  localparam int HELD_CYCLES = 1200;

  // Clocks

  real period_ns = 1.111;
  real high_ns;
  real low_ns;
  real sample_ns = 0.010;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  longint unsigned cycle = 0;

  // Design under test

  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] ing_valid = '0;
  logic [3:0] ing_ready;
  logic [127:0] ing_data[4];
  logic egr_valid;
  logic egr_ready = 1'b0;
  logic [191:0] egr_data;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  plinth_sre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_data(ing_data[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_data(ing_data[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_data(ing_data[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_data(ing_data[3]),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting

  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  int error_limit = 40;

  // The bench keeps its own generators, so every simulator sees the same
  // traffic for a seed, whatever it does to $urandom. Processes that wake on
  // the same edge each draw from their own state, because the order in
  // which a simulator runs them is free.
  localparam int RNG_MAIN = 0;
  localparam int RNG_INGRESS = 1;
  localparam int RNG_EGRESS = 2;
  localparam int RNG_AXI = 3;
  longint unsigned rng_state[4] = '{4{64'h9E37_79B9_7F4A_7C15}};

  // Reference model and scoreboard

  // In ordered mode each lane's flits are compared in op order, which holds
  // where one stream at a time feeds a lane. Otherwise the flits are compared
  // as a multiset, which holds where every sum is exact in any order.
  sre_model model;
  logic [191:0] expected_queue[4][$];
  logic [191:0] actual_queue[4][$];
  int bag[string];
  bit ordered = 1'b1;
  int outstanding = 0;
  int egress_seen = 0;
  bit check_sums = 1'b0;
  real sums[longint];
  bit in_bist = 1'b0;

  // Ingress drivers

  logic [127:0] ing_queue[4][$];
  int ing_duty[4] = '{100, 100, 100, 100};
  int ing_withdraw = 0;
  bit ing_fire[4] = '{0, 0, 0, 0};
  bit driving = 1'b0;
  bit ing_noise = 1'b0;
  bit ing_closed = 1'b0;
  bit closed_reported = 1'b0;
  int accepted_count[4] = '{0, 0, 0, 0};
  longint unsigned accept_cycle[4] = '{0, 0, 0, 0};
  int accepted_total = 0;
  logic [191:0] model_out[$];
  longint unsigned accept_log[$];
  longint unsigned egress_log[$];
  longint unsigned weight_drop_log[4][$];
  int egress_lanes[$];

  // Egress monitor

  int egr_ready_percent = 100;
  bit egr_hold = 1'b0;
  bit egr_fire = 1'b0;
  bit egr_waiting = 1'b0;
  logic [191:0] egr_sampled = '0;
  bit watching = 1'b0;
  longint unsigned egress_cycle = 0;

  // AXI4-Lite master

  bit axi_busy = 1'b0;
  bit axi_abort = 1'b0;
  bit axi_taken = 1'b0;
  int axi_timeout = 2000;
  int aw_delay = 0;
  int w_delay = 0;
  int b_delay = 0;
  int r_delay = 0;

  // One process runs every transaction, so the handshake code exists once
  // however many places issue accesses.
  bit axi_request = 1'b0;
  bit axi_request_write = 1'b0;
  logic [11:0] axi_request_addr = '0;
  logic [31:0] axi_request_data = '0;
  logic [3:0] axi_request_strb = '0;
  logic [31:0] axi_reply_data = '0;
  logic [1:0] axi_reply_resp = '0;
  bit axi_reply_done = 1'b0;
  longint unsigned axi_address_cycle = 0;
  longint unsigned axi_reply_cycle = 0;

  // Throughput windows

  int window_accepted;
  int window_egress;
  int window_cycles;
  bit window_saturated;
  longint unsigned window_start = 0;

  // workload spacing

  localparam int AHEAD = 9;

  // BIST run length, which every run must repeat
  int bist_length = 0;

  // macro instance paths, in BIST_FAIL order
  string macro_path[ALL_MACROS];

  // Ops sent to each lane, and the read count of one watched macro. A row
  // number past the last row arms the fault package without a fault, so it
  // only counts reads.
  localparam int NO_ROW = 1 << 20;
  int lane_ops[4] = '{0, 0, 0, 0};
  int watched_macro = -1;
  int read_mark = 0;
  int ops_mark = 0;

  class bench;

    // reporting
    static function automatic void fail(string message);
      error_count++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    endfunction

    static function automatic void note(string message);
      $display("[cycle %0d] %s: %s", cycle, test_name, message);
    endfunction

    // A conditional between two string literals pads the shorter one, so
    // labels are picked here.
    static function automatic string choose(bit condition, string first, string second);
      return condition ? first : second;
    endfunction

    static task automatic finish_run();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", error_count);
      end
      $finish;
    endtask

    // random numbers
    static function automatic int unsigned rand32(int source = RNG_MAIN);
      rng_state[source] ^= rng_state[source] << 13;
      rng_state[source] ^= rng_state[source] >> 7;
      rng_state[source] ^= rng_state[source] << 17;
      return rng_state[source][63:32];
    endfunction

    static function automatic int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    static function automatic bit chance(int percent, int source = RNG_MAIN);
      return int'(rand32(source) % 100) < percent;
    endfunction

    // flits and values
    static function automatic logic [23:0] make_addr(int lane, int row, int tag);
      return {14'(tag), 8'(row), 2'(lane)};
    endfunction

    static function automatic logic [127:0] make_flit(logic [31:0] bitmap, logic [63:0] values,
                                                      logic [23:0] addr, logic [7:0] job);
      logic [63:0] shown;
      shown = values;

      // fill values past the weight with noise
      for (int i = popcount32(bitmap); i < 4; i++) begin
        shown[16*i +: 16] = 16'(rand32());
      end
      return {job, addr, shown, bitmap};
    endfunction

    // Pick count bits at random out of the set bits of pool
    static function automatic logic [31:0] pick_bits(logic [31:0] pool, int count);
      logic [31:0] result;
      int position;
      result = '0;
      if (count > popcount32(pool)) begin
        count = popcount32(pool);
      end
      for (int k = 0; k < count; k++) begin
        position = nth_set_bit(pool & ~result, int'(rand32() % popcount32(pool & ~result)));
        result[position] = 1'b1;
      end
      return result;
    endfunction

    static function automatic logic [31:0] random_set(int count);
      return pick_bits(32'hFFFF_FFFF, count);
    endfunction

    // BF16 of a small integer, exact up to 256
    static function automatic logic [15:0] bf16_of_int(int value);
      int magnitude;
      int exponent;
      logic [15:0] bits;
      if (value == 0) begin
        return 16'h0000;
      end
      magnitude = value < 0 ? -value : value;
      exponent = 0;
      while ((magnitude >> (exponent + 1)) != 0) begin
        exponent++;
      end
      bits[15] = value < 0;
      bits[14:7] = 8'(127 + exponent);
      bits[6:0] = 7'((magnitude << (7 - exponent)) & 32'h7F);
      return bits;
    endfunction

    // Value of a normal or zero BF16, exact in a real
    static function automatic real bf16_real(logic [15:0] value);
      real magnitude;
      int exponent;
      if (value[14:7] == 8'd0) begin
        return 0.0;
      end
      magnitude = 1.0 + real'(value[6:0]) / 128.0;
      exponent = int'(value[14:7]) - 127;
      while (exponent > 0) begin
        magnitude = magnitude * 2.0;
        exponent--;
      end
      while (exponent < 0) begin
        magnitude = magnitude / 2.0;
        exponent++;
      end
      return value[15] ? -magnitude : magnitude;
    endfunction

    static function automatic logic [15:0] random_normal(int spread);
      logic [15:0] bits;
      bits[15] = rand32() % 2;
      bits[14:7] = 8'(127 + rand_range(-spread, spread));
      bits[6:0] = 7'(rand32());
      return bits;
    endfunction

    // Random BF16 that favours the special encodings and rounding ties around
    // two to the power base
    static function automatic logic [15:0] random_special(int base);
      case (rand32() % 16)
        0: return 16'h7F80;
        1: return 16'hFF80;
        2: return {1'(rand32()), 8'hFF, 7'(rand_range(1, 127))};
        3: return {1'(rand32()), 8'h00, 7'(rand32())};
        4: return 16'h0000;
        5: return 16'h8000;
        6: return {1'(rand32()), 8'hFE, 7'(rand32())};
        7: return {1'(rand32()), 8'h01, 7'(rand32())};
        8: return {1'b0, 8'(127 + base - 8), 7'd0};
        9: return {1'(rand32()), 8'(127 + base - 24), 7'(rand32() % 2 ? 7'h40 : 7'h00)};
        10: return {1'b1, 8'(127 + base - 9), 7'd0};
        default: return {1'(rand32()), 8'(127 + base + rand_range(-1, 1)), 7'(rand32())};
      endcase
    endfunction

    static function automatic logic [63:0] int_values();
      logic [63:0] values;
      for (int i = 0; i < 4; i++) begin
        values[16*i +: 16] = bf16_of_int(rand_range(-15, 15));
      end
      return values;
    endfunction

    static function automatic logic [63:0] normal_values(int spread);
      logic [63:0] values;
      for (int i = 0; i < 4; i++) begin
        values[16*i +: 16] = random_normal(spread);
      end
      return values;
    endfunction

    static function automatic logic [63:0] special_values(int base);
      logic [63:0] values;
      for (int i = 0; i < 4; i++) begin
        values[16*i +: 16] = random_special(base);
      end
      return values;
    endfunction

    static function automatic int flit_lane(logic [191:0] flit);
      return int'(flit[161:160]);
    endfunction

    static function automatic string show_egress(logic [191:0] flit);
      return $sformatf("job %h addr %h bitmap %h values %h", flit[191:184], flit[183:160],
                       flit[31:0], flit[159:32]);
    endfunction

    // scoreboard
    static function automatic longint sum_key(logic [7:0] job, logic [23:0] addr, int position);
      return longint'({job, addr, 5'(position)});
    endfunction

    static function automatic void match_heads(int lane);
      logic [191:0] expected;
      logic [191:0] actual;
      while (expected_queue[lane].size() > 0 && actual_queue[lane].size() > 0) begin
        expected = expected_queue[lane].pop_front();
        actual = actual_queue[lane].pop_front();
        if (actual !== expected) begin
          fail($sformatf("lane %0d egress mismatch\n  expected %s\n  seen     %s", lane,
                         show_egress(expected), show_egress(actual)));
        end
      end
    endfunction

    static function automatic void expect_flit(logic [191:0] flit);
      string key;
      outstanding++;
      if (ordered) begin
        expected_queue[flit_lane(flit)].push_back(flit);
        match_heads(flit_lane(flit));
      end else begin
        key = $sformatf("%h", flit);
        if (bag.exists(key)) begin
          bag[key] = bag[key] + 1;
        end else begin
          bag[key] = 1;
        end
      end
    endfunction

    static function automatic void expect_all(ref logic [191:0] flits[$]);
      foreach (flits[i]) begin
        expect_flit(flits[i]);
      end
      flits.delete();
    endfunction

    static function automatic void check_format(logic [191:0] flit);
      int weight;
      weight = popcount32(flit[31:0]);
      if ($isunknown(flit)) begin
        fail($sformatf("egress flit has unknown bits: %h", flit));
      end
      if (weight > SLOTS || weight > 8) begin
        fail($sformatf("egress weight %0d above the limit: %s", weight, show_egress(flit)));
      end
      if (weight == 0) begin
        fail($sformatf("egress flit with no bit set: %s", show_egress(flit)));
      end
      for (int s = weight; s < 8; s++) begin
        if (flit[32 + 16*s +: 16] !== 16'h0000) begin
          fail($sformatf("egress value %0d past the weight is not zero: %s", s, show_egress(flit)));
        end
      end
    endfunction

    static function automatic void add_sums(logic [7:0] job, logic [23:0] addr, logic [31:0] bitmap,
                                            logic [127:0] values, real sign);
      int rank;
      longint key;
      rank = 0;
      for (int position = 0; position < 32; position++) begin
        if (bitmap[position]) begin
          key = sum_key(job, addr, position);
          if (!sums.exists(key)) begin
            sums[key] = 0.0;
          end
          sums[key] = sums[key] + sign * bf16_real(values[16*rank +: 16]);
          rank++;
        end
      end
    endfunction

    static function automatic void on_egress(logic [191:0] flit);
      string key;
      egress_seen++;
      egress_log.push_back(cycle);
      egress_lanes.push_back(flit_lane(flit));
      check_format(flit);
      if (in_bist) begin
        fail($sformatf("egress flit during BIST: %s", show_egress(flit)));
      end
      if (check_sums) begin
        add_sums(flit[191:184], flit[183:160], flit[31:0], flit[159:32], -1.0);
      end
      outstanding--;
      if (ordered) begin
        actual_queue[flit_lane(flit)].push_back(flit);
        match_heads(flit_lane(flit));
      end else begin
        key = $sformatf("%h", flit);
        if (bag.exists(key)) begin
          bag[key] = bag[key] - 1;
        end else begin
          bag[key] = -1;
        end
      end
    endfunction

    // Report what is left over and empty the scoreboard
    static function automatic void scoreboard_report(string label);
      int shown;
      shown = 0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < expected_queue[lane].size(); i++) begin
          if (shown < 8) begin
            fail($sformatf("%s: lane %0d flit never seen: %s", label, lane,
                           show_egress(expected_queue[lane][i])));
          end
          shown++;
        end
        for (int i = 0; i < actual_queue[lane].size(); i++) begin
          if (shown < 8) begin
            fail($sformatf("%s: lane %0d unexpected flit: %s", label, lane,
                           show_egress(actual_queue[lane][i])));
          end
          shown++;
        end
        expected_queue[lane].delete();
        actual_queue[lane].delete();
      end
      foreach (bag[key]) begin
        if (bag[key] != 0) begin
          if (shown < 8) begin
            fail($sformatf("%s: flit %s %s %0d times", label, key,
                           choose(bag[key] > 0, "missing", "extra"), bag[key] > 0 ? bag[key] : -bag[key]));
          end
          shown++;
        end
      end
      bag.delete();

      // Contributions of live blocks are still inside, so the sums balance
      // only once the model holds no live entry.
      if (check_sums && model.live_entries() == 0) begin
        foreach (sums[key]) begin
          if (sums[key] != 0.0) begin
            if (shown < 12) begin
              fail($sformatf("%s: job %h addr %h bit %0d: contributions and egress differ by %f",
                             label, key[36:29], key[28:5], key[4:0], sums[key]));
            end
            shown++;
          end
        end
        sums.delete();
      end
      if (shown > 0) begin
        fail($sformatf("%s: %0d scoreboard differences", label, shown));
      end
      outstanding = 0;
    endfunction

    // Forget everything in flight, as a core reset does
    static function automatic void scoreboard_drop();
      for (int lane = 0; lane < 4; lane++) begin
        expected_queue[lane].delete();
        actual_queue[lane].delete();
      end
      bag.delete();
      sums.delete();
      outstanding = 0;
      egress_seen = 0;
      accept_log.delete();
      egress_log.delete();
      for (int s = 0; s < 4; s++) begin
        weight_drop_log[s].delete();
      end
      egress_lanes.delete();
      model.reset();
    endfunction

    // Drain the model and count the DRAIN op of every live block it evicts
    static function automatic void model_drain(bit all_jobs, logic [7:0] job);
      for (int lane = 0; lane < 4; lane++) begin
        for (int row = 0; row < ROWS; row++) begin
          if (model.directory[lane][row].received != '0 && (all_jobs || model.directory[lane][row].job == job)) begin
            lane_ops[lane]++;
          end
        end
      end
      model.drain(all_jobs, job, model_out);
    endfunction

    // Every op reads its row once, and nothing else reads a lane macro
    // outside BIST. The watched macro's reads must match its lane's ops.
    static function automatic void watch_reads(int macro);
      watched_macro = macro;
      sre_sram_fault_pkg::fault_path = macro_path[macro];
      sre_sram_fault_pkg::fault_row = NO_ROW;
      read_mark = sre_sram_fault_pkg::fault_hits;
      ops_mark = lane_ops[(macro - 4) / 5];
    endfunction

    static function automatic void check_reads(string label);
      int reads;
      int ops;
      reads = sre_sram_fault_pkg::fault_hits - read_mark;
      ops = lane_ops[(watched_macro - 4) / 5] - ops_mark;
      if (reads != ops) begin
        fail($sformatf("%s: macro %0d (%s) read %0d times for %0d ops of its lane", label,
                       watched_macro, macro_path[watched_macro], reads, ops));
      end else begin
        note($sformatf("%s: macro %0d read once for each of %0d ops", label, watched_macro, ops));
      end
      sre_sram_fault_pkg::fault_path = "";
      watched_macro = -1;
    endfunction

    // ingress
    static function automatic void send(int stream, logic [127:0] flit);
      ing_queue[stream].push_back(flit);
    endfunction

    static function automatic void on_accept(int stream, logic [127:0] flit);
      int previous;
      int unsigned previous_drops;
      previous = model.accepted;
      previous_drops = model.drop_weight[stream];
      model.push(stream, flit, model_out);
      if (model.drop_weight[stream] != previous_drops) begin
        weight_drop_log[stream].push_back(cycle);
      end
      accepted_count[stream]++;
      accept_cycle[stream] = cycle;
      if (model.accepted != previous) begin
        accepted_total++;
        lane_ops[flit[97:96]]++;
        accept_log.push_back(cycle);
        if (check_sums) begin
          add_sums(flit[127:120], flit[119:96], flit[31:0], {64'd0, flit[95:32]}, 1.0);
        end
      end
      expect_all(model_out);
    endfunction

    static function automatic int queued();
      int total;
      total = 0;
      for (int s = 0; s < 4; s++) begin
        total += ing_queue[s].size();
      end
      return total;
    endfunction

    static task automatic wait_sent(int timeout_cycles);
      longint unsigned start;
      start = cycle;
      while (queued() > 0) begin
        @(negedge core_clk);
        if (cycle - start > timeout_cycles) begin
          fail($sformatf("ingress still holds %0d flits after %0d cycles", queued(), timeout_cycles));
          return;
        end
      end
      @(negedge core_clk);
    endtask

    static function automatic void discard_ingress();
      for (int s = 0; s < 4; s++) begin
        ing_queue[s].delete();
        ing_valid[s] = 1'b0;
        ing_fire[s] = 1'b0;
      end
    endfunction

    // Offer flits on every stream while the streams must stay closed
    static task automatic expect_closed(int cycles, string label);
      for (int s = 0; s < 4; s++) begin
        send(s, make_flit(32'h1, 64'h3F80, make_addr(s, 0, 0), 8'h00));
      end
      ing_closed = 1'b1;
      closed_reported = 1'b0;
      repeat (cycles) @(negedge core_clk);
      ing_closed = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (ing_queue[s].size() != 1) begin
          fail($sformatf("%s: stream %0d took a flit while closed", label, s));
        end
      end
      discard_ingress();
      note($sformatf("%s: streams stayed closed for %0d cycles", label, cycles));
    endtask

    // Wait until every expected flit has left, then a little longer for extras
    static task automatic settle(string label, int timeout_cycles = 3000);
      longint unsigned start;
      start = cycle;
      while (outstanding > 0 && cycle - start < timeout_cycles) begin
        @(negedge core_clk);
      end
      repeat (48) @(negedge core_clk);
      scoreboard_report(label);
      note($sformatf("%s: scoreboard settled, %0d egress flits so far", label, egress_seen));
    endtask

    // register access

    // move to the next drive point, the core falling edge inside axi_clk high
    static task automatic axi_step();
      @(posedge axi_clk);
      @(negedge core_clk);
    endtask

    static task automatic axi_claim();
      while (axi_busy) begin
        @(negedge core_clk);
      end
      axi_busy = 1'b1;
      axi_taken = 1'b0;
    endtask

    static task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data,
                                        input logic [3:0] strb, output logic [1:0] resp, output bit done);
      axi_claim();
      axi_request_write = 1'b1;
      axi_request_addr = addr;
      axi_request_data = data;
      axi_request_strb = strb;
      axi_request = 1'b1;
      wait (!axi_request);
      resp = axi_reply_resp;
      done = axi_reply_done;
      axi_busy = 1'b0;
    endtask

    static task automatic axi_read_raw(input logic [11:0] addr, output logic [31:0] data,
                                       output logic [1:0] resp, output bit done);
      axi_claim();
      axi_request_write = 1'b0;
      axi_request_addr = addr;
      axi_request = 1'b1;
      wait (!axi_request);
      data = axi_reply_data;
      resp = axi_reply_resp;
      done = axi_reply_done;
      axi_busy = 1'b0;
    endtask

    static task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                    logic [1:0] want = RESP_OKAY);
      logic [1:0] resp;
      bit done;
      axi_write_raw(addr, data, strb, resp, done);
      if (done && resp !== want) begin
        fail($sformatf("write %h to %h: response %b, expected %b", data, addr, resp, want));
      end
    endtask

    static task automatic reg_read(logic [11:0] addr, output logic [31:0] data,
                                   input logic [1:0] want = RESP_OKAY);
      logic [1:0] resp;
      bit done;
      axi_read_raw(addr, data, resp, done);
      if (done && resp !== want) begin
        fail($sformatf("read of %h: response %b, expected %b", addr, resp, want));
      end
      if (done && $isunknown(data)) begin
        fail($sformatf("read of %h: unknown data %h", addr, data));
      end
    endtask

    static task automatic reg_expect(logic [11:0] addr, logic [31:0] want, string label);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== want) begin
        fail($sformatf("%s (%h) reads %h, expected %h", label, addr, data, want));
      end
    endtask

    // Poll STATUS until a bit reaches a value
    static task automatic wait_status(int bit_index, bit value, int timeout_cycles, string label,
                                      output logic [31:0] status);
      longint unsigned start;
      start = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[bit_index] === value) begin
          return;
        end
        if (cycle - start > timeout_cycles) begin
          fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %h)", label,
                         bit_index, value, timeout_cycles, status));
          return;
        end
      end
    endtask

    static task automatic set_job(int index, bit valid, logic [7:0] job, logic [5:0] expected);
      reg_write(REG_JOB + 12'(4 * index), {valid, 15'd0, job, 2'd0, expected});
      model.set_job(index, valid, job, expected);
    endtask

    static task automatic set_ctrl(logic [31:0] value);
      reg_write(REG_CTRL, value);
    endtask

    static task automatic wait_idle(string label);
      logic [31:0] status;
      wait_status(ST_IDLE, 1'b1, 4000, label, status);
    endtask

    // Compare every counter with the model; the engine must be idle
    static task automatic check_counters(string label);
      logic [31:0] value;
      for (int s = 0; s < 4; s++) begin
        reg_read(REG_DROP_WEIGHT + 12'(4 * s), value);
        if (value !== model.drop_weight[s]) begin
          fail($sformatf("%s: DROP_WEIGHT[%0d] %0d, expected %0d", label, s, value, model.drop_weight[s]));
        end
        reg_read(REG_DROP_JOB + 12'(4 * s), value);
        if (value !== model.drop_job[s]) begin
          fail($sformatf("%s: DROP_JOB[%0d] %0d, expected %0d", label, s, value, model.drop_job[s]));
        end
      end
      reg_read(REG_ACCEPTED, value);
      if (value !== model.accepted) begin
        fail($sformatf("%s: ACCEPTED %0d, expected %0d", label, value, model.accepted));
      end
      reg_read(REG_EGRESS, value);
      if (value !== model.egress || value !== egress_seen) begin
        fail($sformatf("%s: EGRESS %0d, model %0d, seen %0d", label, value, model.egress, egress_seen));
      end
      reg_read(REG_EVICTED, value);
      if (value !== model.evicted) begin
        fail($sformatf("%s: EVICTED %0d, expected %0d", label, value, model.evicted));
      end
      note($sformatf("%s: counters read (accepted %0d, egress %0d, evicted %0d)", label,
                     model.accepted, model.egress, model.evicted));
    endtask

    // A counter read under traffic must include every event from at least
    // 8 cycles before its address transfer and none after its data transfer.
    static task automatic check_counter_read(logic [11:0] addr, string name, ref longint unsigned events[$]);
      logic [31:0] value;
      int lower;
      int upper;
      lower = 0;
      upper = 0;
      reg_read(addr, value);
      foreach (events[i]) begin
        lower += events[i] + 8 <= axi_address_cycle;
        upper += events[i] <= axi_reply_cycle;
      end
      if (int'(value) < lower || int'(value) > upper) begin
        fail($sformatf("%s read %0d under traffic, expected %0d to %0d", name, value, lower, upper));
      end else begin
        note($sformatf("%s read %0d under traffic, within %0d to %0d", name, value, lower, upper));
      end
    endtask

    // resets
    static task automatic check_closed_in_reset(longint unsigned asserted, bit core, bit axi);
      if (core && cycle - asserted >= RESET_ACTS) begin
        if (ing_ready !== 4'b0000 || egr_valid !== 1'b0) begin
          fail($sformatf("core reset: ing_ready %b egr_valid %b", ing_ready, egr_valid));
        end
        if (axi_rst_n === 1'b1 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
          fail($sformatf("core reset: AXI ready outputs %b, expected low",
                         {s_axi_awready, s_axi_wready, s_axi_arready}));
        end
      end
      if (axi && cycle - asserted >= 2 * AXI_RESET_ACTS) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000) begin
          fail($sformatf("AXI reset: handshake outputs %b, expected low",
                         {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
        end
      end
    endtask

    // Check that every stream stays closed through the directory clear and
    // opens in time
    static task automatic wait_open(longint unsigned released, string label);
      bit open;
      open = 1'b0;
      while (!open) begin
        @(negedge core_clk);
        #(sample_ns);
        open = 1'b1;
        for (int s = 0; s < 4; s++) begin
          if (ing_ready[s] === 1'b1 && cycle - released < CLEAR_CYCLES) begin
            fail($sformatf("%s: ing%0d_ready high %0d cycles after reset, inside the directory clear",
                           label, s, cycle - released));
          end
          if (ing_ready[s] !== 1'b1) begin
            open = 1'b0;
          end
        end
        if (cycle - released > OPEN_LIMIT) begin
          fail($sformatf("%s: streams not open %0d cycles after reset", label, cycle - released));
          return;
        end
      end
      note($sformatf("%s: streams open %0d cycles after reset", label, cycle - released));
    endtask

    // Hold both resets from the start and release them
    static task automatic power_on(int core_cycles, int axi_cycles, bit noise);
      longint unsigned asserted;
      longint unsigned released;

      watching = 1'b0;
      driving = 1'b0;
      discard_ingress();
      core_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      asserted = cycle;
      fork
        begin
          repeat (core_cycles) begin
            @(negedge core_clk);
            #(sample_ns);
            check_closed_in_reset(asserted, 1'b1, 1'b0);
            ing_noise = noise && cycle - asserted >= RESET_ACTS;
          end
          core_rst_n = 1'b1;
        end
        begin
          repeat (axi_cycles) @(posedge axi_clk);
          @(negedge core_clk);
          #(sample_ns);
          check_closed_in_reset(asserted, 1'b0, 1'b1);
          axi_rst_n = 1'b1;
        end
      join
      released = cycle;
      ing_noise = 1'b0;
      scoreboard_drop();
      for (int s = 0; s < 4; s++) begin
        accepted_count[s] = 0;
      end
      accepted_total = 0;
      watching = 1'b1;
      driving = 1'b1;
      wait_open(released, "power-on");
    endtask

    static task automatic check_reset_values(string label);
      reg_expect(REG_ID, ID_VALUE, {label, " ID"});
      reg_expect(REG_CTRL, 32'h1, {label, " CTRL"});
      reg_expect(REG_STATUS, STATUS_READY, {label, " STATUS"});
      reg_expect(REG_BIST_FAIL, 32'h0, {label, " BIST_FAIL"});
      reg_expect(REG_BIST_CYCLES, 32'h0, {label, " BIST_CYCLES"});
      for (int s = 0; s < 4; s++) begin
        reg_expect(REG_DROP_WEIGHT + 12'(4 * s), model.drop_weight[s], {label, " DROP_WEIGHT"});
        reg_expect(REG_DROP_JOB + 12'(4 * s), model.drop_job[s], {label, " DROP_JOB"});
      end
      reg_expect(REG_ACCEPTED, 32'h0, {label, " ACCEPTED"});
      reg_expect(REG_EGRESS, 32'h0, {label, " EGRESS"});
      reg_expect(REG_EVICTED, 32'h0, {label, " EVICTED"});
      for (int i = 0; i < JOB_ENTRIES; i++) begin
        reg_expect(REG_JOB + 12'(4 * i), 32'h0, $sformatf("%s JOB[%0d]", label, i));
      end
      note($sformatf("%s: registers hold their reset values", label));
    endtask

    // throughput
    static task automatic measure(int skip_cycles, int length_cycles, logic [3:0] streams,
                                  output int per_stream[4]);
      int first[4];
      repeat (skip_cycles) @(negedge core_clk);
      for (int s = 0; s < 4; s++) begin
        first[s] = accepted_count[s];
      end
      window_saturated = 1'b1;
      window_start = cycle;
      window_egress = egress_seen;
      for (int c = 0; c < length_cycles; c++) begin
        @(negedge core_clk);
        for (int s = 0; s < 4; s++) begin
          if (streams[s] && ing_queue[s].size() == 0) begin
            window_saturated = 1'b0;
          end
        end
      end
      window_accepted = 0;
      for (int s = 0; s < 4; s++) begin
        per_stream[s] = accepted_count[s] - first[s];
        if (streams[s]) begin
          window_accepted += per_stream[s];
        end
      end
      window_cycles = length_cycles;
      window_egress = egress_seen - window_egress;
    endtask

    static function automatic real rate_mblocks(int flits, int cycles);
      return real'(flits) * 1000.0 / (real'(cycles) * period_ns);
    endfunction

    // drain

    // The start write sets ingress_enable as well, which the drain must
    // override.
    static task automatic start_drain(bit all_jobs, logic [7:0] job);
      set_ctrl({16'd0, job, 5'd0, all_jobs, 1'b1, 1'b1});
    endtask

    static task automatic drain_and_check(bit all_jobs, logic [7:0] job, string label);
      logic [31:0] status;
      start_drain(all_jobs, job);
      wait_status(ST_DRAIN_DONE, 1'b1, 8000, label, status);
      if (status[ST_DRAIN_BUSY] !== 1'b0 || status[ST_INGRESS_OPEN] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h at drain done", label, status));
      end
      model_drain(all_jobs, job);
      expect_all(model_out);

      // every flit of the drain has left by the time done is seen
      if (outstanding > 0) begin
        fail($sformatf("%s: drain done with %0d expected flits not yet out", label, outstanding));
      end
      settle(label);
    endtask

    // run: workload

    // Four workers each add one contribution to every block. Worker w runs
    // 9w blocks ahead, so the four streams hit four different lanes in each
    // step and a lane never sees one block twice in a row. Every block has a
    // directory entry of its own, so no block is evicted. Each block draws its
    // bits from its own set of eight, so no merge overflows.
    static task automatic queue_workload(int steps, logic [7:0] jobs[2], int tag);
      logic [31:0] pool[];
      int block;
      pool = new[steps + 3 * AHEAD];
      foreach (pool[b]) begin
        pool[b] = random_set(SLOTS < 8 ? SLOTS : 8);
      end
      for (int step = 0; step < steps; step++) begin
        for (int w = 0; w < 4; w++) begin
          block = step + AHEAD * w;
          send(w, make_flit(pick_bits(pool[block], 4), int_values(),
                            make_addr(block % 4, block / 4, tag), jobs[block % 2]));
        end
      end
    endtask

    static task automatic run_workload();
      logic [7:0] jobs[2];
      int per_stream[4];
      real rate;

      ordered = 1'b0;
      check_sums = 1'b1;
      jobs[0] = 8'(rand_range(1, 127));
      jobs[1] = jobs[0] + 8'd128;
      set_job(0, 1'b1, jobs[0], 6'd4);
      set_job(5, 1'b1, jobs[1], 6'd4);
      watch_reads(5);
      queue_workload(1024 - 3 * AHEAD, jobs, 16);
      note($sformatf("%0d contributions queued, expected count 4, bits from a set of 8 per block", queued()));

      measure(400, 1200, 4'hF, per_stream);
      if (!window_saturated) begin
        fail("workload: a stream ran dry inside the measuring window");
      end
      rate = rate_mblocks(window_accepted, window_cycles);
      note($sformatf("%0d merges in %0d cycles, %.3f per lane per cycle", window_accepted,
                     window_cycles, real'(window_accepted) / real'(window_cycles) / 4.0));
      $display("FIGURE merge_mblocks_per_s %0d", $rtoi(rate));
      $display("FIGURE steady_from_ns %0d", $rtoi(real'(window_start) * period_ns));
      $display("FIGURE steady_to_ns %0d", $rtoi(real'(window_start + window_cycles) * period_ns));
      for (int k = 0; k < 3; k++) begin
        check_counter_read(REG_ACCEPTED, "ACCEPTED", accept_log);
        check_counter_read(REG_EGRESS, "EGRESS", egress_log);
      end

      wait_sent(20000);
      settle("workload finished blocks");
      note($sformatf("flits per op %.3f (%0d flits for %0d ops)",
                     real'(egress_seen) / real'(accepted_total), egress_seen, accepted_total));
      drain_and_check(1'b1, 8'd0, "workload drain");
      check_counters("workload");
      check_reads("workload");
    endtask

    // run: skew
    static task automatic run_skew();
      localparam int GROUPS = 260;
      logic [7:0] job;
      logic [7:0] other;
      logic [7:0] single;
      logic [31:0] pool[GROUPS + 3];
      int per_stream[4];
      int row;
      int tag;

      // Lane l takes stream l alone, so every flit is compared bit for bit.
      ordered = 1'b1;
      job = 8'(rand_range(0, 255));
      other = job ^ 8'h5A;
      single = job ^ 8'hA5;
      set_job(1, 1'b1, job, 6'd4);
      set_job(2, 1'b1, other, 6'd3);

      // skewed workers: B0 B1 B2 B3 B1 B2 B3 B4 B2 ...
      for (int lane = 0; lane < 4; lane++) begin
        foreach (pool[b]) begin
          pool[b] = random_set(8);
        end
        for (int group = 0; group < GROUPS; group++) begin
          for (int w = 0; w < 4; w++) begin
            send(lane, make_flit(pick_bits(pool[group + w], 4), normal_values(4),
                                 make_addr(lane, (group + w) % 256, 100 + (group + w) / 256), job));
          end
        end
      end
      note("skewed traffic queued on four lanes");
      measure(300, 1200, 4'hF, per_stream);
      for (int s = 0; s < 4; s++) begin
        note($sformatf("lane %0d: %0d ops in %0d cycles", s, per_stream[s], window_cycles));
        if (per_stream[s] < window_cycles / 2 - 2) begin
          fail($sformatf("skew: lane %0d merged %0d ops in %0d cycles, below 0.5 per cycle",
                         s, per_stream[s], window_cycles));
        end
      end
      if (!window_saturated) begin
        fail("skew: a stream ran dry inside the measuring window");
      end
      wait_sent(20000);
      settle("skewed traffic");

      // Four streams that all wait for lane 0 are served in turn. Every
      // block finishes with its only flit, so the order between streams
      // does not matter. No flit is empty, because a dropped flit leaves
      // its port without waiting for a turn.
      ordered = 1'b0;
      set_job(3, 1'b1, single, 6'd1);
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 500; k++) begin
          send(s, make_flit(random_set(rand_range(1, 4)), normal_values(4),
                            make_addr(0, rand_range(0, 255), s), single));
        end
      end
      measure(100, 600, 4'hF, per_stream);
      for (int s = 0; s < 4; s++) begin
        note($sformatf("lane 0 shared: stream %0d took %0d of %0d flits", s, per_stream[s], window_accepted));
        if (per_stream[s] < window_accepted / 4 - 4 || per_stream[s] > window_accepted / 4 + 4) begin
          fail($sformatf("lane 0 shared: stream %0d took %0d of %0d flits, not its turn", s,
                         per_stream[s], window_accepted));
        end
      end
      wait_sent(20000);
      settle("lane 0 shared by four streams");
      ordered = 1'b1;
      drain_and_check(1'b1, 8'd0, "skew drain");
      check_counters("skew");
    endtask

    // run: samerow
    static task automatic run_samerow();
      logic [7:0] job;
      logic [7:0] other;
      logic [31:0] pool[2];
      int per_stream[4];
      int row;
      int tag;

      ordered = 1'b1;
      job = 8'(rand_range(0, 255));
      other = job ^ 8'h5A;
      set_job(1, 1'b1, job, 6'd4);
      set_job(2, 1'b1, other, 6'd3);
      watch_reads(4 + SUM_MACROS);

      // consecutive ops on one row: hits, overflows and conflicts
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 300; k++) begin
          row = rand_range(0, 2);
          tag = chance(75) ? 7 : 8;
          repeat (rand_range(1, 4)) begin
            send(lane, make_flit(random_set(rand_range(0, 4)), normal_values(3),
                                 make_addr(lane, row, tag), chance(80) ? job : other));
          end
        end
      end
      note("same-row traffic queued");
      wait_sent(20000);
      settle("same-row traffic");

      // Two rows in turn lose no issue slot, and one row alone issues every
      // fourth cycle.
      for (int pattern = 0; pattern < 2; pattern++) begin
        for (int lane = 0; lane < 4; lane++) begin
          foreach (pool[b]) begin
            pool[b] = random_set(8);
          end
          for (int k = 0; k < 700; k++) begin
            row = pattern == 0 ? 60 + k % 2 : 70;
            send(lane, make_flit(pick_bits(pool[row % 2], 4), normal_values(4),
                                 make_addr(lane, row, 11), job));
          end
        end
        measure(100, 800, 4'hF, per_stream);
        for (int s = 0; s < 4; s++) begin
          note($sformatf("%s: lane %0d took %0d ops in %0d cycles",
                         choose(pattern == 0, "rows in turn", "one row"), s, per_stream[s], window_cycles));
          if (pattern == 0 && per_stream[s] < window_cycles / 2 - 2) begin
            fail($sformatf("rows in turn: lane %0d took %0d ops in %0d cycles, below 0.5 per cycle",
                           s, per_stream[s], window_cycles));
          end
          if (pattern == 1 && (per_stream[s] < window_cycles / 4 - 2
                               || per_stream[s] > window_cycles / 4 + 2)) begin
            fail($sformatf("one row: lane %0d took %0d ops in %0d cycles, expected one per 4 cycles",
                           s, per_stream[s], window_cycles));
          end
        end
        wait_sent(20000);
        settle(choose(pattern == 0, "rows in turn", "one row"));
      end
      drain_and_check(1'b1, 8'd0, "samerow drain");
      check_counters("samerow");
      check_reads("samerow");
    endtask

    // run: drops
    static task automatic run_drops();
      logic [7:0] jobs[3];
      logic [7:0] unknown;
      logic [31:0] bitmap;
      logic [7:0] job;
      int kind;

      ordered = 1'b1;
      ing_withdraw = 20;
      for (int s = 0; s < 4; s++) begin
        ing_duty[s] = 70;
      end
      jobs[0] = 8'h21;
      jobs[1] = 8'h42;
      jobs[2] = 8'h63;
      unknown = 8'h99;
      set_job(0, 1'b1, jobs[0], 6'd3);
      set_job(1, 1'b0, unknown, 6'd3);
      set_job(2, 1'b1, unknown, 6'd0);
      set_job(4, 1'b1, jobs[1], 6'd2);
      set_job(8, 1'b1, jobs[1], 6'd5);
      set_job(15, 1'b1, jobs[2], 6'd1);

      // Each stream feeds one lane per phase, with the lanes rotated between
      // phases.
      for (int phase = 0; phase < 2; phase++) begin
        for (int s = 0; s < 4; s++) begin
          for (int k = 0; k < 150; k++) begin
            kind = rand_range(0, 9);
            job = jobs[rand_range(0, 2)];
            case (kind)
              0, 1: bitmap = random_set(rand_range(5, 32));
              2: bitmap = 32'hFFFF_FFFF;
              default: bitmap = random_set(rand_range(0, 4));
            endcase
            if (kind == 3) begin
              job = chance(50) ? unknown : 8'(rand_range(0, 255));
            end
            send(s, make_flit(bitmap, normal_values(5),
                              make_addr((s + phase) % 4, rand_range(0, 15), rand_range(0, 1)), job));
          end
        end
        wait_sent(20000);
        settle($sformatf("drops phase %0d", phase));
        check_counters($sformatf("drops phase %0d", phase));
      end
      drain_and_check(1'b1, 8'd0, "drops drain");
      check_counters("drops");
      for (int s = 0; s < 4; s++) begin
        note($sformatf("stream %0d: %0d dropped for weight, %0d for job", s, model.drop_weight[s],
                       model.drop_job[s]));
        if (model.drop_weight[s] == 0 || model.drop_job[s] == 0) begin
          fail($sformatf("drops: stream %0d saw no drop of one kind", s));
        end
      end

      // empty bitmaps, which the weight check drops as well
      run_empty();
      run_held();
    endtask

    // A flit is checked at the edge that takes it. Flits held in a stream's
    // buffer behind a stalled lane are in the counters, and a JOB write after
    // they were taken does not apply to them.
    static task automatic run_held();
      logic [7:0] job;
      logic [7:0] unknown;
      int taken;

      job = 8'hEE;
      unknown = 8'hD9;
      taken = accepted_count[0];
      ordered = 1'b1;
      set_job(0, 1'b1, job, 6'd1);
      egr_hold = 1'b1;
      for (int k = 0; k < 40; k++) begin
        send(0, make_flit(random_set(rand_range(1, 4)), int_values(), make_addr(0, 20 + k, 9), job));
        if (k == 30) begin
          send(0, make_flit(32'h0, int_values(), make_addr(0, 120, 9), job));
          send(0, make_flit(random_set(2), int_values(), make_addr(0, 121, 9), unknown));
          send(0, make_flit(random_set(5), int_values(), make_addr(0, 122, 9), job));
        end
      end

      // nothing has been taken for hundreds of cycles, so every count is exact
      repeat (400) @(negedge core_clk);
      note($sformatf("held flits: %0d taken on stream 0 with the egress held, the last at cycle %0d",
                     accepted_count[0] - taken, accept_cycle[0]));
      reg_expect(REG_DROP_WEIGHT, model.drop_weight[0], "DROP_WEIGHT[0] with flits held");
      reg_expect(REG_DROP_JOB, model.drop_job[0], "DROP_JOB[0] with flits held");
      reg_expect(REG_ACCEPTED, model.accepted, "ACCEPTED with flits held");

      // invalidate the job while flits taken before the write wait
      reg_write(REG_JOB, {1'b0, 15'd0, job, 2'd0, 6'd1});
      model.set_job(0, 1'b0, job, 6'd1);
      egr_hold = 1'b0;
      wait_sent(5000);
      settle("held flits");
      check_counters("held flits");
      set_job(0, 1'b1, job, 6'd1);
    endtask

    // run: empty

    // Counters in a fixed order: DROP_WEIGHT[0..3], DROP_JOB[0..3], ACCEPTED,
    // EGRESS and EVICTED
    localparam int COUNTERS = 11;

    static function automatic logic [11:0] counter_addr(int index);
      if (index < 4) begin
        return REG_DROP_WEIGHT + 12'(4 * index);
      end
      if (index < 8) begin
        return REG_DROP_JOB + 12'(4 * (index - 4));
      end
      return REG_ACCEPTED + 12'(4 * (index - 8));
    endfunction

    static function automatic string counter_label(int index);
      if (index < 4) begin
        return $sformatf("DROP_WEIGHT[%0d]", index);
      end
      if (index < 8) begin
        return $sformatf("DROP_JOB[%0d]", index - 4);
      end
      return index == 8 ? "ACCEPTED" : (index == 9 ? "EGRESS" : "EVICTED");
    endfunction

    static task automatic read_counters(output logic [31:0] values[COUNTERS]);
      for (int i = 0; i < COUNTERS; i++) begin
        reg_read(counter_addr(i), values[i]);
      end
    endtask

    // Compare how far each counter moved since a snapshot with the test's own
    // count, which does not rest on the model
    static task automatic check_counter_steps(string label, ref logic [31:0] snapshot[COUNTERS],
                                              input int steps[COUNTERS]);
      logic [31:0] now[COUNTERS];
      int wrong;
      wrong = 0;
      read_counters(now);
      for (int i = 0; i < COUNTERS; i++) begin
        if (now[i] - snapshot[i] != 32'(steps[i])) begin
          fail($sformatf("%s: %s moved by %0d, expected %0d", label, counter_label(i), now[i] - snapshot[i],
                         steps[i]));
          wrong++;
        end
      end
      snapshot = now;
      if (wrong == 0) begin
        note($sformatf("%s: every counter moved as counted", label));
      end
    endtask

    // Queue one block's contributions with empty flits of the same job and
    // address at random places, first and last included
    static task automatic queue_with_empties(int stream, logic [23:0] addr, logic [7:0] job,
                                             int contributions, int empties);
      logic [31:0] pool;
      logic [127:0] flits[$];
      int place;
      pool = random_set(SLOTS < 8 ? SLOTS : 8);
      for (int k = 0; k < contributions; k++) begin
        flits.push_back(make_flit(pick_bits(pool, rand_range(1, 4)), int_values(), addr, job));
      end
      for (int k = 0; k < empties; k++) begin
        place = rand_range(0, flits.size());
        flits.insert(place, make_flit(32'h0, int_values(), addr, job));
      end
      foreach (flits[i]) begin
        send(stream, flits[i]);
      end
    endtask

    static task automatic run_empty();
      localparam int BLOCKS = 48;
      logic [7:0] three;
      logic [7:0] two;
      logic [7:0] unknown;
      logic [31:0] counters[COUNTERS];
      int steps[COUNTERS];
      int empties;
      logic [23:0] first;
      logic [23:0] second;
      longint unsigned opened;

      // Each stream feeds its own lane, so every flit is compared bit for bit.
      ordered = 1'b1;
      check_sums = 1'b1;
      ing_withdraw = 0;
      for (int s = 0; s < 4; s++) begin
        ing_duty[s] = 100;
      end
      egr_ready_percent = 100;
      three = 8'hE3;
      two = 8'hE2;
      unknown = 8'hD9;
      set_job(12, 1'b1, three, 6'd3);
      set_job(13, 1'b1, two, 6'd2);
      set_ctrl(CTRL_INGRESS_ENABLE);
      read_counters(counters);

      // empty flits among contributions on every stream
      steps = '{default: 0};
      for (int s = 0; s < 4; s++) begin
        for (int block = 0; block < BLOCKS; block++) begin
          empties = rand_range(1, 2);
          queue_with_empties(s, make_addr(s, block, 5), three, 3, empties);
          steps[s] += empties;
          steps[8] += 3;

          // A drop of another kind between blocks. An empty flit of an
          // unknown job is a weight drop, because the weight is checked first.
          case (rand_range(0, 3))
            0: begin
              send(s, make_flit(32'h0, int_values(), make_addr(rand_range(0, 3), block, 5), unknown));
              steps[s]++;
            end
            1: begin
              send(s, make_flit(random_set(rand_range(5, 32)), int_values(), make_addr(s, block, 5), three));
              steps[s]++;
            end
            2: begin
              send(s, make_flit(random_set(rand_range(1, 4)), int_values(), make_addr(s, block, 5), unknown));
              steps[4 + s]++;
            end
            default: begin
            end
          endcase
        end
      end
      steps[9] = 4 * BLOCKS;
      note($sformatf("%0d blocks queued on every stream with %0d flits dropped for weight", BLOCKS,
                     steps[0] + steps[1] + steps[2] + steps[3]));

      // DROP_WEIGHT read under traffic
      repeat (100) @(negedge core_clk);
      for (int k = 0; k < 2; k++) begin
        for (int s = 0; s < 4; s++) begin
          check_counter_read(REG_DROP_WEIGHT + 12'(4 * s), $sformatf("DROP_WEIGHT[%0d]", s), weight_drop_log[s]);
        end
      end
      if (queued() == 0) begin
        fail("empty: the traffic ended before the reads under traffic");
      end
      wait_sent(20000);
      settle("empty flits among contributions");
      check_counters("empty flits among contributions");
      check_counter_steps("empty flits among contributions", counters, steps);

      // A block that one empty flit leaves short stays open and leaves by
      // the drain of its job.
      for (int s = 0; s < 4; s++) begin
        first = make_addr(s, 100, 6);
        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), first, three));
        send(s, make_flit(32'h0, int_values(), first, three));
        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), first, three));
      end
      wait_sent(1000);
      settle("blocks left short by an empty flit");
      if (model.live_entries() != 4) begin
        fail($sformatf("empty: %0d live blocks before the drain, expected 4", model.live_entries()));
      end
      steps = '{0: 1, 1: 1, 2: 1, 3: 1, 8: 8, default: 0};
      check_counter_steps("blocks left short by an empty flit", counters, steps);
      drain_and_check(1'b0, three, "drain of the short blocks");
      steps = '{9: 4, default: 0};
      check_counter_steps("drain of the short blocks", counters, steps);
      set_ctrl(CTRL_INGRESS_ENABLE);

      // A block left short leaves by conflict instead. An empty flit of
      // the other tag before it evicts nothing.
      for (int s = 0; s < 4; s++) begin
        first = make_addr(s, 110, 7);
        second = make_addr(s, 110, 8);
        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), first, two));
        send(s, make_flit(32'h0, int_values(), first, two));
        send(s, make_flit(32'h0, int_values(), second, two));
        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), second, two));
        send(s, make_flit(32'h0, int_values(), second, two));
        send(s, make_flit(random_set(rand_range(1, 4)), int_values(), second, two));
      end
      wait_sent(1000);
      settle("short blocks evicted");
      steps = '{0: 3, 1: 3, 2: 3, 3: 3, 8: 12, 9: 8, 10: 4, default: 0};
      check_counter_steps("short blocks evicted", counters, steps);
      check_counters("short blocks evicted");

      // Empty flits wait through a core reset and are taken in the first
      // cycle after the directory clear, each with a contribution of its
      // block behind it. The job is written during the clear.
      fork
        pulse_core_reset(CORE_RESET_MIN, "core reset before empty flits", 1'b0, 1'b1, 32'h0);
        begin
          wait (core_rst_n === 1'b0);
          wait (core_rst_n === 1'b1);
          @(negedge core_clk);
          for (int s = 0; s < 4; s++) begin
            send(s, make_flit(random_set(2), int_values(), make_addr(s, 0, 0), 8'hEE));
          end
          set_job(0, 1'b1, 8'hEE, 6'd1);
          #(sample_ns);
          if (ing_ready !== 4'b0000) begin
            fail($sformatf("empty: ing_ready %b when the job write ended, inside the clear", ing_ready));
          end
          while (ing_ready !== 4'b1111) begin
            @(negedge core_clk);
            #(sample_ns);
          end
          opened = cycle;
        end
      join
      settle("empty flits after the clear");
      for (int s = 0; s < 4; s++) begin
        if (weight_drop_log[s].size() != 1 || weight_drop_log[s][0] != opened + 1) begin
          fail($sformatf("empty: stream %0d did not take its empty flit alone in the first cycle after the clear", s));
        end
        reg_expect(REG_DROP_WEIGHT + 12'(4 * s), 32'h1, "DROP_WEIGHT after the clear");
        reg_expect(REG_DROP_JOB + 12'(4 * s), 32'h0, "DROP_JOB after the clear");
      end
      reg_expect(REG_ACCEPTED, 32'h4, "ACCEPTED after the clear");
      reg_expect(REG_EGRESS, 32'h4, "EGRESS after the clear");
      check_counters("empty flits after the clear");
    endtask

    // run: single, flush

    // BF16 of sign, unbiased exponent and fraction
    static function automatic logic [15:0] bf16(bit sign, int exponent, int fraction);
      return {sign, 8'(127 + exponent), 7'(fraction)};
    endfunction

    // Contributions to one position whose sum lands on a rounding case at
    // egress. A value near 2^e plus 2^(e-8) sits on a BF16 tie, and a further
    // 2^(e-24) or 2^(e-23) moves the FP32 sum onto a tie of its own, so the
    // FP32 rounding decides the BF16 result.
    static function automatic void arithmetic_case(int index, ref logic [15:0] values[$]);
      int e;
      bit odd;
      bit sign;
      int fraction;
      e = rand_range(-90, 100);
      odd = index % 2;
      sign = rand32() % 2;
      fraction = (rand_range(0, 63) << 1) | odd;
      values.delete();
      case (index / 2 % 10)
        0: values = '{bf16(sign, e, fraction), bf16(sign, e - 8, 0)};
        1: values = '{bf16(sign, e, fraction), bf16(sign, e - 8, 0), bf16(!sign, e - 24, 0)};
        2: values = '{bf16(sign, e, fraction), bf16(sign, e - 8, 0), bf16(!sign, e - 23, 0), bf16(sign, e - 24, 0)};
        3: values = '{bf16(sign, e, fraction), bf16(!sign, e - 8, 0), bf16(sign, e - 24, 0)};
        4: values = '{bf16(sign, -126, fraction), bf16(!sign, -126, rand_range(0, 127))};
        5: values = '{bf16(sign, 127, 127), bf16(sign, 119, odd ? 0 : 64)};
        6: values = '{16'h7F80 ^ 16'(sign) << 15, 16'hFF80 ^ 16'(sign) << 15};
        7: values = '{{1'b1, 15'd0}, {1'b1, 15'd0}, odd ? 16'h0000 : 16'h8000};
        8: values = '{bf16(sign, e, fraction), bf16(!sign, e, fraction), {sign, 8'h00, 7'(fraction)}};
        default: values = '{{odd, 8'hFF, 7'(rand_range(1, 127))}, bf16(sign, e, fraction)};
      endcase
    endfunction

    // Cases for one slot: the values that its position receives, one per op.
    // The first twenty are the rounding cases above, the rest put NaN and
    // infinity in the stored and in the incoming operand, and the last one
    // overflows to infinity.
    localparam int SLOT_CASES = 33;

    static function automatic void slot_case(int kind, ref logic [15:0] values[$]);
      logic [15:0] normal;
      logic [15:0] nan;
      logic [15:0] inf;
      if (kind < 20) begin
        arithmetic_case(kind, values);
        return;
      end
      normal = random_normal(20);
      nan = {1'(rand32()), 8'hFF, 7'(rand_range(1, 127))};
      inf = {1'(rand32()), 8'hFF, 7'd0};
      values.delete();
      case (kind - 20)
        0: values = '{inf, normal};
        1: values = '{normal, inf};
        2: values = '{inf, inf};
        3: values = '{inf, inf ^ 16'h8000};
        4: values = '{nan, normal};
        5: values = '{normal, nan};
        6: values = '{nan, inf};
        7: values = '{inf, nan};
        8: values = '{nan};
        9: values = '{inf};
        10: values = '{normal, inf, normal};
        11: values = '{normal, nan, normal, inf};
        default: values = '{{normal[15], 8'hFE, normal[6:0]}, {normal[15], 8'hFE, 7'(rand32())}};
      endcase
    endfunction

    // Each block holds eight positions, one case in each slot, and block b
    // puts case (b + s) in slot s, so every slot meets every case on every
    // lane. Each round sends two flits that split the positions at random,
    // and a flit carries the next value of each of its cases that has one.
    static task automatic queue_slot_sweep(logic [7:0] job, int tag, int first_row);
      logic [31:0] positions;
      logic [31:0] first_half;
      logic [31:0] bitmap;
      logic [63:0] values;
      logic [15:0] cases[8][$];
      logic [15:0] one[$];
      int count;

      for (int lane = 0; lane < 4; lane++) begin
        for (int block = 0; block < SLOT_CASES; block++) begin
          positions = random_set(8);
          first_half = pick_bits(32'hFF, 4);
          for (int slot = 0; slot < 8; slot++) begin
            slot_case((block + slot) % SLOT_CASES, one);
            cases[slot] = one;
          end
          for (int round = 0; round < 4; round++) begin
            for (int half = 0; half < 2; half++) begin
              bitmap = '0;
              values = '0;
              count = 0;
              for (int slot = 0; slot < 8; slot++) begin
                if (first_half[slot] == (half == 0) && cases[slot].size() > round) begin
                  bitmap[nth_set_bit(positions, slot)] = 1'b1;
                  values[16*count +: 16] = cases[slot][round];
                  count++;
                end
              end
              send(lane, make_flit(bitmap, values, make_addr(lane, first_row + block, tag), job));
            end
          end
        end
      end
    endtask

    static task automatic run_single();
      logic [7:0] single;
      int per_stream[4];
      real rate;
      real bound;
      longint unsigned taken;

      single = 8'h01;
      set_job(0, 1'b1, single, 6'd1);

      // latency of a lone finishing flit on each stream
      ordered = 1'b1;
      for (int s = 0; s < 4; s++) begin
        send(s, make_flit(random_set(3), normal_values(3), make_addr(3 - s, 9, 1), single));
        wait_sent(200);
        taken = accept_cycle[s];
        settle($sformatf("lone flit on stream %0d", s), 200);
        if (egress_cycle - taken > EGRESS_LATENCY) begin
          fail($sformatf("lone flit on stream %0d left %0d cycles after it was taken, limit %0d",
                         s, egress_cycle - taken, EGRESS_LATENCY));
        end
        note($sformatf("stream %0d: flit out %0d cycles after it was taken", s, egress_cycle - taken));
      end

      // With the egress held, every lane fills its flush buffers. Once the
      // receiver takes a flit in every cycle, the round-robin stages must
      // serve all four lanes in every eight flits while they all wait.
      egr_hold = 1'b1;
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 24; k++) begin
          send(s, make_flit(random_set(rand_range(1, 4)), normal_values(3), make_addr(s, 32 + k, 1), single));
        end
      end
      repeat (400) @(negedge core_clk);
      egress_lanes.delete();
      egr_hold = 1'b0;
      wait_sent(1000);
      settle("egress held with every lane full");
      for (int group = 0; group < 4; group++) begin
        bit [3:0] served;
        served = '0;
        for (int k = 8 * group; k < 8 * group + 8 && k < egress_lanes.size(); k++) begin
          served[egress_lanes[k]] = 1'b1;
        end
        if (served !== 4'hF) begin
          fail($sformatf("egress flits %0d to %0d after the hold came from lanes %b only", 8 * group,
                         8 * group + 7, served));
        end
      end
      note("the egress served every waiting lane in turn");

      // Expected count 1 flushes one flit per op, which holds the engine to
      // the egress rate. Each block is its flit alone, so order is free. No
      // flit is empty, so every flit taken is an op.
      ordered = 1'b0;
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 1000; k++) begin
          send(s, make_flit(random_set(rand_range(1, 4)), special_values(rand_range(-20, 20)),
                            24'(rand32()), single));
        end
      end
      // Judge the rate at the egress, where the bound lies. Merges taken in
      // the window can run ahead of it while the buffers behind the ingress
      // still fill, so they are held to the bound with that slack only.
      measure(800, 2000, 4'hF, per_stream);
      rate = rate_mblocks(window_egress, window_cycles);
      bound = 1000.0 / period_ns;
      note($sformatf("expected count 1: %0d egress flits and %0d merges in %0d cycles, %.1f Mblocks/s against a bound of %.1f",
                     window_egress, window_accepted, window_cycles, rate, bound));
      $display("FIGURE egress_bound_mblocks_per_s %0d", $rtoi(rate));
      if (rate > bound * 1.001 || rate < bound * 0.95) begin
        fail($sformatf("expected count 1: egress rate %.1f, the egress bound predicts %.1f", rate, bound));
      end
      if (rate_mblocks(window_accepted, window_cycles) > bound * 1.05) begin
        fail($sformatf("expected count 1: merge rate %.1f above the egress bound %.1f",
                       rate_mblocks(window_accepted, window_cycles), bound));
      end
      if (!window_saturated) begin
        fail("expected count 1: a stream ran dry inside the measuring window");
      end
      wait_sent(20000);
      settle("expected count 1");

      check_counters("single");
    endtask

    static task automatic run_flush();
      logic [7:0] many;
      logic [7:0] few;
      logic [7:0] sweep;
      int base;

      many = 8'h3F;
      few = 8'h05;
      sweep = 8'h5C;
      set_job(8, 1'b1, many, 6'd63);
      set_job(2, 1'b1, few, 6'd5);
      set_job(9, 1'b1, sweep, 6'd8);

      // Overflow, eviction and arithmetic specials, one stream per lane, on
      // a few rows so that merges overlap often.
      ordered = 1'b1;
      for (int s = 0; s < 4; s++) begin
        base = rand_range(-30, 30);
        for (int k = 0; k < 260; k++) begin
          send(s, make_flit(k % 3 == 0 ? random_set(rand_range(0, 4)) : pick_bits(32'h0000_0F0F, rand_range(1, 4)),
                            k % 2 == 0 ? special_values(base) : normal_values(10),
                            make_addr(s, rand_range(20, 22), rand_range(0, 1)),
                            chance(70) ? many : few));
        end

        // a block that takes all 63 contributions on a row of its own
        for (int k = 0; k < 63; k++) begin
          send(s, make_flit(random_set(rand_range(1, 4)), normal_values(2), make_addr(s, 40, 3), many));
        end
      end
      note("overflow, eviction and special-value traffic queued");
      egr_ready_percent = 60;
      wait_sent(20000);
      settle("overflow and specials");
      egr_ready_percent = 100;
      if (model.evicted == 0) begin
        fail("flush: the traffic made no eviction");
      end

      // directed rounding, subnormal and special cases in every slot
      queue_slot_sweep(sweep, 1, 128);
      note($sformatf("%0d cases in each of 8 slots queued on every lane", SLOT_CASES));
      wait_sent(5000);
      settle("directed arithmetic cases");

      drain_and_check(1'b1, 8'd0, "flush drain");
      check_counters("flush");
    endtask

    // run: reuse

    // Job 5 expects 4, and X = 0x000010 and Y = 0x000410 share lane 0,
    // row 4. The flits arrive as X1 X2 Y1 Y2 Y3 Y4 X3 X4, so Y evicts X after
    // two contributions and X3 opens X again. The drain of job 5 flushes the
    // rest of X, and only then does the next step send X again. A block of
    // job 6 on the next row must outlive that drain. The egress flits of
    // each address add up to its contributions.
    static task automatic run_reuse();
      logic [23:0] x;
      logic [23:0] y;
      logic [23:0] neighbour;
      logic [31:0] bits_x;
      logic [31:0] bits_y;
      logic [31:0] bits_n;

      ordered = 1'b1;
      check_sums = 1'b1;
      x = 24'h00_0010;
      y = 24'h00_0410;
      neighbour = 24'h00_0014;
      bits_x = random_set(8);
      bits_y = random_set(8);
      bits_n = random_set(8);
      set_job(0, 1'b1, 8'd5, 6'd4);
      set_job(1, 1'b1, 8'd6, 6'd4);
      send(0, make_flit(pick_bits(bits_x, 4), int_values(), x, 8'd5));
      send(0, make_flit(pick_bits(bits_x, 4), int_values(), x, 8'd5));
      send(0, make_flit(pick_bits(bits_n, 4), int_values(), neighbour, 8'd6));
      for (int k = 0; k < 4; k++) begin
        send(0, make_flit(pick_bits(bits_y, 4), int_values(), y, 8'd5));
      end
      send(0, make_flit(pick_bits(bits_x, 4), int_values(), x, 8'd5));
      send(0, make_flit(pick_bits(bits_x, 4), int_values(), x, 8'd5));
      wait_sent(500);
      settle("first step");
      if (model.evicted != 1 || model.live_entries() != 2) begin
        fail($sformatf("reuse: first step left %0d evictions and %0d live blocks, expected 1 and 2",
                       model.evicted, model.live_entries()));
      end

      drain_and_check(1'b0, 8'd5, "drain of job 5");
      if (model.live_entries() != 1) begin
        fail("reuse: the drain of job 5 touched the block of job 6");
      end

      set_ctrl(CTRL_INGRESS_ENABLE);
      for (int k = 0; k < 4; k++) begin
        send(0, make_flit(pick_bits(bits_x, 4), int_values(), x, 8'd5));
      end
      for (int k = 0; k < 3; k++) begin
        send(0, make_flit(pick_bits(bits_n, 4), int_values(), neighbour, 8'd6));
      end
      wait_sent(500);
      settle("second step");
      if (model.live_entries() != 0) begin
        fail($sformatf("reuse: %0d blocks still live after the second step", model.live_entries()));
      end
      check_counters("reuse");
    endtask

    // run: drain
    static task automatic run_drain();
      logic [7:0] jobs[2];
      logic [31:0] status;
      logic [31:0] value;
      logic [23:0] used[$];
      longint unsigned start;

      // drain under saturated traffic
      ordered = 1'b0;
      check_sums = 1'b1;
      jobs[0] = 8'h3C;
      jobs[1] = 8'hC3;
      set_job(0, 1'b1, jobs[0], 6'd4);
      set_job(1, 1'b1, jobs[1], 6'd4);
      watch_reads(4);
      queue_workload(600, jobs, 9);
      for (int s = 0; s < 4; s++) begin
        foreach (ing_queue[s][i]) begin
          used.push_back(ing_queue[s][i][119:96]);
        end
      end
      repeat (rand_range(500, 700)) @(negedge core_clk);
      note($sformatf("drain starts with %0d flits still queued", queued()));

      // a slow receiver keeps flushes in flight when the walk ends
      egr_ready_percent = 30;
      drain_and_check(1'b1, 8'd0, "drain under traffic");
      egr_ready_percent = 100;
      if (model.live_entries() != 0) begin
        fail("drain: live blocks after a full drain");
      end
      reg_expect(REG_CTRL, 32'h4, "CTRL after the drain");
      discard_ingress();
      expect_closed(200, "after the drain");

      // Every address gets one more flit of a job that expects one. A block
      // left live by the drain would turn this into a hit or a conflict.
      set_job(0, 1'b1, jobs[0], 6'd1);
      set_job(1, 1'b1, jobs[1], 6'd1);
      set_ctrl(CTRL_INGRESS_ENABLE);
      foreach (used[i]) begin
        if (i % 4 == 0) begin
          send(int'(used[i][1:0]), make_flit(random_set(2), int_values(), used[i],
                                             jobs[(used[i][9:2] + used[i][1:0]) % 2]));
        end
      end
      wait_sent(10000);
      settle("one flit per drained address");
      if (model.evicted != 0) begin
        fail("drain: the probe flits hit blocks that the drain left");
      end

      // A drain of a few blocks with the egress held, small enough that
      // every flush fits in the buffers. Done must still wait for them.
      set_job(0, 1'b1, jobs[0], 6'd4);
      for (int k = 0; k < 6; k++) begin
        send(k % 4, make_flit(pick_bits(32'h00FF_0000, 3), int_values(), make_addr(k % 4, 200 + k, 2), jobs[0]));
      end
      wait_sent(1000);
      settle("a few live blocks");
      set_ctrl(32'h0);
      wait_idle("before the small held drain");
      egr_hold = 1'b1;
      start_drain(1'b1, 8'd0);
      start = cycle;
      while (cycle - start < HELD_CYCLES) begin
        reg_read(REG_STATUS, status);
        if (status[ST_DRAIN_DONE] !== 1'b0) begin
          fail($sformatf("small held drain: STATUS %h while the egress is held", status));
          break;
        end
      end
      model_drain(1'b1, 8'd0);
      expect_all(model_out);
      egr_hold = 1'b0;
      wait_status(ST_DRAIN_DONE, 1'b1, 2000, "small held drain", status);
      settle("small held drain");
      set_ctrl(CTRL_INGRESS_ENABLE);

      // A drain of one job with the egress held. It must not end while flits
      // wait, a second start is ignored, and a write of ingress_enable during
      // the drain opens the streams when it ends.
      set_job(0, 1'b1, jobs[0], 6'd4);
      set_job(1, 1'b1, jobs[1], 6'd4);
      for (int k = 0; k < 400; k++) begin
        send(k % 4, make_flit(pick_bits(32'h00FF_0000, 3), int_values(),
                              make_addr(k % 4, 100 + (k / 4) % 40, 2), jobs[(k / 4) % 2]));
      end
      wait_sent(5000);
      settle("live blocks of two jobs");
      set_ctrl(32'h0);
      wait_idle("before the held drain");
      egr_hold = 1'b1;
      start_drain(1'b0, jobs[0]);
      set_ctrl(CTRL_DRAIN_START | CTRL_DRAIN_ALL);
      set_ctrl(CTRL_INGRESS_ENABLE);
      start = cycle;
      while (cycle - start < HELD_CYCLES) begin
        reg_read(REG_STATUS, status);
        if (status[ST_DRAIN_DONE] !== 1'b0 || status[ST_DRAIN_BUSY] !== 1'b1) begin
          fail($sformatf("held drain: STATUS %h while the egress is held", status));
          break;
        end
      end
      model_drain(1'b0, jobs[0]);
      note($sformatf("held drain: %0d flits wait, %0d were let out before the hold", model_out.size(), outstanding));
      expect_all(model_out);
      egr_hold = 1'b0;
      wait_status(ST_DRAIN_DONE, 1'b1, 4000, "held drain", status);
      if (outstanding > 0) begin
        fail($sformatf("held drain: done with %0d flits not yet out", outstanding));
      end
      settle("held drain");
      reg_read(REG_CTRL, value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("held drain: CTRL %h, the write of ingress_enable during the drain was lost", value));
      end
      wait_status(ST_INGRESS_OPEN, 1'b1, 200, "held drain", status);
      if (model.live_entries() == 0) begin
        fail("held drain: the blocks of the other job are gone");
      end

      // finish the other job's blocks through the reopened streams
      for (int k = 0; k < 400; k++) begin
        if ((k / 4) % 2 == 1) begin
          send(k % 4, make_flit(pick_bits(32'h00FF_0000, 3), int_values(),
                                make_addr(k % 4, 100 + (k / 4) % 40, 2), jobs[1]));
        end
      end
      wait_sent(5000);
      settle("other job finished");
      drain_and_check(1'b1, 8'd0, "final drain");
      check_counters("drain");
      check_reads("drain");
      run_drain_end(jobs[0]);
      run_drain_open(jobs[0]);
    endtask

    // The end of a drain clears drain_busy and sets drain_done at one edge,
    // so no STATUS read shows neither. STATUS is polled back to back over
    // drains of a few blocks in the last rows, whose flushes are on their way
    // when the walk ends, from a start that moves by a cycle from drain to
    // drain.
    static task automatic run_drain_end(logic [7:0] job);
      logic [31:0] status;
      longint unsigned start;
      int gaps;

      gaps = 0;
      set_job(0, 1'b1, job, 6'd4);
      for (int k = 0; k < 40 && gaps == 0; k++) begin
        set_ctrl(CTRL_INGRESS_ENABLE);
        for (int b = 0; b <= (k < 24 ? 0 : k % 8); b++) begin
          send(b % 4, make_flit(pick_bits(32'h00FF_0000, 2), int_values(), make_addr(b % 4, 255 - b / 4, 3 + k), job));
        end
        wait_sent(1000);
        repeat (40) @(negedge core_clk);
        start_drain(1'b1, 8'd0);
        repeat (k % 24) @(negedge core_clk);
        start = cycle;
        do begin
          reg_read(REG_STATUS, status);
          if (status[ST_DRAIN_BUSY] !== 1'b1 && status[ST_DRAIN_DONE] !== 1'b1) begin
            fail($sformatf("drain end: STATUS %h shows neither drain_busy nor drain_done, %0d cycles after the drain start",
                           status, cycle - start + k % 24));
            gaps++;
          end
        end while (status[ST_DRAIN_DONE] !== 1'b1 && cycle - start < 4000);
        model_drain(1'b1, 8'd0);
        expect_all(model_out);
      end
      settle("drain ends");
      set_ctrl(CTRL_INGRESS_ENABLE);
    endtask

    // A write of ingress_enable 1 during a drain opens the streams when the
    // drain ends, and the first STATUS read without drain_busy shows
    // drain_done and ingress_open. STATUS is polled back to back from a
    // start that moves by an AXI cycle from drain to drain.
    static task automatic run_drain_open(logic [7:0] job);
      logic [31:0] status;
      longint unsigned start;
      int gaps;

      gaps = 0;
      set_job(0, 1'b1, job, 6'd4);
      for (int k = 0; k < 12 && gaps == 0; k++) begin
        set_ctrl(CTRL_INGRESS_ENABLE);
        send(0, make_flit(pick_bits(32'h00FF_0000, 2), int_values(), make_addr(0, 255, 3 + k), job));
        wait_sent(1000);
        repeat (40) @(negedge core_clk);
        start_drain(1'b1, 8'd0);
        set_ctrl(CTRL_INGRESS_ENABLE);
        repeat (2 * k) @(negedge core_clk);
        start = cycle;
        do begin
          reg_read(REG_STATUS, status);
        end while (status[ST_DRAIN_BUSY] === 1'b1 && cycle - start < 4000);
        if (status[ST_DRAIN_DONE] !== 1'b1 || status[ST_INGRESS_OPEN] !== 1'b1) begin
          fail($sformatf("drain end: STATUS %h in the first read without drain_busy, with ingress_enable written 1 during the drain: expected drain_done and ingress_open",
                         status));
          gaps++;
        end
        model_drain(1'b1, 8'd0);
        expect_all(model_out);
      end
      settle("drain ends with ingress_enable 1");
      note("drains end with ingress_open in the first read without drain_busy");
    endtask

    // Read the whole low register space and the job table. Unmapped words
    // answer SLVERR with data 0. The engine must be idle.
    static task automatic check_register_map(logic [31:0] ctrl, logic [31:0] status,
                                             logic [31:0] fail_bits, logic [31:0] cycles_taken);
      logic [11:0] addr;
      logic [31:0] want;
      logic [31:0] value;
      logic [1:0] want_resp;
      int index;
      for (int word = 0; word < 96; word++) begin
        addr = 12'(4 * word);
        want_resp = RESP_OKAY;
        index = word % 4;
        if (addr == REG_ID) begin
          want = ID_VALUE;
        end else if (addr == REG_CTRL) begin
          want = ctrl;
        end else if (addr == REG_STATUS) begin
          want = status;
        end else if (addr == REG_BIST_FAIL) begin
          want = fail_bits;
        end else if (addr == REG_BIST_CYCLES) begin
          want = cycles_taken;
        end else if (addr >= REG_DROP_WEIGHT && addr < REG_DROP_WEIGHT + 12'h10) begin
          want = model.drop_weight[index];
        end else if (addr >= REG_DROP_JOB && addr < REG_DROP_JOB + 12'h10) begin
          want = model.drop_job[index];
        end else if (addr == REG_ACCEPTED) begin
          want = model.accepted;
        end else if (addr == REG_EGRESS) begin
          want = model.egress;
        end else if (addr == REG_EVICTED) begin
          want = model.evicted;
        end else if (addr >= REG_JOB && addr < REG_JOB + 12'(4 * JOB_ENTRIES)) begin
          index = (word - 64) % JOB_ENTRIES;
          want = {model.job_table[index].valid, 15'd0, model.job_table[index].job, 2'd0,
                  model.job_table[index].expected};
        end else begin
          want = 32'h0;
          want_resp = RESP_SLVERR;
        end
        reg_read(addr, value, want_resp);
        if (value !== want) begin
          fail($sformatf("register map: word %h reads %h, expected %h", addr, value, want));
        end
      end
      note("register map read with a value of its own in every register");
    endtask

    // run: bist
    static task automatic run_bist_once(string label, output logic [31:0] fail_bits, output int cycles_taken);
      logic [31:0] status;
      longint unsigned start;
      longint unsigned answered;
      longint unsigned polled;
      longint unsigned busy_seen;
      logic [31:0] count;
      logic [31:0] count_seen;

      in_bist = 1'b1;
      start = cycle;
      set_ctrl(CTRL_BIST_START);
      answered = cycle;
      busy_seen = answered;
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_BUSY] !== 1'b1 || status[ST_BIST_REFUSED] !== 1'b0
          || status[ST_BIST_DONE] !== 1'b0 || status[ST_BIST_PASS] !== 1'b0) begin
        fail($sformatf("%s: start not accepted on an idle engine, STATUS %h", label, status));
      end

      // Inside the run: a second start and a drain start are ignored, and a
      // write of ingress_enable is undone at the end.
      set_ctrl(CTRL_BIST_START);
      set_ctrl(CTRL_DRAIN_START | CTRL_DRAIN_ALL);
      set_ctrl(CTRL_INGRESS_ENABLE);
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_REFUSED] !== 1'b0 || status[ST_DRAIN_BUSY] !== 1'b0) begin
        fail($sformatf("%s: a start inside the run was not ignored, STATUS %h", label, status));
      end
      expect_closed(200, label);

      // The run ended between the last STATUS read that saw it busy and the
      // read that sees it done. While it runs, BIST_CYCLES counts up and lies
      // within the cycles seen since the start.
      count_seen = 0;
      forever begin
        polled = cycle;
        reg_read(REG_STATUS, status);
        if (status[ST_BIST_DONE] === 1'b1) begin
          break;
        end
        busy_seen = polled;
        reg_read(REG_BIST_CYCLES, count);
        if (longint'(count) > cycle - start || longint'(count) + 8 < polled - answered || count < count_seen) begin
          fail($sformatf("%s: BIST_CYCLES %0d during the run, %0d to %0d cycles after the start, %0d read before",
                         label, count, polled - answered, cycle - start, count_seen));
        end
        count_seen = count;
        if (cycle - start > BIST_LIMIT + 2000) begin
          fail($sformatf("%s: bist_done not set after %0d cycles (STATUS %h)", label, cycle - start, status));
          break;
        end
      end
      in_bist = 1'b0;
      if (status[ST_BIST_BUSY] !== 1'b0 || status[ST_INGRESS_OPEN] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h at the end", label, status));
      end
      reg_read(REG_BIST_FAIL, fail_bits);
      reg_read(REG_BIST_CYCLES, status);
      cycles_taken = int'(status);
      if (cycles_taken <= 0 || cycles_taken >= BIST_LIMIT || longint'(cycles_taken) > cycle - start
          || longint'(cycles_taken) + 8 < busy_seen - answered) begin
        fail($sformatf("%s: BIST_CYCLES %0d, run seen over %0d to %0d cycles", label, cycles_taken,
                       busy_seen - answered, cycle - start));
      end
      if (bist_length == 0) begin
        bist_length = cycles_taken;
      end else if (cycles_taken != bist_length) begin
        fail($sformatf("%s: BIST_CYCLES %0d, an earlier run took %0d", label, cycles_taken, bist_length));
      end
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_PASS] !== (fail_bits == 0)) begin
        fail($sformatf("%s: bist_pass %b with BIST_FAIL %h", label, status[ST_BIST_PASS], fail_bits));
      end
      reg_expect(REG_CTRL, 32'h0, {label, ": CTRL after the run"});
      note($sformatf("%s: %0d cycles, BIST_FAIL %h", label, cycles_taken, fail_bits));
    endtask

    static task automatic run_bist();
      logic [7:0] job;
      logic [31:0] status;
      logic [31:0] fail_bits;
      int cycles_taken;
      int bad;
      int mark;
      int row;
      int faulty_row;
      logic [31:0] want_bits;
      longint unsigned start;

      ordered = 1'b1;
      job = 8'hB1;
      set_job(0, 1'b1, job, 6'd3);

      // refused under traffic, with the traffic intact
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 300; k++) begin
          send(s, make_flit(random_set(rand_range(0, 4)), normal_values(6),
                            make_addr(s, rand_range(0, 63), 1), job));
        end
      end
      repeat (150) @(negedge core_clk);
      reg_write(REG_CTRL, CTRL_BIST_START, 4'b0100);
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_REFUSED] !== 1'b1 || status[ST_BIST_BUSY] !== 1'b0) begin
        fail($sformatf("BIST start under traffic not refused, STATUS %h", status));
      end
      if (queued() == 0) begin
        fail("bist: traffic ended before the start under traffic");
      end
      wait_sent(10000);
      settle("traffic around a refused start");

      // refused on an idle engine with the streams open
      wait_idle("idle with open streams");
      reg_write(REG_CTRL, CTRL_BIST_START, 4'b0100);
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_REFUSED] !== 1'b1 || status[ST_BIST_BUSY] !== 1'b0 || status[ST_BIST_DONE] !== 1'b0) begin
        fail($sformatf("BIST start with the streams open not refused, STATUS %h", status));
      end

      // refused with the streams closed while blocks are live
      set_ctrl(CTRL_BIST_START);
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_REFUSED] !== 1'b1 || status[ST_BIST_BUSY] !== 1'b0) begin
        fail($sformatf("BIST start with live blocks not refused, STATUS %h", status));
      end
      if (model.live_entries() == 0) begin
        fail("bist: no live block for the refusal case");
      end

      // accepted after a full drain
      drain_and_check(1'b1, 8'd0, "drain before BIST");
      set_ctrl(32'h0);
      run_bist_once("clean BIST", fail_bits, cycles_taken);
      if (fail_bits !== 32'h0) begin
        fail($sformatf("clean BIST reports failing macros %h", fail_bits));
      end
      $display("FIGURE bist_cycles %0d", cycles_taken);
      last_read_faults();

      // A fault that lasts for one read of element M1 (ascending, read 0 of
      // the checkerboard) shows only if that read goes to the fault's row with
      // the expected pattern. The macro's read count marks the read, which is
      // read number r for row r. The fault sits on row r in the first round
      // and on its neighbour r + 1 in the second, which must then pass.
      for (int round = 0; round < 2; round++) begin
        bad = 4 + rand_range(0, LANE_MACROS - 1);
        row = 2 * rand_range(1, 126);
        faulty_row = row + round;
        sre_sram_fault_pkg::fault_path = macro_path[bad];
        sre_sram_fault_pkg::fault_row = NO_ROW;
        sre_sram_fault_pkg::fault_bit = rand_range(0, bad == 4 ? 31 : 63);
        sre_sram_fault_pkg::fault_value = !(sre_sram_fault_pkg::fault_bit[0] ^ faulty_row[0]);
        mark = sre_sram_fault_pkg::fault_hits;
        note($sformatf("macro %0d (%s) bit %0d reads as %0d on row %0d during read %0d of M1", bad,
                       macro_path[bad], sre_sram_fault_pkg::fault_bit, sre_sram_fault_pkg::fault_value,
                       faulty_row, row));
        fork
          run_bist_once(choose(round == 0, "one faulty read", "faulty read of the neighbour"), fail_bits,
                        cycles_taken);
          begin
            start = cycle;
            while (sre_sram_fault_pkg::fault_hits - mark < row && cycle - start < BIST_LIMIT) begin
              @(negedge core_clk);
            end
            sre_sram_fault_pkg::fault_row = faulty_row;
            while (sre_sram_fault_pkg::fault_hits - mark < row + 1 && cycle - start < BIST_LIMIT) begin
              @(negedge core_clk);
            end
            sre_sram_fault_pkg::fault_row = NO_ROW;
          end
        join
        sre_sram_fault_pkg::fault_path = "";
        want_bits = round == 0 ? 32'(1) << bad : 32'h0;
        if (fail_bits !== want_bits) begin
          fail($sformatf("faulty read of row %0d: BIST_FAIL %h, expected %h", faulty_row, fail_bits, want_bits));
        end
      end

      // A refused start after a passing run clears the done and pass bits.
      reg_write(REG_CTRL, CTRL_INGRESS_ENABLE | CTRL_BIST_START);
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_REFUSED] !== 1'b1 || status[ST_BIST_DONE] !== 1'b0 || status[ST_BIST_PASS] !== 1'b0) begin
        fail($sformatf("refused start after a passing run: STATUS %h", status));
      end
      reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a refused start");
      set_ctrl(32'h0);

      // One directory bank, then one lane macro and then every macro get a
      // bit stuck at zero. The tail "u_macro" selects all 24 macros, so the
      // last run sets every bit of BIST_FAIL.
      for (int round = 0; round < 3; round++) begin
        bad = round == 0 ? rand_range(0, 3) : rand_range(4, ALL_MACROS - 1);
        want_bits = round == 2 ? (32'(1) << ALL_MACROS) - 32'd1 : 32'(1) << bad;
        sre_sram_fault_pkg::fault_path = round == 2 ? "u_macro" : macro_path[bad];
        sre_sram_fault_pkg::fault_row = chance(50) ? -1 : rand_range(0, 255);
        sre_sram_fault_pkg::fault_bit = rand_range(0, round == 2 ? 31 : (bad < 4 ? 33 : (bad % 5 == 4 ? 31 : 63)));
        sre_sram_fault_pkg::fault_value = 1'b0;
        mark = sre_sram_fault_pkg::fault_hits;
        note($sformatf("macro %s row %0d bit %0d stuck at 0", sre_sram_fault_pkg::fault_path,
                       sre_sram_fault_pkg::fault_row, sre_sram_fault_pkg::fault_bit));
        run_bist_once("faulty BIST", fail_bits, cycles_taken);
        if (sre_sram_fault_pkg::fault_hits == mark) begin
          fail($sformatf("faulty BIST: macro %s was never read, check the path", sre_sram_fault_pkg::fault_path));
        end
        if (fail_bits !== want_bits) begin
          fail($sformatf("faulty BIST: BIST_FAIL %h, expected %h", fail_bits, want_bits));
        end
        sre_sram_fault_pkg::fault_path = "";
      end

      // A refused start clears the done and pass bits and leaves the results.
      reg_write(REG_CTRL, CTRL_INGRESS_ENABLE | CTRL_BIST_START);
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_REFUSED] !== 1'b1 || status[ST_BIST_DONE] !== 1'b0 || status[ST_BIST_PASS] !== 1'b0) begin
        fail($sformatf("refused start after a run: STATUS %h", status));
      end
      reg_expect(REG_BIST_FAIL, fail_bits, "BIST_FAIL after a refused start");
      reg_expect(REG_BIST_CYCLES, 32'(cycles_taken), "BIST_CYCLES after a refused start");

      // One write with both starts runs the drain and refuses BIST.
      set_ctrl(32'h0);
      wait_idle("before both starts");
      set_ctrl(CTRL_DRAIN_START | CTRL_DRAIN_ALL | CTRL_BIST_START);
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_REFUSED] !== 1'b1 || status[ST_BIST_BUSY] !== 1'b0) begin
        fail($sformatf("both starts in one write: BIST not refused, STATUS %h", status));
      end
      wait_status(ST_DRAIN_DONE, 1'b1, 2000, "both starts in one write", status);

      // The stuck bit agrees with the solid zero background, so every macro
      // holds zero again and traffic can resume. Stream s also sends s + 1
      // flits that are too heavy and s + 5 of an unknown job, and one block
      // is evicted, so every counter ends with a value of its own.
      set_ctrl(CTRL_INGRESS_ENABLE);
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 150; k++) begin
          send(s, make_flit(random_set(rand_range(1, 4)), normal_values(6),
                            make_addr(s, rand_range(0, 255), 2), job));
        end
        for (int k = 0; k < s + 1; k++) begin
          send(s, make_flit(random_set(5 + k), normal_values(6), make_addr(s, 3, 2), job));
        end
        for (int k = 0; k < s + 5; k++) begin
          send(s, make_flit(random_set(2), normal_values(6), make_addr(s, 3, 2), 8'h4B));
        end
      end
      send(0, make_flit(random_set(2), normal_values(6), make_addr(1, 250, 5), job));
      send(0, make_flit(random_set(2), normal_values(6), make_addr(1, 250, 6), job));
      wait_sent(10000);
      settle("traffic after BIST");
      drain_and_check(1'b1, 8'd0, "drain after BIST");
      check_counters("bist");
      for (int i = 1; i < JOB_ENTRIES; i++) begin
        set_job(i, i % 3 != 0, 8'(8'h10 + 8'(i)), 6'(i + 16));
      end
      check_register_map(CTRL_DRAIN_ALL, 32'h0000_0064, fail_bits, cycles_taken);
    endtask

    // The last read of every macro is read 2,560 of the run, row 255 in
    // element M5 of the solid background, and its compare is the last to
    // reach the controller. A fault on that read alone must still set the
    // macro's bit. One round takes a lane macro and the other a directory
    // bank, each with one bit reading 1 where 0 is expected.
    static task automatic last_read_faults();
      logic [31:0] fail_bits;
      logic [31:0] want_bits;
      int cycles_taken;
      int bad;
      int mark;
      int reads;
      longint unsigned start;

      for (int round = 0; round < 2; round++) begin
        bad = round == 0 ? rand_range(4, ALL_MACROS - 1) : rand_range(0, 3);
        want_bits = 32'(1) << bad;
        sre_sram_fault_pkg::fault_path = macro_path[bad];
        sre_sram_fault_pkg::fault_row = NO_ROW;
        sre_sram_fault_pkg::fault_bit = rand_range(0, bad < 4 ? 33 : (bad % 5 == 4 ? 31 : 63));
        sre_sram_fault_pkg::fault_value = 1'b1;
        mark = sre_sram_fault_pkg::fault_hits;
        note($sformatf("macro %0d (%s) bit %0d reads as 1 during read %0d, row %0d", bad, macro_path[bad],
                       sre_sram_fault_pkg::fault_bit, BIST_READS, ROWS - 1));

        // arm the fault between the last two reads
        fork
          run_bist_once("faulty last read", fail_bits, cycles_taken);
          begin
            start = cycle;
            while (sre_sram_fault_pkg::fault_hits - mark < BIST_READS - 1 && cycle - start < BIST_LIMIT) begin
              @(negedge core_clk);
            end
            sre_sram_fault_pkg::fault_row = ROWS - 1;
            while (sre_sram_fault_pkg::fault_hits - mark < BIST_READS && cycle - start < BIST_LIMIT) begin
              @(negedge core_clk);
            end
            sre_sram_fault_pkg::fault_row = NO_ROW;
          end
        join
        reads = sre_sram_fault_pkg::fault_hits - mark;
        sre_sram_fault_pkg::fault_path = "";

        // check the read count and the result
        if (reads != BIST_READS) begin
          fail($sformatf("macro %0d read %0d times in the run, expected %0d", bad, reads, BIST_READS));
        end
        if (fail_bits !== want_bits) begin
          fail($sformatf("fault on the last read of macro %0d: BIST_FAIL %h, expected %h", bad, fail_bits,
                         want_bits));
        end
      end
    endtask

    // run: bist_last
    static task automatic run_bist_last();
      set_ctrl(32'h0);
      wait_idle("idle before BIST");
      last_read_faults();
    endtask

    // run: reset

    // Core reset of the given length at the next falling edge; the scoreboard
    // forgets what was in flight and one flit per stream is offered in the
    // first cycle after the release.
    static task automatic pulse_core_reset(int length, string label, bit with_axi = 1'b0,
                                           bit reopen = 1'b1, logic [31:0] first_bitmap = 32'h1);
      longint unsigned asserted;
      longint unsigned released;
      logic [31:0] id;

      @(negedge core_clk);
      #(2 * sample_ns);
      core_rst_n = 1'b0;
      if (with_axi) begin
        axi_abort = 1'b1;
        axi_rst_n = 1'b0;
      end
      asserted = cycle;
      watching = 1'b0;
      driving = 1'b0;
      discard_ingress();

      // offer noise once the reset has reached the ports
      repeat (length) begin
        @(negedge core_clk);
        #(sample_ns);
        check_closed_in_reset(asserted, 1'b1, with_axi);
        ing_noise = cycle - asserted >= RESET_ACTS;
      end
      #(sample_ns);
      core_rst_n = 1'b1;
      axi_rst_n = 1'b1;
      released = cycle;
      ing_noise = 1'b0;
      scoreboard_drop();
      for (int s = 0; s < 4; s++) begin
        ing_valid[s] = 1'b0;
        if (reopen) begin
          send(s, make_flit(first_bitmap, 64'h3F80, make_addr(s, 0, 0), 8'hEE));
        end
      end
      driving = 1'b1;
      watching = 1'b1;
      fork
        if (reopen) begin
          wait_open(released, label);
        end
        begin
          while (axi_busy) begin
            @(negedge core_clk);
          end
          axi_abort = 1'b0;
          reg_read(REG_ID, id);
          if (id !== ID_VALUE) begin
            fail($sformatf("%s: ID read after the reset returned %h", label, id));
          end
          reg_read(REG_STATUS, id);
          if (cycle - released < CLEAR_CYCLES - 16 && id !== STATUS_CLEARING) begin
            fail($sformatf("%s: STATUS %h during the directory clear", label, id));
          end
        end
      join
      if (reopen) begin
        wait_sent(100);
      end
      note($sformatf("%s: %0d cycles of reset", label, length));
    endtask

    static task automatic pulse_axi_reset(int axi_cycles, string label);
      longint unsigned asserted;
      @(negedge core_clk);
      #(2 * sample_ns);
      axi_abort = 1'b1;
      axi_rst_n = 1'b0;
      asserted = cycle;
      repeat (axi_cycles) begin
        @(posedge axi_clk);
        @(negedge core_clk);
        #(sample_ns);
        check_closed_in_reset(asserted, 1'b0, 1'b1);
      end
      #(sample_ns);
      axi_rst_n = 1'b1;
      while (axi_busy) begin
        @(negedge core_clk);
      end
      axi_abort = 1'b0;
    endtask

    // background traffic that must not notice an AXI reset
    static task automatic queue_background(logic [7:0] job, int count);
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < count; k++) begin
          send(s, make_flit(random_set(rand_range(0, 4)), normal_values(4),
                            make_addr(s, rand_range(0, 31), 3), job));
        end
      end
    endtask

    static task automatic run_reset();
      logic [7:0] job;
      logic [31:0] value;
      logic [31:0] before_value;
      logic [31:0] written;
      logic [1:0] resp;
      bit done;
      longint unsigned taken;
      longint unsigned answered;
      int span;

      // power-on already used the minimum lengths with noise on the streams
      check_reset_values("power-on");
      job = 8'h5D;

      // core reset alone in the middle of traffic
      ordered = 1'b0;
      check_sums = 1'b0;
      set_job(0, 1'b1, job, 6'd2);
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 400; k++) begin
          send(s, make_flit(random_set(3), int_values(), 24'(rand32()), job));
        end
      end
      repeat (rand_range(200, 300)) @(negedge core_clk);
      pulse_core_reset(CORE_RESET_MIN, "core reset in traffic");
      settle("after the core reset");
      check_counters("after the core reset");
      check_reset_values("after the core reset");

      // Length of a register access, from the request to its response.
      // Each sweep below starts a reset at every cycle of that span and a few
      // cycles past it, because a reset reaches the logic through its
      // synchronizer.
      set_job(15, 1'b1, 8'h11, 6'd1);
      taken = cycle;
      reg_write(REG_JOB + 12'd60, 32'h8000_2203);
      span = int'(cycle - taken);
      taken = cycle;
      reg_read(REG_JOB + 12'd60, value);
      if (int'(cycle - taken) > span) begin
        span = int'(cycle - taken);
      end
      note($sformatf("a register access takes up to %0d cycles from request to response", span));

      // core reset in each cycle of a write and of a read
      for (int k = 0; k <= 2 * (span + RESET_ACTS); k++) begin
        set_job(0, 1'b1, job, 6'd2);
        set_job(15, 1'b1, 8'h11, 6'd1);
        queue_background(job, 40);
        repeat (30) @(negedge core_clk);
        written = {1'b1, 15'd0, 8'(k), 8'h02};
        fork
          begin
            if (k % 2 == 0) begin
              axi_write_raw(REG_JOB + 12'd60, written, 4'hF, resp, done);
            end else begin
              axi_read_raw(REG_JOB + 12'd60, value, resp, done);
            end
          end
          begin
            wait (axi_request);
            repeat (k / 2) @(negedge core_clk);
            pulse_core_reset(CORE_RESET_MIN, $sformatf("core reset %0d cycles into a %s", k / 2,
                                                       choose(k % 2 == 0, "write", "read")));
          end
        join
        if (!done || resp !== RESP_OKAY) begin
          fail($sformatf("access cut by a core reset at %0d: done %b response %b", k / 2, done, resp));
        end
        if (k % 2 == 1 && value !== 32'h8000_1101 && value !== 32'h0) begin
          fail($sformatf("read cut by a core reset at %0d returned %h, expected 80001101 or 0", k / 2, value));
        end
        reg_read(REG_JOB + 12'd60, value);
        if (k % 2 == 0 && value !== 32'h0 && value !== (written & JOB_MASK)) begin
          fail($sformatf("write cut by a core reset at %0d left JOB[15] = %h", k / 2, value));
        end
        settle($sformatf("core reset at %0d", k / 2));
        check_counters($sformatf("core reset at %0d", k / 2));
      end

      // AXI reset alone, in each cycle of a write and of a read, under traffic
      // that must not notice
      ordered = 1'b1;
      set_job(0, 1'b1, job, 6'd3);
      set_job(15, 1'b1, 8'h11, 6'd1);
      before_value = 32'h8000_1101;
      queue_background(job, 8 * (span + 2 * RESET_ACTS));
      for (int k = 0; k <= 2 * (span + 2 * RESET_ACTS); k++) begin
        written = {1'b1, 15'd0, 8'(k + 64), 8'h03};
        fork
          begin
            if (k % 2 == 0) begin
              axi_write_raw(REG_JOB + 12'd60, written, 4'hF, resp, done);
            end else begin
              axi_read_raw(REG_ID, value, resp, done);
            end
          end
          begin
            wait (axi_request);
            repeat (k / 2) @(negedge core_clk);
            pulse_axi_reset(AXI_RESET_MIN, "AXI reset");
          end
        join
        if (done && (resp !== RESP_OKAY || (k % 2 == 1 && value !== ID_VALUE))) begin
          fail($sformatf("access answered across an AXI reset at %0d: response %b data %h", k / 2, resp, value));
        end

        // an access in the first cycle after the release
        reg_read(REG_JOB + 12'd60, value);
        if (value !== before_value && !(k % 2 == 0 && value === (written & JOB_MASK))) begin
          fail($sformatf("access cut by an AXI reset at %0d left JOB[15] = %h, expected %h or %h",
                         k / 2, value, before_value, written & JOB_MASK));
        end
        before_value = value;
        model.set_job(15, value[31], value[15:8], value[5:0]);
      end
      note("AXI resets done, checking the traffic that ran through them");
      wait_sent(10000);
      settle("traffic through AXI resets");
      check_counters("traffic through AXI resets");

      // both resets together, in traffic and in a write
      ordered = 1'b0;
      for (int k = 0; k < 2; k++) begin
        set_job(0, 1'b1, job, 6'd2);
        queue_background(job, 80);
        repeat (60) @(negedge core_clk);
        fork
          axi_write_raw(REG_JOB + 12'd4, 32'h8000_4401, 4'hF, resp, done);
          begin
            wait (axi_taken);
            repeat (k) @(negedge core_clk);
            pulse_core_reset(CORE_RESET_MIN, "both resets", 1'b1);
          end
        join
        check_reset_values("after both resets");
        settle("after both resets");
      end
      set_job(0, 1'b1, job, 6'd2);
      queue_background(job, 40);
      wait_sent(5000);
      settle("traffic after both resets");
      check_counters("reset");

      // A drain start during the directory clear is ignored, and the rest of
      // the write is stored as written, so ingress_enable 0 keeps the streams
      // closed after the clear.
      pulse_core_reset(CORE_RESET_MIN, "core reset before a drain start", 1'b0, 1'b0);
      set_ctrl(CTRL_DRAIN_START | CTRL_DRAIN_ALL);
      reg_read(REG_STATUS, value);
      if (value !== STATUS_CLEARING) begin
        fail($sformatf("drain start during the clear: STATUS %h", value));
      end
      repeat (OPEN_LIMIT) @(negedge core_clk);
      reg_expect(REG_CTRL, CTRL_DRAIN_ALL, "CTRL after a drain start during the clear");
      reg_expect(REG_STATUS, 32'h0000_0040, "STATUS after a drain start during the clear");
      discard_ingress();
      expect_closed(100, "after a drain start during the clear");
      set_ctrl(CTRL_INGRESS_ENABLE);
      reg_expect(REG_STATUS, STATUS_READY, "STATUS reopened after the clear");

      // A write and then a read offered inside a core reset are not taken
      // until the reset ends, and are then performed once on the registers as
      // reset. The ready outputs are checked low through the reset.
      for (int k = 0; k < 2; k++) begin
        set_ctrl(32'h0000_3305);
        written = {1'b1, 15'd0, 8'h77, 2'd0, 6'd9};
        value = 'x;
        fork
          pulse_core_reset(3 * CORE_RESET_MIN, $sformatf("core reset with a %s waiting",
                                                         choose(k == 0, "write", "read")), 1'b0, 1'b0);
          begin
            wait (core_rst_n === 1'b0);
            repeat (RESET_ACTS + 2) @(negedge core_clk);
            taken = cycle;
            if (k == 0) begin
              axi_write_raw(REG_JOB + 12'd20, written, 4'hF, resp, done);
            end else begin
              axi_read_raw(REG_CTRL, value, resp, done);
            end
            answered = cycle;
          end
        join
        if (!done || resp !== RESP_OKAY) begin
          fail($sformatf("access offered in a core reset: done %b response %b", done, resp));
        end
        if (core_rst_n !== 1'b1 || answered - taken < longint'(2 * CORE_RESET_MIN)) begin
          fail($sformatf("access offered in a core reset was answered after %0d cycles, inside the reset",
                         answered - taken));
        end
        if (k == 0) begin
          reg_expect(REG_JOB + 12'd20, written & JOB_MASK, "JOB[5] written during a core reset");
          model.set_job(5, 1'b1, 8'h77, 6'd9);
        end else if (value !== 32'h1) begin
          fail($sformatf("CTRL read during a core reset returned %h, expected the reset value 1", value));
        end
      end
      note("accesses offered in a core reset waited for its end");

      // In test mode the synchronizers pass the reset pins straight through,
      // so an AXI reset drops a waiting response at once and a core reset
      // clears the registers.
      test_mode = 1'b1;
      set_ctrl(32'h0000_5A05);
      set_job(6, 1'b1, 8'h66, 6'd7);
      pulse_core_reset(CORE_RESET_MIN, "core reset in test mode");
      check_reset_values("after a core reset in test mode");
      r_delay = 40;
      fork
        axi_read_raw(REG_ID, value, resp, done);
        begin
          wait (s_axi_rvalid === 1'b1);
          pulse_axi_reset(AXI_RESET_MIN, "AXI reset in test mode");
        end
      join
      r_delay = 0;
      if (done) begin
        fail("a read response held by the master survived an AXI reset in test mode");
      end
      test_mode = 1'b0;
      reg_expect(REG_ID, ID_VALUE, "ID after the test mode resets");
      note("both resets pass the synchronizers in test mode");
      run_reset_release();
      run_clear_open();
    endtask

    // A JOB write that a core reset holds back is performed at the first edge
    // after the core reset ends. An AXI reset that reaches the slave around
    // that edge cuts it, and it is then performed once or not at all, in its
    // own entry. The core reset pin falls in each cycle in which the slave
    // takes the write, and the AXI reset pin in each cycle before the core
    // reset's release, on both phases of the release.
    static task automatic run_reset_release();
      logic [31:0] written;
      logic [31:0] value;
      logic [1:0] resp;
      bit done;
      int lead;
      int length;
      int kept;

      kept = 0;
      for (int k = 0; k < 56; k++) begin
        written = {1'b1, 15'd0, 8'(8'h30 + k), 2'd0, 6'(k + 1)};
        lead = k / 8;
        length = CORE_RESET_MIN + (k / 4) % 2;
        fork
          axi_write_raw(REG_JOB + 12'd28, written, 4'hF, resp, done);
          begin
            wait (axi_request);
            repeat (k % 4) @(negedge core_clk);
            #(2 * sample_ns);
            core_rst_n = 1'b0;
            watching = 1'b0;
            driving = 1'b0;
            discard_ingress();
            repeat (length - lead) @(negedge core_clk);
            #(2 * sample_ns);
            axi_abort = 1'b1;
            axi_rst_n = 1'b0;
            repeat (lead) @(negedge core_clk);
            #(2 * sample_ns);
            core_rst_n = 1'b1;
            scoreboard_drop();
            watching = 1'b1;
            driving = 1'b1;
            repeat (2 * AXI_RESET_MIN + 2 - lead) @(negedge core_clk);
            #(2 * sample_ns);
            axi_rst_n = 1'b1;
            while (axi_busy) begin
              @(negedge core_clk);
            end
            axi_abort = 1'b0;
          end
        join
        reg_read(REG_JOB, value);
        if (value !== 32'h0) begin
          fail($sformatf("JOB[0] %h after a write of %h to JOB[7] that a core reset held back and an AXI reset cut %0d cycles before the core reset's release: expected 0",
                         value, written, lead));
        end
        reg_read(REG_JOB + 12'd28, value);
        if (value !== 32'h0 && value !== (written & JOB_MASK)) begin
          fail($sformatf("JOB[7] %h after a write of %h that a core reset held back and an AXI reset cut: expected 0 or the write",
                         value, written));
        end
        kept += int'(value !== 32'h0);
      end
      note($sformatf("%0d writes cut at the core reset's release, %0d performed", 56, kept));
      set_job(7, 1'b0, 8'h00, 6'd0);
      repeat (OPEN_LIMIT) @(negedge core_clk);
      check_reset_values("after writes cut at the core reset's release");
    endtask

    // With CTRL at its reset value the streams open when the directory clear
    // ends, and the first STATUS read without clear_busy shows ingress_open.
    // The core reset is released on both phases of axi_clk, and STATUS is
    // polled back to back from a start that moves by an AXI cycle.
    static task automatic run_clear_open();
      logic [31:0] status;
      longint unsigned start;
      int gaps;

      gaps = 0;
      for (int k = 0; k < 20 && gaps == 0; k++) begin
        pulse_core_reset(CORE_RESET_MIN + k % 2, "core reset before a clear end", 1'b0, 1'b0);
        repeat (CLEAR_CYCLES - 80 + 2 * (k / 2)) @(negedge core_clk);
        start = cycle;
        do begin
          reg_read(REG_STATUS, status);
        end while (status[ST_CLEAR_BUSY] === 1'b1 && cycle - start < 1000);
        if (status[ST_INGRESS_OPEN] !== 1'b1) begin
          fail($sformatf("clear end: STATUS %h in the first read without clear_busy, with CTRL at its reset value: expected ingress_open",
                         status));
          gaps++;
        end
      end
      repeat (OPEN_LIMIT) @(negedge core_clk);
      check_reset_values("after clear ends");
      note("clears end with ingress_open in the first read without clear_busy");
    endtask

    // run: csr

    // Offer a write and a read together and take both responses. The read
    // may see the register before or after the write.
    static task automatic concurrent_access(logic [11:0] addr, logic [31:0] old_value,
                                            logic [31:0] data);
      bit aw_done;
      bit w_done;
      bit ar_done;
      bit b_done;
      bit r_done;
      bit b_fire;
      bit r_fire;
      logic [1:0] b_resp;
      logic [31:0] r_data;
      int waited;

      axi_claim();
      axi_step();
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      b_done = 1'b0;
      r_done = 1'b0;
      waited = 0;
      while (!(b_done && r_done) && waited < axi_timeout) begin
        s_axi_awvalid = !aw_done;
        s_axi_awaddr = addr;
        s_axi_wvalid = !w_done;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_arvalid = !ar_done;
        s_axi_araddr = addr;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        #(sample_ns);
        aw_done |= s_axi_awvalid && s_axi_awready === 1'b1;
        w_done |= s_axi_wvalid && s_axi_wready === 1'b1;
        ar_done |= s_axi_arvalid && s_axi_arready === 1'b1;
        b_fire = s_axi_bvalid === 1'b1;
        r_fire = s_axi_rvalid === 1'b1;
        if (b_fire) begin
          b_resp = s_axi_bresp;
        end
        if (r_fire) begin
          r_data = s_axi_rdata;
        end
        axi_step();
        if (b_fire) begin
          if (b_done || b_resp !== RESP_OKAY) begin
            fail($sformatf("concurrent write to %h: response %b (second %b)", addr, b_resp, b_done));
          end
          b_done = 1'b1;
        end
        if (r_fire) begin
          if (r_done || (r_data !== old_value && r_data !== data)) begin
            fail($sformatf("concurrent read of %h returned %h, expected %h or %h", addr, r_data,
                           old_value, data));
          end
          r_done = 1'b1;
        end
        waited++;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      axi_busy = 1'b0;
      if (!(b_done && r_done)) begin
        fail($sformatf("concurrent access to %h: write answered %b, read answered %b", addr, b_done, r_done));
      end
    endtask

    static task automatic run_csr();
      logic [31:0] value;
      logic [31:0] shadow[JOB_ENTRIES];
      logic [31:0] data;
      logic [31:0] status;
      logic [3:0] strb;
      logic [7:0] job;
      logic [7:0] second;
      logic [11:0] unmapped[$];
      int index;

      check_reset_values("csr");

      // read-only registers refuse writes and keep their values
      reg_write(REG_ID, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      reg_write(REG_BIST_FAIL, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      reg_write(REG_BIST_CYCLES, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      for (int s = 0; s < 4; s++) begin
        reg_write(REG_DROP_WEIGHT + 12'(4 * s), 32'h1234_5678, 4'hF, RESP_SLVERR);
        reg_write(REG_DROP_JOB + 12'(4 * s), 32'h1234_5678, 4'hF, RESP_SLVERR);
      end
      reg_write(REG_ACCEPTED, 32'h1, 4'hF, RESP_SLVERR);
      reg_write(REG_EGRESS, 32'h1, 4'hF, RESP_SLVERR);
      reg_write(REG_EVICTED, 32'h1, 4'hF, RESP_SLVERR);
      check_reset_values("csr after writes to read-only registers");

      // unmapped addresses
      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h050, 12'h0FC, 12'h140, 12'h200,
                   12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], value, RESP_SLVERR);
        if (value !== 32'h0) begin
          fail($sformatf("unmapped read of %h returned data %h", unmapped[i], value));
        end
        reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      end
      check_reset_values("csr after unmapped writes");

      // a write and a read offered together
      for (int k = 0; k < 6; k++) begin
        data = rand32() & JOB_MASK;
        reg_read(REG_JOB + 12'(4 * k), value);
        concurrent_access(REG_JOB + 12'(4 * k), value, data);
        reg_expect(REG_JOB + 12'(4 * k), data, "JOB after a concurrent write");
      end
      note("concurrent write and read answered");

      // low address bits are ignored
      reg_expect(12'h003, ID_VALUE, "ID at byte offset 3");
      reg_read(12'h104, value);
      reg_expect(12'h106, value, "JOB[1] at byte offset 2");

      // Write the job table with random words and then their complements, so
      // every bit of every entry is read back as 0 and as 1. The master varies
      // the channel order and holds its response ready low for a while.
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < JOB_ENTRIES; i++) begin
          aw_delay = rand_range(0, 3);
          w_delay = rand_range(0, 3);
          b_delay = rand_range(0, 4);
          shadow[i] = pass == 0 ? rand32() : ~shadow[i];
          reg_write(REG_JOB + 12'(4 * i), shadow[i]);
        end
        for (int i = 0; i < JOB_ENTRIES; i++) begin
          r_delay = rand_range(0, 4);
          reg_expect(REG_JOB + 12'(4 * i), shadow[i] & JOB_MASK, $sformatf("JOB[%0d]", i));
        end
      end
      aw_delay = 0;
      w_delay = 0;
      b_delay = 0;
      r_delay = 0;
      note("job table read back with every bit at 0 and at 1");

      // byte strobes
      for (int k = 0; k < 24; k++) begin
        index = rand_range(0, JOB_ENTRIES - 1);
        strb = 4'(k < 16 ? k : rand32());
        data = rand32();
        reg_write(REG_JOB + 12'(4 * index), data, strb);
        for (int b = 0; b < 4; b++) begin
          if (strb[b]) begin
            shadow[index][8*b +: 8] = data[8*b +: 8];
          end
        end
        reg_expect(REG_JOB + 12'(4 * index), shadow[index] & JOB_MASK,
                   $sformatf("JOB[%0d] after strobes %b", index, strb));
      end
      reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'b0010);
      reg_expect(REG_CTRL, 32'h0000_FF01, "CTRL after a write of byte 1");
      reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'b1000);
      reg_expect(REG_CTRL, 32'h0000_FF01, "CTRL after a write of byte 3");
      reg_write(REG_CTRL, 32'h0000_0004, 4'b0001);
      reg_expect(REG_CTRL, 32'h0000_FF04, "CTRL after a write of byte 0");
      reg_read(REG_STATUS, status);
      if (status[ST_INGRESS_OPEN] !== 1'b0) begin
        fail($sformatf("STATUS %h with ingress_enable 0", status));
      end
      repeat (FOLLOW_CYCLES) @(negedge core_clk);
      expect_closed(50, "ingress_enable 0");
      reg_write(REG_CTRL, 32'h0000_0001);
      repeat (FOLLOW_CYCLES) @(negedge core_clk);
      #(sample_ns);
      if (ing_ready !== 4'b1111) begin
        fail($sformatf("ing_ready %b %0d cycles after ingress_enable was written 1", ing_ready, FOLLOW_CYCLES));
      end
      reg_expect(REG_CTRL, 32'h0000_0001, "CTRL reopened");
      reg_expect(REG_STATUS, STATUS_READY, "STATUS reopened");

      // Job matching: the lowest valid index with a nonzero count wins.
      for (int i = 0; i < JOB_ENTRIES; i++) begin
        set_job(i, 1'b0, 8'h00, 6'd0);
      end
      job = 8'hA7;
      second = 8'h3E;
      set_job(2, 1'b1, second, 6'd0);
      set_job(3, 1'b1, job, 6'd3);
      set_job(7, 1'b1, job, 6'd5);
      set_job(9, 1'b0, second, 6'd2);
      set_job(10, 1'b1, second, 6'd2);
      ordered = 1'b1;
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 24; k++) begin
          send(s, make_flit(random_set(rand_range(0, 4)), normal_values(4),
                            make_addr(s, k % 8, 1), k % 3 == 0 ? second : job));
        end
      end
      wait_sent(2000);
      settle("job match");

      // rewrite the count while blocks of the job are live
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 8; k++) begin
          send(s, make_flit(random_set(2), normal_values(4), make_addr(s, 16 + k, 1), job));
        end
      end
      wait_sent(2000);
      settle("blocks before the rewrite");
      set_job(3, 1'b1, job, 6'd2);
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 8; k++) begin
          send(s, make_flit(random_set(2), normal_values(4), make_addr(s, 16 + k, 1), job));
          send(s, make_flit(random_set(2), normal_values(4), make_addr(s, 32 + k, 1), job));
          send(s, make_flit(random_set(2), normal_values(4), make_addr(s, 32 + k, 1), job));
        end
      end
      wait_sent(2000);
      settle("blocks after the rewrite");

      // invalidating the lower entry makes the higher one match
      set_job(3, 1'b0, job, 6'd2);
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 10; k++) begin
          send(s, make_flit(random_set(1), normal_values(4), make_addr(s, 48, 1), job));
        end
      end
      wait_sent(2000);
      settle("higher entry");
      set_job(7, 1'b0, job, 6'd5);
      for (int s = 0; s < 4; s++) begin
        send(s, make_flit(random_set(1), normal_values(4), make_addr(s, 48, 1), job));
      end
      wait_sent(2000);
      settle("job invalid");
      drain_and_check(1'b1, 8'd0, "csr drain");
      check_counters("csr");
    endtask

  endclass

  // axi_clk toggles in the same step as each core rising edge, so its rising
  // edges fall on every other core rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    for (int s = 0; s < 4; s++) begin
      ing_data[s] = '0;
    end
  end

  // stop once errors pile up
  always @(posedge core_clk) begin
    if (error_count >= error_limit) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  end

  // Drive at the falling edge and sample just after it, so each handshake is
  // decided on values that hold across the next rising edge.
  initial begin
    forever begin
      @(negedge core_clk);
      for (int s = 0; s < 4; s++) begin
        if (ing_fire[s]) begin
          if (driving) begin
            bench::on_accept(s, ing_data[s]);
            void'(ing_queue[s].pop_front());
          end
          ing_valid[s] = 1'b0;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (!driving) begin
          ing_valid[s] = ing_noise ? 1'(bench::rand32(RNG_INGRESS)) : 1'b0;
          ing_data[s] = {bench::rand32(RNG_INGRESS), bench::rand32(RNG_INGRESS),
                         bench::rand32(RNG_INGRESS), bench::rand32(RNG_INGRESS)};
        end else if (ing_valid[s] && !bench::chance(ing_withdraw, RNG_INGRESS)) begin
          ing_valid[s] = 1'b1;
        end else if (ing_queue[s].size() > 0 && bench::chance(ing_duty[s], RNG_INGRESS)) begin
          ing_valid[s] = 1'b1;
          ing_data[s] = ing_queue[s][0];
        end else begin
          ing_valid[s] = 1'b0;
          ing_data[s] = {bench::rand32(RNG_INGRESS), bench::rand32(RNG_INGRESS),
                         bench::rand32(RNG_INGRESS), bench::rand32(RNG_INGRESS)};
        end
      end
      #(sample_ns);
      for (int s = 0; s < 4; s++) begin
        if (ing_closed && ing_ready[s] !== 1'b0 && !closed_reported) begin
          bench::fail($sformatf("ing%0d_ready is %b while the stream must be closed", s, ing_ready[s]));
          closed_reported = 1'b1;
        end
        ing_fire[s] = ing_valid[s] === 1'b1 && ing_ready[s] === 1'b1;
        if (ing_fire[s] && ing_noise) begin
          bench::fail($sformatf("stream %0d took a flit during reset", s));
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      if (egr_fire) begin
        bench::on_egress(egr_sampled);
        egress_cycle = cycle;
      end
      egr_ready = !egr_hold && bench::chance(egr_ready_percent, RNG_EGRESS);
      #(sample_ns);
      if (watching && $isunknown(egr_valid)) begin
        bench::fail("egr_valid is unknown");
      end

      // a flit on offer stays unchanged until it is taken
      if (watching && egr_waiting && (egr_valid !== 1'b1 || egr_data !== egr_sampled)) begin
        bench::fail($sformatf("egress flit changed or withdrew before it was taken: %s",
                              bench::show_egress(egr_sampled)));
      end
      egr_fire = watching && egr_valid === 1'b1 && egr_ready === 1'b1;
      egr_waiting = watching && egr_valid === 1'b1 && egr_ready !== 1'b1;
      egr_sampled = egr_data;
    end
  end

  initial begin
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit reply_fire;
    logic [31:0] reply_data;
    logic [1:0] reply_resp;
    int waited;
    logic [11:0] addr;

    forever begin
      wait (axi_request);
      addr = axi_request_addr;
      bench::axi_step();
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      waited = 0;
      axi_reply_data = 'x;
      axi_reply_resp = 2'bxx;
      axi_reply_done = 1'b0;
      while (!axi_reply_done && !axi_abort) begin
        if (axi_request_write) begin
          s_axi_awvalid = !aw_done && waited >= aw_delay;
          s_axi_awaddr = s_axi_awvalid ? addr : 12'(bench::rand32(RNG_AXI));
          s_axi_wvalid = !w_done && waited >= w_delay;
          s_axi_wdata = s_axi_wvalid ? axi_request_data : bench::rand32(RNG_AXI);
          s_axi_wstrb = s_axi_wvalid ? axi_request_strb : 4'(bench::rand32(RNG_AXI));
          s_axi_bready = waited >= b_delay;
        end else begin
          s_axi_arvalid = !ar_done;
          s_axi_araddr = s_axi_arvalid ? addr : 12'(bench::rand32(RNG_AXI));
          s_axi_rready = waited >= r_delay;
        end
        #(sample_ns);
        aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
        w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
        ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
        if (axi_request_write) begin
          reply_fire = s_axi_bready && s_axi_bvalid === 1'b1;
          reply_data = '0;
          reply_resp = s_axi_bresp;
        end else begin
          reply_fire = s_axi_rready && s_axi_rvalid === 1'b1;
          reply_data = s_axi_rdata;
          reply_resp = s_axi_rresp;
        end
        if (axi_rst_n === 1'b1) begin
          if (s_axi_bvalid === 1'b1 && !(axi_request_write && aw_done && w_done)) begin
            bench::fail($sformatf("access to %h: bvalid before both address and data of a write were taken", addr));
          end
          if (s_axi_rvalid === 1'b1 && !(!axi_request_write && ar_done)) begin
            bench::fail($sformatf("access to %h: rvalid before a read address was taken", addr));
          end
          if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
            bench::fail($sformatf("access to %h: unknown handshake output", addr));
          end
        end
        bench::axi_step();
        aw_done |= aw_fire;
        w_done |= w_fire;
        ar_done |= ar_fire;
        if (!axi_taken && (axi_request_write ? aw_done && w_done : ar_done)) begin
          axi_address_cycle = cycle;
        end
        axi_taken = axi_request_write ? aw_done && w_done : ar_done;
        if (reply_fire) begin
          axi_reply_cycle = cycle;
          axi_reply_data = reply_data;
          axi_reply_resp = reply_resp;
          axi_reply_done = 1'b1;
        end
        waited++;
        if (waited > axi_timeout) begin
          bench::fail($sformatf("access to %h: no response after %0d AXI cycles", addr, waited));
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      axi_request = 1'b0;
    end
  end

  // A response waits unchanged until it is taken, and each taken access
  // gets exactly one. An AXI reset drops whatever was in flight.
  initial begin
    int writes;
    int reads;
    bit b_waiting;
    bit r_waiting;
    logic [1:0] b_held;
    logic [1:0] r_held;
    logic [31:0] r_held_data;

    writes = 0;
    reads = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    forever begin
      bench::axi_step();
      #(sample_ns);
      if (axi_rst_n !== 1'b1) begin
        writes = 0;
        reads = 0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
        continue;
      end
      if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held)) begin
        bench::fail($sformatf("write response withdrew or changed before it was taken: bvalid %b bresp %b, was %b",
                              s_axi_bvalid, s_axi_bresp, b_held));
      end
      if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held || s_axi_rdata !== r_held_data)) begin
        bench::fail($sformatf("read response withdrew or changed before it was taken: rvalid %b rdata %h, was %h",
                              s_axi_rvalid, s_axi_rdata, r_held_data));
      end

      // count answers against taken accesses
      if (s_axi_bvalid === 1'b1 && writes == 0) begin
        bench::fail("write response offered with no write waiting for one");
      end
      if (s_axi_rvalid === 1'b1 && reads == 0) begin
        bench::fail("read response offered with no read waiting for one");
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready && writes > 0) begin
        writes--;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready && reads > 0) begin
        reads--;
      end
      writes += int'(s_axi_awvalid && s_axi_awready === 1'b1);
      reads += int'(s_axi_arvalid && s_axi_arready === 1'b1);

      b_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
      b_held = s_axi_bresp;
      r_held = s_axi_rresp;
      r_held_data = s_axi_rdata;
    end
  end

  // fill the macro paths
  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      macro_path[bank] = $sformatf("g_bank[%0d].u_bank.u_sram.g_macro.u_macro", bank);
    end
    for (int lane = 0; lane < 4; lane++) begin
      macro_path[4 + 5 * lane] = $sformatf("u_lane%0d.u_bitmap_sram.g_macro.u_macro", lane);
      for (int m = 0; m < SUM_MACROS; m++) begin
        macro_path[5 + 5 * lane + m] = $sformatf("u_lane%0d.g_sum[%0d].u_sum_sram.g_macro.u_macro", lane, m);
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int source = 0; source < 4; source++) begin
      rng_state[source] = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed * 4 + source) * 64'h2545_F491_4F6C_DD1D);
      repeat (4) begin
        void'(bench::rand32(source));
      end
    end
    model = new();
    bench::note($sformatf("seed %0d, period %.3f ns", seed, period_ns));
    if (test_name == "reset") begin
      bench::power_on(CORE_RESET_MIN, AXI_RESET_MIN, 1'b1);
    end else begin
      bench::power_on(2 * CORE_RESET_MIN, 2 * AXI_RESET_MIN, 1'b0);
    end
    case (test_name)
      "workload": bench::run_workload();
      "skew": bench::run_skew();
      "samerow": bench::run_samerow();
      "single": bench::run_single();
      "reuse": bench::run_reuse();
      "drops": bench::run_drops();
      "empty": bench::run_empty();
      "flush": bench::run_flush();
      "drain": bench::run_drain();
      "bist": bench::run_bist();
      "bist_last": bench::run_bist_last();
      "reset": bench::run_reset();
      "csr": bench::run_csr();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

  // Watchdog
  initial begin
    int limit;
    limit = 80000;
    void'($value$plusargs("watchdog=%d", limit));
    repeat (limit) @(posedge core_clk);
    bench::fail($sformatf("watchdog: run still going after %0d cycles", limit));
    bench::finish_run();
  end

endmodule
