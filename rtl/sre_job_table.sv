// Job table

module sre_job_table
  import sre_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 jt_we,
  input  logic [3:0]                           jt_index,
  input  logic [31:0]                          jt_wdata,
  input  logic [3:0]                           jt_wstrb,
  input  logic [3:0]                           jt_rindex,
  output logic [31:0]                          jt_rdata,
  input  logic [STREAMS-1:0][JOB_BITS-1:0]       match_job,
  output logic [STREAMS-1:0]                     match_hit,
  output logic [STREAMS-1:0][COUNT_BITS-1:0]     match_expected
);

  logic [JOB_ENTRIES-1:0] entry_valid;
  logic [JOB_ENTRIES-1:0] entry_live;
  logic [JOB_ENTRIES-1:0][JOB_BITS-1:0] entry_job;
  logic [JOB_ENTRIES-1:0][COUNT_BITS-1:0] entry_expected;

  // arm the checks once reset has been held for 8 cycles
  // Until then the registers may hold power-up values, which reset clears, and the state is not judged.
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

  // write one entry by byte strobe
  for (genvar index = 0; index < JOB_ENTRIES; index++) begin : g_entry
    logic selected;

    assign selected = jt_we && jt_index == index;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
        entry_live[index] <= 1'b0;
        entry_job[index] <= '0;
        entry_expected[index] <= '0;
      end else if (selected) begin
        // Keep a flag of a valid entry with a nonzero count, so that the match reads one register.
        entry_live[index] <= (jt_wstrb[3] ? jt_wdata[31] : entry_valid[index])
                             && (jt_wstrb[0] ? jt_wdata[5:0] : entry_expected[index]) != '0;
        if (jt_wstrb[0]) begin
          entry_expected[index] <= jt_wdata[5:0];
        end
        if (jt_wstrb[1]) begin
          entry_job[index] <= jt_wdata[15:8];
        end
        if (jt_wstrb[3]) begin
          entry_valid[index] <= jt_wdata[31];
        end
      end
    end

    // check the live flag against the entry
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      entry_live[index] == (entry_valid[index] && entry_expected[index] != '0));
  end

  // read in the register format
  always_comb begin
    jt_rdata = '0;
    jt_rdata[31] = entry_valid[jt_rindex];
    jt_rdata[15:8] = entry_job[jt_rindex];
    jt_rdata[5:0] = entry_expected[jt_rindex];
  end

  // find the entries that a lower live entry of the same job hides
  // This depends on the table alone, so the match of a stream's job needs no priority chain.
  logic [JOB_ENTRIES-1:0] hidden;

  always_comb begin
    for (int index = 0; index < JOB_ENTRIES; index++) begin
      hidden[index] = 1'b0;
      for (int lower = 0; lower < index; lower++) begin
        hidden[index] = hidden[index] | (entry_live[lower] && entry_job[lower] == entry_job[index]);
      end
    end
  end

  // select each bit of the expected counts that a match may return
  // Only the job compare then lies between a stream's port and its expected count.
  logic [COUNT_BITS-1:0][JOB_ENTRIES-1:0] expected_select;

  always_comb begin
    for (int bit_index = 0; bit_index < COUNT_BITS; bit_index++) begin
      for (int index = 0; index < JOB_ENTRIES; index++) begin
        expected_select[bit_index][index] = entry_live[index] && !hidden[index] && entry_expected[index][bit_index];
      end
    end
  end

  // match every stream, lowest index first
  logic [STREAMS-1:0][JOB_ENTRIES-1:0] same_job;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int index = 0; index < JOB_ENTRIES; index++) begin
        same_job[stream][index] = entry_job[index] == match_job[stream];
      end
      match_hit[stream] = (same_job[stream] & entry_live) != '0;
      for (int bit_index = 0; bit_index < COUNT_BITS; bit_index++) begin
        match_expected[stream][bit_index] = (same_job[stream] & expected_select[bit_index]) != '0;
      end
    end
  end

endmodule
