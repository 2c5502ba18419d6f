// Job table match

`timescale 1ns / 1ps

module job_table_tb;

  import sre_pkg::*;

  localparam int STREAMS = 4;
  localparam int RESET_CYCLES = 12;
  localparam int MAX_ERRORS = 20;

  // clock
  logic clk = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    forever begin
      #0.556;
      clk = 1'b1;
      #0.555;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // table ports
  logic rst_n = 1'b0;
  logic jt_we = 1'b0;
  logic [3:0] jt_index = '0;
  logic [31:0] jt_wdata = '0;
  logic [3:0] jt_wstrb = '0;
  logic [3:0] jt_rindex = '0;
  logic [31:0] jt_rdata;
  logic [STREAMS-1:0][JOB_BITS-1:0] match_job = '0;
  logic [STREAMS-1:0] match_hit;
  logic [STREAMS-1:0][COUNT_BITS-1:0] match_expected;

  sre_job_table #(.STREAMS(STREAMS)) dut (
    .clk(clk),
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

  int failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= MAX_ERRORS) begin
      $error("job-table: cycle %0d: %s", cycle, message);
    end
  endfunction

  // reference table
  bit ref_valid[JOB_ENTRIES];
  logic [JOB_BITS-1:0] ref_job[JOB_ENTRIES];
  logic [COUNT_BITS-1:0] ref_expected[JOB_ENTRIES];
  int writes = 0;
  int lookups = 0;
  int hits = 0;
  int past_lower = 0;
  int over_higher = 0;

  function automatic void reference_write(int index, logic [31:0] data, logic [3:0] strobe);
    if (strobe[3]) ref_valid[index] = data[31];
    if (strobe[1]) ref_job[index] = data[15:8];
    if (strobe[0]) ref_expected[index] = data[5:0];
  endfunction

  // Return the lowest entry that is valid, expects a nonzero count and holds the job, or -1.
  function automatic int reference_match(logic [JOB_BITS-1:0] job);
    for (int index = 0; index < JOB_ENTRIES; index++) begin
      if (ref_valid[index] && ref_expected[index] != 0 && ref_job[index] == job) return index;
    end
    return -1;
  endfunction

  // Check every stream and the read port against the reference.
  // The expected count is checked on a hit only, since a miss gives the count no meaning.
  function automatic void check_outputs();
    int entry;
    logic [31:0] want_rdata;

    for (int stream = 0; stream < STREAMS; stream++) begin
      entry = reference_match(match_job[stream]);
      lookups++;
      if (entry >= 0) begin
        hits++;
        for (int lower = 0; lower < entry; lower++) begin
          if (ref_job[lower] == ref_job[entry]) begin
            past_lower++;
            break;
          end
        end
        for (int higher = entry + 1; higher < JOB_ENTRIES; higher++) begin
          if (ref_valid[higher] && ref_expected[higher] != 0 && ref_job[higher] == ref_job[entry]) begin
            over_higher++;
            break;
          end
        end
      end
      if (match_hit[stream] !== (entry >= 0)
          || (entry >= 0 && match_expected[stream] !== ref_expected[entry])) begin
        fail($sformatf("stream %0d job 0x%02h: hit %b expected %0d, want %s", stream, match_job[stream],
                       match_hit[stream], match_expected[stream],
                       entry < 0 ? "no hit" : $sformatf("hit expected %0d of entry %0d", ref_expected[entry], entry)));
      end
    end

    want_rdata = {ref_valid[jt_rindex], 15'b0, ref_job[jt_rindex], 2'b0, ref_expected[jt_rindex]};
    if (jt_rdata !== want_rdata) begin
      fail($sformatf("read of entry %0d: 0x%08h, want 0x%08h", jt_rindex, jt_rdata, want_rdata));
    end
  endfunction

  // stimulus
  logic [JOB_BITS-1:0] job_pool[4];
  logic [JOB_BITS-1:0] last_job = '0;

  function automatic logic [JOB_BITS-1:0] pool_job();
    return job_pool[$urandom_range(0, 3)];
  endfunction

  // Take an expected count from 0, 63, a single-bit value or any value.
  function automatic logic [COUNT_BITS-1:0] random_expected();
    case ($urandom_range(0, 3))
      0: return 6'd0;
      1: return 6'd63;
      2: return 6'(1 << $urandom_range(0, COUNT_BITS - 1));
      default: return 6'($urandom);
    endcase
  endfunction

  // Pick a job that a stream looks up, mostly one that the table holds.
  function automatic logic [JOB_BITS-1:0] lookup_job();
    case ($urandom_range(0, 7))
      0, 1, 2: return ref_job[$urandom_range(0, JOB_ENTRIES - 1)];
      3, 4: return last_job;
      5: return pool_job();
      default: return 8'($urandom);
    endcase
  endfunction

  // Run one cycle: drive the inputs, check the state left by the last edge, then take the edge.
  task automatic step(bit write, int index = 0, logic [31:0] data = '0, logic [3:0] strobe = '0);
    @(negedge clk);
    jt_we = write;
    jt_index = 4'(index);
    jt_wdata = data;
    jt_wstrb = strobe;
    jt_rindex = 4'($urandom);
    for (int stream = 0; stream < STREAMS; stream++) begin
      match_job[stream] = lookup_job();
    end
    #0.1;
    check_outputs();

    @(posedge clk);
    if (write) begin
      reference_write(index, data, strobe);
      writes++;
      last_job = ref_job[index];
    end
  endtask

  // Write one entry with random reserved bits, then look it up in the next cycle.
  task automatic write_entry(int index, bit valid, logic [JOB_BITS-1:0] job, logic [COUNT_BITS-1:0] expected,
                             logic [3:0] strobe);
    logic [31:0] data;
    data = $urandom;
    data[31] = valid;
    data[15:8] = job;
    data[5:0] = expected;
    step(1'b1, index, data, strobe);
    step(1'b0);
  endtask

  function automatic void progress(string phase);
    $display("job-table: %s, %0d writes, %0d matches checked, %0d hits, %0d past a lower entry, %0d over a higher one, %0d errors",
             phase, writes, lookups, hits, past_lower, over_higher, failures);
  endfunction

  initial begin
    int seed;
    int count;
    int index;
    int entries[4];
    logic [JOB_BITS-1:0] job;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    count = 4000;
    void'($value$plusargs("writes=%d", count));
    foreach (job_pool[k]) job_pool[k] = 8'($urandom);
    $display("job-table: seed %0d, %0d random writes, jobs %p", seed, count, job_pool);

    // hold reset past the arming of the table's assertions
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < JOB_ENTRIES; k++) begin
      reference_write(k, 32'h0, 4'hF);
    end

    // write every expected count with all strobes, then with the count kept
    for (int value = 0; value < 64; value++) begin
      index = value % JOB_ENTRIES;
      write_entry(index, 1'b1, pool_job(), 6'(value), 4'hF);
      write_entry(index, 1'b0, 8'($urandom), 6'($urandom), 4'b1000);
      write_entry(index, 1'b1, 8'($urandom), 6'($urandom), 4'b1000);
      write_entry(index, 1'b0, 8'($urandom), 6'(value ^ 6'h3F), 4'b0001);
      write_entry(index, 1'b0, 8'($urandom), 6'(value), 4'b0001);
      write_entry(index, 1'b1, 8'($urandom), 6'($urandom), 4'b1010);
    end
    progress("expected counts");

    // write every strobe combination
    for (int strobe = 0; strobe < 16; strobe++) begin
      repeat (8) begin
        write_entry($urandom_range(0, JOB_ENTRIES - 1), $urandom_range(0, 1), pool_job(), random_expected(),
                    4'(strobe));
      end
    end
    progress("strobes");

    // Hold one job in four entries and take the lower ones in and out of the match.
    entries = '{1, 6, 7, 13};
    for (int round = 0; round < 64; round++) begin
      job = job_pool[round % 4];
      foreach (entries[k]) begin
        write_entry(entries[k], 1'b1, job, 6'(1 + $urandom_range(0, 62)), 4'hF);
      end
      repeat (6) begin
        index = entries[$urandom_range(0, 3)];
        case ($urandom_range(0, 3))
          0: write_entry(index, $urandom_range(0, 1), job, 6'($urandom), 4'b1000);
          1: write_entry(index, 1'b0, job, random_expected(), 4'b0001);
          2: write_entry(index, 1'b0, pool_job(), 6'($urandom), 4'b0010);
          default: write_entry(index, 1'b1, job, random_expected(), 4'hF);
        endcase
      end
    end
    progress("duplicate jobs");

    // random writes, some cycles without one
    for (int k = 0; k < count; k++) begin
      if ($urandom_range(0, 3) == 0) begin
        step(1'b0);
      end
      step(1'b1, $urandom_range(0, JOB_ENTRIES - 1),
           {1'($urandom), 15'($urandom), pool_job(), 2'($urandom), random_expected()}, 4'($urandom));
      if (k % 1000 == 999) progress($sformatf("%0d random writes", k + 1));
    end
    step(1'b0);

    progress("done");
    if (past_lower < 1000 || over_higher < 1000) begin
      fail($sformatf("only %0d hits past a lower entry and %0d over a higher one", past_lower, over_higher));
    end
    if (failures == 0) begin
      $display("BENCH PASS job table matches the reference");
    end else begin
      $display("BENCH FAIL %0d mismatches, first: %s", failures, first_failure);
    end
    $finish;
  end

  // watchdog
  initial begin
    int limit;
    limit = 4000;
    void'($value$plusargs("writes=%d", limit));
    repeat (2 * limit + 20000) @(posedge clk);
    $fatal(1, "job-table: watchdog after %0d cycles", cycle);
  end

endmodule
